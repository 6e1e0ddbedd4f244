# ============================================================================
# pre_resize.tcl    Wire values of the resize step's placement estimate
# ============================================================================
#
# The platform estimates placed signal wire as met1 (0.893 ohm and 0.172 fF
# per um). The kit's maximum extraction of routed runs gives about 1.18 ohm
# and 0.200 fF per um, averaged by each layer's share of the signal wire
# (flow/layer_rc.tcl, runs/layer_rc.rst section 2), so the resize step
# buffered long nets to a slew that the routed wires then exceed. With
# RESIZE_FITTED_RC=1 the resize step's repair_design estimates placed wire
# with the fitted values. The placement still has room for its buffers
# here, before detailed placement legalizes every cell; the later stages
# keep the platform's values (at global route the fitted values overstate
# short nets, runs/layer_rc.rst section 7).

if {[info exists ::env(RESIZE_FITTED_RC)] && $::env(RESIZE_FITTED_RC) == 1} {
    if {![file readable $::env(LAYER_RC_TCL)]} {
        error "pre_resize: LAYER_RC_TCL $::env(LAYER_RC_TCL) is not readable"
    }
    source $::env(LAYER_RC_TCL)
    puts "pre_resize: placed wire estimated with $::env(LAYER_RC_TCL)"
}
