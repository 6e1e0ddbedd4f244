# ============================================================================
# clock_extract.tcl    Parasitic extraction of the routed database
# ============================================================================
#
# openroad -exit scripts/clock_extract.tcl, with CLOCK_DB (the routed
# database), CLOCK_RCX_RULES (the kit's extraction rules) and CLOCK_SPEF (the
# file written) in the environment.

proc fail {text} {
    puts "FAIL extraction $text"
    exit 1
}

foreach name {CLOCK_DB CLOCK_RCX_RULES CLOCK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {CLOCK_DB CLOCK_RCX_RULES} {
    if {![file isfile $::env($name)]} {
        fail "$::env($name) does not exist"
    }
}

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- routing
# Extraction of an unrouted net gives no wire at all, so every signal net
# with a driver and a load must carry detailed routing.
set routed 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
if {[llength $unrouted]} {
    fail "[llength $unrouted] of [expr {$routed + [llength $unrouted]}] signal nets have no detailed routing, for example [lrange $unrouted 0 2]"
}
puts "extraction: $routed routed signal nets"

# ---------------------------------------------------------------- extraction
# The kit's rules hold a single process corner, model 0.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CLOCK_RCX_RULES)
write_spef $::env(CLOCK_SPEF).part
file rename -force $::env(CLOCK_SPEF).part $::env(CLOCK_SPEF)
puts "extraction: $::env(CLOCK_SPEF)"
