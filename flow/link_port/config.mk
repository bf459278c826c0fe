ifndef PROJECT_DIR
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export DESIGN_NAME = link_port
export PLATFORM = ihp-sg13g2

# synthesis
export VERILOG_FILES ?= $(shell tclsh $(PROJECT_DIR)/flow/scripts/design_files.tcl \
  $(PROJECT_DIR)/designs/link_port.json $(PROJECT_DIR))
export SDC_FILE = $(PROJECT_DIR)/constraints/link_port.func150.sdc
export SYNTH_PARAMETERS ?=
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# equivalence of the layout with the rtl: scan held off, its outputs left out
export EQUIV_CLOCKS = clk_core
export EQUIV_RESET = rst_n=0
export EQUIV_CONSTANTS = scan_en=0
export EQUIV_REMOVED_PORTS = scan_out

# floorplan
export FLOORPLAN_WIDTH = 880
export FLOORPLAN_UTILIZATION = 0.52
# frozen outline: 469 rows, 880.00 x 1787.94 um
export FLOORPLAN_ROWS = 469
export FLOORPLAN_MARGIN = 4.8
export MACRO_HALO = 10
export MACRO_PIN_HALO = 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SCAN_CHAINS = 8
export SCAN_SWAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
export REMOVE_ABC_BUFFERS = 0
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/floorplan.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/scripts/tracks.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_LOCKUP = sg13g2_dllrq_1
export SCAN_OUT_GATE = sg13g2_and2_1
export SCAN_BUFFER = sg13g2_buf_4
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/global_place.tcl

# spare cell clusters, a 5 by 9 grid over the core, about 2% of the cell area
export SPARE_CELLS = sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
  sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4 sg13g2_buf_4 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
export SPARE_TIES = sg13g2_tielo sg13g2_tiehi
export SPARE_TIE_FANOUT = 8
export SPARE_GRID = {4.8 7.56 875.04 1780.38 5 9}
export SPARE_REACH = {4.8 7.56 875.04 1780.38 150}
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/place_repair.tcl

# clock tree, routing and finishing
include $(PROJECT_DIR)/flow/link_port/backend.mk
