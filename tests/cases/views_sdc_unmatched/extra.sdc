# ============================================================================
# extra.sdc    Fault case: a pin that the netlist does not have
# ============================================================================

set_max_delay 12.0 -from [get_pins {u_fe_port.pin_sample$_DFF_PN0_/CLK}]
