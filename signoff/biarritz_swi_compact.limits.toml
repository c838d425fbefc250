# Biarritz-SWI compact derivative sign-off limits, from the specification:
# revision A's budgets and targets in a smaller outline
kind = "block"
kit = "sky130hd"
cells = 76000                  # ceiling: twice the planned 38,000 standard cells

[timing]
max_delay_ns = 13.333          # a pclk to pix_clk crossing is bounded by one pix_clk period

# Clocks: functional periods, then scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Stream ports on the east edge: the crossbar's budgets, inputs 5.3 ns and outputs 5.0 ns
[[timing.port]]
name = ["s_pix_*", "m_row_*", "m_def_*"]
modes = ["func"]
input_ns = [0.3, 5.3]
output_ns = [0.0, 5.0]

# APB on the north edge, 9 ns in and out at 50 MHz
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.3, 9.0]
output_ns = [0.0, 9.0]

# Any other timed port in functional mode (scan pins), 40% of its clock
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [2.0, 40.0]
output_pct = [0.0, 40.0]

# Every timed port in scan shift, at 40 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.3, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }

# Throughput: one row per 280-cycle line period, and the sensor is never stalled
[[goal]]
figure = "bench_row_cycles"
max = 280

[[goal]]
figure = "bench_input_stall_cycles"
max = 0

# Outline of the compact derivative: 60% utilization of the synthesized standard
# cells (scan flops and clock gates included) and the nine macros over the core,
# 1.5:1, long side east, core inset 10 um; about 1,683 x 2,514 um of die for
# 0.395 mm2 of cells and 2.092 mm2 of macros (59.5% to 60.6% at that size)
[[goal]]
figure = "die_area_um2"
min = 4190000
max = 4265000
