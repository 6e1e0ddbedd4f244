# ============================================================================
# global_route.tcl    Global route with overflow allowed, and antenna repair
# ============================================================================
#
# make grt-own runs this through the ORFS run target. It takes the place of
# the stock step, whose incremental rounds stop on any overflow that is left,
# so that the routed design and its overflow can be carried to detailed
# routing.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_edit.tcl]

set pass $::env(GRT_PASS)
if {$pass ni {repair diodes route}} {
    puts "global_route: GRT_PASS is '$pass', not repair, diodes or route"
    exit 1
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GRT_INPUT)
set_dont_use $::env(DONT_USE_CELLS)

# The router takes its clock nets from the constraints. Without them it
# found no clock net (GRT-0019 on r3 and r4), so the tree was routed as
# signals, below MIN_CLK_ROUTING_LAYER and without the clock nets' order.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] pre_global_route.tcl]

# The router orders nets by slack and keeps the most critical share out of
# its rip-up rounds, which needs parasitics for the slack. On q108c's diode
# pass database, 10% took the overflow from 496 to 434 and the clock trunk
# nets off their detours (clk_core_trunk_47: 4,906 um of guides for 942 um
# between its pins, then no longer detoured), and the estimated hold at ss
# from -0.589 to -0.015 ns (runs/layer_rc.rst section 5; that probe took
# its slack on the fitted values, the flow takes it on the platform's).
set route_args [list -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/[expr {$pass eq "route" ? "congestion.rpt" : "congestion_$pass.rpt"}]]
if {$::env(GRT_CRITICAL_NETS) > 0} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    log_cmd estimate_parasitics -placement
    lappend route_args -critical_nets_percentage $::env(GRT_CRITICAL_NETS)
}

pin_access
log_cmd global_route {*}$route_args

# ---------------------------------------------------------------- repair
# Slew, capacitance, setup and hold are repaired on the wires of a first
# global route, and the repaired tree database is routed again from the
# start by a second pass. An incremental global route after the repair ran
# for over 25 minutes without an end on the tree of r3, and one in a session
# of its own stopped on GRT-0183 (heap underflow in maze routing).
if {$pass eq "repair"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    log_cmd estimate_parasitics -global_routing
    set before [figures]
    log_figures "grt_repair: before" $before

    set snapshot [cell_snapshot]
    repair_design_helper
    log_figures "grt_repair: design" [figures]
    repair_timing_helper -setup
    repair_timing_helper -hold
    set after [figures]
    log_figures "grt_repair: timing" $after

    # Only the added and resized cells and their neighbours within
    # GRT_LEGALIZE_REACH_UM are legalized; every other cell is locked. A
    # legalization of the whole placement after the repair of run h1 (1,817
    # resized, 686 buffers) pushed 654 cells of the full south-west corner by
    # 100 um or more and raised the half-perimeter wire by 7%, and the next
    # pass overflowed by 16,747 (runs/layer_rc.rst section 6); the edited
    # cells alone (run h3) were placed up to 622 um away.
    set edited [edited_cells $snapshot]
    puts "grt_repair: [llength $edited] cells added or resized"
    legalize_edited $edited $::env(GRT_LEGALIZE_REACH_UM)

    set report [open $::env(REPORTS_DIR)/grt_repair.rpt w]
    puts $report "Repair on the wires of the first global route (after: the repair's own estimate)"
    puts $report ""
    put_figures $report $before $after
    close $report

    write_db $::env(RESULTS_DIR)/4_cts_repaired.odb
    exit 0
}

# ---------------------------------------------------------------- diodes
# A diode goes beside every pin that breaks an antenna rule on this pass's
# wires, and the next pass routes the database with its diodes from the
# start. On r3 the global router's check found 760 nets and the routed
# design 712.
if {$pass eq "diodes"} {
    source [file join [file dirname [info script]] antenna_diodes.tcl]
    check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_diodes.log
    # GRT_DIODE_MIN_RATIO under 1 puts a diode at every pin at that share of
    # a limit or more: on s66, 272 of the routed design's 569 violating pins
    # broke a rule on the last pass's wires and 331 of the last pass's 378
    # were new against this pass (runs/grt_antenna.rst section 6).
    set min_ratio [expr {[info exists ::env(GRT_DIODE_MIN_RATIO)] && $::env(GRT_DIODE_MIN_RATIO) ne "" ? $::env(GRT_DIODE_MIN_RATIO) : 1.0}]
    if {$min_ratio < 1.0} {
        check_antennas -verbose -report_file $::env(REPORTS_DIR)/grt_antennas_diodes_verbose.log
        insert_antenna_diodes $::env(REPORTS_DIR)/grt_antennas_diodes_verbose.log sky130_fd_sc_hd__diode_2 \
            antenna_diode_ 0 1 $min_ratio
        file delete $::env(REPORTS_DIR)/grt_antennas_diodes_verbose.log
    } else {
        insert_antenna_diodes $::env(REPORTS_DIR)/grt_antennas_diodes.log sky130_fd_sc_hd__diode_2
    }
    write_db $::env(RESULTS_DIR)/4_cts_diodes.odb
    exit 0
}

# ---------------------------------------------------------------- jumpers
# Jumpers lift the wire next to a violating pin to the layer above, on the
# global route itself, so the guides carry them to the detailed router.
if {![info exists ::env(GRT_JUMPERS)] || $::env(GRT_JUMPERS)} {
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -allow_congestion
}

# ---------------------------------------------------------------- antennas
# The stock repair: 2,303 diodes on run base and 2,452 on run r2a were
# followed by incremental reroutes of 3,063 and 4,004 nets that had not
# ended after 35 and 38 minutes.
if {$::env(GRT_ANTENNA_REPAIR)} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/4_cts.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
