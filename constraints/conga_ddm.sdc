# ============================================================================
# conga_ddm.sdc    Timing constraints for the func and shift modes
# ============================================================================

# ---------------------------------------------------------------- mode
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "conga_ddm.sdc: unknown mode '$sdc_mode' (func or shift)"
}

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Clocks
# ============================================================================

if {$sdc_mode eq "func"} {
    set core_period 12.219
    set pl_period   20.0
    set ring_period 100.0
} else {
    set core_period 40.0
    set pl_period   40.0
    set ring_period 40.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pl   -period $pl_period   [get_ports clk_pl]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- test pins
# In functional operation both test pins are held low, so the reset
# synchronizers are in the path and no flop shifts. The flow itself sets no
# mode and leaves the pins free (see the end of the port section).
if {$sdc_mode eq "func" && ([info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)])} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ---------------------------------------------------------------- scan shift
if {$sdc_mode eq "shift"} {
    # Shift mode holds scan_en and test_mode high, so every flop shifts and
    # every reset synchronizer passes its pin through.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Ports: drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------- SRAM macros
# The macros have a typical view only. Their delays are derated, late and
# early in every corner, by about the ratio of a flop's clock-to-output arc
# between the corners and typical (dfxtp_1 mid-table: 2.08 to 2.18 at ss,
# 0.67 at ff), as the specification sets. Sign-off asks only 10%.
set_timing_derate -cell_delay -early 0.64 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late  2.11 [get_lib_cells */sky130_sram_*]

# Design transition limit. The SRAM address and mask pins are held to
# 0.25 ns by the macros' Liberty copy (flow/sram_views.tcl), since an SDC
# cannot limit single pins.
set_max_transition 0.75 [current_design]

# ============================================================================
# Port budgets
# ============================================================================
#
# Every budget counts from the mean clock arrival at the registers, so the
# reference pin follows the clock tree once it is built.

source /opt/signoff/sdc.tcl

set core_ref [at_mean_arrival clk_core]
set pl_ref   [at_mean_arrival clk_pl]
set ring_ref [at_mean_arrival clk_ring]

set fe_in       [get_ports -filter "direction == input"  fe_*]
set fe_out      [get_ports -filter "direction == output" fe_*]
set axis_in     [get_ports -filter "direction == input"  m_axis_*]
set axis_out    [get_ports -filter "direction == output" m_axis_*]
set ring_in     [get_ports -filter "direction == input"  ring_*]
set ring_out    [get_ports -filter "direction == output" ring_*]
set test_in     [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_out    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set pl_scan_in  [get_ports {scan_in[8]}]
set pl_scan_out [get_ports {scan_out[8]}]
set ring_scan_in  [get_ports {scan_in[9]}]
set ring_scan_out [get_ports {scan_out[9]}]

if {$sdc_mode eq "func"} {
    set fe_budget   7.94
    set axis_budget 8.0
    set ring_budget 45.0
} else {
    set fe_budget   [expr {0.5 * $core_period}]
    set axis_budget [expr {0.5 * $pl_period}]
    set ring_budget [expr {0.5 * $ring_period}]
}

# ---------------------------------------------------------------- west, clk_core
set_input_delay  {*}$core_ref -max $fe_budget $fe_in
set_input_delay  {*}$core_ref -min 0.0        $fe_in
set_output_delay {*}$core_ref -max $fe_budget $fe_out
set_output_delay {*}$core_ref -min 0.0        $fe_out

# ---------------------------------------------------------------- east, clk_pl
set_input_delay  {*}$pl_ref -max $axis_budget $axis_in
set_input_delay  {*}$pl_ref -min 0.0          $axis_in
set_output_delay {*}$pl_ref -max $axis_budget $axis_out
set_output_delay {*}$pl_ref -min 0.0          $axis_out

# ---------------------------------------------------------------- north, clk_ring
set_input_delay  {*}$ring_ref -max $ring_budget $ring_in
set_input_delay  {*}$ring_ref -min 0.0          $ring_in
set_output_delay {*}$ring_ref -max $ring_budget $ring_out
set_output_delay {*}$ring_ref -min 0.0          $ring_out

# ---------------------------------------------------------------- south, test
# Chains 0 to 7 shift on clk_core, chain 8 on clk_pl and chain 9 on clk_ring.
set_input_delay  {*}$core_ref -max [expr {0.5 * $core_period}] $test_in
set_input_delay  {*}$core_ref -min 0.0                         $test_in
set_output_delay {*}$core_ref -max [expr {0.5 * $core_period}] $test_out
set_output_delay {*}$core_ref -min 0.0                         $test_out

set_input_delay  {*}$pl_ref -max [expr {0.5 * $pl_period}] $pl_scan_in
set_input_delay  {*}$pl_ref -min 0.0                       $pl_scan_in
set_output_delay {*}$pl_ref -max [expr {0.5 * $pl_period}] $pl_scan_out
set_output_delay {*}$pl_ref -min 0.0                       $pl_scan_out

set_input_delay  {*}$ring_ref -max [expr {0.5 * $ring_period}] $ring_scan_in
set_input_delay  {*}$ring_ref -min 0.0                         $ring_scan_in
set_output_delay {*}$ring_ref -max [expr {0.5 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_ref -min 0.0                         $ring_scan_out

# ---------------------------------------------------------------- flow only
# The flow runs one mode with scan_en and test_mode free, so that the shift
# paths into SCD get hold repair. Both pins are static in the functional
# mode, and the shift mode, where they are held at 1, times the chains at
# 25 MHz. Their setup paths into the clk_pl and clk_ring domains would
# otherwise count as crossings and be repaired against 12 ns, so the flow
# leaves them out. Sign-off sets a mode and never reads this exception.
if {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ============================================================================
# Asynchronous inputs and clock crossings
# ============================================================================

set crossing_bound 12.0
set resets [get_ports {rst_core_n rst_pl_n rst_ring_n}]

# Each reset is asserted asynchronously and released through a synchronizer
# in its own domain, so its paths are bounded in length rather than timed
# against a clock edge, and hold does not apply.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The DDM FIFO crosses between clk_core and clk_pl through Gray pointers and
# two-flop synchronizers. The clocks are asynchronous, so each path is bounded
# to keep pointer skew under one destination cycle, and hold does not apply.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pl]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pl] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pl]
set_false_path -hold -from [get_clocks clk_pl] -to [get_clocks clk_core]

# The configuration handshake and the status copy cross between clk_ring and
# clk_core with held data behind a synchronized request. The bound keeps the
# held word settled before the request is seen, and hold does not apply.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
