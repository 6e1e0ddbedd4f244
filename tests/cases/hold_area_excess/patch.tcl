# ============================================================================
# patch.tcl    Fault case: hold buffers over a tenth of cell area
# ============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set dbu    [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
}

# Unplaced and unconnected, named as the resizer names its hold buffers
set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.1 * $area / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
puts "patch: $count delay cells named hold900000 onwards"
