# ============================================================================
# report_placed_timing.tcl    Placed timing at one corner and mode
# ============================================================================
#
# openroad -exit scripts/report_placed_timing.tcl, with these in the environment:
#   REPORT_DB      placed database
#   REPORT_MODE    func or shift
#   REPORT_LIBS    Liberty files of one corner, space separated
#
# Clocks are ideal and wires are estimated from placement, as before the
# clock tree. One corner is loaded at a time, as sign-off times them.

foreach name {REPORT_DB REPORT_MODE REPORT_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "report_placed_timing: $name is not set"
    }
}

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::SIGNOFF_MODE $::env(REPORT_MODE)
read_sdc $::env(PROJECT_ROOT)/constraints/conga_ddm.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- summary
puts "summary mode $::env(REPORT_MODE)"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 1 -format end -digits 3

# ---------------------------------------------------------------- SRAM reads
# Read data leaves each macro after the falling edge, so these paths have
# half a period.
set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
foreach sram $srams {
    set path [find_timing_paths -path_delay max -through [get_pins -of_objects $sram -filter "direction == output"] -group_path_count 1]
    if {[llength $path]} {
        set path [lindex $path 0]
        puts [format "sram read  %-20s slack %7.3f ns  to %s" [get_full_name $sram] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    set path [find_timing_paths -path_delay max -to [get_pins -of_objects $sram -filter "direction == input"] -group_path_count 1]
    if {[llength $path]} {
        puts [format "sram write %-20s slack %7.3f ns" [get_full_name $sram] [get_property [lindex $path 0] slack]]
    }
}
report_checks -path_delay max -through [get_pins -of_objects $srams -filter "direction == output"] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3

# ---------------------------------------------------------------- west ports
report_checks -path_delay max -from [get_ports -filter "direction == input" fe_*] -format full_clock_expanded -digits 3
report_checks -path_delay max -to [get_ports -filter "direction == output" fe_*] -format full_clock_expanded -digits 3
report_checks -path_delay min -from [get_ports -filter "direction == input" fe_*] -digits 3

# ---------------------------------------------------------------- worst paths
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
