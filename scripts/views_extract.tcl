# ============================================================================
# views_extract.tcl    Parasitics of the routed block at one corner
# ============================================================================

foreach name {VIEW_DB VIEW_RULES VIEW_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL extraction: $name is not set"
        exit 1
    }
}

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------- routing
# An unrouted net would be written with no wire at all.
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
    puts "FAIL extraction: [llength $unrouted] signal nets have no detailed routing, for example [lrange $unrouted 0 2]"
    exit 1
}
puts "extraction: $routed routed signal nets"

# ---------------------------------------------------------------- cut resistance
# The technology LEF gives the cuts no resistance, so the kit's ohms per cut
# are set before extraction.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

# ---------------------------------------------------------------- extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF).part
file rename -force $::env(VIEW_SPEF).part $::env(VIEW_SPEF)
puts "extraction: $::env(VIEW_SPEF) from [file tail $::env(VIEW_RULES)]"
