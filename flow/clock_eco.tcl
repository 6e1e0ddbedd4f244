# ============================================================================
# clock_eco.tcl    Clock-pin slew and SRAM offsets on the routed database
# ============================================================================
#
# The ORFS run target runs this on the tree (CLOCK_ECO_STAGE cts, wires
# estimated from placement), on the repaired tree before the last global
# route (grt, wires of a global route of its own) or on the detailed route
# (route, wires extracted). It works at the slow corner alone, since flow/skew_trim.tcl
# measures at the one corner loaded, and make check-clocks then judges both
# corners.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_edit.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage   $::env(CLOCK_ECO_STAGE)
if {$stage ni {cts grt route}} {
    puts "clock_eco: CLOCK_ECO_STAGE is '$stage', not cts, grt or route"
    exit 1
}
set routed  $results/[dict get {cts 4_cts.odb grt 4_cts_repaired.odb route 5_route.odb} $stage]
set report_name [expr {$stage eq "grt" ? "clock_eco_grt.rpt" : "clock_eco.rpt"}]

# ============================================================================
# Design at the slow corner
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
log_cmd read_db $routed
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)

set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# On the repaired tree, a global route with the settings of the flow's own
# passes. The clock nets are routed first, so the last pass gives them about
# the same wires, which the placement estimate did not foresee (on r7 it put
# u_coh0's offset 0.40 ns off plan at ss). On the detailed route, the same
# extraction as make check-clocks, so that the edits aim at the figures that
# the check measures.
if {$stage eq "cts"} {
    log_cmd estimate_parasitics -placement
} elseif {$stage eq "grt"} {
    pin_access
    log_cmd global_route -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
        -congestion_report_file $reports/congestion_clock_eco.rpt
    log_cmd estimate_parasitics -global_routing
} else {
    log_cmd global_route -start_incremental
    define_process_corner -ext_model_index 0 X
    set spef $::env(OBJECTS_DIR)/clock_eco.spef
    extract_kit max $spef
    log_cmd read_spef $spef
}

# ============================================================================
# Register clock pins
# ============================================================================
#
# A leaf driver whose far sinks see too slow an edge is cloned, and the clone
# is placed among those sinks on the same input net. The sinks keep about
# their latency, where a buffer added below the driver would delay them by a
# stage. The limit at ss stands for the 150 ps clock-pin limit at tt.

set leaf_limit 0.20
set slow_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    if {[get_property $pin slew_max_rise] > $leaf_limit} {
        dict lappend slow_pins [[$iterm getNet] getName] $iterm
    }
}
puts "clock_eco: [llength [concat {*}[dict values $slow_pins]]] register clock pins over $leaf_limit ns on [dict size $slow_pins] nets"

set leaf_insts {}
set leaf_nets  {}
set clone_count 0
dict for {net_name sinks} $slow_pins {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        puts "clock_eco: $net_name has no driving cell, left as it is"
        continue
    }
    set source [$driver getInst]

    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]

    incr clone_count
    set name clock_slew_clone_$clone_count
    set clone [odb::dbInst_create $block [$source getMaster] $name]
    set clone_net [odb::dbNet_create $block ${name}_net]
    $clone_net setSigType CLOCK
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            lappend leaf_nets [[$iterm getNet] getName]
        }
    }
    [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend leaf_insts $name
    lappend leaf_nets $net_name [$clone_net getName]
}
global_connect

# ============================================================================
# SRAM clock offsets
# ============================================================================

set trim_message ""
if {$stage eq "cts"} {
    namespace eval skew_trim {
        variable refresh {estimate_parasitics -placement}
    }
}
if {[catch {source $::env(SKEW_TRIM_TCL)} message]} {
    if {![regexp {sinks more than} $message]} {
        puts "clock_eco: $message"
        puts $::errorInfo
        exit 1
    }
    set trim_message $message
}

set insts [lsort -unique [concat $leaf_insts $skew_trim::insts]]
set nets  [lsort -unique [concat $leaf_nets $skew_trim::nets]]

set report [open $reports/$report_name.part w]
set source [dict get {cts "placement estimate" grt "global-route estimate" route "kit's maximum extraction"} $stage]
puts $report "Clock ECO of [file tail $routed] at ss ($source)"
puts $report ""
puts $report [format "%-44s %6d" "Register clock pins over $leaf_limit ns" [llength [concat {*}[dict values $slow_pins]]]]
puts $report [format "%-44s %6d" "Leaf drivers cloned" $clone_count]
puts $report [format "%-44s %6d" "Cells edited by the offset trim" [llength $skew_trim::insts]]
puts $report [format "%-44s %6d" "Nets rerouted" [llength $nets]]
puts $report [expr {$trim_message eq "" ? "Every SRAM clock sink within tolerance at ss" : $trim_message}]
close $report

if {![llength $insts]} {
    file rename -force $reports/$report_name.part $reports/$report_name
    puts "clock_eco: no cell edited, [file tail $routed] left as it was"
    exit 0
}

# ============================================================================
# Legalize and route the edits
# ============================================================================

# Before the last global route no cell carries a wire, so every cell may
# move.
if {$stage in {cts grt}} {
    log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    check_placement -verbose
    write_db $routed.part
    file rename -force $routed.part $routed
    file rename -force $reports/$report_name.part $reports/$report_name
    exit 0
}

log_cmd remove_fillers
legalize_edited $insts

foreach name $insts {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
}
set count 0
foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
    }
}
puts "clock_eco: wires of $count nets and [clear_extended_wires] with an extended point removed"

log_cmd global_route -end_incremental -congestion_report_file $reports/congestion_clock_eco.rpt
log_cmd detailed_route -output_drc $reports/5_clock_eco_drc.rpt -verbose 1

# The tie-cell padding of the routing hook serves legalization only, and the
# fill check would fail on it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

drop_parasitics
write_db $routed.part
file rename -force $routed.part $routed
file rename -force $reports/clock_eco.rpt.part $reports/clock_eco.rpt
