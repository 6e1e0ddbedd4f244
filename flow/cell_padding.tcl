# ============================================================================
# cell_padding.tcl    Placement padding before legalization
# ============================================================================

# A tie cell abutting some cells (o21ai_0, and3_1) breaks the npc.2 rule, so
# it keeps one site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
