# ============================================================================
# conga_ddm.toml    Sign-off configuration of the flat block
# ============================================================================

include = "signoff/conga_ddm.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/sky130hd/conga_ddm/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/conga_ddm/base/6_final.odb"
gds   = "build/flow/results/sky130hd/conga_ddm/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/conga_ddm.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/conga_ddm.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Scan ports and enables are inserted in the layout
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
