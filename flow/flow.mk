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
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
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
.PHONY: FORCE synth floorplan place place-check place-check-case check-floorplan check-floorplan-case equiv views \
  cts grt route final route-check route-check-case image
FORCE:

# Settings and scripts of the clock tree and later stages stand apart, so that
# a change there leaves synthesis, floorplan and placement as they are. The
# top's own scripts don't count for the partition.
BACKEND_SCRIPTS = $(addprefix $(FLOW_DIR)/scripts/,cts_repair.tcl fastroute.tcl route_checks.tcl write_abstract.tcl layout_image.tcl)
TOP_SCRIPTS_PATTERN = $(if $(filter link_top,$(LEVEL)),,$(FLOW_DIR)/scripts/top_%.tcl)
FLOW_SCRIPTS = $(filter-out $(BACKEND_SCRIPTS) $(TOP_SCRIPTS_PATTERN),$(wildcard $(FLOW_DIR)/scripts/*.tcl))
LEVEL_CONFIG = $(FLOW_DIR)/$(LEVEL)/config.mk
settings_of = $(foreach name,$(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' $(1)),'$(name)=$($(name))')
LEVEL_SETTINGS = $(call settings_of,$(LEVEL_CONFIG))
BACKEND_CONFIG = $(wildcard $(FLOW_DIR)/$(LEVEL)/backend.mk)
BACKEND_SETTINGS = $(if $(BACKEND_CONFIG),$(call settings_of,$(BACKEND_CONFIG)))
# The top keeps its clock and route hooks and their settings with the rest of its
# scripts, so those count for its later stages too: a changed hook redoes its stage
# even where the placement comes out the same.
LATER_INPUTS = $(if $(BACKEND_CONFIG),,$(LEVEL_CONFIG) $(FLOW_SCRIPTS) $(TOP_CLOCK_TREE_TCL) $(PORT_CONFIG) $(PORT_CLOCK))
LATER_SETTINGS = $(if $(BACKEND_CONFIG),,$(LEVEL_SETTINGS))

# synthesis
SYNTH_SETTINGS = '$(DESIGN_NAME)' '$(SYNTH_PARAMETERS)' '$(SYNTH_DONT_USE)' '$(SYNTH_BLACKBOXES)' \
  '$(SYNTH_LIBS)' '$(SYNTH_LEFS)' '$(TOOL_THREADS)'
$(eval $(call stamp,synth,$(VERILOG_FILES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl $(SYNTH_LEFS) $(SYNTH_LIBS),$(SYNTH_SETTINGS)))

# Blocks that a level takes as hardened views (HARDENED_BLOCKS in its settings)
# are brought up to date first; their own stamps keep that quick.
define block_views
$(PROJECT_DIR)/build/$(1)/views/$(1).lef $(PROJECT_DIR)/build/$(1)/views/$(1)_slow.lib \
$(PROJECT_DIR)/build/$(1)/views/$(1)_fast.lib $(PROJECT_DIR)/build/$(1)/views/$(1)_typ.lib &: FORCE
	env $(addprefix -u ,$(LEVEL_EXPORTS)) $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk LEVEL=$(1) \
	  BUILD_DIR=$(PROJECT_DIR)/build/$(1) views
endef

# The level's own exported settings are taken out of the block's environment, or
# the block's flow would run under this level's name, die and hooks.
LEVEL_EXPORTS = $(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' $(LEVEL_CONFIG))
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

# A stage's input in the stock flow's results, where the floorplan's clean start
# removed it and the stage before was not redone: $(1) database, $(2) its stage name
define stage_input
@test -f $(RESULTS)/$(2).odb || { mkdir -p $(RESULTS) && cp $(BUILD_DIR)/$(1) $(RESULTS)/$(2).odb && cp $(SDC_FILE) $(RESULTS)/$(2).sdc; }
endef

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

# clock tree with repair after it, hold included
$(eval $(call stamp,cts,$(BUILD_DIR)/placed.odb $(BACKEND_CONFIG) $(SDC_FILE) $(FLOW_DIR)/scripts/cts_repair.tcl $(LATER_INPUTS),'$(PNR_EXE)' $(BACKEND_SETTINGS) $(LATER_SETTINGS)))

cts: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/cts.odb: $(STAMPS)/cts.hash
	$(call stage_input,placed.odb,3_place)
	$(ORFS) do-cts > $(BUILD_DIR)/logs/cts.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/cts.log; exit 1; }
	cp $(RESULTS)/4_cts.odb $@

# global route with repair and antenna diodes
$(eval $(call stamp,grt,$(BUILD_DIR)/cts.odb $(BACKEND_CONFIG) $(FLOW_DIR)/scripts/fastroute.tcl $(LATER_INPUTS),'$(PNR_EXE)' $(BACKEND_SETTINGS) $(LATER_SETTINGS)))

grt: $(BUILD_DIR)/grt.odb
$(BUILD_DIR)/grt.odb: $(STAMPS)/grt.hash
	$(call stage_input,cts.odb,4_cts)
	$(ORFS) do-grt > $(BUILD_DIR)/logs/grt.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/grt.log; exit 1; }
	cp $(RESULTS)/5_1_grt.odb $@
	grep -h -A12 'GRT-0096\|Final congestion report' $(BUILD_DIR)/logs/grt.log | head -20

# detailed route, antenna repair and fill cells
$(eval $(call stamp,route,$(BUILD_DIR)/grt.odb $(BACKEND_CONFIG) $(LATER_INPUTS),'$(PNR_EXE)' $(BACKEND_SETTINGS) $(LATER_SETTINGS)))

route: $(BUILD_DIR)/routed.odb
$(BUILD_DIR)/routed.odb: $(STAMPS)/route.hash
	$(call stage_input,grt.odb,5_1_grt)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD_DIR)/logs/route.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/route.log; exit 1; }
	cp $(RESULTS)/5_route.odb $@

# final database, DEF, netlist, parasitics and the GDS with the SRAMs merged in
$(eval $(call stamp,final,$(BUILD_DIR)/routed.odb $(BACKEND_CONFIG) $(LATER_INPUTS),'$(PNR_EXE)' $(BACKEND_SETTINGS) $(LATER_SETTINGS)))

# A metal release gives the final layout (FINAL_GIVEN=1): the flow then has no
# rule for it.
ifeq ($(FINAL_GIVEN),)
final: $(BUILD_DIR)/final.def
$(BUILD_DIR)/final.def: $(STAMPS)/final.hash
	$(call stage_input,routed.odb,5_route)
	$(ORFS) do-finish > $(BUILD_DIR)/logs/final.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/final.log; exit 1; }
	$(ORFS) do-gds > $(BUILD_DIR)/logs/gds.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/gds.log; exit 1; }
	cp $(RESULTS)/6_final.odb $(BUILD_DIR)/final.odb
	cp $(RESULTS)/6_final.v $(BUILD_DIR)/final.v
	cp $(RESULTS)/6_final.gds $(BUILD_DIR)/final.gds
	cp $(RESULTS)/6_final.def $@
endif

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def ;

# routed timing by mode at the slow and the fast corner, on extracted
# parasitics, and the floorplan and scan checks again on the final database
ROUTE_CORNERS = slow fast
CORNER_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
CORNER_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
CORNER_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
$(eval $(call stamp,route_check,$(BUILD_DIR)/final.odb $(MODE_SDCS) $(FLOW_DIR)/scripts/route_checks.tcl \
  $(PROJECT_DIR)/scripts/check_floorplan.tcl,'$(PNR_EXE)' $(LEVEL_SETTINGS)))

route-check: $(BUILD_DIR)/route_check.rpt
$(BUILD_DIR)/route_check.rpt: $(STAMPS)/route_check.hash
	@mkdir -p $(BUILD_DIR)/reports; rm -f $@.new; status=0; \
	for sdc in $(MODE_SDCS); do for corner in $(ROUTE_CORNERS); do \
	  mode=$$(basename $$sdc .sdc); \
	  DATABASE=$(BUILD_DIR)/final.odb MODE_SDC=$$sdc CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT=$(BUILD_DIR)/reports/route_$$mode.$$corner.rpt \
	  CORNER_LIBS="$$(case $$corner in slow) echo $(CORNER_LIBS_slow);; *) echo $(CORNER_LIBS_fast);; esac)" \
	    $(call pnr_script,$(FLOW_DIR)/scripts/route_checks.tcl) > $(BUILD_DIR)/logs/route_$$mode.$$corner.log 2>&1 || status=1; \
	  cat $(BUILD_DIR)/reports/route_$$mode.$$corner.rpt >> $@.new || status=1; \
	done; done; \
	DATABASE=$(BUILD_DIR)/final.odb STAGE=routed \
	  $(call pnr_script,$(PROJECT_DIR)/scripts/check_floorplan.tcl) > $(BUILD_DIR)/reports/route_floorplan.rpt 2>&1 || status=1; \
	grep -v -e '^read ' -e '^generated-by' $(BUILD_DIR)/reports/route_floorplan.rpt >> $@.new; \
	grep -h -e '^mode' -e '_ns ' -e '^clock pins' -e '^hold buffers' -e '^FAIL' -e '^route check' -e '^scan' -e '^check_floorplan' $@.new; \
	test $$status -eq 0
	mv $@.new $@

# the same checks on the routed design with a case script that breaks them,
# which must fail
ROUTE_CASE ?= $(PROJECT_DIR)/tests/cases/route_bad.tcl
route-check-case: $(BUILD_DIR)/final.odb
	@mkdir -p $(BUILD_DIR)/reports
	DATABASE=$(BUILD_DIR)/final.odb MODE_SDC=$(SDC_FILE) CORNER=slow CASE=$(ROUTE_CASE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT=$(BUILD_DIR)/reports/route_case.rpt CORNER_LIBS="$(CORNER_LIBS_slow)" \
	  $(call pnr_script,$(FLOW_DIR)/scripts/route_checks.tcl) > $(BUILD_DIR)/logs/route_case.log 2>&1; \
	  status=$$?; grep -e '^FAIL' -e '^route check' $(BUILD_DIR)/reports/route_case.rpt | cut -c1-160; \
	  if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $(BUILD_DIR)/reports/route_case.rpt) -ge 3 ]; \
	  then echo "the routed checks failed on $(notdir $(ROUTE_CASE)), as they must"; \
	  else echo "the routed checks did not run to three failures on $(notdir $(ROUTE_CASE))"; exit 1; fi

# picture of the routed layout, in openroad from the final DEF
IMAGE_RESOLUTION ?= 3.5
image: $(BUILD_DIR)/$(DESIGN_NAME).png
$(BUILD_DIR)/$(DESIGN_NAME).png: $(BUILD_DIR)/final.def $(FLOW_DIR)/scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(SYNTH_LEFS)" DEF=$< IMAGE=$@ \
	  IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) openroad -no_init -exit $(FLOW_DIR)/scripts/layout_image.tcl > $(BUILD_DIR)/logs/image.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/logs/image.log; exit 1; }

# Views of the partition for the top, each corner's Liberty in a session of its
# own: from the final database by default, or VIEWS_FROM=placed for an early set.
# VIEW_SPEF_DIR names the sign-off's parasitics of the final database, one SPEF
# a corner at its maximum and minimum RC, which the views then carry in place of
# the flow's nominal extraction.
VIEWS = $(BUILD_DIR)/views
VIEWS_FROM ?= final
VIEWS_SOURCE = $(BUILD_DIR)/$(if $(filter placed,$(VIEWS_FROM)),placed,final).odb
VIEW_SPEF_DIR ?=
VIEW_SPEF_slow = 1p08V_125C
VIEW_SPEF_fast = 1p32V_m40C
VIEW_SPEF_typ = 1p20V_25C
VIEW_SPEFS = $(if $(VIEW_SPEF_DIR),$(foreach corner,slow fast typ,$(VIEW_SPEF_DIR)/$(corner)_$(VIEW_SPEF_$(corner)).spef))
$(eval $(call stamp,views,$(VIEWS_SOURCE) $(SDC_FILE) $(FLOW_DIR)/scripts/write_abstract.tcl $(VIEW_SPEFS),'$(PNR_EXE)' '$(VIEWS_FROM)'))

views: $(VIEWS)/$(DESIGN_NAME).lef
$(VIEWS)/$(DESIGN_NAME).lef: $(STAMPS)/views.hash
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for corner in slow fast typ; do \
	  PLACED=$(VIEWS_SOURCE) VIEWS=$(VIEWS) CORNER=$$corner SDC_FILE=$(SDC_FILE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PARASITICS=$(if $(filter placed,$(VIEWS_FROM)),estimated,extracted) \
	  VIEW_SPEF_DIR="$(VIEW_SPEF_DIR)" \
	  CORNER_LIBS="$$(case $$corner in slow) echo $(CORNER_LIBS_slow);; fast) echo $(CORNER_LIBS_fast);; *) echo $(CORNER_LIBS_typ);; esac)" \
	    $(call pnr_script,$(FLOW_DIR)/scripts/write_abstract.tcl) > $(BUILD_DIR)/logs/views_$$corner.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	if [ "$(VIEWS_FROM)" != placed ]; then \
	  cp $(BUILD_DIR)/final.gds $(VIEWS)/$(DESIGN_NAME).gds && cp $(BUILD_DIR)/final.v $(VIEWS)/$(DESIGN_NAME).v; fi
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

# spare cell clusters of the final layout: mix, ties, open outputs and reach, and
# the same check on a layout that a case script breaks, which must fail
SPARES_DATABASE ?= $(BUILD_DIR)/final.odb
SPARES_CASE ?= $(PROJECT_DIR)/tests/cases/spares_bad.tcl
.PHONY: spares-check spares-check-case
spares-check:
	@mkdir -p $(BUILD_DIR)/reports
	@DATABASE=$(SPARES_DATABASE) SPARES_USED_LOG=$(SPARES_USED_LOG) $(call pnr_script,$(PROJECT_DIR)/scripts/check_spares.tcl) > $(BUILD_DIR)/reports/spares.rpt 2>&1; \
	  status=$$?; grep -e '^spare' -e '^FAIL' -e '^check_spares' $(BUILD_DIR)/reports/spares.rpt; \
	  test $$status -eq 0 && grep -q '^check_spares: PASS' $(BUILD_DIR)/reports/spares.rpt

spares-check-case:
	@mkdir -p $(BUILD_DIR)/reports
	@DATABASE=$(SPARES_DATABASE) CASE=$(SPARES_CASE) SPARES_USED_LOG=$(SPARES_USED_LOG) $(call pnr_script,$(PROJECT_DIR)/scripts/check_spares.tcl) \
	  > $(BUILD_DIR)/reports/spares_case.rpt 2>&1; status=$$?; grep -e '^FAIL' $(BUILD_DIR)/reports/spares_case.rpt | head -3; \
	  if [ $$status -eq 1 ] && grep -q '^check_spares: FAIL' $(BUILD_DIR)/reports/spares_case.rpt; \
	  then echo "the spare check failed on $(notdir $(SPARES_CASE)), as it must"; \
	  else echo "the spare check did not fail on $(notdir $(SPARES_CASE))"; exit 1; fi
