include = "signoff/link_port.limits.toml"
design = "designs/link_port.json"
patience = 3

[files]
synth = "build/link_port/synth.v"
def = "build/link_port/final.def"
gds = "build/link_port/final.gds"

# power goal of release 1.2: the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 22.0

# modes
[[mode]]
name = "func"
sdc = ["constraints/link_port.func.sdc"]

# the 150 MHz grade
[[mode]]
name = "func150"
sdc = ["constraints/link_port.func150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_port.shift.sdc"]

# scan capture: test_mode 1 with scan_en 0, analysed for hold at the test clock
[[mode]]
name = "capture"
sdc = ["constraints/link_port.capture.sdc"]

[[timing.clock]]
name = "clk_scan*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# partition budgets, one set for all four instances
# the die pins' 3.0 ns at 133 MHz, the top's lane row and the offset between the
# levels' mean clock arrivals (Port budgets of the partition)
[[timing.port]]
name = "lane_rx_data*"
modes = ["func", "func150"]
input_ns = [0.0, 4.00]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "lane_tx_data*"
modes = ["func", "func150"]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 10

# north edge, one set for both functional modes: the top's measured share, a
# margin and the partition's side of 6.442 ns (Port budgets of the partition)
[[timing.port]]
name = "rx_data*"
modes = ["func", "func150"]
output_ns = [0.0, 4.00]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rx_header*"
modes = ["func", "func150"]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rx_valid"
modes = ["func", "func150"]
output_ns = [0.0, 5.00]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rx_pending_*"
modes = ["func", "func150"]
output_ns = [0.0, 5.15]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tx_credit_*"
modes = ["func", "func150"]
output_ns = [0.0, 1.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "status_data*"
modes = ["func", "func150"]
output_ns = [0.0, 5.00]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tx_data*"
modes = ["func", "func150"]
input_ns = [0.0, 3.00]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tx_header*"
modes = ["func", "func150"]
input_ns = [0.0, 2.50]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tx_valid"
modes = ["func", "func150"]
input_ns = [0.0, 2.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rx_grant_*"
modes = ["func", "func150"]
input_ns = [0.0, 3.00]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func", "func150"]
input_ns = [0.0, 2.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "status_select*"
modes = ["func", "func150"]
input_ns = [0.0, 1.50]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func", "func150"]
input_ns = [0.0, 2.50]
driver = "sg13g2_buf_4"
load_ff = 10

# scan and test pins, constant in both functional modes
[[timing.port]]
name = "*"
modes = ["func", "func150"]
input_ns = [0.0, 3.25]
output_ns = [0.0, 3.25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each scan chain ends in a lockup latch"

# header bit 47
[[allow]]
what = "constant_output"
names = ["rx_header[47]"]
reason = "header bit 47 is reserved and driven 0 (Interface, Fabric header)"

[[allow]]
what = "unread_input"
names = ["tx_header[47]"]
reason = "header bit 47 is reserved and ignored (Interface, Fabric header)"
