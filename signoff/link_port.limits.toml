# Qena-LNK port partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                       # twice the planned 17,000 cells, a ceiling

[limits]
ir_drop_pct = 2.0                   # its share of the 3% per rail, the top takes 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# 150 MHz speed grade, same uncertainty
[[timing.clock]]
name = "clk_core"
modes = ["func150"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_scan*"                  # scan clock and any forwarded copy
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# frozen outline: 880.00 x 1787.94 um, 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1573400
