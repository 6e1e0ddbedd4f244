# ============================================================================
# pre_floorplan.tcl    Scan replacement, then the outline
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scan_replace.tcl
source $::env(PROJECT_ROOT)/flow/outline.tcl
