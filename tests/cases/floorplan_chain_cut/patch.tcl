# ============================================================================
# patch.tcl    Fault case: chain 3 cut after one flop
# ============================================================================

set block [ord::get_db_block]

# Hold repair puts delay cells on the chain after the tree, so the pins are
# followed through buffers and delay cells as the check does.
proc scan_pin_after {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set inst [$iterm getInst]
            if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    error "no SCD pin reached from net [$net getName]"
}

# First flop of chain 3, then its Q cut from the next SCD
set first  [[scan_pin_after [[$block findBTerm "scan_in\[3\]"] getNet]] getInst]
set second [scan_pin_after [[$first findITerm Q] getNet]]
puts "patch: chain 3 cut between [$first getName] and [[$second getInst] getName]"
$second disconnect
