# ============================================================================
# route_edit.tcl    Legalizing and rerouting edits on a routed database
# ============================================================================

# ---------------------------------------------------------------- legalization
# Every other placed cell is locked, so the legalizer moves only the edited
# cells and the routed neighbours keep their wires. With a reach in um (the
# repair pass at global route, where no cell has wires yet), the cells in
# the same or a neighbouring square of that side as an edited cell may move
# too, so that the edited cells take the free sites of their neighbourhood:
# in the full south-west corner of run h3 the edited cells alone found none
# and were placed up to 622 um away (runs/layer_rc.rst section 9).
proc legalize_edited {names {reach_um 0}} {
    set block [ord::get_db_block]
    set edited {}
    foreach name $names {
        dict set edited $name 1
    }
    set near {}
    if {$reach_um > 0} {
        set side [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            set col [expr {$x / $side}]
            set row [expr {$y / $side}]
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    dict set near [expr {$col + $dx}],[expr {$row + $dy}] 1
                }
            }
        }
    }
    set locked {}
    set freed 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $edited [$inst getName]]} {
            continue
        }
        if {$reach_um > 0} {
            lassign [$inst getLocation] x y
            if {[dict exists $near [expr {$x / $side}],[expr {$y / $side}]]} {
                incr freed
                continue
            }
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "legalize_edited: [dict size $edited] edited cells, $freed neighbours within ${reach_um} um free to move, [llength $locked] locked"
    log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ---------------------------------------------------------------- edited cells
# Master and place of every instance, taken before an edit
proc cell_snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

# Instances added or given another master since the snapshot
proc edited_cells {state} {
    set edited {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $state $name] || [lindex [dict get $state $name] 0] ne [[$inst getMaster] getName]} {
            lappend edited $name
        }
    }
    return $edited
}

# ---------------------------------------------------------------- extended points
# The detailed router reads back a wire that holds an extended point as a
# diagonal segment and fails on it (DRT-1010 on 32 such nets of run base,
# most of them untouched), so those wires are removed before it runs.
proc has_extended_point {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set found 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set found 1
            break
        }
    }
    rename $decoder ""
    return $found
}

proc clear_extended_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && [has_extended_point [$net getWire]]} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# ---------------------------------------------------------------- parasitics
# OpenRCX with the kit's rules (rules: max, nom or min) into spef. The
# technology LEF gives the cuts no resistance, so the kit's ohms per cut are
# set for the extraction and the LEF values put back, to leave the database
# as it was. The caller defines the process corner (define_process_corner).
proc extract_kit {rules spef} {
    set tech [ord::get_db_tech]
    set saved {}
    foreach {name ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        set layer [$tech findLayer $name]
        lappend saved $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    log_cmd extract_parasitics -ext_model_file $rules_file
    log_cmd write_spef $spef
    foreach {layer ohms} $saved {
        $layer setResistance $ohms
    }
}

# Extracted networks are taken out again before the database is written.
proc drop_parasitics {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getRSegCount] || [$net getCapNodeCount]} {
            $net destroyParasitics
        }
    }
}

# ---------------------------------------------------------------- figures
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST \
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

proc figures {} {
    global physical_types
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set result {}
    foreach corner {slow fast} {
        dict set result setup_$corner [worst_slack -max -corner $corner]
        dict set result hold_$corner  [worst_slack -min -corner $corner]
    }
    dict set result tns_slow  [total_negative_slack -max -corner slow]
    dict set result slew      [sta::max_slew_violation_count]
    dict set result cap       [sta::max_capacitance_violation_count]
    dict set result setup_end [sta::endpoint_violation_count max]
    dict set result hold_end  [sta::endpoint_violation_count min]

    # Standard cells and hold buffers as make check-hold-area counts them
    set cells 0
    set cell_area 0.0
    set holds 0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in $physical_types || [string match *decap* [$master getName]]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
            incr holds
            set hold_area [expr {$hold_area + $area}]
        }
    }
    dict set result cells      $cells
    dict set result hold_cells $holds
    dict set result hold_pct   [expr {100.0 * $hold_area / $cell_area}]
    return $result
}

proc log_figures {step values} {
    puts [format "%-20s setup %7.3f / %7.3f  hold %7.3f / %7.3f ns (slow / fast)  tns %9.3f  slew %5d  cap %5d  cells %6d" \
        $step [dict get $values setup_slow] [dict get $values setup_fast] \
        [dict get $values hold_slow] [dict get $values hold_fast] [dict get $values tns_slow] \
        [dict get $values slew] [dict get $values cap] [dict get $values cells]]
}

# Before-and-after table of the figures above
proc put_figures {channel before after} {
    puts $channel [format "%-38s %12s %12s" Figure Before After]
    foreach {key label form} {
        setup_slow "Worst setup slack, slow (ns)"          %.3f
        setup_fast "Worst setup slack, fast (ns)"          %.3f
        hold_slow  "Worst hold slack, slow (ns)"           %.3f
        hold_fast  "Worst hold slack, fast (ns)"           %.3f
        tns_slow   "Total negative setup slack, slow (ns)" %.3f
        setup_end  "Setup endpoints failing"               %d
        hold_end   "Hold endpoints failing"                %d
        slew       "Slew violations"                       %d
        cap        "Capacitance violations"                %d
        cells      "Standard cells"                        %d
        hold_cells "Hold buffers"                          %d
        hold_pct   "Hold-buffer area (% of cells)"         %.3f
    } {
        puts $channel [format "%-38s %12s %12s" $label \
            [format $form [dict get $before $key]] [format $form [dict get $after $key]]]
    }
}
