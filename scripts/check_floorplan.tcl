# ============================================================================
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ============================================================================
#
# openroad -exit scripts/check_floorplan.tcl, with these in the environment:
#   CHECK_PLACED     placed database (global placement or later)
#   CHECK_FLOORPLAN  database of the floorplan step, before taps
#   CHECK_CONFIG     flow settings (flow/config.mk), then any overriding files
#   CHECK_PATCH      optional Tcl applied to the placed database first
#   CHECK_STAGE      gpl (cells not yet on rows), placed (the default) or
#                    floorplan (chains not yet stitched)
#
# Every rule prints PASS or FAIL. A missing or unreadable input fails, and
# so do a patch that does not apply and a chain trace that stops. The last
# line is FLOORPLAN CHECK PASS or FAIL.

set failures 0

proc result {ok rule detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
}

proc finish {} {
    global failures
    if {$failures} {
        puts "FLOORPLAN CHECK FAIL ($failures rules)"
        exit 1
    }
    puts "FLOORPLAN CHECK PASS"
    exit 0
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Area of the union of boxes {x0 y0 x1 y1}, by cutting the plane into strips.
proc union_area {boxes} {
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -real -unique $xs]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x0 && $bx1 >= $x1} {
                lappend spans [list $by0 $by1]
            }
        }
        set covered 0.0
        set top -1e30
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            if {$y1 <= $top} {
                continue
            }
            set covered [expr {$covered + $y1 - max($y0, $top)}]
            set top $y1
        }
        set area [expr {$area + ($x1 - $x0) * $covered}]
    }
    return $area
}

proc box_of {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {CHECK_PLACED CHECK_FLOORPLAN CHECK_CONFIG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        result 0 inputs "$name is not set"
        finish
    }
    foreach path $::env($name) {
        if {![file exists $path]} {
            result 0 inputs "$name names $path, which does not exist"
            finish
        }
    }
}

set settings {}
foreach path $::env(CHECK_CONFIG) {
    set config [open $path]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $config
}
foreach key {TARGET_UTILIZATION CORE_MARGIN_UM MACRO_HALO_UM WEST_GAP_UM COLUMN_GAP_UM MIN_CHANNEL_UM MAX_ROUTING_LAYER} {
    if {![dict exists $settings $key]} {
        result 0 inputs "$::env(CHECK_CONFIG) sets no $key"
        finish
    }
}
set target     [dict get $settings TARGET_UTILIZATION]
set margin     [dict get $settings CORE_MARGIN_UM]
set halo       [dict get $settings MACRO_HALO_UM]
set west_gap   [dict get $settings WEST_GAP_UM]
set column_gap [dict get $settings COLUMN_GAP_UM]
set min_channel [dict get $settings MIN_CHANNEL_UM]

if {[catch {read_db $::env(CHECK_PLACED)} message]} {
    result 0 inputs "$::env(CHECK_PLACED) not read: $message"
    finish
}
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# A fault case whose patch stops part way has planted no known fault, so
# the check ends there and the case is not counted as caught.
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
    puts "patch: $::env(CHECK_PATCH)"
    if {[catch {source $::env(CHECK_PATCH)} message]} {
        result 0 patch "not applied: $message"
        finish
    }
}

set core [box_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set die [box_of [$block getDieArea]]
set tolerance 1.0

# ---------------------------------------------------------------- macros by role
set roles {u_bitbuf u_segbuf u_coh0 u_coh1 u_ddm0 u_ddm1 u_ddm2 u_ddm3}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[regexp {^(u_[a-z0-9]+)[/.]} [$inst getName] -> role] && $role in $roles} {
            dict set macros $role $inst
        } else {
            result 0 macros "[$inst getName] has no planned role"
        }
    }
}
set missing {}
foreach role $roles {
    if {![dict exists $macros $role]} {
        lappend missing $role
    }
}
result [expr {![llength $missing]}] macros "[dict size $macros] of 8 found[expr {[llength $missing] ? ", missing $missing" : ""}]"
if {[llength $missing]} {
    finish
}

set box {}
dict for {role inst} $macros {
    dict set box $role [box_of [$inst getBBox]]
}

# ============================================================================
# Utilization
# ============================================================================
#
# Standard-cell area over the core left after macros and their hard halos,
# at the floorplan step (scan flops in, before taps and repair).

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
set start_block [[$floorplan_db getChip] getBlock]
set start_area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match *tapvpwrvgnd* [$master getName]]} {
        set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

set keepouts {}
dict for {role inst} $macros {
    lappend keepouts [dict get $box $role]
}
# Soft blockages and partial ones (a density cap) leave the area usable
proc is_keepout {blockage} {
    set density [$blockage getMaxDensity]
    return [expr {![$blockage isSoft] && !($density > 0 && $density < 100)}]
}
foreach blockage [$block getBlockages] {
    if {[is_keepout $blockage]} {
        lappend keepouts [box_of [$blockage getBBox]]
    }
}
set clipped {}
foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    lappend clipped [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
        [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
}
set core_area  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area  [expr {$core_area - [union_area $clipped]}]
set start_util [expr {100.0 * $start_area / $free_area}]
result [expr {abs($start_util - $target) <= 1.0}] utilization \
    [format "%.1f%% at the floorplan (target %s%%, %.0f um2 of cells, %.0f um2 free)" $start_util $target $start_area $free_area]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "info utilization now %.1f%% with taps and repair" [expr {100.0 * $placed_area / $free_area}]]

# ---------------------------------------------------------------- outline
lassign $die die_x0 die_y0 die_x1 die_y1
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result [expr {abs($aspect - 1.5) < 0.01}] outline [format "die %.1f x %.1f um, aspect %.3f (3:2)" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]

# ============================================================================
# Macros: legality, orientation, margins and keep-outs
# ============================================================================

set bit_site centre
if {[info exists ::env(BITBUF_SITE)]} {
    set bit_site $::env(BITBUF_SITE)
} elseif {[dict exists $settings BITBUF_SITE]} {
    set bit_site [dict get $settings BITBUF_SITE]
}
set planned_orient {u_ddm0 R0 u_ddm1 R0 u_ddm2 MX u_ddm3 MX u_coh0 MX u_coh1 MX u_segbuf MX}
dict set planned_orient u_bitbuf [expr {$bit_site in {northwest west} ? "R0" : "MX"}]
if {$bit_site eq "west" && [info exists ::env(BITBUF_WEST_ORIENT)] && $::env(BITBUF_WEST_ORIENT) ne ""} {
    dict set planned_orient u_bitbuf $::env(BITBUF_WEST_ORIENT)
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
dict for {role inst} $macros {
    lassign [dict get $box $role] x0 y0 x1 y1
    set orient [$inst getOrient]
    set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
    set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
    set location [$inst getLocation]
    set on_grid [expr {[lindex $location 0] % $grid == 0 && [lindex $location 1] % $grid == 0}]
    result [expr {$placed && $inside && $on_grid}] "legal $role" \
        [format "at (%.2f, %.2f), %s%s%s" $x0 $y0 [expr {$placed ? "placed" : "unplaced"}] \
            [expr {$inside ? "" : ", outside the core"}] [expr {$on_grid ? "" : ", off the grid"}]]
    set rotated [expr {$orient in {R90 R270 MXR90 MYR90}}]
    result [expr {!$rotated && $orient eq [dict get $planned_orient $role]}] "orient $role" \
        "$orient (planned [dict get $planned_orient $role], mirrored only)"
}

set pairs {}
foreach first $roles {
    foreach second [lrange $roles [expr {[lsearch $roles $first] + 1}] end] {
        if {[overlaps [dict get $box $first] [dict get $box $second]]} {
            lappend pairs "$first/$second"
        }
    }
}
result [expr {![llength $pairs]}] "macro overlap" [expr {[llength $pairs] ? $pairs : "none"}]

# ---------------------------------------------------------------- east block
proc gap_to_edge {role edge} {
    lassign [dict get $::box $role] x0 y0 x1 y1
    lassign $::core cx0 cy0 cx1 cy1
    return [dict get [list north [expr {$cy1 - $y1}] south [expr {$y0 - $cy0}] east [expr {$cx1 - $x1}] west [expr {$x0 - $cx0}]] $edge]
}

foreach {role edge} {u_ddm0 north u_ddm1 north u_ddm1 east u_ddm3 east u_coh1 east u_coh0 south u_coh1 south u_segbuf south} {
    set gap [gap_to_edge $role $edge]
    result [expr {abs($gap - $margin) <= $tolerance}] "margin $role" \
        [format "%.2f um inside the %s core edge (planned %s)" $gap $edge $margin]
}

foreach {west east} {u_ddm0 u_ddm1 u_ddm2 u_ddm3 u_coh0 u_coh1} {
    set gap [expr {[lindex [dict get $box $east] 0] - [lindex [dict get $box $west] 2]}]
    result [expr {$gap >= $column_gap - $tolerance}] "column gap $west" [format "%.2f um (at least %s)" $gap $column_gap]
}

set channel_n [expr {[lindex [dict get $box u_ddm0] 1] - [lindex [dict get $box u_ddm2] 3]}]
set channel_s [expr {[lindex [dict get $box u_ddm2] 1] - [lindex [dict get $box u_coh0] 3]}]
result [expr {$channel_n >= $min_channel && $channel_s >= $min_channel}] channels \
    [format "N %.1f um, S %.1f um (at least %s)" $channel_n $channel_s $min_channel]

# ---------------------------------------------------------------- west zone
set west_face [lindex [dict get $box u_ddm0] 0]
foreach role {u_bitbuf u_segbuf} {
    set east_edge [lindex [dict get $box $role] 2]
    result [expr {$east_edge <= $west_face - $west_gap - $halo + $tolerance}] "west zone $role" \
        [format "east edge %.1f um, east block at %.1f um" $east_edge $west_face]
}

set clearance 1e30
lassign [dict get $box u_bitbuf] bx0 by0 bx1 by1
foreach side [list [expr {$bx0 - $core_x0}] [expr {$core_x1 - $bx1}] [expr {$by0 - $core_y0}] [expr {$core_y1 - $by1}]] {
    set clearance [expr {min($clearance, $side)}]
}
foreach role $roles {
    if {$role eq "u_bitbuf"} {
        continue
    }
    lassign [dict get $box $role] x0 y0 x1 y1
    set dx [expr {max($x0 - $bx1, $bx0 - $x1, 0)}]
    set dy [expr {max($y0 - $by1, $by0 - $y1, 0)}]
    set clearance [expr {min($clearance, max($dx, $dy))}]
}
result [expr {$clearance >= 2 * $halo}] "free bitbuf" [format "%.1f um to the nearest macro or core edge (at least %s)" $clearance [expr {2 * $halo}]]

# ---------------------------------------------------------------- keep-outs
# Every macro halo (wider on the west face of the east block) is covered by
# hard blockages, and no standard cell lies in it.
set hard {}
foreach blockage [$block getBlockages] {
    if {[is_keepout $blockage]} {
        lappend hard [box_of [$blockage getBBox]]
    }
}
set bad_halos {}
set rings {}
dict for {role inst} $macros {
    lassign [dict get $box $role] x0 y0 x1 y1
    set west_halo [expr {$role in {u_ddm0 u_ddm2 u_coh0} ? $west_gap : $halo}]
    set ring [list [expr {max($x0 - $west_halo, $core_x0)}] [expr {max($y0 - $halo, $core_y0)}] \
        [expr {min($x1 + $halo, $core_x1)}] [expr {min($y1 + $halo, $core_y1)}]]
    dict set rings $role $ring
    set covering {}
    foreach keepout $hard {
        lassign $keepout kx0 ky0 kx1 ky1
        lassign $ring rx0 ry0 rx1 ry1
        if {[overlaps $keepout $ring]} {
            lappend covering [list [expr {max($kx0, $rx0)}] [expr {max($ky0, $ry0)}] [expr {min($kx1, $rx1)}] [expr {min($ky1, $ry1)}]]
        }
    }
    lassign $ring rx0 ry0 rx1 ry1
    if {[union_area $covering] < ($rx1 - $rx0) * ($ry1 - $ry0) - 1.0} {
        lappend bad_halos $role
    }
}
result [expr {![llength $bad_halos]}] "halo blockages" [expr {[llength $bad_halos] ? "not covered: $bad_halos" : "every halo covered"}]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set intruders {}
foreach inst [expr {$stage eq "gpl" ? {} : [$block getInsts]}] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match *tapvpwrvgnd* [$master getName]]} {
        continue
    }
    set cell [box_of [$inst getBBox]]
    dict for {role ring} $rings {
        if {[overlaps $cell $ring]} {
            lappend intruders "[$inst getName] ($role)"
            break
        }
    }
}
if {$stage eq "gpl"} {
    puts "info halo cells not judged: cells are not legalized before detailed placement"
} else {
    result [expr {![llength $intruders]}] "halo cells" \
        [expr {[llength $intruders] ? "[llength $intruders] cells, first [lrange $intruders 0 2]" : "no cell in a halo"}]
}

# ============================================================================
# Pins
# ============================================================================

set wrong {}
set unplaced {}
set layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    switch -glob -- $name {
        fe_*     - clk_core - rst_core_n { set side west }
        m_axis_* - clk_pl   - rst_pl_n   { set side east }
        ring_*   - clk_ring - rst_ring_n { set side north }
        scan_*   - test_mode             { set side south }
        default                          { set side none }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend unplaced $name
        continue
    }
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] {
            dict set layers [[$shape getTechLayer] getName] 1
            lassign [box_of $shape] x0 y0 x1 y1
            set found none
            if {abs($x0 - $die_x0) < 0.01} { set found west }
            if {abs($x1 - $die_x1) < 0.01} { set found east }
            if {abs($y1 - $die_y1) < 0.01} { set found north }
            if {abs($y0 - $die_y0) < 0.01} { set found south }
            if {$found ne $side} {
                lappend wrong "$name on $found (planned $side)"
            }
        }
    }
}
result [expr {![llength $unplaced]}] "pins placed" [expr {[llength $unplaced] ? "unplaced: [lrange $unplaced 0 4]" : "every signal pin placed"}]
result [expr {![llength $wrong]}] "pin sides" [expr {[llength $wrong] ? "[llength $wrong] wrong, first [lrange $wrong 0 2]" : "every pin on its planned side"}]

# ============================================================================
# Routing layers
# ============================================================================

set top [dict get $settings MAX_ROUTING_LAYER]
result [expr {$top eq "met4"}] "signal layers" "MAX_ROUTING_LAYER is $top (met4)"
set clock_top [expr {[dict exists $settings MAX_CLK_ROUTING_LAYER] ? [dict get $settings MAX_CLK_ROUTING_LAYER] : $top}]
result [expr {$clock_top eq "met4"}] "clock layers" "clock routing ends at $clock_top (met4)"

set high [lsearch -all -inline -regexp [dict keys $layers] {met5}]
result [expr {![llength $high]}] "pin layers" "signal pins on [lsort [dict keys $layers]]"

set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            if {[[$decoder getLayer] getName] eq "met5"} {
                lappend high_wires [$net getName]
                break
            }
        }
    }
}
result [expr {![llength $high_wires]}] "signal wires" \
    [expr {[llength $high_wires] ? "on met5: [lrange $high_wires 0 2]" : "none above met4"}]

# ============================================================================
# Scan
# ============================================================================

proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} {
            return none
        }
        set net $next
    }
    return none
}

# The port that drives a net, through buffers only.
proc buffered_from {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {__(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return none
}

set plain {}
set scan_flops {}
set loose_enable {}
set enables {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(e?df|dl[xr])} $name]} {
        lappend plain "[$inst getName] ($name)"
    } elseif {[regexp {^sky130_fd_sc_hd__s(e?df)} $name]} {
        lappend scan_flops $inst
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL"} {
            lappend loose_enable [$inst getName]
            continue
        }
        if {![dict exists $enables $net]} {
            dict set enables $net [buffered_from $net]
        }
        if {[dict get $enables $net] ne "scan_en"} {
            lappend loose_enable [$inst getName]
        }
    }
}
result [expr {![llength $plain] && [llength $scan_flops]}] "scan flops" \
    [format "%d scan flops, %d plain flops or latches%s" [llength $scan_flops] [llength $plain] \
        [expr {[llength $plain] ? ", first [lrange $plain 0 1]" : ""}]]
result [expr {![llength $loose_enable]}] "scan enable" \
    [expr {[llength $loose_enable] ? "[llength $loose_enable] flops off scan_en" : "every SCE on scan_en"}]

# ---------------------------------------------------------------- chains
# A chain runs from scan_in[k] through SCD and Q of each flop, and through
# buffers, to scan_out[k]. Chains 0 to 7 are on clk_core, 8 on clk_pl and 9
# on clk_ring. The chains are stitched right after global placement
# (POST_GLOBAL_PLACE_TCL), so every SCD may be open only at CHECK_STAGE
# floorplan. At gpl and later an open SCD fails.
set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}

# The next flop on a chain: the SCD pin reached from a net through buffers
# only, or else the output port reached that way.
proc next_flop {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set nets [list $net]
    set ports {}
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set master [[$iterm getInst] getMaster]
            if {$pin eq "SCD"} {
                return [$iterm getInst]
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [$master getName]]} {
                set through [[[$iterm getInst] findITerm X] getNet]
                if {$through ne "NULL"} {
                    lappend nets $through
                }
            }
        }
        if {$index > 0} {
            foreach bterm [$net getBTerms] {
                lappend ports "port:[$bterm getName]"
            }
        }
    }
    # A chain's last flop can also drive a functional output, so a scan
    # output reached this way is taken first.
    foreach port $ports {
        if {[string match port:scan_out* $port]} {
            return $port
        }
    }
    return [lindex $ports 0]
}

if {$stitched == 0 && $stage eq "floorplan"} {
    result 1 "scan chains" "not stitched yet: every SCD of [llength $scan_flops] flops is open, so chains are not checked"
} elseif {$stitched == 0} {
    result 0 "scan chains" "not stitched: every SCD of [llength $scan_flops] flops is open at stage $stage, which follows the stitch"
} else {
    set domains {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core 8 clk_pl 9 clk_ring}
    set chained 0
    set faults {}
    dict for {index domain} $domains {
        set length 0
        set step ""
        set traced [catch {
            set port [$block findBTerm "scan_in\[$index\]"]
            set step [next_flop [$port getNet]]
            while {$step ne "" && ![string match port:* $step]} {
                incr length
                set root [clock_root [[$step findITerm CLK] getNet]]
                if {$root ne $domain} {
                    lappend faults "chain $index: [$step getName] on $root"
                }
                set q [$step findITerm Q]
                if {$q eq "NULL"} {
                    set q [$step findITerm Q_N]
                }
                set step [next_flop [$q getNet]]
                if {$length > [llength $scan_flops]} {
                    lappend faults "chain $index loops"
                    break
                }
            }
        } message]
        if {$traced} {
            lappend faults "chain $index: trace stopped after $length flops ($message)"
        } elseif {$step ne "port:scan_out\[$index\]"} {
            lappend faults "chain $index ends at '$step' after $length flops"
        }
        incr chained $length
    }
    result [expr {![llength $faults] && $chained == [llength $scan_flops]}] "scan chains" \
        [format "%d of %d flops in 10 chains%s" $chained [llength $scan_flops] \
            [expr {[llength $faults] ? ", [llength $faults] faults, first [lrange $faults 0 1]" : ""}]]
}

# ============================================================================
# Supplies
# ============================================================================

set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {![llength $open]}] "supply pins" \
    [expr {[llength $open] ? "[llength $open] open, first [lrange $open 0 2]" : "every supply pin on a net"}]

# After global placement the cells are not yet on rows, so only the grid and
# the fixed instances (macros, taps) can be checked.
set grid_options [expr {$stage eq "gpl" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net {*}$grid_options} message]}]
    result $ok "grid $net" [expr {$ok ? "connected ($stage)" : $message}]
}

finish
