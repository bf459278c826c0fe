# Qena-LNK: both levels, from RTL to the placed databases, and their checks

LEVELS = link_port link_top
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: all bench early model ci signoff place place-check equiv check-floorplan check-floorplan-case clean \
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

# every level from a clean checkout to GDS, the sign-off of each and the project's own checks
signoff:
	$(FLOW) LEVEL=link_port final route-check views image
	$(SIGNOFF) run signoff/link_port.toml -j $(SIGNOFF_CORES) --out build/signoff/link_port
	$(FLOW) LEVEL=link_top final
	$(SIGNOFF) run signoff/link_top.toml -j $(SIGNOFF_CORES) -D top_build=build/link_top --only parasitics \
	  --out build/signoff/link_top.unrepaired
	$(MAKE) --no-print-directory -f flow/link_top/eco.mk SPEF_DIR=build/signoff/link_top.unrepaired/parasitics eco
	$(SIGNOFF) run signoff/link_top.toml -j $(SIGNOFF_CORES) --out build/signoff/link_top
	$(MAKE) --no-print-directory own-checks

# protocol models, outside ci
-include model/model.mk

# the project's own checks: flat timing, clock report, hold buffers, scan shift, unknowns after reset
include scripts/checks.mk

# the continuous-integration steps, with a closing count
ci:
	bash scripts/ci_steps.sh

clean:
	rm -rf build/link_port build/link_top build/signoff
