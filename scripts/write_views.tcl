# ============================================================================
# write_views.tcl    Hand-off views of the routed block
# ============================================================================
#
# One corner and one mode a session, from the environment:
#   VIEW_DB      final database
#   VIEW_SPEF    extracted parasitics of that database
#   VIEW_LIBS    Liberty files of the corner
#   VIEW_CORNER  ss or ff
#   VIEW_MODE    func or shift
#   VIEW_OUT     output folder
#   VIEW_SDC     the block's SDC

foreach name {VIEW_DB VIEW_SPEF VIEW_LIBS VIEW_CORNER VIEW_MODE VIEW_OUT VIEW_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_views: $name is not set"
    }
}
file mkdir $::env(VIEW_OUT)
set stem $::env(VIEW_OUT)/conga_ddm

read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

set ::SIGNOFF_MODE    $::env(VIEW_MODE)
set ::clock_tree_built 1
source $::env(VIEW_SDC)

# ---------------------------------------------------------------- constraints
write_sdc -no_timestamp ${stem}_$::env(VIEW_MODE).sdc

# ---------------------------------------------------------------- timing model
# The source latency is left to the chip, which adds its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name conga_ddm_$::env(VIEW_CORNER)_$::env(VIEW_MODE) \
    ${stem}_$::env(VIEW_CORNER)_$::env(VIEW_MODE).lib

# ---------------------------------------------------------------- abstract and netlist
if {$::env(VIEW_CORNER) eq "ss" && $::env(VIEW_MODE) eq "func"} {
    write_abstract_lef -bloat_occupied_layers ${stem}.lef
    write_verilog ${stem}.v
}
