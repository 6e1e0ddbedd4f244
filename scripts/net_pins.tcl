# ============================================================================
# net_pins.tcl    Pin bounding box of every signal net, for route_detours.py
# ============================================================================
#
# openroad -exit scripts/net_pins.tcl, with these in the environment:
#   PINS_DB    database (placed or routed)
#   PINS_OUT   output: one line a net with two or more pins,
#              "name x0 y0 x1 y1 pins" in database units, the box spanning
#              the centres of the net's instance and port pins (net names
#              hold no spaces)

foreach name {PINS_DB PINS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL net_pins $name is not set"
        exit 1
    }
}
if {![file exists $::env(PINS_DB)]} {
    puts "FAIL net_pins database $::env(PINS_DB) is missing"
    exit 1
}

read_db $::env(PINS_DB)
set block [ord::get_db_block]
set file [open $::env(PINS_OUT).part w]
set die [$block getDieArea]
puts $file "# dbu [$block getDbUnitsPerMicron] die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set count 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    puts $file "[$net getName] [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end] [llength $xs]"
    incr count
}
close $file
file rename -force $::env(PINS_OUT).part $::env(PINS_OUT)
puts "net_pins: $count nets written to $::env(PINS_OUT)"
