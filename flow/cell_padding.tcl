# ============================================================================
# cell_padding.tcl    Placement padding before legalization
# ============================================================================

# A tie cell abutting some cells (o21ai_0, and3_1) breaks the npc.2 rule, so
# it keeps one site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------- channels
# The partial blockages over channels N and S only steer global placement.
# The legalizer would take them as hard and search far for sites, so they
# are removed before it runs.
foreach keepout [[ord::get_db_block] getBlockages] {
    if {[$keepout getMaxDensity] > 0 && [$keepout getMaxDensity] < 100} {
        odb::dbBlockage_destroy $keepout
    }
}
