# ============================================================================
# pre_global_route.tcl    Routing layers and tree rules before global route
# ============================================================================

source $::env(FASTROUTE_TCL)

# The tree is built without non-default rules. A rule left on a clock net
# makes the router spend its overflow rounds relaxing one net at a time.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
