# ============================================================================
# tapcell.tcl    Blockages, row cutting and well taps
# ============================================================================
#
# Rows are cut at the macro halo, which equals the edge margin, so no short
# row is left beside a macro where a tap could not reach.

source $::env(PROJECT_ROOT)/flow/blockages.tcl

set halo $::env(MACRO_HALO_UM)

tapcell \
    -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo \
    -halo_width_y $halo
