export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export PARTITION_SDC = $(PROJECT_DIR)/constraints/link_port.func150.sdc

# clock tree
# The kit's fanout limit of 8 holds on the tree's leaves too. SRAM clock pins
# are balanced at the pin, as flip-flops are, since the top balances the
# partitions against one latency.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 120 -max_skew 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_repair.tcl
# SRAM data inputs read about 0.05 ns less hold in flat timing than alone
export HOLD_SLACK_MARGIN = 0.15

# routing
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/scripts/fastroute.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
