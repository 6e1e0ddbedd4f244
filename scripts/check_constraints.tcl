# ============================================================================
# check_constraints.tcl    SDC read without warnings, no endpoint left free
# ============================================================================
#
# openroad -exit scripts/check_constraints.tcl, with these in the environment:
#   CHECK_DB     database to time (placed or floorplanned)
#   CHECK_SDC    constraints/conga_ddm.sdc, then any further files
#   CHECK_MODE   func or shift
#   CHECK_LIBS   Liberty files, space separated
#   CHECK_STAGE  floorplan (chains not yet stitched), gpl or placed (the
#                default)
#   CHECK_PATCH  optional Tcl applied to the database before the SDC is read
#
# A name that matches nothing is only a warning to OpenSTA, so every warning
# raised while the SDC is read counts as a failure here, save STA-469: the
# SRAM derate of 2.11 at the slow corner is above 2 on purpose.

foreach name {CHECK_DB CHECK_SDC CHECK_MODE CHECK_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        puts "CONSTRAINT CHECK FAIL"
        exit 1
    }
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne "" ? $::env(CHECK_STAGE) : "placed"}]

if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
    puts "patch: $::env(CHECK_PATCH)"
    if {[catch {source $::env(CHECK_PATCH)} message]} {
        puts "FAIL patch: not applied: $message"
        puts "CONSTRAINT CHECK FAIL"
        exit 1
    }
}

# ---------------------------------------------------------------- read the SDC
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_tool
proc ::sta::sta_warn {id message} {
    if {$id != 469} {
        lappend ::sdc_warnings "STA-$id $message"
    }
    ::sta::sta_warn_tool $id $message
}

set ::SIGNOFF_MODE $::env(CHECK_MODE)
set read_failed 0
foreach sdc $::env(CHECK_SDC) {
    if {[catch {read_sdc $sdc} read_error]} {
        set read_failed 1
        break
    }
}

rename ::sta::sta_warn {}
rename ::sta::sta_warn_tool ::sta::sta_warn

set failures 0
if {$read_failed} {
    puts "FAIL sdc: $read_error"
    incr failures
} elseif {[llength $::sdc_warnings]} {
    puts "FAIL sdc: [llength $::sdc_warnings] warnings while reading, first [lindex $::sdc_warnings 0]"
    incr failures
} else {
    puts "PASS sdc: read in mode $::env(CHECK_MODE) with no warning but the SRAM derate's STA-469"
}

# ---------------------------------------------------------------- endpoints
# Each kind of check_setup finding is read on its own. Open SCD pins are
# counted apart, and any other unconstrained endpoint fails. The chains are
# stitched right after global placement, so open SCD pins are only noted at
# CHECK_STAGE floorplan and fail at gpl and every later stage.
proc findings {option} {
    # The body runs in the scope of with_output_to_variable, so it is built here.
    with_output_to_variable report [list check_setup -verbose $option]
    set names {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

if {!$read_failed} {
    set open_scan {}
    set endpoints {}
    set block [ord::get_db_block]
    foreach name [findings -unconstrained_endpoints] {
        set base [string range $name 0 end-4]
        set inst [$block findInst $base]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map [list {[} {\[} {]} {\]}] $base]]
        }
        if {[string match */SCD $name] && $inst ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
            lappend open_scan $name
        } else {
            lappend endpoints $name
        }
    }
    # A macro's spare port clock tied to a constant is no clock pin to time.
    set unclocked {}
    set tied {}
    foreach name [findings -no_clock] {
        set base [file dirname $name]
        set inst [$block findInst $base]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map [list {[} {\[} {]} {\]}] $base]]
        }
        set driver ""
        if {$inst ne "NULL"} {
            set net [[$inst findITerm [file tail $name]] getNet]
            foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
                if {[$iterm isOutputSignal]} {
                    set driver [[[$iterm getInst] getMaster] getName]
                }
            }
        }
        if {$driver eq "sky130_fd_sc_hd__conb_1"} {
            lappend tied $name
        } else {
            lappend unclocked $name
        }
    }

    foreach {kind option} {
        "unconstrained endpoints" -unconstrained_endpoints
        "unclocked register pins" -no_clock
        "pins with several clocks" -multiple_clock
        "combinational loops"     -loops
        "generated clocks"        -generated_clocks
    } {
        switch -- $option {
            -unconstrained_endpoints { set names $endpoints }
            -no_clock                { set names $unclocked }
            default                  { set names [findings $option] }
        }
        if {[llength $names]} {
            puts "FAIL $kind: [llength $names], first [lrange $names 0 3]"
            incr failures
        } else {
            puts "PASS $kind: none"
        }
    }
    if {[llength $tied]} {
        puts "note: [llength $tied] clock pins are tied to a constant: [lrange $tied 0 3]"
    }
    if {[llength $open_scan] && $stage eq "floorplan"} {
        puts "note: [llength $open_scan] SCD pins are open until the chains are stitched, and are not timed"
    } elseif {[llength $open_scan]} {
        puts "FAIL open scan inputs: [llength $open_scan] SCD pins at stage $stage, which follows the stitch, first [lrange $open_scan 0 3]"
        incr failures
    } else {
        puts "PASS open scan inputs: none"
    }
}

if {$failures} {
    puts "CONSTRAINT CHECK FAIL"
    exit 1
}
puts "CONSTRAINT CHECK PASS"
