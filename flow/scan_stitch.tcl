# ============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
# ============================================================================
#
# Runs after global placement. Chains 0 to 7 take the clk_core flops in eight
# strips of equal count from west to east, chain 8 the clk_pl flops and
# chain 9 the clk_ring flops. Inside a strip the flops are taken in bands of
# 20 um from south to north, alternately west to east and east to west.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 8
set band        [expr {20 * $dbu}]
set port_buffer [$db findMaster sky130_fd_sc_hd__buf_2]

# ---------------------------------------------------------------- clock roots
# The clock port behind a clock pin, through buffers, inverters and clock
# gates.
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return none
        }
        set next ""
        foreach pin {CLK A} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} {
            return none
        }
        set net $next
    }
    return none
}

# The instance that drives a net, through buffers.
proc scan_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc scan_q {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL"} {
        set q [$inst findITerm Q_N]
    }
    return $q
}

# ---------------------------------------------------------------- flops by domain
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e?df)} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set root [expr {$clock eq "NULL" ? "none" : [scan_clock_root $clock]}]
    if {$root ni {clk_core clk_pl clk_ring}} {
        error "scan_stitch: [$inst getName] has clock root '$root'"
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName] is already stitched"
    }
    lappend flops $inst
    dict set domain_of $inst $root
}

# ---------------------------------------------------------------- synchronizers
# A synchronizer's first stage takes its D from another clock domain, or is a
# reset synchronizer's first stage with a constant D, and its Q feeds the D
# of one flop only. It is kept directly
# ahead of its second stage, so that its output reaches only that stage and
# no chain ends on it.
set second_of {}
foreach inst $flops {
    set source [scan_source [[$inst findITerm D] getNet]]
    set first 0
    if {$source ne "" && $source ne "port"} {
        set master [[$source getMaster] getName]
        if {[regexp {__conb_} $master]} {
            set reset [$inst findITerm RESET_B]
            if {$reset ne "NULL" && [scan_source [$reset getNet]] eq "port"} {
                set first 1
            }
        } elseif {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
            set first 1
        }
    }
    if {!$first} {
        continue
    }
    set seconds {}
    foreach iterm [[[scan_q $inst] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain_of $load]} {
            lappend seconds $load
        }
    }
    # Held data across domains feeds logic, not one flop, and is no
    # synchronizer.
    if {[llength [[[scan_q $inst] getNet] getITerms]] != 2 || [llength $seconds] != 1} {
        continue
    }
    dict set second_of $inst [lindex $seconds 0]
}
set paired {}
dict for {first second} $second_of {
    dict set paired $second $first
}

# A unit is a flop alone, or a synchronizer's stages in order.
proc scan_unit {inst} {
    upvar 1 second_of second_of
    set unit [list $inst]
    while {[dict exists $second_of $inst]} {
        set inst [dict get $second_of $inst]
        lappend unit $inst
    }
    return $unit
}

set units {clk_core {} clk_pl {} clk_ring {}}
foreach inst $flops {
    if {[dict exists $paired $inst]} {
        continue
    }
    set location [$inst getLocation]
    dict lappend units [dict get $domain_of $inst] [list [lindex $location 0] [lindex $location 1] [scan_unit $inst]]
}

# ---------------------------------------------------------------- order
# Strips of equal flop count, then bands in a serpentine.
proc scan_order {units} {
    upvar 1 band band
    set rows {}
    foreach unit $units {
        lassign $unit x y members
        dict lappend rows [expr {$y / $band}] $unit
    }
    set order {}
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$east} {
            set sorted [lreverse $sorted]
        }
        foreach unit $sorted {
            lappend order {*}[lindex $unit 2]
        }
        set east [expr {!$east}]
    }
    return $order
}

set core_units [lsort -integer -index 0 [dict get $units clk_core]]
set core_count 0
foreach unit $core_units {
    incr core_count [llength [lindex $unit 2]]
}
set chains {}
set strip {}
set taken 0
set index 0
foreach unit $core_units {
    lappend strip $unit
    incr taken [llength [lindex $unit 2]]
    if {$index < $core_chains - 1 && $taken >= ($index + 1) * $core_count / double($core_chains)} {
        dict set chains $index [scan_order $strip]
        set strip {}
        incr index
    }
}
dict set chains $index [scan_order $strip]
if {$index != $core_chains - 1} {
    error "scan_stitch: $core_count clk_core flops gave [expr {$index + 1}] chains"
}
dict set chains 8 [scan_order [dict get $units clk_pl]]
dict set chains 9 [scan_order [dict get $units clk_ring]]

# ---------------------------------------------------------------- stitch
# Each chain has a buffer at its scan_in and scan_out ports. The constant
# that drives scan_out in the RTL is removed.
proc scan_port_buffer {name bterm} {
    upvar 1 block block port_buffer port_buffer
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

dict for {index order} $chains {
    set in_port  [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]

    set in_buffer [scan_port_buffer scan_in_buf_$index $in_port]
    [$in_buffer findITerm A] connect [$in_port getNet]
    set net [odb::dbNet_create $block scan_in_$index]
    [$in_buffer findITerm X] connect $net

    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [[scan_q $inst] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [scan_q $inst] connect $net
        }
    }

    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![regexp {__conb_} [[$tie getMaster] getName]]} {
            error "scan_stitch: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
        }
        $iterm disconnect
        set used 0
        foreach pin [$tie getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    set out_buffer [scan_port_buffer scan_out_buf_$index $out_port]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm X] connect $out_net

    puts [format "scan_stitch: chain %d on %s, %d flops" $index \
        [expr {$index < $core_chains ? "clk_core" : [lindex {clk_pl clk_ring} [expr {$index - $core_chains}]]}] [llength $order]]
}
puts "scan_stitch: [llength $flops] flops, [dict size $second_of] synchronizer stages kept ahead of their second stage"

global_connect
