# ============================================================================
# post_cts.tcl    SRAM clock schedule, port budgets and repair
# ============================================================================
#
# Each SRAM clock pin held out by flow/pre_cts.tcl is hung on the built
# clk_core tree through a buffer of its own, at the tree level whose arrival
# comes nearest the planned offset at the slow corner. The offset is the mean
# latency of the registers minus the latency at the pin.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set sram_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_8]

# ---------------------------------------------------------------- plan
set plan {}
set file [open $::env(SKEW_PLAN)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line] || [string match sink,* $line]} {
        continue
    }
    lassign [split $line ,] sink cause plan_ss plan_ff
    dict set plan [string trim $sink] [string trim $plan_ss]
}
close $file

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc register_latency {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match *df* $cell]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        error "post_cts: no clk_core registers found"
    }
    return [expr {$total / $count}]
}

proc pin_latency {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

# ---------------------------------------------------------------- taps
# Every clock buffer of the clk_core tree ahead of the clock gates, with its
# output arrival. A gated branch stops while its unit idles, so an SRAM
# must never hang on one.
proc ungated_core_buffer {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set master [[$inst getMaster] getName]
        if {![regexp {__(clkbuf|buf|clkinv|inv)_} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk_core"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst $driver
    }
    return 0
}

set taps {}
foreach inst [$block getInsts] {
    if {![string match *__clkbuf_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || ![ungated_core_buffer $inst]} {
        continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    dict set taps $name [list [get_property [get_pins $name/X] arrival_max_rise] $x $y [$output getNet]]
}
if {![dict size $taps]} {
    error "post_cts: no ungated clk_core clock buffers found"
}
puts "post_cts: [dict size $taps] ungated clk_core tree buffers"

# ---------------------------------------------------------------- schedule
set mean [register_latency]
puts [format "post_cts: mean clk_core register latency %.3f ns (slow corner)" $mean]

# The SRAM clock pins left open by flow/pre_cts.tcl
set held {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            lappend held [list [$inst getName] $pin]
        }
    }
}
if {![llength $held]} {
    error "post_cts: no open SRAM clock pin found"
}

foreach pin_entry $held {
    lassign $pin_entry inst_name pin_name
    set sink "$inst_name/$pin_name"
    set offset ""
    dict for {pattern value} $plan {
        if {[string match $pattern $sink]} {
            set offset $value
        }
    }
    if {$offset eq ""} {
        error "post_cts: $sink has no planned offset in $::env(SKEW_PLAN)"
    }
    set target [expr {$mean - $offset}]

    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box   [$inst getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$iterm getAvgXY] found avg_x avg_y
    if {$found} {
        set pin_x $avg_x
        set pin_y $avg_y
    }

    set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buf_[string map {/ _} $inst_name]_$pin_name]
    set net    [odb::dbNet_create $block sram_clock_[string map {/ _} $inst_name]_$pin_name]
    $net setSigType CLOCK
    $iterm connect $net
    [$buffer findITerm X] connect $net

    # Trials: the tap whose arrival plus an estimate of the buffer and wire
    # comes nearest the target, then again with the error of each trial.
    set delay_guess 0.35
    set best ""
    set tried {}
    for {set trial 0} {$trial < 4} {incr trial} {
        set choice ""
        set choice_error 1e9
        dict for {tap info} $taps {
            if {$tap in $tried} {
                continue
            }
            lassign $info arrival x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set guess [expr {$arrival + $delay_guess + 0.0004 * $distance}]
            set error [expr {abs($guess - $target)}]
            if {$error < $choice_error} {
                set choice $tap
                set choice_error $error
            }
        }
        if {$choice eq ""} {
            break
        }
        lappend tried $choice
        lassign [dict get $taps $choice] arrival x y tap_net
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $tap_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set latency [pin_latency $sink]
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        puts [format "post_cts: %s trial %d tap %s arrival %.3f latency %.3f target %.3f" \
            $sink $trial $choice $arrival $latency $target]
        if {$best eq "" || abs($latency - $target) < abs([lindex $best 1] - $target)} {
            set best [list $choice $latency]
        }
        if {abs($latency - $target) < 0.06} {
            break
        }
        set delay_guess [expr {$latency - $arrival - 0.0004 * $distance}]
    }

    lassign $best choice latency
    lassign [dict get $taps $choice] arrival x y tap_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "post_cts: %s on %s, latency %.3f ns, offset %.3f ns (plan %.3f)" \
        $sink $choice $latency [expr {$mean - $latency}] $offset]
}
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------- port budgets
# The port delays count from the mean register arrival, so the SDC is read
# again now that the tree is built.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
