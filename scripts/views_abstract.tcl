# ============================================================================
# views_abstract.tcl    Abstract LEF, netlist and fill count of the block
# ============================================================================

foreach name {VIEW_DB VIEW_LEF VIEW_NETLIST VIEW_FILL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL abstract: $name is not set"
        exit 1
    }
}

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- netlist
# Fill, tap and decap cells have supply pins only and stay out of it.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
puts "abstract: $::env(VIEW_NETLIST) without [llength $physical] physical-only cell types"

# ---------------------------------------------------------------- abstract
set stock $::env(VIEW_LEF).stock
write_abstract_lef -bloat_occupied_layers $stock
set input [open $stock]
set lines [split [read $input] "\n"]
close $input

# The stock abstract covers every used layer, met5 and the wells included.
# Its obstructions are replaced: li1 to met4 over the whole outline, and met5
# only between the supply straps, so that the top can join the straps and
# cannot route over the block's met5 fill.
set die    [$block getDieArea]
set width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne "met5"} {
                    puts "FAIL abstract: supply pin [$net getName] on $layer, only met5 is expected"
                    exit 1
                }
                if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
                    continue
                }
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
}
if {![llength $straps]} {
    puts "FAIL abstract: no met5 supply strap spans the block"
    exit 1
}

set gaps {}
set bottom [$die yMin]
foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap low high
    if {$low > $bottom} {
        lappend gaps [list $bottom $low]
    }
    set bottom [expr {max($bottom, $high)}]
}
if {$bottom < [$die yMax]} {
    lappend gaps [list $bottom [$die yMax]]
}

set obstructions [list "  OBS"]
foreach layer {li1 met1 met2 met3 met4} {
    lappend obstructions "    LAYER $layer ;" [format "     RECT  0 0 %.3f %.3f ;" $width $height]
}
lappend obstructions "    LAYER met5 ;"
foreach gap $gaps {
    lassign $gap low high
    lappend obstructions [format "     RECT  0 %.3f %.3f %.3f ;" [expr {double($low) / $dbu}] $width [expr {double($high) / $dbu}]]
}
lappend obstructions "  END"

set result {}
set in_obs 0
set replaced 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
        continue
    }
    if {$in_obs} {
        if {[regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            lappend result {*}$obstructions
            incr replaced
        }
        continue
    }
    if {!$replaced && [regexp {^END\s+\S+} $line] && ![regexp {^END\s+(UNITS|LIBRARY)} $line]} {
        lappend result {*}$obstructions
        incr replaced
    }
    lappend result $line
}
if {$replaced != 1} {
    puts "FAIL abstract: the stock abstract's obstructions were not found"
    exit 1
}
set output [open $::env(VIEW_LEF) w]
puts -nonewline $output [join $result "\n"]
close $output
file delete $stock
puts "abstract: $::env(VIEW_LEF), met5 obstructed in [llength $gaps] gaps between [llength $straps] straps"

# ---------------------------------------------------------------- metal fill
# The layout check holds the GDS to these counts.
set counts {}
foreach fill [$block getFills] {
    dict incr counts [[$fill getTechLayer] getName]
}
set output [open $::env(VIEW_FILL) w]
dict for {layer count} $counts {
    puts $output "$layer $count"
}
close $output
puts "abstract: fill shapes in the database, $counts"
