# ============================================================================
# clock_extract.tcl    Parasitic extraction of the routed database
# ============================================================================
#
# openroad -exit scripts/clock_extract.tcl, with CLOCK_DB (the routed
# database), CLOCK_RCX_RULES (the kit's extraction deck of one corner) and
# CLOCK_SPEF (the file written) in the environment.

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

# ---------------------------------------------------------------- cut resistance
# The technology LEF gives the cuts no resistance, so the kit's ohms per cut
# are set before extraction.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

# ---------------------------------------------------------------- extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CLOCK_RCX_RULES)
write_spef $::env(CLOCK_SPEF).part
file rename -force $::env(CLOCK_SPEF).part $::env(CLOCK_SPEF)
puts "extraction: $::env(CLOCK_SPEF) from [file tail $::env(CLOCK_RCX_RULES)]"
