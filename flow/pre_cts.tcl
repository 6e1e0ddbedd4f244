# ============================================================================
# pre_cts.tcl    SRAM clock pins held out of the register tree
# ============================================================================
#
# The tree builder balances macro clock pins with the registers. The SRAM
# clock pins are scheduled early instead, so they are taken off clk_core
# here, left open, and hung on the built tree by flow/post_cts.tcl.

# The stock step sets its cells' exclusions only after this hook, and the
# trunk's repair_design placed probe cells (sky130_fd_sc_hd__probe_p_8,
# output on met5) on run r6, which the global router then could not reach.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

set held 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getNet] getSigType] ne "CLOCK" && [[$iterm getNet] getName] ne "clk_core"} {
            continue
        }
        incr held
        $iterm disconnect
    }
}
puts "pre_cts: $held SRAM clock pins held out of the tree"

# ---------------------------------------------------------------- port buffers
# Each clock port drives one strong buffer just inside the core. Without it
# the port's driver (buf_4 in the SDC) pulls the long wire to the tree's
# root, which cost about 0.9 ns and a 1.1 ns slew at ss on clk_core.
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set edge [expr {5 * $dbu}]
foreach clock {clk_core clk_pl clk_ring} {
    set box [[$block findBTerm $clock] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $edge), [$core xMax] - $edge)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $edge), [$core yMax] - $edge)}]
    insert_buffer -net $clock -buffer_cell sky130_fd_sc_hd__buf_16 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${clock}_port_buf -net_name ${clock}_tree
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# ---------------------------------------------------------------- own trunk
# With CLOCK_TRUNK at 1, flow/clock_trunk.tcl builds the clk_core trunk and
# the cloned gates, and leaves the tree builder only the leaf nets.
if {$::env(CLOCK_TRUNK)} {
    source $::env(CLOCK_TRUNK_TCL)
}
