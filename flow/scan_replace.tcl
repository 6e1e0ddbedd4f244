# ============================================================================
# scan_replace.tcl    Swap every flip-flop for its scan twin
# ============================================================================
#
# Each sky130 flop dfXXX_N or edfXXX_N has a scan twin sdfXXX_N or sedfXXX_N
# with the same outputs. SCE is joined to scan_en here. SCD stays open until
# the chains are stitched after placement, so no chain order is fixed yet.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_replace: port scan_en has no net"
}

# ---------------------------------------------------------------- scan twins
set twins {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name]} {
        continue
    }
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> base]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "scan_replace: $name has no scan twin sky130_fd_sc_hd__s$base"
    }
    dict set twins $name $twin
}

# ---------------------------------------------------------------- swap
set swapped 0
set area_before 0
set area_after  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $twins [$master getName]]} {
        continue
    }
    set twin [dict get $twins [$master getName]]
    set name [$inst getName]

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan_replace: [$twin getName] has no pin $pin of [$master getName]"
        }
        $iterm connect $net
    }
    [$scan findITerm SCE] connect $scan_enable

    incr swapped
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
    set area_after  [expr {$area_after + [$twin getWidth] * [$twin getHeight]}]
}

set dbu [$block getDbUnitsPerMicron]
puts [format "scan_replace: %d flops swapped, cell area +%.0f um2" $swapped \
    [expr {double($area_after - $area_before) / $dbu / $dbu}]]
