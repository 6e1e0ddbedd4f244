# ============================================================================
# conga_ddm.toml    Sign-off configuration of the flat block
# ============================================================================

include = ["signoff/conga_ddm.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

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

# The flow's run-time copies of the macro views (flow/sram_views.tcl). The
# Liberty copy holds the address and mask pins to 0.25 ns, where the kit's
# 0.04 ns lies at the edge of the macro's own tables and no cell meets it,
# so sign-off checks those pins at 0.25 ns. An SDC cannot limit single pins.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib  = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

# Scan ports and enables are inserted in the layout
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_ring.hs_req", "u_cfg_regs.hs_ack", "u_fifo.wr_gray", "u_fifo.rd_gray", "u_fifo.page_toggle"]
reason = "four-phase request and acknowledge of the ring handshake, the Gray pointers of the DDM FIFO and its page-end toggle, each through its own synchronizer of two or more flops"

[[crossing]]
scheme = "reset"
from   = ["u_cfg_regs.core_active", "u_fifo.wr_alive", "u_fifo.rd_alive"]
reason = "reset state of one domain, synchronized into the other, where it clears the handshake or stops the FIFO side"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_pl_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the reset synchronizer of the domain"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_ring.hs_addr", "u_cfg_ring.hs_write", "u_cfg_ring.hs_wdata"]
reason = "held address and data of a ring write, stable while the request is up, taken only after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.hs_rdata"]
reason = "held status word, stable while the acknowledge is up, taken only after the acknowledge's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.storage"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"
