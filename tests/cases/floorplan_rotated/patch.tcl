# ============================================================================
# patch.tcl    Fault case: one coherent bank turned and pushed to the edge
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_coh1* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        set box [$inst getBBox]
        $inst setLocation [expr {[$core xMax] - [$box getDX]}] [$box yMin]
    }
}
