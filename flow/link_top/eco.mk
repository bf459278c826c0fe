# Post-route repair of the top: make -f flow/link_top/eco.mk BUILD_DIR=DIR PORT_VIEWS=DIR SPEF_DIR=DIR
# takes DIR/final.odb and the sign-off's parasitics of that layout (SPEF_DIR), and
# writes the repaired final.def, final.v, final.odb and final.gds in DIR/eco.
ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(ECO_DIR)/../..)
include $(PROJECT_DIR)/tools/tools.mk
include $(ECO_DIR)/config.mk

BUILD_DIR ?= $(PROJECT_DIR)/build/link_top
SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/link_top/parasitics
OUT = $(BUILD_DIR)/eco
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
ORFS_WORK = $(OUT)/orfs
RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ECO_DONT_USE = $(SYNTH_DONT_USE) sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp

.PHONY: eco
eco: $(OUT)/final.gds

$(OUT)/final.def: $(BUILD_DIR)/final.odb $(SPEF_DIR)/slow_1p08V_125C.spef $(SPEF_DIR)/fast_1p32V_m40C.spef \
    $(TOP_SCRIPTS)/top_eco.tcl $(TOP_SCRIPTS)/top_budgets.tcl $(TOP_SCRIPTS)/top_port_budgets.tcl $(PORT_CONFIG) $(PORT_CLOCK)
	mkdir -p $(OUT)
	DATABASE=$< OUT_DIR=$(OUT) MODE_SDC=$(SDC_FILE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" \
	  FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)" \
	  SPEF_SLOW=$(SPEF_DIR)/slow_1p08V_125C.spef SPEF_FAST=$(SPEF_DIR)/fast_1p32V_m40C.spef \
	  DONT_USE="$(ECO_DONT_USE)" FILL_CELLS="$(FILL_CELLS)" \
	  $(call pnr_script,$(TOP_SCRIPTS)/top_eco.tcl) > $(OUT)/eco.log 2>&1 || { tail -30 $(OUT)/eco.log; exit 1; }
	grep -e '^before repair' -e 'cells new or resized' -e 'nets to route again' $(OUT)/eco.log
	mv $(OUT)/eco.def $@

# the stock flow's GDS step on the repaired design
$(OUT)/final.gds: $(OUT)/final.def
	rm -rf $(ORFS_WORK) && mkdir -p $(RESULTS) $(ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
	cp $(OUT)/eco.odb $(RESULTS)/6_final.odb && cp $(OUT)/final.def $(RESULTS)/6_final.def
	cp $(OUT)/eco.v $(RESULTS)/6_final.v && cp $(SDC_FILE) $(RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ECO_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
	  $(PNR_FLOW_VARS) do-gds > $(OUT)/gds.log 2>&1 || { tail -30 $(OUT)/gds.log; exit 1; }
	cp $(RESULTS)/6_final.gds $@
	cp $(OUT)/eco.odb $(OUT)/final.odb && cp $(OUT)/eco.v $(OUT)/final.v
	cp $(BUILD_DIR)/synth.v $(OUT)/synth.v
