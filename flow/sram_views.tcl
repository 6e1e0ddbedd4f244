# ============================================================================
# sram_views.tcl    Run-time SRAM LEF and Liberty copies
# ============================================================================
#
# tclsh flow/sram_views.tcl OUTPUT_DIR MACRO...
#
# The LEF copy gives every input pin an antenna gate area, because the kit's
# LEF has none and nets into the macro would otherwise escape antenna repair.
# The Liberty copy raises the 0.04 ns pin transition limit, which lies at the
# edge of the macro's own tables and stops repair at the slow corner, to
# 0.25 ns. Sign-off reads this copy too, so it holds these pins to 0.25 ns.

set output_dir [lindex $argv 0]
set macros     [lrange $argv 1 end]
set kit_dir    $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

file mkdir $output_dir

# ---------------------------------------------------------------- LEF
foreach macro $macros {
    set input [open $kit_dir/lef/$macro.lef]
    set text [read $input]
    close $input

    set result  {}
    set pins    0
    set in_pin  0
    set is_input 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line]} {
            set in_pin 1
            set is_input 0
        } elseif {$in_pin && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            set is_input 1
        } elseif {$in_pin && $is_input && [regexp {^(\s*)PORT\s*$} $line -> indent]} {
            lappend result "${indent}ANTENNAGATEAREA 0.06 ;"
            incr pins
            set is_input 0
        } elseif {[regexp {^\s*END\s+\S+} $line] && ![regexp {^\s*END\s*$} $line]} {
            set in_pin 0
        }
        lappend result $line
    }
    if {$pins == 0} {
        error "$macro.lef: no input pin found"
    }

    set output [open $output_dir/$macro.lef w]
    puts -nonewline $output [join $result "\n"]
    close $output
    puts "$macro.lef: antenna gate area on $pins input pins"
}

# ---------------------------------------------------------------- Liberty
foreach macro $macros {
    set source [glob $kit_dir/lib/${macro}_TT_*.lib]
    set input [open $source]
    set text [read $input]
    close $input

    set raised [regsub -all -line {^(\s*max_transition\s*:\s*)0\.04\s*;} $text {\10.25 ;} text]
    if {$raised == 0} {
        error "[file tail $source]: no 0.04 ns pin transition limit found"
    }

    set output [open $output_dir/[file tail $source] w]
    puts -nonewline $output $text
    close $output
    puts "[file tail $source]: $raised pin transition limits raised to 0.25 ns"
}
