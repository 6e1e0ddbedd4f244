# ============================================================================
# patch.tcl    Fault case: placed design without scan chains
# ============================================================================

set block [ord::get_db_block]

# Every SCD pin opened, as if the stitch after global placement had not run
set opened 0
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e?df)} [[$inst getMaster] getName]]} {
        continue
    }
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
        $scd disconnect
        incr opened
    }
}

if {!$opened} {
    error "no SCD pin was connected, so the database holds no chain to remove"
}
puts "patch: $opened SCD pins opened"
