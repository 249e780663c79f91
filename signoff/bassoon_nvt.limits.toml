# Bassoon-NVT frozen design: the specification's limits
kind = "block"
kit = "sky130hd"

# planned about 37,000 cells at TAPS = 2; ceiling at twice that
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 5.0, "sky130_sram_1kbyte_1rw1r_8x1024_8" = 5.0 }

# ss 1.60 V 100 C for setup, hold also at ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[timing]
max_delay_ns = 13.333

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# decoder interface, east edge: 65% of the core period
[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 8.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "llr_out_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# demapper interface, west edge
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "llr_in_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# symbol report, north edge
[[timing.port]]
name = "rpt_*"
modes = ["func"]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# APB, north edge: 10 ns of its 20 ns period
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# clocks, resets and test ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.667]
output_ns = [0.0, 6.667]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# every port in scan shift: half of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# sustained throughput: 1,900 bins at two a cycle
[[goal]]
figure = "bench_symbol_cycles"
max = 950

# outline at RTL freeze: a 3,236.32 x 2,030.08 um die, 46% starting utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 6570000
