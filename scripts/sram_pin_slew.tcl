# ============================================================================
# sram_pin_slew.tcl    Slew at the SRAM address and mask pins
# ============================================================================
#
# openroad -exit scripts/sram_pin_slew.tcl, with these in the environment:
#   SLEW_DB       routed database
#   SLEW_CORNER   ss, tt or ff, a name for the output only
#   SLEW_MODE     func or shift
#   SLEW_LIBS     Liberty files of that one corner, space separated
#   SLEW_SDC      constraints
#   SLEW_SPEF     extracted parasitics of that corner
#   SLEW_PINS     pin patterns, space separated
#   SLEW_MAX_NS   limit
#   SLEW_OUT      file written, one line a pin: pin, slew, limit

proc fail {text} {
    puts "FAIL sram_slew_$::label $text"
    exit 1
}

set label [expr {[info exists ::env(SLEW_CORNER)] && [info exists ::env(SLEW_MODE)] \
    ? "$::env(SLEW_CORNER)_$::env(SLEW_MODE)" : "unknown"}]

# ---------------------------------------------------------------- inputs
foreach name {SLEW_DB SLEW_CORNER SLEW_MODE SLEW_LIBS SLEW_SDC SLEW_SPEF SLEW_PINS SLEW_MAX_NS SLEW_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
if {![string is double -strict $::env(SLEW_MAX_NS)]} {
    fail "SLEW_MAX_NS is '$::env(SLEW_MAX_NS)', not a number"
}
foreach path [list $::env(SLEW_DB) $::env(SLEW_SDC) $::env(SLEW_SPEF) {*}$::env(SLEW_LIBS)] {
    if {![file isfile $path]} {
        fail "$path does not exist"
    }
}
set limit $::env(SLEW_MAX_NS)

foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
read_db $::env(SLEW_DB)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SLEW_MODE)
read_sdc $::env(SLEW_SDC)
read_spef $::env(SLEW_SPEF)

# ---------------------------------------------------------------- pins
set pins {}
foreach pattern $::env(SLEW_PINS) {
    set found [get_pins -quiet $pattern]
    if {[llength $found] == 0} {
        fail "no pin matches $pattern"
    }
    lappend pins {*}$found
}

# The nets to these pins must carry extracted wires
set drivers {}
foreach pin $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name $driver] 1
    }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set counts 0
foreach line $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line]} {
        incr counts
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        if {[dict exists $drivers $name]} {
            fail "$name drives an SRAM pin and has no parasitics from $::env(SLEW_SPEF)"
        }
    } elseif {[string trim $line] ne ""} {
        fail "unparsed line of the parasitic annotation report: $line"
    }
}
if {$counts != 2} {
    fail "the parasitic annotation report has no driver counts"
}

# ---------------------------------------------------------------- slew
set rows {}
set over 0
foreach pin $pins {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        fail "no slew at [get_full_name $pin]"
    }
    set slew [expr {max($rise, $fall)}]
    lappend rows [list [get_full_name $pin] $slew]
    if {$slew > $limit} {
        incr over
    }
}
set rows [lsort -real -decreasing -index 1 $rows]

set stream [open $::env(SLEW_OUT).part w]
foreach row $rows {
    puts $stream [format "%-36s %7.3f %6.3f" {*}$row $limit]
}
close $stream
file rename -force $::env(SLEW_OUT).part $::env(SLEW_OUT)

lassign [lindex $rows 0] worst_pin worst_slew
puts [format "sram_slew_%s: %d pins, %d over %.3f ns, worst %s %.3f ns" \
    $label [llength $rows] $over $limit $worst_pin $worst_slew]
if {$over} {
    puts "FAIL sram_slew_$label $over pins over $limit ns"
    exit 1
}
