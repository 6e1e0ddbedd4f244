# ============================================================================
# placement_boxes.tcl    Instance boxes of a placed database, by unit
# ============================================================================
#
# openroad -exit scripts/placement_boxes.tcl, with IMAGE_DB and IMAGE_BOXES
# set. Each line holds the instance's name, master and box in database units,
# after a first line with the die box.

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set output [open $::env(IMAGE_BOXES) w]

set die [$block getDieArea]
puts $output "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $output "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $output
