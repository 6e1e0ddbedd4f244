# ============================================================================
# write_views.tcl    Timing view and constraints at one corner and mode
# ============================================================================

foreach name {VIEW_DB VIEW_SPEF VIEW_LIBS VIEW_CORNER VIEW_MODE VIEW_SDC VIEW_LIB VIEW_PATHS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL views: $name is not set"
        exit 1
    }
}
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)

# ---------------------------------------------------------------- design at one corner
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# ---------------------------------------------------------------- constraints
# The views are written from the SDC without its set_driving_cell, because
# the timing model would otherwise count the port driver into every arc and
# the top would add its own driver again.
set input [open $::env(VIEW_SDC)]
set lines [split [read $input] "\n"]
close $input
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set view_sdc [file rootname $::env(VIEW_PATHS)].sdc
set output [open $view_sdc w]
puts $output [join $kept "\n"]
close $output
puts "views: $dropped set_driving_cell lines left out of [file tail $::env(VIEW_SDC)]"

set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
source $view_sdc

if {[info exists ::env(VIEW_SDC_OUT)] && $::env(VIEW_SDC_OUT) ne ""} {
    write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
    puts "views: $::env(VIEW_SDC_OUT)"
}

# ---------------------------------------------------------------- timing model
# The source latency is left to the chip, which adds its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name conga_ddm_${corner}_${mode} -cell_name conga_ddm $::env(VIEW_LIB)
puts "views: $::env(VIEW_LIB)"

# ---------------------------------------------------------------- boundary paths
# One input and one output of each mode, timed on the layout here and read
# back through the model by views_liberty.tcl. The input's figure is its
# setup time at the pin, the output's its clock-to-output time, both from
# the clock edge at the port. write_timing_model leaves out the derates, so
# the figures are taken with them and again without, and only the second
# is compared.
set boundary [dict create \
    func  {fe_valid {fe_zen_gain[0]}} \
    shift {{scan_in[0]} {scan_out[0]}}]
lassign [dict get $boundary $mode] input_port output_port

proc worst_path {args} {
    set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts "FAIL views: no timed path $args"
        exit 1
    }
    return [lindex $ends 0]
}

proc ns {time} {
    return [format %.4f [sta::time_sta_ui $time]]
}

proc boundary_figures {input_port output_port} {
    set end   [worst_path -from [get_ports $input_port]]
    set start [[$end path] start_path]
    set setup [expr {[$end data_arrival_time] - [$start arrival] - [$end target_clk_delay] + [$end margin]}]
    set input [list $input_port [sta::get_name [$end target_clk]] [ns $setup] [sta::get_full_name [[$end path] pin]]]

    set end   [worst_path -to [get_ports $output_port]]
    set start [[$end path] start_path]
    set output [list $output_port [sta::get_name [$end target_clk]] [ns [$end data_arrival_time]] [sta::get_full_name [$start pin]]]
    return [list $input $output]
}

lassign [boundary_figures $input_port $output_port] input_derated output_derated
unset_timing_derate
lassign [boundary_figures $input_port $output_port] input_nominal output_nominal

set output [open $::env(VIEW_PATHS) w]
puts $output "view   $corner $mode [file tail $::env(VIEW_LIB)]"
foreach kind {input output} nominal [list $input_nominal $output_nominal] derated [list $input_derated $output_derated] {
    lassign $nominal port clock time pin
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    puts $output [format "%-6s %s %s %.4f %s %s %s" $kind $port $clock $period $time [lindex $derated 2] $pin]
}
close $output
puts "views: boundary paths in $::env(VIEW_PATHS)"
