# ============================================================================
# views_sdc.tcl    Hand-off SDC read against the hand-off netlist
# ============================================================================

proc fail {text} {
    puts "FAIL sdc $::label: $text"
    exit 1
}

set ::label "?"
foreach name {VIEW_NETLIST VIEW_SDC VIEW_LIBS VIEW_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set ::label "$::env(VIEW_MODE) [file tail [lindex $::env(VIEW_SDC) 0]]"
foreach file [list $::env(VIEW_NETLIST) {*}$::env(VIEW_SDC)] {
    if {![file isfile $file]} {
        fail "$file does not exist"
    }
}

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
if {[catch {
    read_verilog $::env(VIEW_NETLIST)
    link_design conga_ddm
} error]} {
    fail "the netlist does not link: $error"
}

# ---------------------------------------------------------------- read the SDC
# A name that matches nothing is only a warning to OpenSTA, so every warning
# while the SDC is read counts, save STA-469: the SRAM derate of 2.11 is
# above 2 on purpose.
set ::warnings {}
rename ::sta::sta_warn ::sta::sta_warn_tool
proc ::sta::sta_warn {id message} {
    if {$id != 469} {
        lappend ::warnings "STA-$id $message"
    }
    ::sta::sta_warn_tool $id $message
}

foreach sdc $::env(VIEW_SDC) {
    if {[catch {read_sdc $sdc} error]} {
        rename ::sta::sta_warn {}
        rename ::sta::sta_warn_tool ::sta::sta_warn
        fail "[file tail $sdc] stops: $error"
    }
}

rename ::sta::sta_warn {}
rename ::sta::sta_warn_tool ::sta::sta_warn

# ---------------------------------------------------------------- verdict
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $::warnings]} {
    fail "[llength $::warnings] warnings while reading, first [lindex $::warnings 0]"
}
if {$clocks ne {clk_core clk_pl clk_ring}} {
    fail "clocks [join $clocks {, }], expected clk_core, clk_pl, clk_ring"
}
set periods [lmap clock $clocks {format %.3f [get_property [get_clocks $clock] period]}]
puts "PASS sdc $::label: read against [file tail $::env(VIEW_NETLIST)] with no unmatched object, clocks [join $clocks {, }] at [join $periods {, }] ns"
