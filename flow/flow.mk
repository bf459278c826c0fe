LEVEL ?= link_port
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

include $(PROJECT_DIR)/tools/tools.mk
include $(FLOW_DIR)/$(LEVEL)/config.mk

BUILD_DIR ?= $(PROJECT_DIR)/build/$(LEVEL)
STAMPS = $(BUILD_DIR)/stamps
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
ORFS_WORK = $(BUILD_DIR)/orfs
RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(LEVEL)/config.mk WORK_HOME=$(ORFS_WORK) $(PNR_FLOW_VARS)

# kit views for synthesis and reports
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SYNTH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export SLOW_LIBS = $(SYNTH_LIBS)
MODE_SDCS = $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL).*.sdc)

# A stage reruns when the hash of its inputs changes, not their dates: the stamp
# is rewritten only when the hash differs, and the stage depends on the stamp.
# $(1) stage, $(2) input files, $(3) settings
define stamp
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(LEVEL) $(1): inputs changed"; fi
endef

.DEFAULT_GOAL := place
.PHONY: FORCE synth floorplan place place-check place-check-case check-floorplan check-floorplan-case equiv views
FORCE:

FLOW_SCRIPTS = $(wildcard $(FLOW_DIR)/scripts/*.tcl)
LEVEL_CONFIG = $(FLOW_DIR)/$(LEVEL)/config.mk
LEVEL_SETTINGS = $(foreach name,$(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' $(LEVEL_CONFIG)),'$(name)=$($(name))')

# synthesis
SYNTH_SETTINGS = '$(DESIGN_NAME)' '$(SYNTH_PARAMETERS)' '$(SYNTH_DONT_USE)' '$(SYNTH_BLACKBOXES)' \
  '$(SYNTH_LIBS)' '$(SYNTH_LEFS)' '$(TOOL_THREADS)'
$(eval $(call stamp,synth,$(VERILOG_FILES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl $(SYNTH_LEFS) $(SYNTH_LIBS),$(SYNTH_SETTINGS)))

# Blocks that a level takes as hardened views (HARDENED_BLOCKS in its settings)
# are brought up to date first; their own stamps keep that quick.
define block_views
$(PROJECT_DIR)/build/$(1)/views/$(1).lef $(PROJECT_DIR)/build/$(1)/views/$(1)_slow.lib \
$(PROJECT_DIR)/build/$(1)/views/$(1)_fast.lib $(PROJECT_DIR)/build/$(1)/views/$(1)_typ.lib &: FORCE
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk LEVEL=$(1) BUILD_DIR=$(PROJECT_DIR)/build/$(1) views
endef
$(foreach block,$(HARDENED_BLOCKS),$(eval $(call block_views,$(block))))

synth: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	rm -rf $(BUILD_DIR)/synth_stages
	$(call synth_run,$@.new,$(BUILD_DIR)/synth_stages,$(BUILD_DIR)/reports) > $(BUILD_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/synth.log; exit 1; }
	mv $@.new $@
	tclsh $(FLOW_DIR)/scripts/count_cells.tcl $@ > $(BUILD_DIR)/reports/synth_counts.txt
	cat $(BUILD_DIR)/reports/synth_counts.txt

# floorplan: outline, scan swap, macros, keep-outs, pins, rows and power grid
$(eval $(call stamp,floorplan,$(BUILD_DIR)/synth.v $(SDC_FILE) $(LEVEL_CONFIG) $(FLOW_SCRIPTS),'$(PNR_EXE)' $(LEVEL_SETTINGS)))

floorplan: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.hash
	rm -rf $(ORFS_WORK)
	mkdir -p $(RESULTS)
	cp $(BUILD_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan > $(BUILD_DIR)/logs/floorplan.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/floorplan.log; exit 1; }
	cp $(RESULTS)/2_floorplan.odb $@

# placement: global placement, scan stitch, repair and legalisation
$(eval $(call stamp,place,$(BUILD_DIR)/floorplan.odb $(LEVEL_CONFIG) $(FLOW_SCRIPTS),'$(PNR_EXE)' $(LEVEL_SETTINGS)))

place: $(BUILD_DIR)/placed.odb
$(BUILD_DIR)/placed.odb: $(STAMPS)/place.hash
	$(ORFS) do-place > $(BUILD_DIR)/logs/place.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/place.log; exit 1; }
	cp $(RESULTS)/3_place.odb $@
	cd $(BUILD_DIR) && PLACED=$@ $(call pnr_script,$(FLOW_DIR)/scripts/write_views.tcl) > logs/views.log 2>&1

$(BUILD_DIR)/placed.v $(BUILD_DIR)/placed.def: $(BUILD_DIR)/placed.odb ;

# views of the placed partition for the top, a session for each corner
VIEWS = $(BUILD_DIR)/views
CORNER_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
CORNER_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
CORNER_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
$(eval $(call stamp,views,$(BUILD_DIR)/placed.odb $(SDC_FILE) $(FLOW_DIR)/scripts/write_abstract.tcl,'$(PNR_EXE)'))

views: $(VIEWS)/$(DESIGN_NAME).lef
$(VIEWS)/$(DESIGN_NAME).lef: $(STAMPS)/views.hash
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for corner in slow fast typ; do \
	  PLACED=$(BUILD_DIR)/placed.odb VIEWS=$(VIEWS) CORNER=$$corner SDC_FILE=$(SDC_FILE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  CORNER_LIBS="$$(case $$corner in slow) echo $(CORNER_LIBS_slow);; fast) echo $(CORNER_LIBS_fast);; *) echo $(CORNER_LIBS_typ);; esac)" \
	    $(call pnr_script,$(FLOW_DIR)/scripts/write_abstract.tcl) > $(BUILD_DIR)/logs/views_$$corner.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	ls $(VIEWS)

# checks on the placed design, by mode, at the slow corner
$(eval $(call stamp,place_check,$(BUILD_DIR)/placed.odb $(MODE_SDCS) $(FLOW_DIR)/scripts/place_checks.tcl,'$(PNR_EXE)'))

place-check: $(BUILD_DIR)/place_check.rpt
$(BUILD_DIR)/place_check.rpt: $(STAMPS)/place_check.hash
	@mkdir -p $(BUILD_DIR)/reports; rm -f $@.new; status=0; \
	for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); \
	  PLACED=$(BUILD_DIR)/placed.odb MODE_SDC=$$sdc REPORT=$(BUILD_DIR)/reports/$$mode.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_script,$(FLOW_DIR)/scripts/place_checks.tcl) > $(BUILD_DIR)/logs/check_$$mode.log 2>&1 || status=1; \
	  cat $(BUILD_DIR)/reports/$$mode.rpt >> $@.new || status=1; \
	done; \
	grep -h -e '^mode' -e '_ns ' -e '^FAIL' -e '^place check' $@.new; test $$status -eq 0
	mv $@.new $@

# equivalence of the placed netlist with the rtl, scan held off
$(eval $(call stamp,equiv,$(BUILD_DIR)/placed.v $(VERILOG_FILES) $(TOOLS_DIR)/equiv.tcl,'$(EQUIV_RESET)' '$(EQUIV_CONSTANTS)' '$(EQUIV_REMOVED_PORTS)'))

equiv: $(BUILD_DIR)/equiv.log
$(BUILD_DIR)/equiv.log: $(STAMPS)/equiv.hash
	$(call equiv_run,$(BUILD_DIR)/placed.v,$(BUILD_DIR)/synth_stages,$(BUILD_DIR)/equiv) > $@.new 2>&1 \
	  || { tail -5 $@.new; exit 1; }
	tail -1 $@.new
	mv $@.new $@

# the same checks on a placed design that a case script breaks, which must fail
PLACE_CASE ?= $(PROJECT_DIR)/tests/cases/place_bad.tcl
place-check-case: $(BUILD_DIR)/placed.odb
	@mkdir -p $(BUILD_DIR)/reports
	PLACED=$(BUILD_DIR)/placed.odb MODE_SDC=$(SDC_FILE) CASE=$(PLACE_CASE) REPORT=$(BUILD_DIR)/reports/place_case.rpt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call pnr_script,$(FLOW_DIR)/scripts/place_checks.tcl) > $(BUILD_DIR)/logs/place_case.log 2>&1; \
	  status=$$?; grep -e '^FAIL' -e '^place check' $(BUILD_DIR)/reports/place_case.rpt; \
	  if [ $$status -eq 1 ] && grep -q '^place check .*: FAIL' $(BUILD_DIR)/reports/place_case.rpt; \
	  then echo "the placement checks failed on $(notdir $(PLACE_CASE)), as they must"; \
	  else echo "the placement checks did not run to a failure on $(notdir $(PLACE_CASE))"; exit 1; fi

# floorplan and scan targets, at the floorplan and on the placed design
$(eval $(call stamp,check_floorplan,$(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/placed.odb $(LEVEL_CONFIG) \
  $(PROJECT_DIR)/scripts/check_floorplan.tcl,'$(PNR_EXE)' $(LEVEL_SETTINGS)))

check-floorplan: $(BUILD_DIR)/check_floorplan.rpt
$(BUILD_DIR)/check_floorplan.rpt: $(STAMPS)/check_floorplan.hash
	DATABASE=$(BUILD_DIR)/floorplan.odb STAGE=floorplan \
	  $(call pnr_script,$(PROJECT_DIR)/scripts/check_floorplan.tcl) > $@.floorplan 2>&1; \
	  status=$$?; grep -v -e '^read ' -e '^generated-by' $@.floorplan; test $$status -eq 0
	DATABASE=$(BUILD_DIR)/placed.odb STAGE=placed \
	  $(call pnr_script,$(PROJECT_DIR)/scripts/check_floorplan.tcl) > $@.placed 2>&1; \
	  status=$$?; grep -v -e '^read ' -e '^generated-by' $@.placed; test $$status -eq 0
	cat $@.floorplan $@.placed > $@

# the same check on a placed design that a case script breaks, which must fail
CHECK_CASE ?= $(PROJECT_DIR)/tests/cases/floorplan_bad.tcl
check-floorplan-case: $(BUILD_DIR)/placed.odb
	DATABASE=$(BUILD_DIR)/placed.odb STAGE=placed CASE=$(CHECK_CASE) \
	  $(call pnr_script,$(PROJECT_DIR)/scripts/check_floorplan.tcl) > $(BUILD_DIR)/check_floorplan_case.rpt 2>&1; \
	  status=$$?; grep -e '^FAIL' -e '^check_floorplan' $(BUILD_DIR)/check_floorplan_case.rpt; \
	  if [ $$status -eq 1 ] && grep -q '^check_floorplan placed: FAIL' $(BUILD_DIR)/check_floorplan_case.rpt; \
	  then echo "check_floorplan failed on $(notdir $(CHECK_CASE)), as it must"; \
	  else echo "check_floorplan did not run to a failure on $(notdir $(CHECK_CASE))"; exit 1; fi
