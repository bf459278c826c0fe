# A metal release: the base layers of release BASE_COMMIT are rebuilt from that
# commit's files in build/base, held to the checksums recorded at its release
# (BASE_SUMS), and each level's metal change is made on them by its patch
# (flow/LEVEL/metal_eco.tcl, with the signals of flow/LEVEL/metal_eco.nets),
# which is timed before its nets are routed in detail.
# The changed layouts stand where the full flow leaves its final layouts, so
# that sign-off, the own checks and the hand-off read them unchanged.
METAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(METAL_ROOT)/flow/metal/base.mk

BASE_DIR = $(METAL_ROOT)/build/base
BASE_BUILD = $(BASE_DIR)/src/build
BASE_PORT = $(BASE_BUILD)/link_port
BASE_TOP = $(BASE_BUILD)/link_top/eco/eco
METAL_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
METAL_LIBERTY = $(METAL_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
METAL_PORT = $(METAL_ROOT)/build/link_port
METAL_TOP = $(METAL_ROOT)/build/link_top/eco/eco

# Targets of flow/flow.mk that read a final layout take the changed one as it
# stands, rather than asking the full flow for it.
METAL_FINAL_FILES = $(addprefix $(METAL_PORT)/final.,def odb v gds)
METAL_OLD = $(addprefix -o ,$(METAL_FINAL_FILES))

.PHONY: base base-sums metal-link_port metal-link_top metal-timing metal-timing-case metal-timing-case-gate

# base layers: the release's files, its layouts through the top's repairs, and
# their checksums against the record
base:
	rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR)/src
	git -C $(METAL_ROOT) archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src
	mkdir -p $(BASE_BUILD)
	$(MAKE) --no-print-directory -C $(BASE_DIR)/src top-final BASE_COMMIT= BASE_SUMS= > $(BASE_DIR)/build.log 2>&1 \
	  || { tail -20 $(BASE_DIR)/build.log; exit 1; }
	cd $(BASE_BUILD) && python3 $(METAL_ROOT)/scripts/layout_sums.py link_port/final.def link_port/final.gds \
	  link_top/eco/eco/final.def link_top/eco/eco/final.gds > $(BASE_DIR)/base.sums
	diff $(METAL_ROOT)/$(BASE_SUMS) $(BASE_DIR)/base.sums
	@echo "base of $(BASE_COMMIT): layouts equal to those recorded in $(BASE_SUMS)"

# a level's metal change up to its global routes: signals found by function in
# the base netlist, and the patch $(6) on the base database
define metal_patch
mkdir -p $(1)
python3 $(METAL_ROOT)/scripts/eco_nets.py $(METAL_LIBERTY) $(2)/final.v \
  --resolve $(METAL_ROOT)/flow/$(3)/metal_eco.nets $(1)/nets.tcl > $(1)/nets.log 2>&1 || { cat $(1)/nets.log; exit 1; }
ECO_STEP=patch DATABASE=$(2)/final.odb PATCH=$(6) NETS=$(1)/nets.tcl OUT_DIR=$(1) PLATFORM_DIR=$(METAL_PLATFORM) \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(4) FASTROUTE_TCL=$(5) \
  $(call pnr_script,$(METAL_ROOT)/flow/metal/eco.tcl) > $(1)/eco.log 2>&1 || { tail -20 $(1)/eco.log; exit 1; }
grep -e '^gate' -e '^spare gates used' $(1)/eco.log
endef

# the patch's touched nets routed in detail, once its timing is met
define metal_route
ECO_STEP=route OUT_DIR=$(1) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(2) \
  $(call pnr_script,$(METAL_ROOT)/flow/metal/eco.tcl) >> $(1)/eco.log 2>&1 || { tail -20 $(1)/eco.log; exit 1; }
grep -e '^antenna violations' $(1)/eco.log
endef

# Timing gate of a patch, before its detailed routes: every path through a net
# that the patch touched, flat over both levels, at the slow and fast corners in
# each functional mode. The touched nets take their estimate from the global
# routes and all others the extracted parasitics of their layout. On the
# longest nets of release 1.3.1's patches and of the bad case the estimate ran
# up to 10% low in capacitance against the extraction of the routed nets, so
# it is taken 10% higher. It then read setup slack up to 0.088 ns and hold up
# to 0.064 ns optimistic, and slew from 12% low to 16% high
# (runs/metal_timing.rst), so the estimates are judged with these margins.
METAL_TIMING_MODES ?= $(patsubst link_top.%.sdc,%,$(notdir $(wildcard $(METAL_ROOT)/constraints/link_top.func*.sdc)))
METAL_CORNERS = slow fast
METAL_ESTIMATE_CAP_FACTOR = 1.10
METAL_SETUP_MARGIN_NS = 0.1
METAL_HOLD_MARGIN_NS = 0.1
METAL_LIMIT_MARGIN_PCT = 15
METAL_INSTANCES = u_port0 u_port1 u_port2 u_port3
METAL_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
METAL_LIBS_slow = $(METAL_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(METAL_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
METAL_LIBS_fast = $(METAL_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(METAL_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
METAL_SPEF_slow = slow_1p08V_125C.spef
METAL_SPEF_fast = fast_1p32V_m40C.spef

# Extracted parasitics at each corner: the base's partition from its own build,
# the base's top extracted here by sign-off (a base build keeps none of its
# final top), and the changed partition's from sign-off once it is routed.
METAL_BASE_PORT_SPEF ?= $(BASE_BUILD)/signoff/link_port.views/parasitics
METAL_BASE_TOP_SPEF = $(METAL_ROOT)/build/metal/base_top/parasitics
METAL_PORT_SPEF ?= $(METAL_ROOT)/build/signoff/link_port.views/parasitics

$(METAL_BASE_TOP_SPEF)/$(METAL_SPEF_slow): $(BASE_TOP)/final.def
	mkdir -p $(METAL_ROOT)/build/metal
	cd $(METAL_ROOT) && $(SIGNOFF) run signoff/link_top.toml -j $(SIGNOFF_CORES) -D top_build=$(BASE_TOP) \
	  -D port_views=$(BASE_PORT)/views --only parasitics --out build/metal/base_top > build/metal/base_top.log 2>&1 \
	  || { tail -5 build/metal/base_top.log; exit 1; }

# one session: $(1) folder of the judged patch, $(2) its level, $(3) to $(5) the
# partition's netlist, parasitics folder and estimate (or none), $(6) to $(8) the
# top's, $(9) corner, $(10) mode
define metal_timing_run
{ CORNER=$(9) MODE=$(10) LEVEL=$(2) SDC=$(METAL_ROOT)/constraints/link_top.$(10).sdc LIBS="$(METAL_LIBS_$(9))" \
  INSTANCES="$(METAL_INSTANCES)" TOUCHED_NETS=$(1)/touched.nets REPORT=$(1)/timing/$(9).$(10).rpt \
  PORT_NETLIST=$(3) PORT_SPEF=$(4)/$(METAL_SPEF_$(9)) PORT_ESTIMATE=$(5) \
  TOP_NETLIST=$(6) TOP_SPEF=$(7)/$(METAL_SPEF_$(9)) TOP_ESTIMATE=$(8) \
  ESTIMATE_CAP_FACTOR=$(METAL_ESTIMATE_CAP_FACTOR) SETUP_MARGIN_NS=$(METAL_SETUP_MARGIN_NS) HOLD_MARGIN_NS=$(METAL_HOLD_MARGIN_NS) LIMIT_MARGIN_PCT=$(METAL_LIMIT_MARGIN_PCT) \
  $(call pnr_script,$(METAL_ROOT)/flow/scripts/metal_timing.tcl) > $(1)/timing/$(9).$(10).log 2>&1 \
  && grep -q ': PASS$$' $(1)/timing/$(9).$(10).rpt; } || status=1; \
tail -1 $(1)/timing/$(9).$(10).rpt 2>/dev/null || echo "metal timing $(2) $(9) $(10): no report";
endef

# the gate over every corner and mode, with the arguments of metal_timing_run
define metal_timing
rm -rf $(1)/timing && mkdir -p $(1)/timing
@test -n "$(METAL_TIMING_MODES)" || { echo "metal timing: no functional mode in constraints"; exit 1; }
@status=0; $(foreach mode,$(METAL_TIMING_MODES),$(foreach corner,$(METAL_CORNERS),$(call metal_timing_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(corner),$(mode)))) \
grep -h '^FAIL' $(1)/timing/*.rpt; \
test $$status -eq 0 || { echo "metal timing: the patch of $(2) misses, and is not routed"; exit 1; }
endef

define metal_gds
rm -rf $(1)/orfs && mkdir -p $(1)/orfs/results/ihp-sg13g2/$(2)/base $(1)/orfs/logs/ihp-sg13g2/$(2)/base
cp $(1)/eco.odb $(1)/orfs/results/ihp-sg13g2/$(2)/base/6_final.odb
cp $(1)/eco.def $(1)/orfs/results/ihp-sg13g2/$(2)/base/6_final.def
cp $(1)/eco.v $(1)/orfs/results/ihp-sg13g2/$(2)/base/6_final.v
cp $(3) $(1)/orfs/results/ihp-sg13g2/$(2)/base/6_final.sdc
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(METAL_ROOT)/flow/$(2)/config.mk \
  WORK_HOME=$(1)/orfs $(PNR_FLOW_VARS) do-gds > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
cp $(1)/orfs/results/ihp-sg13g2/$(2)/base/6_final.gds $(1)/eco.gds
endef

PORT_FASTROUTE = $(METAL_ROOT)/flow/scripts/fastroute.tcl
TOP_FASTROUTE = $(METAL_ROOT)/flow/scripts/top_fastroute.tcl
PORT_PATCH ?= $(METAL_ROOT)/flow/link_port/metal_eco.tcl
TOP_PATCH ?= $(METAL_ROOT)/flow/link_top/metal_eco.tcl

# The partition's patch is timed with the base's top, and the top's with the
# changed partition as routed and extracted.
metal-link_port: $(METAL_BASE_TOP_SPEF)/$(METAL_SPEF_slow)
	$(MAKE) --no-print-directory -f flow/flow.mk FINAL_GIVEN=1 LEVEL=link_port synth
	$(call metal_patch,$(METAL_PORT)/metal,$(BASE_PORT),link_port,Metal5,$(PORT_FASTROUTE),$(PORT_PATCH))
	$(call metal_timing,$(METAL_PORT)/metal,link_port,$(METAL_PORT)/metal/eco_grt.v,$(METAL_BASE_PORT_SPEF),$(METAL_PORT)/metal/touched.spef,$(BASE_TOP)/final.v,$(METAL_BASE_TOP_SPEF),)
	$(call metal_route,$(METAL_PORT)/metal,Metal5)
	$(call metal_gds,$(METAL_PORT)/metal,link_port,$(METAL_ROOT)/constraints/link_port.func.sdc)
	for kind in def odb v gds; do cp $(METAL_PORT)/metal/eco.$$kind $(METAL_PORT)/final.$$kind; done

metal-link_top: $(METAL_BASE_TOP_SPEF)/$(METAL_SPEF_slow)
	$(MAKE) --no-print-directory -f flow/flow.mk FINAL_GIVEN=1 LEVEL=link_top synth
	$(call metal_patch,$(METAL_TOP),$(BASE_TOP),link_top,TopMetal1,$(TOP_FASTROUTE),$(TOP_PATCH))
	$(call metal_timing,$(METAL_TOP),link_top,$(METAL_PORT)/final.v,$(METAL_PORT_SPEF),,$(METAL_TOP)/eco_grt.v,$(METAL_BASE_TOP_SPEF),$(METAL_TOP)/touched.spef)
	$(call metal_route,$(METAL_TOP),TopMetal1)
	$(call metal_gds,$(METAL_TOP),link_top,$(METAL_ROOT)/constraints/link_top.func.sdc)
	for kind in def odb v gds; do cp $(METAL_TOP)/eco.$$kind $(METAL_TOP)/final.$$kind; done
	cp $(METAL_ROOT)/build/link_top/synth.v $(METAL_TOP)/synth.v

# The gate alone on the base build BASE_BUILD, which is only read: both patches
# to their global routes and their timing, the top's with the partition's
# estimate, in METAL_TIMING_DIR.
METAL_TIMING_DIR ?= $(METAL_ROOT)/build/metal_timing
metal-timing: $(METAL_BASE_TOP_SPEF)/$(METAL_SPEF_slow)
	$(call metal_patch,$(METAL_TIMING_DIR)/link_port,$(BASE_PORT),link_port,Metal5,$(PORT_FASTROUTE),$(PORT_PATCH))
	$(call metal_timing,$(METAL_TIMING_DIR)/link_port,link_port,$(METAL_TIMING_DIR)/link_port/eco_grt.v,$(METAL_BASE_PORT_SPEF),$(METAL_TIMING_DIR)/link_port/touched.spef,$(BASE_TOP)/final.v,$(METAL_BASE_TOP_SPEF),)
	$(call metal_patch,$(METAL_TIMING_DIR)/link_top,$(BASE_TOP),link_top,TopMetal1,$(TOP_FASTROUTE),$(TOP_PATCH))
	$(call metal_timing,$(METAL_TIMING_DIR)/link_top,link_top,$(METAL_TIMING_DIR)/link_port/eco_grt.v,$(METAL_BASE_PORT_SPEF),$(METAL_TIMING_DIR)/link_port/touched.spef,$(METAL_TIMING_DIR)/link_top/eco_grt.v,$(METAL_BASE_TOP_SPEF),$(METAL_TIMING_DIR)/link_top/touched.spef)

# The top's patch of run rel-10, whose comparator net drives the register
# file's cluster with no buffer, must stop at the gate.
metal-timing-case: $(METAL_BASE_TOP_SPEF)/$(METAL_SPEF_slow)
	$(call metal_patch,$(METAL_TIMING_DIR)/case,$(BASE_TOP),link_top,TopMetal1,$(TOP_FASTROUTE),$(METAL_ROOT)/tests/cases/metal_overload_top.tcl)
	@$(MAKE) --no-print-directory metal-timing-case-gate > $(METAL_TIMING_DIR)/case/gate.txt 2>&1; status=$$?; cat $(METAL_TIMING_DIR)/case/gate.txt; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL setup slack .* through touched net _01790_' $(METAL_TIMING_DIR)/case/gate.txt; \
	  then echo "metal-timing-case: PASS (the gate stopped metal_overload_top.tcl, as it must)"; \
	  else echo "metal-timing-case: FAIL (the gate did not stop its bad patch)"; exit 1; fi

metal-timing-case-gate:
	$(call metal_timing,$(METAL_TIMING_DIR)/case,link_top,$(BASE_PORT)/final.v,$(METAL_BASE_PORT_SPEF),,$(METAL_TIMING_DIR)/case/eco_grt.v,$(METAL_BASE_TOP_SPEF),$(METAL_TIMING_DIR)/case/touched.spef)
