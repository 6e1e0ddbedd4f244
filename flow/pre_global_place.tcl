# ============================================================================
# pre_global_place.tcl    Port buffers and high-fanout buffering before gpl
# ============================================================================
#
# scan_en, the resets and the tie nets reach thousands of pins. The timing-
# driven placer's repair builds a Steiner tree of such a net for every buffer
# it adds, and it removes all buffers first, so global placement runs without
# timing, and these nets are buffered here by gain, which needs no placement.
# repair_design in the resize step then works on a buffered netlist.

set_dont_use $::env(DONT_USE_CELLS)
remove_buffers

set block [ord::get_db_block]
set count [llength [$block getInsts]]
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_design -pre_placement
puts "pre_global_place: [expr {[llength [$block getInsts]] - $count}] port and fanout buffers"

# Gain buffering groups a net's loads without knowing where they will be
# placed, so a buffer of a net with tens or hundreds of loads ends up
# driving loads spread over up to a millimetre. On run s66 the nets driven
# by such buffers held 3,719 of the 6,373 pins over the slew limit at
# sign-off, and the worst setup path crossed five of them. Only the trees
# of nets with at least GAIN_TREE_MIN_LEAVES loads (scan enable and the
# core reset, the nets that this step exists for) are kept; the others are
# removed again, and repair_design in the resize step buffers those nets by
# their placed loads. 0 keeps every tree.
proc pre_gpl_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc pre_gpl_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

set min_leaves [expr {[info exists ::env(GAIN_TREE_MIN_LEAVES)] && $::env(GAIN_TREE_MIN_LEAVES) ne "" ? $::env(GAIN_TREE_MIN_LEAVES) : 0}]
if {$min_leaves > 0} {
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} { dict set added [$inst getName] $inst }
    }
    # The root of each added buffer: the first net up its input chain that
    # an original cell drives.
    set roots {}
    dict for {name inst} $added {
        set net [pre_gpl_input_net $inst]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![dict exists $added [[$driver getInst] getName]]} break
            set net [pre_gpl_input_net [$driver getInst]]
        }
        if {$net eq "NULL"} {
            error "pre_global_place: no root net above [$inst getName]"
        }
        dict set roots [$net getName] $net
    }
    set removed {}
    set kept_trees 0
    set kept_buffers 0
    dict for {root net} $roots {
        set leaves 0
        set buffers {}
        set stack [list $net]
        while {[llength $stack]} {
            set n [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            foreach iterm [$n getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $added [$inst getName]]} {
                    lappend buffers $inst
                    lappend stack [pre_gpl_output_net $inst]
                } else {
                    incr leaves
                }
            }
        }
        if {$leaves >= $min_leaves} {
            incr kept_trees
            incr kept_buffers [llength $buffers]
            puts "pre_global_place: kept the gain tree of $root ($leaves loads, [llength $buffers] buffers)"
        } else {
            lappend removed {*}[lmap inst $buffers { $inst getName }]
        }
    }
    # remove_buffers of this build removes every buffer of the design even
    # when given a list, and leaves a buffer next to a dont_touch cell in
    # place. So the buffers to keep (the port buffers and the kept trees)
    # are held with dont_touch while it runs; a removable buffer that drives
    # or is driven by one of them stays too. The timing network names the
    # cells of hierarchical instances differently from the database, so the
    # cells are found by their database names.
    set remove_set {}
    foreach name $removed { dict set remove_set $name 1 }
    set buffer_masters [lmap cell [get_lib_cells */*] { if {![get_property $cell is_buffer]} continue; get_name $cell }]
    set held {}
    set held_names {}
    foreach cell [get_cells -hierarchical *] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst in {NULL {}}} continue
        set name [$inst getName]
        if {[dict exists $remove_set $name]} continue
        if {[dict exists $added $name] || [[$inst getMaster] getName] in $buffer_masters} {
            lappend held $cell
            lappend held_names $name
        }
    }
    set count_before [llength [$block getInsts]]
    if {[llength $removed]} {
        set_dont_touch $held
        remove_buffers
        unset_dont_touch $held
    }
    set lost [expr {$count_before - [llength [$block getInsts]]}]
    set left 0
    foreach name $removed {
        if {[$block findInst $name] ne "NULL"} { incr left }
    }
    foreach name $held_names {
        if {[$block findInst $name] eq "NULL"} {
            error "pre_global_place: remove_buffers removed $name, held with dont_touch"
        }
    }
    puts "pre_global_place: [dict size $roots] gain trees; kept $kept_trees with $kept_buffers buffers; of [llength $removed] buffers of trees under $min_leaves loads [expr {[llength $removed] - $left}] removed, $left left in place"
    if {$lost != [llength $removed] - $left} {
        error "pre_global_place: remove_buffers removed $lost cells, [expr {[llength $removed] - $left}] of them listed"
    }
    if {[llength $removed] && $left == [llength $removed]} {
        error "pre_global_place: remove_buffers removed none of [llength $removed] buffers"
    }
}

global_connect

if {$::env(WEST_FENCE)} {
    source [file join [file dirname [info script]] regions.tcl]
}
