# CONGA-DDM limits, from the requirements
# Corners are the kit's defaults: ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95.

kind = "block"
kit = "sky130hd"
cells = 76000                      # size basis: the size check allows 1.5 times this (114,000)

[limits]
ir_drop_pct = 3                    # static drop per rail

[timing]
max_delay_ns = 12.0                # longest bound on a crossing or asynchronous input

# Clocks in the functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.219                 # 81.84 MHz
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["clk_pl"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 100.0                  # 10 MHz
uncertainty_ns = [0.05, 0.37]

# Scan shift: every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

# Any other clock in any mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.37]

# West: front-end samples in, AGC gain out, against the clock at the registers
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 7.94]
output_ns = [0.0, 7.94]

# East: AXI4-Stream on clk_pl
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# North: configuration ring on clk_ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

# Scan shift: every port, half the period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Test ports in the functional mode
[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # met5 for power only

[power]
corner = "ss_100C_1v60"            # targets are at ss
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 8.0 }

# Throughput: one segment's coherent updates within one segment
[[goal]]
figure = "bench_segment_cycles"
max = 5115

# Outline at RTL freeze: 46% of the free core in a 3:2 rectangle
[[goal]]
figure = "die_area_um2"
max = 4021500                      # 2,455.94 x 1,637.44 um
