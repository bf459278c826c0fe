# Qena-LNK: both levels, from RTL to the placed databases, and their checks

LEVELS = link_port link_top
include flow/metal/metal.mk
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk $(if $(BASE_COMMIT),FINAL_GIVEN=1)
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: all bench early model ci signoff handoff top-outline top-outline-case top-regions-case place place-check equiv check-floorplan check-floorplan-case clean \
  $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS))

all: place

# bench and design rules of both levels on the rtl
bench:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/link_port.toml --only lock,design,bench --out build/signoff/link_port.bench
	$(SIGNOFF) run signoff/link_top.toml --only lock,design,bench --out build/signoff/link_top.bench

# per level, through global placement; the top reads the partition's views
synth-link_port:
	$(FLOW) LEVEL=link_port synth

synth-link_top:
	$(FLOW) LEVEL=link_top synth

place-link_port:
	$(FLOW) LEVEL=link_port place

place-link_top: place-link_port
	$(FLOW) LEVEL=link_top place

place: place-link_top

place-check:
	$(FLOW) LEVEL=link_port place-check

equiv:
	$(FLOW) LEVEL=link_port equiv

check-floorplan:
	$(FLOW) LEVEL=link_port check-floorplan

check-floorplan-case:
	$(FLOW) LEVEL=link_port check-floorplan-case

# constraints and taps of every level before routing
early: place
	$(SIGNOFF) run signoff/link_port.toml -j $(SIGNOFF_CORES) --early build/link_port/placed.def --out build/signoff/link_port.early
	$(SIGNOFF) run signoff/link_top.toml -j $(SIGNOFF_CORES) --early build/link_top/placed.def --out build/signoff/link_top.early

# every level from a clean checkout to GDS, the sign-off of each and the project's own
# checks; the partition's sign-off runs beside the top's layout, and the own checks
# beside the top's sign-off. SIGNOFF_RECORD=--record writes the figures of a release run.
SIGNOFF_RECORD ?=
TOP_STEPS = build/signoff/link_top.steps
signoff:
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory -k -j 3 signoff-link_top own-checks-final images
	$(MAKE) --no-print-directory power-reports
	@echo "make signoff: link_port $$(tail -1 build/signoff/link_port.log)"
	@echo "make signoff: link_top $$(tail -1 build/signoff/link_top.log)"

# power by unit and class of both levels from their sign-off, and the idle and scan
# shift power of the final netlists, each from simulations of its own
# and the static drop of both final layouts at shift power
power-reports:
	$(MAKE) --no-print-directory power-breakdowns SIGNOFF_ROOT=$(CURDIR)/build/signoff
	$(MAKE) --no-print-directory mode-power mode-power-check mode-power-case MODE_POWER_BUILD=$(CURDIR)/build
	$(MAKE) --no-print-directory shift-ir shift-ir-check shift-ir-case MODE_POWER_BUILD=$(CURDIR)/build

.PHONY: port-final top-final signoff-link_port signoff-link_top own-checks-final images power-reports
# The partition's views carry the sign-off's parasitics at each corner, so that
# the top is built and repaired against the partition as sign-off times it.
PORT_VIEW_SPEF = VIEW_SPEF_DIR=$(CURDIR)/build/signoff/link_port.views/parasitics
ifeq ($(BASE_COMMIT),)
port-final:
	$(FLOW) LEVEL=link_port final route-check
else
# a metal release: the base layers rebuilt and held to their record, then the
# partition's metal change
port-final:
	$(MAKE) --no-print-directory base
	$(MAKE) --no-print-directory metal-link_port
	$(FLOW) LEVEL=link_port route-check
endif
	$(SIGNOFF) run signoff/link_port.toml -j $(SIGNOFF_CORES) --only parasitics --out build/signoff/link_port.views
	$(FLOW) LEVEL=link_port views $(PORT_VIEW_SPEF)

signoff-link_port: port-final
	$(SIGNOFF) run signoff/link_port.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/link_port \
	  > build/signoff/link_port.log 2>&1; status=$$?; tail -1 build/signoff/link_port.log; exit $$status

# the top's layout and its two post-route repairs, each on the sign-off's parasitics of the layout before it
ifeq ($(BASE_COMMIT),)
top-final: port-final
	$(FLOW) LEVEL=link_top final $(PORT_VIEW_SPEF)
	$(SIGNOFF) run signoff/link_top.toml -j $(SIGNOFF_CORES) -D top_build=build/link_top --only parasitics \
	  --out build/signoff/link_top.unrepaired
	$(MAKE) --no-print-directory -f flow/link_top/eco.mk SPEF_DIR=build/signoff/link_top.unrepaired/parasitics eco
	$(SIGNOFF) run signoff/link_top.toml -j $(SIGNOFF_CORES) -D top_build=build/link_top/eco --only parasitics \
	  --out build/signoff/link_top.func_repaired
	$(MAKE) --no-print-directory -f flow/link_top/eco.mk BUILD_DIR=$(CURDIR)/build/link_top/eco \
	  SPEF_DIR=$(CURDIR)/build/signoff/link_top.func_repaired/parasitics SDC_FILE=$(CURDIR)/constraints/link_top.shift.sdc eco
else
# a metal release: the top's metal change on its rebuilt base, with the changed
# partition's GDS and views
top-final: port-final
	$(MAKE) --no-print-directory metal-link_top $(PORT_VIEW_SPEF)
endif

signoff-link_top: signoff-link_port top-final
	$(SIGNOFF) run signoff/link_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/link_top \
	  > build/signoff/link_top.log 2>&1; status=$$?; tail -1 build/signoff/link_top.log; exit $$status

# Flat timing and the clock report read the sign-off's parasitics of each level at
# each corner, with their maximum and minimum RC, rather than a nominal extraction.
FINAL_SPEF = $(CURDIR)/build/signoff/$(1)$(2)/parasitics/$(3).spef
own-checks-final: signoff-link_port top-final
	$(SIGNOFF) run signoff/link_top.toml -j $(SIGNOFF_CORES) --only parasitics --out build/signoff/link_top.final
	$(MAKE) --no-print-directory own-checks TOP_DATABASE=$(CURDIR)/$(TOP_FINAL) \
	  PORT_NETLIST=$(CURDIR)/build/link_port/final.v TOP_NETLIST=$(CURDIR)/$(dir $(TOP_FINAL))final.v \
	  PORT_SPEF_slow=$(call FINAL_SPEF,link_port,,slow_1p08V_125C) PORT_SPEF_fast=$(call FINAL_SPEF,link_port,,fast_1p32V_m40C) \
	  TOP_SPEF_slow=$(call FINAL_SPEF,link_top,.final,slow_1p08V_125C) TOP_SPEF_fast=$(call FINAL_SPEF,link_top,.final,fast_1p32V_m40C)
	$(MAKE) --no-print-directory top-outline top-outline-case top-regions-case
	$(FLOW) LEVEL=link_port spares-check spares-check-case $(if $(BASE_COMMIT),SPARES_USED_LOG=$(CURDIR)/build/link_port/metal/eco.log)
	$(FLOW) LEVEL=link_top SPARES_DATABASE=$(CURDIR)/$(TOP_FINAL) spares-check spares-check-case \
	  $(if $(BASE_COMMIT),SPARES_USED_LOG=$(CURDIR)/$(dir $(TOP_FINAL))eco.log)
	$(if $(BASE_COMMIT),$(MAKE) --no-print-directory metal-timing-case)

# layout pictures of both levels from their final layouts, copied to doc/images by hand
images: top-final
	$(FLOW) LEVEL=link_port IMAGE_RESOLUTION=1.75 image
	@mkdir -p $(dir $(TOP_FINAL))logs
	$(FLOW) LEVEL=link_top BUILD_DIR=$(CURDIR)/$(patsubst %/,%,$(dir $(TOP_FINAL))) IMAGE_RESOLUTION=2 \
	  -o $(CURDIR)/$(dir $(TOP_FINAL))final.def image

# hand-off views of both levels
include flow/handoff.mk

# the top's outline, channels and north strip on its final layout, and a case that must fail
TOP_FINAL ?= build/link_top/eco/eco/final.odb
top-outline:
	@DATABASE=$(TOP_FINAL) $(call pnr_script,scripts/check_top_outline.tcl) > build/top_outline.log 2>&1; status=$$?; \
	  grep -e '^die' -e '^u_port' -e '^channel' -e '^north' -e '^FAIL' -e '^check_top_outline' build/top_outline.log; \
	  test $$status -eq 0 && grep -q '^check_top_outline: PASS' build/top_outline.log

top-outline-case:
	@DATABASE=$(TOP_FINAL) CASE=tests/cases/top_outline_bad.tcl $(call pnr_script,scripts/check_top_outline.tcl) > build/top_outline_case.log 2>&1; \
	  if [ $$? -eq 1 ] && grep -q '^check_top_outline: FAIL' build/top_outline_case.log; \
	  then echo "top-outline-case: PASS (the check failed on top_outline_bad.tcl, as it must)"; \
	  else echo "top-outline-case: FAIL (the check did not fail on its bad input)"; exit 1; fi

# the region script on the top's floorplan with one stage register taken out, which must stop it;
# a metal release takes the floorplan of its rebuilt base
TOP_MACRO_FLOORPLAN ?= $(if $(BASE_COMMIT),build/base/src/build,build)/link_top/orfs/results/ihp-sg13g2/link_top/base/2_2_floorplan_macro.odb
top-regions-case:
	@DATABASE=$(TOP_MACRO_FLOORPLAN) PROJECT_ROOT=$(CURDIR) $(call pnr_script,tests/cases/regions_bad.tcl) > build/top_regions_case.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q 'FLW-0814.*differ in size' build/top_regions_case.log; \
	  then echo "top-regions-case: PASS (the region script stopped on regions_bad.tcl, as it must)"; \
	  else tail -3 build/top_regions_case.log; echo "top-regions-case: FAIL (the region script did not stop on its bad input)"; exit 1; fi

# protocol models, outside ci
-include model/model.mk

# the project's own checks: flat timing, clock report, hold buffers, scan shift, unknowns after reset
include scripts/checks.mk

# the continuous-integration steps, with a closing count
ci:
	bash scripts/ci_steps.sh

clean:
	rm -rf build/link_port build/link_top build/signoff build/metal build/metal_timing
