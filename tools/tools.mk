# synthesis, place and route, simulation and equivalence
SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
TOOL_THREADS ?= 6

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# synthesis: netlist $(1), stages for the equivalence check in $(2), reports in
# $(3), from the level's settings in the environment
define synth_run
SYNTH_OUT=$(1) SYNTH_STAGES=$(2) SYNTH_REPORTS=$(3) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_SDC_DIR=/opt/signoff \
SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" TECH_LEF=$(TECH_LEF) \
$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl
endef

# equivalence of netlist $(1) with the rtl, guided by the stages $(2), in folder $(3)
define equiv_run
EQUIV_NETLIST=$(1) EQUIV_STAGES=$(2) EQUIV_DIR=$(3) EQUIV_THREADS=$(TOOL_THREADS) EQUIV_WALL=1800 \
SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) SYNTH_LIBS="$(SYNTH_LIBS)" \
tclsh $(TOOLS_DIR)/equiv.tcl
endef

# layout: the stock flow's stage scripts run on the place and route tool
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS)

# a script of the layout's own in the place and route tool
define pnr_script
$(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit $(1)
endef

# simulation of the file list $(1) with top $(2), more arguments $(3), without timing checks
define sim_run
$(SIM_EXE) sim -f $(1) $(3) --top $(2) -nospecify --seed 1
endef

# simulation as sim_run for sources that give delays in tenths of a nanosecond
# without a timescale of their own: file list $(1), top $(2), more arguments $(3)
define sim_bench_run
$(call sim_run,$(1),$(2),--timescale 1ns/1ps $(3))
endef

# simulation as sim_run that records switching activity: file list $(1), top $(2),
# more arguments $(3), activity file $(4) of the scope $(5) from the tick $(6),
# threads $(7); registers start from a random state, as at power-up
define sim_activity_run
$(call sim_run,$(1),$(2),$(3) --threads $(7) --build-threads $(7) -initreg random:1 \
  --activity $(4) --activity-scope $(5) --activity-from $(6))
endef
