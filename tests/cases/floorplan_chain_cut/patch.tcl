# ============================================================================
# patch.tcl    Fault case: chain 3 cut at one flop
# ============================================================================

set block [ord::get_db_block]
set port  [$block findBTerm "scan_in\[3\]"]
set net   [$port getNet]

# Follow the input buffer to the first flop of the chain, then cut its Q
# from the next SCD.
foreach iterm [$net getITerms] {
    set net [[[$iterm getInst] findITerm X] getNet]
}
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set first [$iterm getInst]
    }
}
foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        break
    }
}
