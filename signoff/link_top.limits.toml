# Qena-LNK top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                       # twice the planned 15,000 cells of the top's own logic, a ceiling

[limits]
ir_drop_pct = 1.0                   # its share of the 3% per rail, each partition takes 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_axi*"                   # divided clock and its forwarded copy on axi_aclk
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.225]

# 150 MHz speed grade: the AXI4-Lite clock is its half, 13.334 ns
[[timing.clock]]
name = "clk_core"
modes = ["func150"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_axi*"
modes = ["func150"]
period_ns = 13.334
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_scan*"                  # scan clock and any forwarded copy
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# functional port budgets
[[timing.port]]
name = "lane_*"                     # PHY adjacent
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fab_*"                      # far side of the die
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axi_*"                      # of the 15 ns period
modes = ["func"]
input_ns = [0.0, 6.75]
output_ns = [0.0, 6.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"                          # resets, test and scan pins, clock driver
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

# 150 MHz speed grade port budgets, the same shares of the period as at 133 MHz
[[timing.port]]
name = "lane_*"                     # 40% of 6.667 ns
modes = ["func150"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fab_*"                      # 50% of 6.667 ns
modes = ["func150"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axi_*"                      # 45% of the 13.334 ns AXI4-Lite period
modes = ["func150"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func150"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift port budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload and replay latency, from the top testbench
[[goal]]
figure = "bench_frame_interval_cycles"
max = 8.0

[[goal]]
figure = "bench_nack_replay_cycles"
max = 11

# frozen outline: 3689.28 x 2459.52 um, a 3:2 die with the four partitions along the south edge
[[goal]]
figure = "die_area_um2"
max = 9073900
