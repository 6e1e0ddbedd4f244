# ============================================================================
# blockages.tcl    Macro halos, column-gap blockages and row cuts
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set halo     [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set west_gap [expr {round($::env(WEST_GAP_UM) * $dbu)}]

# Blockage edges go outward to the site and row grid, so that every row is
# cut on a site boundary outside the blockage.
set row  [lindex [$block getRows] 0]
set site [[$row getSite] getWidth]
set rows [[$row getSite] getHeight]

proc blockage {x0 y0 x1 y1} {
    upvar 1 block block core core site site rows rows
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site) * $site}]
    set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $rows) * $rows}]
    set x1 [expr {[$core xMin] + (($x1 - [$core xMin] + $site - 1) / $site) * $site}]
    set y1 [expr {[$core yMin] + (($y1 - [$core yMin] + $rows - 1) / $rows) * $rows}]
    return [odb::dbBlockage_create $block $x0 $y0 [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(u_[a-z0-9]+)[/.]} [$inst getName] -> role]} {
        dict set macros $role [$inst getBBox]
    }
}

# ---------------------------------------------------------------- halos
# A hard halo round every macro, wider on the west face of the east block.
# Inside the core edges the halo is the routing margin for the port-1 ties.
# A macro within the edge gap of a core edge keeps the whole strip to that
# edge free for its pins' routes.
set edge_gap [expr {round($::env(BITBUF_EDGE_UM) * $dbu) + $halo}]
dict for {role box} $macros {
    set west_halo $halo
    if {$role in {u_ddm0 u_ddm2 u_coh0}} {
        set west_halo $west_gap
    }
    set x0 [expr {[$box xMin] - $west_halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {[$box xMin] - [$core xMin] <= $edge_gap} {
        set x0 [$core xMin]
    }
    if {[$core yMax] - [$box yMax] <= $edge_gap} {
        set y1 [$core yMax]
    }
    blockage \
        [expr {max($x0, [$core xMin])}] \
        [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {[$box xMax] + $halo}] \
        $y1
}

# ---------------------------------------------------------------- column gap
# The gap between the two columns carries the routes between channels N and
# S. A soft blockage keeps the global placer out and lets repair buffer there.
foreach {west east} {u_ddm0 u_ddm1 u_ddm2 u_ddm3 u_coh0 u_coh1} {
    set west_box [dict get $macros $west]
    set east_box [dict get $macros $east]
    set gap [blockage \
        [expr {[$west_box xMax] + $halo}] [$west_box yMin] \
        [expr {[$east_box xMin] - $halo}] [$west_box yMax]]
    $gap setSoft
}

# ---------------------------------------------------------------- rows
# Rows are cut at every hard blockage, so that taps and cells only land on
# sites that can be used. The tap step would cut them at the macro halo
# alone, and leave taps under the wider gap on the west face.
set hard {}
foreach keepout [$block getBlockages] {
    if {![$keepout isSoft]} {
        lappend hard [$keepout getBBox]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keepout $hard {
        if {[$keepout yMin] >= [$box yMax] || [$keepout yMax] <= [$box yMin]} {
            continue
        }
        set kept {}
        foreach span $spans {
            lassign $span x0 x1
            if {[$keepout xMax] <= $x0 || [$keepout xMin] >= $x1} {
                lappend kept $span
                continue
            }
            if {[$keepout xMin] > $x0} {
                lappend kept [list $x0 [$keepout xMin]]
            }
            if {[$keepout xMax] < $x1} {
                lappend kept [list [$keepout xMax] $x1]
            }
        }
        set spans $kept
    }
    if {$spans eq [list [list [$box xMin] [$box xMax]]]} {
        continue
    }

    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set width  [$row getSpacing]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set part 0
    foreach span $spans {
        lassign $span x0 x1
        set count [expr {($x1 - $x0) / $width}]
        if {$count >= 2} {
            odb::dbRow_create $block ${name}_[incr part] $site $x0 $y $orient HORIZONTAL $count $width
        }
    }
}

# ---------------------------------------------------------------- channels
# Channels N and S carry the macro faces' routes and the traffic between the
# west zone and the east block. A partial blockage caps their cell density,
# so that global routing keeps tracks free there. It is added after the rows
# are cut, since cells may still use its rows.
set channel_density $::env(CHANNEL_MAX_DENSITY)
if {$channel_density < 100} {
    # The row loop above reuses these names
    set row  [lindex [$block getRows] 0]
    set site [[$row getSite] getWidth]
    set rows [[$row getSite] getHeight]
    set north  [dict get $macros u_ddm0]
    set middle [dict get $macros u_ddm2]
    set south  [dict get $macros u_coh0]
    set x0 [expr {[$middle xMin] - $west_gap}]
    set x1 [$core xMax]
    foreach {y0 y1} [list \
        [expr {[$middle yMax] + $halo}] [expr {[$north yMin] - $halo}] \
        [expr {[$south yMax] + $halo}] [expr {[$middle yMin] - $halo}]] {
        set channel [blockage $x0 $y0 $x1 $y1]
        $channel setMaxDensity $channel_density
    }
}

# ---------------------------------------------------------------- bit-buffer pin corner
# The bit buffer's port-0 clock, control, address and write-data pins meet
# at one corner, where west-zone nets also turn round the macro. A partial
# blockage caps the cell density there, since the detailed route of run
# q108 left 313 of its 392 violations after ten iterations within 100 um of
# that corner.
set corner_density $::env(BITBUF_CORNER_MAX_DENSITY)
if {$corner_density < 100} {
    foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] isBlock] && [string match u_bitbuf/* [$candidate getName]]} {
            set inst $candidate
        }
    }
    set clock_box [[$inst findITerm clk0] getBBox]
    set box [$inst getBBox]
    set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
    set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
    set reach [expr {round($::env(BITBUF_CORNER_UM) * $dbu)}]
    set inside [expr {$reach / 2}]
    if {$clock_x - [$box xMin] < [$box xMax] - $clock_x} {
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMin] + $inside}]
    } else {
        set x0 [expr {[$box xMax] - $inside}]
        set x1 [expr {[$box xMax] + $reach}]
    }
    if {$clock_y - [$box yMin] < [$box yMax] - $clock_y} {
        set y0 [expr {[$box yMin] - $reach}]
        set y1 [expr {[$box yMin] + $inside}]
    } else {
        set y0 [expr {[$box yMax] - $inside}]
        set y1 [expr {[$box yMax] + $reach}]
    }
    set row  [lindex [$block getRows] 0]
    set site [[$row getSite] getWidth]
    set rows [[$row getSite] getHeight]
    set corner [blockage [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] $x1 $y1]
    $corner setMaxDensity $corner_density
    puts [format "blockages: bit-buffer pin corner %.1f %.1f %.1f %.1f um, density %s%%" \
        [expr {[[$corner getBBox] xMin] / double($dbu)}] [expr {[[$corner getBBox] yMin] / double($dbu)}] \
        [expr {[[$corner getBBox] xMax] / double($dbu)}] [expr {[[$corner getBBox] yMax] / double($dbu)}] $corner_density]
}


# ---------------------------------------------------------------- segment buffer's west pocket
# The four correlator rows pack into the pocket between the core's west and
# south edges and the segment buffer: 66 to 107% cell area in 50 um squares
# after the global route of run h3, where the repair pass then found no free
# site near its edits. A partial blockage caps the cell density there for
# global placement (removed before legalization like the others).
set pocket_density $::env(SEGBUF_WEST_MAX_DENSITY)
if {$pocket_density < 100} {
    set row  [lindex [$block getRows] 0]
    set site [[$row getSite] getWidth]
    set rows [[$row getSite] getHeight]
    set segbuf [dict get $macros u_segbuf]
    set pocket [blockage [$core xMin] [$core yMin] \
        [expr {[$segbuf xMin] - $halo}] [expr {[$segbuf yMax] + $halo}]]
    $pocket setMaxDensity $pocket_density
    puts [format "blockages: segment buffer's west pocket %.1f %.1f %.1f %.1f um, density %s%%" \
        [expr {[[$pocket getBBox] xMin] / double($dbu)}] [expr {[[$pocket getBBox] yMin] / double($dbu)}] \
        [expr {[[$pocket getBBox] xMax] / double($dbu)}] [expr {[[$pocket getBBox] yMax] / double($dbu)}] $pocket_density]
}
