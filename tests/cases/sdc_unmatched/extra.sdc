# ============================================================================
# extra.sdc    Fault case: a port name that matches nothing
# ============================================================================

set_input_delay 1.0 -clock clk_core [get_ports fe_sample_valid]
