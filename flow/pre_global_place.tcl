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

set count [llength [[ord::get_db_block] getInsts]]
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -pre_placement
puts "pre_global_place: [expr {[llength [[ord::get_db_block] getInsts]] - $count}] port and fanout buffers"

global_connect

if {$::env(WEST_FENCE)} {
    source [file join [file dirname [info script]] regions.tcl]
}
