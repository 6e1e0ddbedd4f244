# ============================================================================
# global_route_probe.tcl    Global route of a run's database with other settings
# ============================================================================
#
# make -f flow/flow.mk grt-probe FLOW_VARIANT=... PROBE_INPUT=... runs this
# through the ORFS run target. It routes PROBE_INPUT (a database of the
# run's results folder) globally as the flow's last pass does
# (flow/global_route.tcl), with the congestion rounds, critical-net share
# and layer adjustments given, and writes only into PROBE_OUT: the guides
# (route.guide), the congestion report and figures.rpt, the timing and
# electrical figures on the router's wires at both corners. The run's own
# results are not touched. scripts/route_detours.py reads the guides.
#
#   PROBE_INPUT        database in the run's results folder
#   PROBE_OUT          output folder
#   PROBE_ITERATIONS   congestion rounds (the flow's GRT_CONGESTION_ITERATIONS)
#   PROBE_CRITICAL     -critical_nets_percentage, 0 for none
#   PROBE_PIN_ACCESS   1 to run pin_access first (a database from before a
#                      global route holds no access points)
#   GRT_LAYER_ADJUST   four adjustments for met1 to met4 (flow/fastroute.tcl)
#   PROBE_PDN          1 to build the power grid again first (flow/pdn.tcl at
#                      the PDN_STRAP_PITCH_UM given)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/route_edit.tcl

foreach name {PROBE_INPUT PROBE_OUT PROBE_ITERATIONS PROBE_CRITICAL PROBE_PIN_ACCESS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL grt_probe $name is not set"
        exit 1
    }
}
set input $::env(RESULTS_DIR)/$::env(PROBE_INPUT)
if {![file exists $input]} {
    puts "FAIL grt_probe $input is missing"
    exit 1
}
set out $::env(PROBE_OUT)
file mkdir $out

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/pre_global_route.tcl

if {[info exists ::env(PROBE_PDN)] && $::env(PROBE_PDN) eq "1"} {
    # Supply pins are left out, since adding them with the cell timing
    # loaded stops on ORD-2008. Only the routing blockage matters here.
    pdngen -ripup
    source $::env(PDN_TCL)
    pdngen -dont_add_pins
    puts "grt_probe: power grid built again at a met4 strap pitch of $::env(PDN_STRAP_PITCH_UM) um"
}

if {$::env(PROBE_PIN_ACCESS)} {
    pin_access
}
set args [list -allow_congestion -congestion_iterations $::env(PROBE_ITERATIONS) -verbose \
    -congestion_report_file $out/congestion.rpt]
if {$::env(PROBE_CRITICAL) > 0} {
    # The router orders nets by their slack, which needs parasitics: without
    # them every net has the same slack and the setting does nothing (probe
    # C2 of runs/route_detours.rst gave exactly B2's figures).
    source $::env(LAYER_RC_TCL)
    estimate_parasitics -placement
    lappend args -critical_nets_percentage $::env(PROBE_CRITICAL)
}
puts "grt_probe: global_route $args"
global_route {*}$args
write_guides $out/route.guide.part
file rename -force $out/route.guide.part $out/route.guide

source $::env(LAYER_RC_TCL)
estimate_parasitics -global_routing
set settings "rounds $::env(PROBE_ITERATIONS), critical $::env(PROBE_CRITICAL)%, adjust {[env_var_or_empty GRT_LAYER_ADJUST]}"
set report [open $out/figures.rpt w]
puts $report "Global route of $::env(PROBE_INPUT) ($settings), figures on the router's wires"
puts $report ""
set figures [figures]
foreach key [lsort [dict keys $figures]] {
    puts $report [format "%-20s %s" $key [dict get $figures $key]]
}
close $report
log_figures "grt_probe: $settings" $figures
