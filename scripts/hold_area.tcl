# ============================================================================
# hold_area.tcl    Hold-buffer area against standard-cell area
# ============================================================================
#
# openroad -exit scripts/hold_area.tcl, with these in the environment:
#   HOLD_DB         routed database
#   HOLD_MAX_PCT    limit on hold-buffer area, in percent of standard-cell area
#   HOLD_PATCH      optional Tcl applied to the database first
#
# Prints PASS or FAIL and HOLD AREA CHECK PASS or FAIL last.

proc fail {text} {
    puts "FAIL hold_area $text"
    puts "HOLD AREA CHECK FAIL"
    exit 1
}

foreach name {HOLD_DB HOLD_MAX_PCT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file isfile $::env(HOLD_DB)]} {
    fail "$::env(HOLD_DB) does not exist"
}
set limit $::env(HOLD_MAX_PCT)
if {![string is double -strict $limit]} {
    fail "limit '$limit' is not a number"
}

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(HOLD_PATCH)] && $::env(HOLD_PATCH) ne ""} {
    puts "patch: $::env(HOLD_PATCH)"
    source $::env(HOLD_PATCH)
}

# ============================================================================
# Areas
# ============================================================================
#
# The resizer's hold repair (repair_timing) names every buffer it inserts
# hold<N>, under the parent of the endpoint it repairs (u_loop/hold6820), and
# no other step or cell of the design is named so. Standard-cell area counts
# every instance that is neither a block nor physical only (fill, decap, tap,
# antenna diode, end cap).

set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

set cell_area 0.0
set hold_area 0.0
set cells 0
set holds 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_types || [string match *decap* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr holds
        dict incr hold_masters [$master getName]
    }
}
if {$cells == 0 || $cell_area <= 0.0} {
    fail "no standard cells in $::env(HOLD_DB)"
}

# ============================================================================
# Result
# ============================================================================

set share [expr {100.0 * $hold_area / $cell_area}]
dict for {name count} $hold_masters {
    puts [format "hold buffers %-34s %6d" $name $count]
}
set detail [format "%.3f%% (%d hold buffers, %.0f um2 of %.0f um2 in %d standard cells, limit under %s%%)" \
    $share $holds $hold_area $cell_area $cells $limit]
if {$share >= $limit} {
    fail $detail
}
puts "PASS hold_area $detail"
puts "HOLD AREA CHECK PASS"
