# ============================================================================
# regions.tcl    West-zone fence for the tracking and correlator logic
# ============================================================================
#
# The tracking channels, loop unit, replicas, correlator rows and the
# configuration registers belong to the west zone. Left free, they spread
# into channel N and meet the power stage's traffic at its west mouth, and
# the router then takes their nets across the DDM banks.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set east_block [[$block findInst u_ddm2/u_macro] getBBox]
set west_edge  [expr {[$east_block xMin] - round($::env(WEST_GAP_UM) * $dbu)}]

set region [odb::dbRegion_create $block west_zone]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $west_edge [$core yMax]
set group [odb::dbGroup_create $region west_zone]

set fenced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {^(g_chan|u_loop|g_rep|u_cfg_regs|u_fe_port|u_time_base|u_bitbuf_ports)} [$inst getName]]} {
        $group addInst $inst
        incr fenced
    }
}
puts "regions: $fenced cells fenced into the west zone"
