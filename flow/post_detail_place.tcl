# ============================================================================
# post_detail_place.tcl    Setup repair at both corners, then legalize
# ============================================================================

# ORFS repairs setup only before placement and after the clock tree, so the
# half-period SRAM read paths leave placement on minimum-size gates. Setup is
# repaired here at both corners, with ideal clocks, and hold waits for the
# tree.
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
