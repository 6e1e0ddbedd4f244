# ============================================================================
# pre_cts.tcl    SRAM clock pins held out of the register tree
# ============================================================================
#
# The tree builder balances macro clock pins with the registers. The SRAM
# clock pins are scheduled early instead, so they are taken off clk_core
# here, left open, and hung on the built tree by flow/post_cts.tcl.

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

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
