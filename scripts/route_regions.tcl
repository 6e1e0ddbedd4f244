# ============================================================================
# route_regions.tcl    Global-route demand and crossings by floorplan region
# ============================================================================
#
# openroad -exit scripts/route_regions.tcl, with these in the environment:
#   REGIONS_DB      database after global route
#   REGIONS_GUIDE   route guides of that database
#
# Demand is the guide length in each region and layer, capacity the tracks
# that the region holds on that layer, both in track-um before any layer
# adjustment. Guides over a macro count in the region "macro".

foreach name {REGIONS_DB REGIONS_GUIDE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL regions $name is not set or missing"
        exit 1
    }
}

read_db $::env(REGIONS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ---------------------------------------------------------------- regions
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(u_[a-z0-9]+)[/.]} [$inst getName] -> role]} {
        dict set macros $role [box_um [$inst getBBox]]
    }
}
foreach role {u_ddm0 u_ddm1 u_ddm2 u_ddm3 u_coh0 u_coh1} {
    if {![dict exists $macros $role]} {
        puts "FAIL regions no macro $role"
        exit 1
    }
}
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $macros u_ddm0] n_x0 n_y0 n_x1 n_y1
lassign [dict get $macros u_ddm1] e_x0
lassign [dict get $macros u_ddm2] m_x0 m_y0 m_x1 m_y1
lassign [dict get $macros u_coh0] s_x0 s_y0 s_x1 s_y1

# Checked in this order, first match wins
set regions [list \
    channel_n  [list $m_x0 $m_y1 $core_x1 $n_y0] \
    channel_s  [list $m_x0 $s_y1 $core_x1 $m_y0] \
    column_gap [list $n_x1 $core_y0 $e_x0 $core_y1] \
    west_gap   [list [expr {$m_x0 - $::env(WEST_GAP_UM)}] $core_y0 $m_x0 $core_y1] \
    west_zone  [list $core_x0 $core_y0 [expr {$m_x0 - $::env(WEST_GAP_UM)}] $core_y1]]
set macro_boxes [dict values $macros]

proc region_of {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return macro
        }
    }
    foreach {name box} $::regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return edge
}

# ---------------------------------------------------------------- guides
set layers {met1 met2 met3 met4}
set demand {}
set crossing {}
set nets 0
set guide [open $::env(REGIONS_GUIDE)]
set net ""
while {[gets $guide line] >= 0} {
    if {$line eq "("} {
        set touched {}
        continue
    }
    if {$line eq ")"} {
        if {[llength $touched] > 1} {
            foreach name $touched {
                dict incr crossing $name
            }
        }
        incr nets
        continue
    }
    if {[llength $line] == 1} {
        set net $line
        continue
    }
    if {[llength $line] != 5} {
        puts "FAIL regions unparsed guide line: $line"
        exit 1
    }
    lassign $line x0 y0 x1 y1 layer
    if {$layer ni $layers} {
        continue
    }
    set length [expr {max($x1 - $x0, $y1 - $y0) / double($dbu)}]
    set name [region_of [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    dict set demand $name $layer [expr {[dict exists $demand $name $layer] ? [dict get $demand $name $layer] + $length : $length}]
    if {$name ni $touched && $name ni {macro edge}} {
        lappend touched $name
    }
}
close $guide
if {$nets == 0} {
    puts "FAIL regions no net in $::env(REGIONS_GUIDE)"
    exit 1
}

# ---------------------------------------------------------------- report
set tech [[ord::get_db] getTech]
puts [format "%-11s %9s %6s %6s %6s %6s %6s %9s" region area_mm2 met1 met2 met3 met4 all nets_out]
foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set row [format "%-11s %9.3f" $name [expr {$area / 1e6}]]
    set used_all 0.0
    set capacity_all 0.0
    foreach layer $layers {
        set pitch [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
        set capacity [expr {$area / $pitch}]
        set used [expr {[dict exists $demand $name $layer] ? [dict get $demand $name $layer] : 0.0}]
        append row [format " %5.1f%%" [expr {100.0 * $used / $capacity}]]
        set used_all [expr {$used_all + $used}]
        set capacity_all [expr {$capacity_all + $capacity}]
    }
    append row [format " %5.1f%% %9d" [expr {100.0 * $used_all / $capacity_all}] \
        [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : 0}]]
    puts $row
}
set over_macro 0.0
foreach layer $layers {
    if {[dict exists $demand macro $layer]} {
        set over_macro [expr {$over_macro + [dict get $demand macro $layer]}]
    }
}
puts [format "guides over macros: %.0f um; nets read: %d" $over_macro $nets]
