# ============================================================================
# pin_net.tcl    Net on one macro pin, for the route-check fault case
# ============================================================================

read_db $::env(CHECK_DB)
set iterm [[ord::get_db_block] findITerm $::env(CHECK_PIN)]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "no net on $::env(CHECK_PIN)"
    exit 1
}
puts "net [[$iterm getNet] getName]"
