include = "signoff/link_top.limits.toml"
design = "design.json"
patience = 4

# the hardened partition's views; a run may point at a copy (-D port_views=DIR)
[vars]
port_views = "build/link_port/views"

[files]
synth = "build/link_top/synth.v"
def = "build/link_top/final.def"
gds = "build/link_top/final.gds"

# The kit's extra rules run on one core and, over this 9 mm2 die with its fill cells,
# for well over an hour; the main rules run in full.
[decks]
extra_rules = false

# modes
[[mode]]
name = "func"
sdc = ["constraints/link_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_top.shift.sdc"]

# scan capture: test_mode 1 with scan_en 0, analysed for hold at the test clock
[[mode]]
name = "capture"
sdc = ["constraints/link_top.capture.sdc"]

[[timing.clock]]
name = "clk_scan*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "*"
modes = ["capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# hardened partition and memories
[[macro]]
name = "link_port"
lef = "$port_views/link_port.lef"
gds = "$port_views/link_port.gds"
lib = { slow = "$port_views/link_port_slow.lib", typical = "$port_views/link_port_typ.lib", fast = "$port_views/link_port_fast.lib" }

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
