# ============================================================================
# conga_ddm.toml    Sign-off configuration of the flat block
# ============================================================================

include = "signoff/conga_ddm.limits.toml"
design  = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/conga_ddm/$variant/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/conga_ddm/$variant/6_final.odb"
gds   = "build/flow/results/sky130hd/conga_ddm/$variant/6_final.gds"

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
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The kit's 0.04 ns limit on these pins lies at the edge of the macro's own
# tables and no cell meets it; the SDC holds them to 0.25 ns instead
[[timing.macro_pin]]
name   = ["u_*/u_macro/addr0*", "u_*/u_macro/wmask0*", "u_*/u_macro/addr1*"]
reason = "SRAM address and mask pins: the kit's 0.04 ns transition limit is met by no cell"

# Scan ports and enables are inserted in the layout
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
