# ============================================================================
# trial_global_route.tcl    Global route trial with a congestion map
# ============================================================================
#
# openroad -exit scripts/trial_global_route.tcl, with these in the environment:
#   TRIAL_DB         database after the clock tree
#   TRIAL_OUT        folder for the guides, the congestion report and the log
#   TRIAL_ADJUST     layer adjustments for met1 to met4, space separated
#
# The router is allowed to end with overflow, so that the congestion report
# shows where the overflow lies instead of a bare error.

foreach name {TRIAL_DB TRIAL_OUT TRIAL_ADJUST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "trial_global_route: $name is not set"
    }
}
file mkdir $::env(TRIAL_OUT)

read_db $::env(TRIAL_DB)

# ---------------------------------------------------------------- layers
set_routing_layers -signal met1-met4
set_routing_layers -clock met3-met4
foreach layer {met1 met2 met3 met4} adjustment $::env(TRIAL_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------- route
# The tree's non-default rules take double tracks; without them the router
# spends its overflow rounds relaxing one clock net at a time.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

pin_access
global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $::env(TRIAL_OUT)/congestion.rpt -verbose
write_guides $::env(TRIAL_OUT)/route.guide
write_db $::env(TRIAL_OUT)/5_1_grt.odb
