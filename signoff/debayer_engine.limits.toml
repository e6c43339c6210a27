# Demosaic and sharpening engine: limits from the specification

kind = "block"
kit = "sky130hd"

# Planned size is about 37,000 cells; this is a ceiling at twice that
cells = 74000

# Corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Clocks in functional mode
[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.36]

# Clocks in scan shift, both ports at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# Pixel input from the splitter
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"

# Pixel output to the merger
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 6.1]
load_ff = 20.0

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Clock, reset, scan and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Static IR drop at the slow corner, with the SRAMs at their stated power
[limits]
ir_drop_pct = 3

[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Signals on met1 to met4; met5 holds the grid and over-block routes
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Throughput: one output line every 544 clocks with input lines back to back
[[goal]]
figure = "bench_line_clocks"
max = 544

# Latency: six stripe lines of 544 clocks plus 64 clocks
[[goal]]
figure = "bench_latency_clocks"
max = 3328

# Outline at 45% utilization, from the frozen RTL: about 319,500 um2 of final cells and taps over 45%,
# plus 2,467,020 um2 of SRAMs, gives a 3:2 core of about 2183 x 1455 um, and with 10 um core margins
# a die of at most 3.254 mm2
[[goal]]
figure = "die_area_um2"
max = 3254000
