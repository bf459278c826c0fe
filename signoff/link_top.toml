include = "signoff/link_top.limits.toml"
design = "design.json"
patience = 4

# the repaired layout (flow/link_top/eco.mk) and the hardened partition's views; a
# run may point at copies (-D top_build=DIR, -D port_views=DIR)
[vars]
port_views = "build/link_port/views"
top_build = "build/link_top/eco/eco"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

# The kit's extra rules run on one core and, over this 9 mm2 die with its fill cells,
# for well over an hour; the main rules run in full.
[decks]
extra_rules = false

# power goal of release 1.2: the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 120.0

# modes
[[mode]]
name = "func"
sdc = ["constraints/link_top.func.sdc"]

# the 150 MHz grade
[[mode]]
name = "func150"
sdc = ["constraints/link_top.func150.sdc"]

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

# AXI4-Lite and fabric fields that the interface fixes or ignores
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "the slave answers every access with OKAY, unmapped reads included"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
    "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no register has a writable field above bit 15"

[[allow]]
what = "unread_input"
names = ["fab_in_req_header[47]", "fab_in_rsp_header[47]"]
reason = "bit 47 of the fabric header is reserved and ignored"

# partition pins without a timing arc
[[crossing]]
scheme = "static"
from = ["u_port*.rx_header[47]"]
reason = "header bit 47 is reserved and the partition drives it 0, so its view has no arc from the clock"
