# ============================================================================
# views_liberty.tcl    Timing view read back against the layout's paths
# ============================================================================

proc fail {text} {
    puts "FAIL liberty $::label: $text"
    exit 1
}

set ::label "?"
foreach name {VIEW_LIB VIEW_PATHS VIEW_TOLERANCE VIEW_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {VIEW_LIB VIEW_PATHS} {
    if {![file isfile $::env($name)]} {
        fail "$::env($name) does not exist"
    }
}
# Tolerance: how much faster and how much slower the view may read
if {[llength $::env(VIEW_TOLERANCE)] != 2} {
    fail "VIEW_TOLERANCE is not 'faster slower': $::env(VIEW_TOLERANCE)"
}
lassign $::env(VIEW_TOLERANCE) faster slower

# ---------------------------------------------------------------- layout figures
set input [open $::env(VIEW_PATHS)]
set text [read $input]
close $input
set paths {}
foreach line [split $text "\n"] {
    if {[regexp {^view\s+(\S+)\s+(\S+)} $line -> corner mode]} {
        set ::label "$corner $mode"
    } elseif {[regexp {^(input|output)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> kind port clock period nominal derated pin]} {
        dict set paths $kind [list $port $clock $period $nominal $derated $pin]
    } elseif {[string trim $line] ne ""} {
        fail "unparsed line in [file tail $::env(VIEW_PATHS)]: $line"
    }
}
foreach kind {input output} {
    if {![dict exists $paths $kind]} {
        fail "no $kind path in [file tail $::env(VIEW_PATHS)]"
    }
}

# ---------------------------------------------------------------- view in a wrapper
# The block's pins that the paths use, declared with the widths of the
# view's own bus types
set input [open $::env(VIEW_LIB)]
set liberty [read $input]
close $input
if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $liberty -> library]} {
    fail "no library group in [file tail $::env(VIEW_LIB)]"
}

set declarations {}
set connections {}
set names {}
foreach kind {input output} {
    lassign [dict get $paths $kind] port clock
    foreach {name direction} [list $clock input [regsub {\[\d+\]$} $port {}] $kind] {
        if {$name in $names} {
            continue
        }
        lappend names $name
        set range ""
        set pattern [format {type\s*\(\s*"?%s"?\s*\)\s*\{[^\}]*bit_from\s*:\s*(\d+)\s*;\s*bit_to\s*:\s*(\d+)} $name]
        if {[regexp $pattern $liberty -> from to]} {
            set range "\[$from:$to\] "
        } elseif {$name ne $port && $name ne $clock} {
            fail "bus $name is not declared in the view"
        }
        lappend declarations "    $direction $range$name"
        lappend connections ".$name\($name\)"
    }
}
file mkdir $::env(VIEW_WORK)
set wrapper $::env(VIEW_WORK)/[file rootname [file tail $::env(VIEW_LIB)]]_top.v
set output [open $wrapper w]
puts $output "module view_top (\n[join $names {, }]\n);"
puts $output "[join $declarations ";\n"];"
puts $output "    conga_ddm u_block ([join $connections {, }]);"
puts $output "endmodule"
close $output

if {[catch {read_liberty $::env(VIEW_LIB)} error]} {
    fail "the view does not read: $error"
}
if {[catch {
    read_verilog $wrapper
    link_design view_top
} error]} {
    fail "the view does not link: $error"
}

# ---------------------------------------------------------------- paths through the view
# Ideal clocks with no uncertainty, input delay and output delay of 0 at the
# clock edge, and the load of the block's SDC on the output.
lassign [dict get $paths input] port clock period
create_clock -name $clock -period $period [get_ports $clock]
lassign [dict get $paths output] port clock period
if {[llength [get_clocks -quiet $clock]] == 0} {
    create_clock -name $clock -period $period [get_ports $clock]
}

lassign [dict get $paths input] input_port input_clock input_period
lassign [dict get $paths output] output_port output_clock
set_input_delay 0 -clock $input_clock [get_ports $input_port]
set_output_delay 0 -clock $output_clock [get_ports $output_port]
set_load 0.010 [get_ports $output_port]
set_propagated_clock [all_clocks]

proc worst_path {args} {
    set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "no path through the view $args"
    }
    return [lindex $ends 0]
}

set end [worst_path -from [get_ports $input_port]]
set view_input [expr {$input_period - [sta::time_sta_ui [$end slack]]}]
set end [worst_path -to [get_ports $output_port]]
set view_output [sta::time_sta_ui [$end data_arrival_time]]

# ---------------------------------------------------------------- comparison
set failed 0
set figures {}
foreach kind {input output} view [list $view_input $view_output] name {setup clock-to-output} {
    lassign [dict get $paths $kind] port clock period nominal derated
    set apart [expr {$view - $nominal}]
    if {$apart < -$faster || $apart > $slower} {
        set failed 1
    }
    lappend figures [format "%s %s layout %.3f view %.3f apart %+.3f" $port $name $nominal $view $apart]
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "$verdict liberty $::label [file tail $::env(VIEW_LIB)]: [join $figures {, }] ns (view at most $faster ns faster, $slower ns slower)"
exit $failed
