# voltri_lag: the top, with four voltri_group partitions and the member table
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core clock and its scan shift rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# AXI4-Lite clock, divided from clk
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.24]

# access streams, groups 0 to 3
[[timing.port]]
name = "ag*_rx_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_2"
load_ff = 15

# credit return
[[timing.port]]
name = "cr_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 15

# uplink members
[[timing.port]]
name = "up*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 15

# AXI4-Lite, of axil_clk
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "sg13g2_buf_2"
load_ff = 15

# the chip's clock buffer drives clk
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

# every other port
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 15

# sustained workload figures from the top-level testbench
[[goal]]
figure = "bench_uplink_words_per_cycle_pct"
min = 100

[[goal]]
figure = "bench_ingress_accept_pct"
min = 100

# outline at RTL freeze: 3,320.16 x 5,575.50 um, from the partitions and the spine
[[goal]]
figure = "die_area_um2"
max = 18511553
