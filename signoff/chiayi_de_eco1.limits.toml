# The block's limits, unchanged for ECO 1 (programmable output range)
kind = "block"
kit = "sky130hd"
cells = 74000                   # a ceiling: twice the planned 37,000 cells

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 12.626
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 5.7]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0

[[goal]]
figure = "latency_beyond_three_lines"
value = "bench_latency_cycles - 3 * bench_line_cycles"
max = 48

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline frozen at RTL freeze: 3253.12 x 1626.56 um, W = 2H, at the 46%
# starting utilization
[[goal]]
figure = "die_area_um2"
min = 5291390
max = 5291400
