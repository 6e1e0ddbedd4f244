# ============================================================================
# layer_rc.tcl    Wire resistance and capacitance of a routed run, estimate
#                 against extraction, net by net
# ============================================================================
#
# make -f flow/flow.mk layer-rc FLOW_VARIANT=... runs this through the ORFS
# run target. For every signal and clock net of LAYER_RC_INPUT (a routed
# database of the run, with its global route) it writes one line to
# LAYER_RC_CSV: the wire resistance and capacitance that the global-route
# estimate gives with the platform's layer values, the same from OpenRCX with
# the kit's maximum rules (as sign-off extracts the slow corner), and the
# net's global-route length on each layer of the stack. scripts/layer_rc_fit.py
# fits layer values to it and writes flow/layer_rc.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/route_edit.tcl
source $::env(FLOW_HOME)/util/write_net_rc.tcl

foreach name {LAYER_RC_INPUT LAYER_RC_CSV} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL layer_rc $name is not set"
        exit 1
    }
}
set input $::env(RESULTS_DIR)/$::env(LAYER_RC_INPUT)
if {![file exists $input]} {
    puts "FAIL layer_rc $input is missing"
    exit 1
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
    puts "FAIL layer_rc $input holds no global route"
    exit 1
}

# The estimate with the platform's values, which the fit replaces
source $::env(PLATFORM_DIR)/setRC.tcl
log_cmd estimate_parasitics -global_routing
record_wire_rc grt

define_process_corner -ext_model_index 0 X
set spef $::env(OBJECTS_DIR)/layer_rc_max.spef
extract_kit max $spef
log_cmd read_spef $spef
record_wire_rc rcx

write_rc_csv $::env(LAYER_RC_CSV).part
file rename -force $::env(LAYER_RC_CSV).part $::env(LAYER_RC_CSV)
puts "layer_rc: [llength [array names grt]] nets written to $::env(LAYER_RC_CSV)"
