# Biarritz-SWI 90 MHz grade sign-off limits, from the specification
# Revision A's pins, outline, budgets in ns and supply targets, with pix_clk
# at 90 MHz for a faster sensor; the line period stays 280 cycles
kind = "block"
kit = "sky130hd"
cells = 76000                  # ceiling: twice the planned 38,000 standard cells

[timing]
max_delay_ns = 11.111          # a pclk to pix_clk crossing is bounded by one pix_clk period

# Clocks: functional periods, then scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 11.111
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

# Stream ports on the east edge: the crossbar's budgets in ns, as at 75 MHz,
# inputs 5.3 ns and outputs 5.0 ns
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

# Macro power at 75 MHz (4 and 5 mW) scaled by 90/75
[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 4.8, sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }

# Throughput: one row per 280-cycle line period, and the sensor is never stalled
[[goal]]
figure = "bench_row_cycles"
max = 280

[[goal]]
figure = "bench_input_stall_cycles"
max = 0

# Revision A's outline: 1.5:1, long side east (die 1,943.04 x 2,907.68 um)
[[goal]]
figure = "die_area_um2"
min = 5640000
max = 5650000
