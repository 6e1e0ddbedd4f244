# ============================================================================
# clock_trunk.tcl    Own clk_core trunk and cloned clock gates
# ============================================================================
#
# Runs after flow/pre_cts.tcl. The clk_core registers are split into
# placement clusters. A gated cluster is driven by a clone of its clock gate,
# an ungated one by a clkbuf_4, whose delay matches the gate's. These heads
# hang on a trunk of clkbuf_16 from the port buffer, and the tree builder is
# given only the nets below the heads (appended to CTS_ARGS as -clk_nets).

namespace eval clock_trunk {
    variable block    [ord::get_db_block]
    variable dbu      [$block getDbUnitsPerMicron]
    variable count    0
    variable keepouts {}
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set head_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]
set pad_master  [$db findMaster sky130_fd_sc_hd__clkbuf_2]
set clock_trunk::master [$db findMaster sky130_fd_sc_hd__clkbuf_16]

set cluster_flops 200
set cluster_span  300
set cluster_least 24
set trunk_fanouts {4 6}

# ---------------------------------------------------------------- keep-outs
# Clock cells are kept off the macros and their halos, so that the legalizer
# never has to carry them far.
set halo [expr {12 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend clock_trunk::keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set core [$block getCoreArea]
set clock_trunk::core [list [expr {[$core xMin] + 5 * $dbu}] [expr {[$core yMin] + 5 * $dbu}] \
    [expr {[$core xMax] - 5 * $dbu}] [expr {[$core yMax] - 5 * $dbu}]]

proc clock_trunk::free_site {x y} {
    variable keepouts
    variable core
    lassign $core left bottom right top
    set x [expr {min(max($x, $left), $right)}]
    set y [expr {min(max($y, $bottom), $top)}]
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set best ""
        foreach move [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $move nx ny
            if {$nx < $left || $nx > $right || $ny < $bottom || $ny > $top} {
                continue
            }
            set cost [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $nx $ny]
            }
        }
        if {$best ne ""} {
            lassign $best - x y
        }
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}

# ---------------------------------------------------------------- geometry
# A point is {item x y} in database units.
proc clock_trunk::mean {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
    }
    set n [llength $points]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc clock_trunk::centre {points} {
    return [free_site {*}[mean $points]]
}

proc clock_trunk::extent {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc clock_trunk::halves {points} {
    lassign [extent $points] width height
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Median cuts until every group is small and close enough
proc clock_trunk::clusters {points most span least} {
    variable dbu
    set done {}
    set work [list $points]
    while {[llength $work]} {
        set group [lindex $work end]
        set work [lrange $work 0 end-1]
        lassign [extent $group] width height
        set size [llength $group]
        if {$size <= $least || ($size <= $most && max($width, $height) <= $span * $dbu)} {
            lappend done $group
        } else {
            lappend work {*}[halves $group]
        }
    }
    return $done
}

# Median cuts of the largest group until there are count groups, then a few
# rounds of nearest-centre assignment, which keeps each group compact
proc clock_trunk::parts {points count} {
    set parts [list $points]
    while {[llength $parts] < $count} {
        set largest 0
        for {set i 1} {$i < [llength $parts]} {incr i} {
            if {[llength [lindex $parts $i]] > [llength [lindex $parts $largest]]} {
                set largest $i
            }
        }
        if {[llength [lindex $parts $largest]] < 2} {
            break
        }
        set parts [lreplace $parts $largest $largest {*}[halves [lindex $parts $largest]]]
    }
    for {set round 0} {$round < 10} {incr round} {
        set centres [lmap part $parts {mean $part}]
        set next [lrepeat [llength $centres] {}]
        foreach point $points {
            lassign $point - x y
            set best 0
            set best_distance ""
            set i 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
                incr i
            }
            lset next $best [concat [lindex $next $best] [list $point]]
        }
        set next [lsearch -all -inline -not -exact $next {}]
        if {$next eq $parts} {
            break
        }
        set parts $next
    }
    return $parts
}

proc clock_trunk::pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- netlist edits
proc clock_trunk::new_net {name} {
    variable block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc clock_trunk::place {inst site} {
    lassign $site x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc clock_trunk::move_loads {points net} {
    foreach point $points {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# A buffer of master at site, fed from net; returns its output net
proc clock_trunk::buffer {master site net} {
    variable block
    variable count
    incr count
    set inst [odb::dbInst_create $block $master clk_core_trunk_buf_$count]
    place $inst $site
    [$inst findITerm A] connect $net
    set output [new_net clk_core_trunk_$count]
    [$inst findITerm X] connect $output
    return $output
}

# ---------------------------------------------------------------- root
# flow/pre_cts.tcl leaves the port with one load, its buffer.
set port_loads [[[$block findBTerm clk_core] getNet] getITerms]
if {[llength $port_loads] != 1} {
    error "clock_trunk: clk_core drives [llength $port_loads] pins, not its port buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]
set root_net [[$port_buffer findITerm X] getNet]

set registers {}
set gates {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match *__sdlclkp_* [$master getName]]} {
        lappend gates [$iterm getInst]
    } elseif {[$master isBlock]} {
        error "clock_trunk: macro [[$iterm getInst] getName] is still on clk_core"
    } else {
        lappend registers [clock_trunk::pin_point $iterm]
    }
}
puts "clock_trunk: [llength $registers] ungated registers, [llength $gates] clock gates"

# ---------------------------------------------------------------- gate clones
# The original gate drives the first cluster. Clones share its GATE and SCE
# nets.
set heads {}
set leaf_nets {}
set clones {}
foreach gate $gates {
    set old_net [[$gate findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$old_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend flops [clock_trunk::pin_point $iterm]
        }
    }
    set groups [clock_trunk::clusters $flops $cluster_flops $cluster_span $cluster_least]
    foreach group $groups {
        if {$group eq [lindex $groups 0]} {
            set inst $gate
            [$inst findITerm GCLK] disconnect
        } else {
            set inst [odb::dbInst_create $block [$gate getMaster] clk_core_gate_clone_[expr {[llength $clones] + 1}]]
            [$inst findITerm GATE] connect [[$gate findITerm GATE] getNet]
            [$inst findITerm SCE] connect [[$gate findITerm SCE] getNet]
            lappend clones $inst
        }
        set site [clock_trunk::centre $group]
        clock_trunk::place $inst $site
        set net [clock_trunk::new_net clk_core_gated_[llength $leaf_nets]]
        [$inst findITerm GCLK] connect $net
        clock_trunk::move_loads $group $net
        lappend leaf_nets $net
        lappend heads [list [$inst findITerm CLK] {*}$site]
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
        odb::dbNet_destroy $old_net
    }
}
puts "clock_trunk: [llength $clones] clock-gate clones"

# ---------------------------------------------------------------- leaf heads
set leaves 0
foreach group [clock_trunk::clusters $registers $cluster_flops $cluster_span $cluster_least] {
    incr leaves
    set inst [odb::dbInst_create $block $head_master clk_core_leaf_buf_$leaves]
    set site [clock_trunk::centre $group]
    clock_trunk::place $inst $site
    set net [clock_trunk::new_net clk_core_leaf_$leaves]
    [$inst findITerm X] connect $net
    clock_trunk::move_loads $group $net
    lappend leaf_nets $net
    lappend heads [list [$inst findITerm A] {*}$site]
}
puts "clock_trunk: $leaves leaf buffers"

# ---------------------------------------------------------------- trunk
# Each level cuts its heads into compact parts, and every part gets a
# clkbuf_16 at its centre, so every head sits the same number of stages below
# the port buffer. A clkbuf_16 stage costs 0.31 ns and 1.05 ns/pF at ss, so
# the trunk has two levels and no repeaters.
foreach head $heads {
    [lindex $head 0] disconnect
}

set clock_trunk::taps {}
proc clock_trunk::branch {heads net fanouts} {
    variable master
    upvar #0 clock_trunk::taps taps
    set output [buffer $master [centre $heads] $net]
    if {![llength $fanouts]} {
        foreach head $heads {
            [lindex $head 0] connect $output
        }
        lappend taps [list [$output getFirstOutput] [lmap head $heads {lindex $head 0}]]
        return
    }
    foreach part [parts $heads [lindex $fanouts 0]] {
        branch $part $output [lrange $fanouts 1 end]
    }
}

foreach part [clock_trunk::parts $heads [lindex $trunk_fanouts 0]] {
    clock_trunk::branch $part $root_net [lrange $trunk_fanouts 1 end]
}
puts "clock_trunk: [llength $heads] heads on $clock_trunk::count trunk buffers"

# ---------------------------------------------------------------- balance
# Early taps are padded with clkbuf_2 stages up to the latest head arrival,
# with clk_core propagated for the estimate only. A pad is counted at 0.28 ns
# and gives about 0.17 ns at ss, so three rounds converge from below.
set_propagated_clock [get_clocks clk_core]
set pads 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach tap $clock_trunk::taps {
        lassign $tap driver loads
        set latest 0.0
        foreach load $loads {
            set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
        lappend arrivals $latest
    }
    set target [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock_trunk: round %d, head arrival %.3f to %.3f ns" \
        $round [tcl::mathfunc::min {*}$arrivals] $target]
    set added 0
    foreach tap $clock_trunk::taps arrival $arrivals {
        set stages [expr {int(($target - $arrival) / 0.28 + 0.3)}]
        if {$stages < 1} {
            continue
        }
        set input [[lindex $tap 0] getInst]
        set input [$input findITerm A]
        set net [$input getNet]
        lassign [[$input getInst] getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            set net [clock_trunk::buffer $pad_master [list $x $y] $net]
            incr pads
            incr added
        }
        $input disconnect
        $input connect $net
    }
    if {!$added} {
        break
    }
}
unset_propagated_clock [get_clocks clk_core]
puts "clock_trunk: $pads pad buffers"

# ---------------------------------------------------------------- enables
# The clones load each enable and scan-enable net with pins across the unit.
estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------- tree builder
# Only the nets below the heads and the other clocks' port nets get a tree.
set tree_nets [lmap net $leaf_nets {$net getName}]
foreach clock {clk_pl clk_ring} {
    foreach load [[[$block findBTerm $clock] getNet] getITerms] {
        set output [[$load getInst] findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "clock_trunk: $clock has no port buffer"
        }
        lappend tree_nets [[$output getNet] getName]
    }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]

detailed_placement
