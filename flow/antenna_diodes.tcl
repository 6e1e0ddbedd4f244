# ============================================================================
# antenna_diodes.tcl    Diodes at antenna-violating pins before routing
# ============================================================================
#
# The stock repair follows each diode with an incremental global route,
# which had not ended after 35 minutes on run base. Here the diodes are
# placed from the global router's antenna report on a database that the
# next pass routes again from the start.

proc antenna_pins {report_file} {
    set pins {}
    set net ""
    set pin ""
    set violations 0
    set channel [open $report_file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match "*VIOLATED*" $line]} {
            incr violations
            if {$pin eq ""} {
                error "antenna_diodes: a violation outside a pin in $report_file: $line"
            }
            dict set pins $pin $net
        }
    }
    close $channel
    if {$violations > 0 && [dict size $pins] == 0} {
        error "antenna_diodes: $violations violations but no pin read from $report_file"
    }
    return $pins
}

# The pins of a verbose report (check_antennas -verbose) whose largest
# ratio against a rule reaches min_ratio of the rule's limit, as a dict of
# pin and net. With min_ratio under 1 the pins near a limit get a diode too,
# since the next pass routes the nets again and its wires differ.
proc antenna_pins_near {report_file min_ratio} {
    set pins {}
    set worst {}
    set net ""
    set pin ""
    set ratio ""
    set lines 0
    set violations 0
    set channel [open $report_file r]
    while {[gets $channel line] >= 0} {
        incr lines
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            set ratio ""
        } elseif {[regexp {^\s+(?:Partial|Cumulative) area ratio:\s+([0-9.eE+-]+)\s*$} $line -> ratio]} {
        } elseif {[regexp {^\s+Required ratio:\s+([0-9.eE+-]+)} $line -> required]} {
            if {$ratio eq "" || $pin eq ""} {
                error "antenna_diodes: a required ratio without its ratio in $report_file: $line"
            }
            if {[string match "*VIOLATED*" $line]} { incr violations }
            if {$required > 0 && $ratio / $required >= $min_ratio} {
                dict set pins $pin $net
                if {![dict exists $worst $pin] || [dict get $worst $pin] < $ratio / $required} {
                    dict set worst $pin [expr {$ratio / $required}]
                }
            }
            set ratio ""
        } elseif {[regexp {^\s+Layer:} $line]} {
            set ratio ""
        }
    }
    close $channel
    if {$lines > 0 && $pin eq ""} {
        error "antenna_diodes: no pin read from $report_file"
    }
    set violated [llength [lmap {pin ratio} $worst { if {$ratio < 1.0} continue; set pin }]]
    puts "antenna_diodes: [dict size $pins] pins at [format %.2f $min_ratio] of a limit or more, $violated of them over it ($violations violations in the report)"
    return $pins
}

# Each diode joins the net that its pin has when it is placed, which after
# an edit of the netlist may differ from the net that the report names.
# With legalize 0 the caller legalizes the diodes together with its other
# edits.
proc insert_antenna_diodes {report_file master_name {prefix antenna_diode_} {reach_um 0} {legalize 1} {min_ratio 1.0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "antenna_diodes: no master $master_name"
    }
    if {$min_ratio < 1.0} {
        set pins [antenna_pins_near $report_file $min_ratio]
    } else {
        set pins [antenna_pins $report_file]
    }
    set names {}
    set count 0

    dict for {pin_name net_name} $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "antenna_diodes: pin '$pin_name' of net '$net_name' not in the database"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "antenna_diodes: pin '$pin_name' is on no net"
        }
        set sink [$iterm getInst]
        set name "$prefix$count"
        incr count
        set diode [odb::dbInst_create $block $master $name]
        [$diode findITerm DIODE] connect $net
        set box [$sink getBBox]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        lappend names $name
    }

    global_connect
    if {$legalize} {
        legalize_edited $names $reach_um
    }
    puts "antenna_diodes: [llength $names] diodes at [dict size $pins] pins"
    return [llength $names]
}
