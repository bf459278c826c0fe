PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = link_top
export DESIGN_NICKNAME = link_top
export PLATFORM = ihp-sg13g2

# hardened partition, its views brought up to date before synthesis
export HARDENED_BLOCKS = link_port
export PORT_VIEWS ?= $(PROJECT_DIR)/build/link_port/views
export ADDITIONAL_LEFS = $(PORT_VIEWS)/link_port.lef
export ADDITIONAL_SLOW_LIBS = $(PORT_VIEWS)/link_port_slow.lib
export ADDITIONAL_FAST_LIBS = $(PORT_VIEWS)/link_port_fast.lib
export ADDITIONAL_TYP_LIBS = $(PORT_VIEWS)/link_port_typ.lib
export ADDITIONAL_GDS = $(PORT_VIEWS)/link_port.gds
export CORNERS = slow fast

# synthesis
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/link_pkg.sv \
  $(filter-out %/link_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/link_top.func150.sdc
export SYNTH_BLACKBOXES = link_port
export SYNTH_PARAMETERS ?=
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# floorplan
TOP_OUTLINE := $(shell tclsh $(TOP_SCRIPTS)/top_outline.tcl $(ADDITIONAL_LEFS) link_port)
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
export MAKE_TRACKS = $(TOP_SCRIPTS)/top_tracks.tcl
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/metal_ties.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_partitions.tcl
export MACRO_PLACE_HALO = 0 3.78
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export TAPCELL_TCL = $(TOP_SCRIPTS)/top_rows.tcl
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_lane_straps.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(TOP_SCRIPTS)/top_fastroute.tcl
export REMOVE_ABC_BUFFERS = 0
export SCAN_CHAINS = 8
export SCAN_SWAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_swap.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_LOCKUP = sg13g2_dllrq_1
export SCAN_BUFFER = sg13g2_buf_4
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_global_place.tcl
export POST_RESIZE_TCL = $(TOP_SCRIPTS)/top_lane_buffers.tcl

# Spare cell clusters: a 16 by 3 grid over the north strip, and the lane row's
# free stretches beside each partition's pin band, which holds a lane buffer
# every 4 to 6 um at its port and leaves no room for a cluster. The lane row is
# a single row, so each of its clusters stands in one line of about 72 um, and
# is held there: left free, legalization spread them over several hundred um.
export SPARE_CELLS = sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
  sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4 sg13g2_buf_4 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
export SPARE_TIES = sg13g2_tielo sg13g2_tiehi
export SPARE_TIE_FANOUT = 8
export SPARE_GRID = {4.8 1799.28 3684.48 2453.22 16 3} \
  {115.24 3.78 191.24 7.56 1 1 firm} {749.24 3.78 825.24 7.56 1 1 firm} {1034.92 3.78 1110.92 7.56 1 1 firm} \
  {1668.92 3.78 1744.92 7.56 1 1 firm} {1954.60 3.78 2030.60 7.56 1 1 firm} {2588.60 3.78 2664.60 7.56 1 1 firm} \
  {2874.28 3.78 2950.28 7.56 1 1 firm} {3508.28 3.78 3584.28 7.56 1 1 firm}
export SPARE_REACH = {4.8 1799.28 3684.48 2453.22 250} {4.8 3.78 3684.48 11.34 330}

# clock tree: own trunk and spine, then the tree of the top's registers
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_clock.tcl
export TOP_CLOCK_TREE_TCL = $(PROJECT_DIR)/tools/top_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts_repair.tcl
# Partition clock pins aimed at the routed tree. On release 1.3's layout the top's
# mean clock arrival read 4.062 ns on placement parasitics after the tree and
# 3.587 ns on the global routes, and the partitions' lag behind the top's
# registers +0.37 ns on the global routes against +0.27 ns on sign-off's extraction.
export TOP_TREE_ESTIMATE_ERROR = 0.47
export PARTITION_ROUTE_BIAS = 0.10
export TOP_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 0.05
# north-edge budgets held in repair (flow/scripts/top_budgets.tcl): the judged 0.5 ns
# and 0.3 ns by which the flow's estimate of a share fell short of flat timing
export PORT_CONFIG = $(PROJECT_DIR)/signoff/link_port.toml
export PORT_CLOCK = $(PORT_VIEWS)/link_port_slow.clock
export NORTH_BUDGET_MARGIN = 0.8
export NORTH_BUDGET_MARGIN_ROUTED = 0.55
export SETUP_UNCERTAINTY := $(shell sed -n 's/^set_clock_uncertainty -setup \([0-9.]*\).*/\1/p' $(SDC_FILE))
export HOLD_SLACK_MARGIN = 0.12
export CAP_MARGIN = 30
export SLEW_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_lane_balance.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
