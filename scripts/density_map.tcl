# ============================================================================
# density_map.tcl    Standard-cell density in squares of a placed database
# ============================================================================
#
# make -f flow/flow.mk density-map FLOW_VARIANT=... DENSITY_STAGE=3_place
# runs this. For every square of DENSITY_SQUARE_UM (from the die's origin)
# that holds rows, it writes the standard-cell area over the row area, each
# cell counted in the square of its centre, so a square beside a full one
# can read over 100%; and the cell area of each top-level instance path
# (the unit) in each square. Rows under a macro's halo are cut, so they do
# not count.
#
#   DENSITY_DB   database
#   DENSITY_OUT  table: x_um y_um density row_area_um2 (one square a line)
#                and DENSITY_OUT.units: x_um y_um unit cell_area_um2

foreach name {DENSITY_DB DENSITY_OUT DENSITY_SQUARE_UM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL density_map: $name is not set"
        exit 1
    }
}
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set side  [expr {round($::env(DENSITY_SQUARE_UM) * $dbu)}]
if {[llength [$block getRows]] == 0} {
    puts "FAIL density_map: no rows in $::env(DENSITY_DB)"
    exit 1
}

# Row area of each square: each row is cut at the square edges
array set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {[$box yMin] / $side}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x0 [$box xMin]
    while {$x0 < [$box xMax]} {
        set column [expr {$x0 / $side}]
        set x1 [expr {min([$box xMax], ($column + 1) * $side)}]
        set key $column,$y
        if {![info exists rows($key)]} {
            set rows($key) 0.0
        }
        set rows($key) [expr {$rows($key) + double($x1 - $x0) * $height}]
        set x0 $x1
    }
}

array set cells {}
array set units {}
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key [expr {(([$box xMin] + [$box xMax]) / 2) / $side}],[expr {(([$box yMin] + [$box yMax]) / 2) / $side}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {![info exists cells($key)]} {
        set cells($key) 0.0
    }
    set cells($key) [expr {$cells($key) + $area}]
    if {![regexp {^([^/]+)/} [$inst getName] -> unit]} {
        set unit top
    }
    set unit_key "$key $unit"
    if {![info exists units($unit_key)]} {
        set units($unit_key) 0.0
    }
    set units($unit_key) [expr {$units($unit_key) + $area}]
    incr counted
}

set square [expr {double($side) / $dbu}]
set out [open $::env(DENSITY_OUT) w]
foreach key [lsort -dictionary [array names rows]] {
    lassign [split $key ,] column y
    set area [expr {[info exists cells($key)] ? $cells($key) : 0.0}]
    puts $out [format "%.0f %.0f %.3f %.0f" [expr {$column * $square}] [expr {$y * $square}] \
        [expr {$area / $rows($key)}] [expr {$rows($key) / $dbu / $dbu}]]
}
close $out
set out [open $::env(DENSITY_OUT).units w]
foreach key [lsort -dictionary [array names units]] {
    lassign [split [lindex $key 0] ,] column y
    puts $out [format "%.0f %.0f %s %.0f" [expr {$column * $square}] [expr {$y * $square}] \
        [lindex $key 1] [expr {$units($key) / $dbu / $dbu}]]
}
close $out
puts "density_map: $counted cells in [array size rows] squares of $::env(DENSITY_SQUARE_UM) um, $::env(DENSITY_OUT)"
