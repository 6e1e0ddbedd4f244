# ============================================================================
# fastroute.tcl    Routing layers for signals and clocks
# ============================================================================

# Signals stay on met1 to met4, and met5 carries power only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The stock 0.2 on every layer left 1,577 overflows on the placed run p1,
# spread over met1 to met3; these keep a little more of met1 for pin access
# and left 95 (runs/first_pass.rst).
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
