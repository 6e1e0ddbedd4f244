# ============================================================================
# check_macro_routes.tcl    Macro pins reached by global route, no overflow
# ============================================================================
#
# openroad -exit scripts/check_macro_routes.tcl with CHECK_DB (the global
# route database), CHECK_GUIDE (its route guides) and CHECK_LOG (the global
# route log) in the environment. Prints CHECK PASS or CHECK FAIL.

set failures 0

# One line an item, "FAIL ITEM detail", as scripts/own_pending.sh reads it
proc fail {item text} {
    global failures
    puts [format "FAIL %-14s %s" $item $text]
    incr failures
}

foreach name {CHECK_DB CHECK_GUIDE CHECK_LOG} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "CHECK FAIL: $name is not set or does not exist"
        exit 1
    }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ---------------------------------------------------------------- guides
# One net a block: its name, "(", boxes "x1 y1 x2 y2 layer", ")"
set guides [dict create]
set stream [open $::env(CHECK_GUIDE)]
set net ""
set inside 0
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {$line eq "("} {
        set inside 1
    } elseif {$line eq ")"} {
        set inside 0
        set net ""
    } elseif {$inside} {
        if {[llength $line] != 5} {
            close $stream
            puts "CHECK FAIL: unparsed guide line '$line'"
            exit 1
        }
        dict lappend guides $net $line
    } else {
        set net $line
    }
}
close $stream

if {[dict size $guides] == 0} {
    puts "CHECK FAIL: no route guides in $::env(CHECK_GUIDE)"
    exit 1
}

# ---------------------------------------------------------------- macro pins
# A pin is reached when a guide of its net, on a layer of the pin, overlaps
# the pin's box in the placed instance.
proc overlaps {box x1 y1 x2 y2} {
    lassign $box bx1 by1 bx2 by2
    return [expr {$bx1 <= $x2 && $x1 <= $bx2 && $by1 <= $y2 && $y1 <= $by2}]
}

set pins    0
set reached 0
set alone   0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        # An unused output (port 1 of the single-port macros) is alone on its
        # net and needs no route.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            incr alone
            continue
        }
        incr pins
        set net_guides [expr {[dict exists $guides [$net getName]] ? [dict get $guides [$net getName]] : {}}]
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                lappend layers [[$geometry getTechLayer] getName]
            }
        }
        set box [$iterm getBBox]
        set found 0
        foreach guide $net_guides {
            if {[lindex $guide 4] in $layers
                && [overlaps [lrange $guide 0 3] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                set found 1
                break
            }
        }
        if {$found} {
            incr reached
        } else {
            fail macro_pin "[$inst getName]/[[$iterm getMTerm] getName] (net [$net getName]) has no guide on its layer"
        }
    }
}

if {$pins == 0} {
    puts "CHECK FAIL: no connected macro signal pins found"
    exit 1
}
puts "macro pins: $reached of $pins reached by a guide ($alone unused outputs alone on their nets)"

# ---------------------------------------------------------------- overflow
# The router's final report gives the total overflow of each layer.
set stream [open $::env(CHECK_LOG)]
set text [read $stream]
close $stream
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
if {[llength $totals] == 0} {
    fail congestion "no congestion report (Total line) in $::env(CHECK_LOG)"
} else {
    set overflow [lindex $totals end]
    # regexp -inline gives the match and its group in turn
    puts "global route overflow: $overflow"
    if {$overflow != 0} {
        fail overflow "global route overflow $overflow"
    }
}

if {$failures > 0} {
    puts "CHECK FAIL: $failures item(s)"
    exit 1
}
puts "CHECK PASS"
