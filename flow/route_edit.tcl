# ============================================================================
# route_edit.tcl    Legalizing and rerouting edits on a routed database
# ============================================================================

# ---------------------------------------------------------------- legalization
# Every other placed cell is locked, so the legalizer moves only the edited
# cells and the routed neighbours keep their wires.
proc legalize_edited {names} {
    set block [ord::get_db_block]
    set edited {}
    foreach name $names {
        dict set edited $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $edited [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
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
# Extracted networks are taken out again before the database is written.
proc drop_parasitics {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getRSegCount] || [$net getCapNodeCount]} {
            $net destroyParasitics
        }
    }
}
