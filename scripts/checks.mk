CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)
ifndef TOOLS_DIR
include $(CHECKS_ROOT)/tools/tools.mk
endif

CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 3600
CHECK_SCRIPTS = $(CHECKS_ROOT)/scripts
CHECK_CASES = $(CHECKS_ROOT)/tests/cases
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_CELLS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAMS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
PORT_INSTANCES = u_port0 u_port1 u_port2 u_port3

# limits of the specification
INSERTION_LIMIT_NS = 5.1
SKEW_LIMIT_NS = 0.7
# each north-edge group's worst share stays this far inside its budget
SHARE_MARGIN_NS = 0.5
HOLD_AREA_LIMIT_PCT = 8

# libraries by corner
CHECK_LIBS_slow = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(CHECK_SRAMS),$(KIT_SRAMS)/lib/$(macro)_slow_1p08V_125C.lib)
CHECK_LIBS_fast = $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(CHECK_SRAMS),$(KIT_SRAMS)/lib/$(macro)_fast_1p32V_m55C.lib)

# Each level's latest database: the final one once routing has written it,
# else the furthest stage before it. Give PORT_DATABASE or TOP_DATABASE to
# check another.
PORT_BUILD ?= $(CHECKS_ROOT)/build/link_port
TOP_BUILD ?= $(CHECKS_ROOT)/build/link_top
CHECK_STAGES = final routed grt cts placed
latest_database = $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(1)/$(stage).odb)) $(1)/placed.odb)
PORT_DATABASE ?= $(call latest_database,$(PORT_BUILD))
TOP_DATABASE ?= $(call latest_database,$(TOP_BUILD))
PORT_STAGE = $(basename $(notdir $(PORT_DATABASE)))
TOP_STAGE = $(basename $(notdir $(TOP_DATABASE)))

# Reading the top's database needs a timing view of the partition.
PORT_VIEW_LIB ?= $(PORT_BUILD)/views/link_port_slow.lib
READ_LIBS_link_port = $(CHECK_LIBS_slow)
READ_LIBS_link_top = $(firstword $(CHECK_LIBS_slow)) $(PORT_VIEW_LIB)

# Parasitics are extracted here from the final database with the flow's rules,
# or estimated from the placement before routing. PORT_SPEF_slow, PORT_SPEF_fast
# and PORT_NETLIST (TOP_ likewise) take a level's files from elsewhere instead.
level_name = $(if $(filter PORT,$(1)),link_port,link_top)
level_spef = $(or $($(1)_SPEF_$(2)),$(CHECKS_BUILD)/parasitics/$(call level_name,$(1)).spef)
level_netlist = $(if $($(1)_SPEF_$(2)),$($(1)_NETLIST),$(CHECKS_BUILD)/parasitics/$(call level_name,$(1)).v)
level_kind = $(if $($(1)_SPEF_$(2)),read from $(notdir $($(1)_SPEF_$(2))),$$(cat $(CHECKS_BUILD)/parasitics/$(call level_name,$(1)).spef.kind))

.PHONY: checks-force own-checks flat-timing path-classes clock-report hold-buffers scan-shift scan-chains-case xcheck \
  flat-timing-case clock-report-case hold-buffers-case scan-shift-case xcheck-case
checks-force:

# Snapshots of both databases, so that every check of a run reads the same
# layout while the flow goes on writing its own.
SNAPSHOTS = $(CHECKS_BUILD)/snapshot/link_port.odb $(CHECKS_BUILD)/snapshot/link_top.odb
$(CHECKS_BUILD)/snapshot/link_port.odb: checks-force
	@mkdir -p $(@D)
	@cp $(PORT_DATABASE) $@.new && mv $@.new $@
$(CHECKS_BUILD)/snapshot/link_top.odb: checks-force
	@mkdir -p $(@D)
	@cp $(TOP_DATABASE) $@.new && mv $@.new $@

# parasitics and netlist of each level, from its snapshot
define level_parasitics
$(CHECKS_BUILD)/parasitics/$(1).spef: $(CHECKS_BUILD)/snapshot/$(1).odb
	@mkdir -p $$(@D)
	@LIBS="$(READ_LIBS_$(1))" DATABASE=$$< SPEF=$$@ NETLIST=$$(basename $$@).v PLATFORM_DIR=$(KIT_PLATFORM) \
	  EXTRACT=$(if $(filter final,$(2)),1,0) \
	  timeout $(CHECK_TIMEOUT) $$(call pnr_script,$(CHECK_SCRIPTS)/level_parasitics.tcl) > $$(basename $$@).log 2>&1 \
	  || { tail -5 $$(basename $$@).log; echo "parasitics of $(1): FAIL"; exit 1; }
endef
$(eval $(call level_parasitics,link_port,$(PORT_STAGE)))
$(eval $(call level_parasitics,link_top,$(TOP_STAGE)))
PARASITICS = $(CHECKS_BUILD)/parasitics/link_port.spef $(CHECKS_BUILD)/parasitics/link_top.spef

# Flat timing, one session for each corner and mode. Clocks are propagated once
# both levels have their tree, and ideal before.
FLAT = $(CHECKS_BUILD)/flat
FLAT_CORNERS = slow fast
FLAT_MODES = func func150 shift capture
FLAT_REPORTS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT)/$(corner).$(mode).rpt))
FLAT_CLOCKS = $(if $(filter placed,$(PORT_STAGE) $(TOP_STAGE)),ideal,propagated)

# $(1) corner, $(2) mode, $(3) report without its suffix, $(4) case script
define flat_run
CORNER=$(1) MODE=$(2) LIBS="$(CHECK_LIBS_$(1))" INSTANCES="$(PORT_INSTANCES)" \
PORT_NETLIST=$(call level_netlist,PORT,$(1)) TOP_NETLIST=$(call level_netlist,TOP,$(1)) \
PORT_SPEF=$(call level_spef,PORT,$(1)) TOP_SPEF=$(call level_spef,TOP,$(1)) \
PORT_STAGE=$(PORT_STAGE) TOP_STAGE=$(TOP_STAGE) \
PORT_PARASITICS="$(call level_kind,PORT,$(1))" TOP_PARASITICS="$(call level_kind,TOP,$(1))" \
CLOCKS=$(FLAT_CLOCKS) SDC=$(CHECKS_ROOT)/constraints/link_top.$(2).sdc REPORT=$(3).rpt \
PORT_CONFIG=$(CHECKS_ROOT)/signoff/link_port.toml \
CLOCK_REPORT=$(3).clock.txt CASE=$(4) \
INSERTION_LIMIT_NS=$(INSERTION_LIMIT_NS) SKEW_LIMIT_NS=$(SKEW_LIMIT_NS) SHARE_MARGIN_NS=$(SHARE_MARGIN_NS) \
CONSTRAINT_FILES="$(wildcard $(CHECKS_ROOT)/constraints/*.sdc)" \
timeout $(CHECK_TIMEOUT) $(call pnr_script,$(CHECK_SCRIPTS)/flat_timing.tcl) > $(3).log 2>&1
endef

# A session that fails leaves its verdict in its report; the summary judges.
$(FLAT)/%.rpt: $(PARASITICS) checks-force
	@mkdir -p $(@D)
	@rm -f $@ $(FLAT)/$*.clock.txt
	@$(call flat_run,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(FLAT)/$*,) || true

flat-timing: $(FLAT_REPORTS)
	@echo "flat timing: link_port $(PORT_STAGE), link_top $(TOP_STAGE), clocks $(FLAT_CLOCKS)"
	@tclsh $(CHECK_SCRIPTS)/check_summary.tcl flat-timing $(FLAT_REPORTS) | tee $(CHECKS_BUILD)/flat_timing.txt; \
	  tail -1 $(CHECKS_BUILD)/flat_timing.txt | grep -q ': PASS$$'

# the worst setup paths of one mode at the slow corner, one for each endpoint,
# as a table for sorting into classes (PATHS_MODE, PATHS_COUNT)
PATHS_MODE ?= func150
PATHS_COUNT ?= 400
path-classes: $(PARASITICS)
	@mkdir -p $(CHECKS_BUILD)/paths
	@PATHS_REPORT=$(CHECKS_BUILD)/paths/slow.$(PATHS_MODE).paths.tsv PATHS_COUNT=$(PATHS_COUNT) \
	  $(call flat_run,slow,$(PATHS_MODE),$(CHECKS_BUILD)/paths/slow.$(PATHS_MODE),) || true
	@test -s $(CHECKS_BUILD)/paths/slow.$(PATHS_MODE).paths.tsv && grep -q '^flat timing' $(CHECKS_BUILD)/paths/slow.$(PATHS_MODE).rpt \
	  && echo "path-classes: $$(($$(wc -l < $(CHECKS_BUILD)/paths/slow.$(PATHS_MODE).paths.tsv) - 1)) paths in $(CHECKS_BUILD)/paths/slow.$(PATHS_MODE).paths.tsv" \
	  || { echo "path-classes: FAIL (no paths written)"; exit 1; }

# clock report from every session, a hand-off view
CLOCK_TEXTS = $(FLAT_REPORTS:.rpt=.clock.txt)
clock-report: $(FLAT_REPORTS)
	@rm -f $(CHECKS_BUILD)/clock_report.txt
	@{ echo "Qena-LNK clock report, written by scripts/clock_report.tcl in the flat timing sessions (make clock-report)"; \
	  echo "link_port database $(PORT_STAGE), link_top database $(TOP_STAGE)"; \
	  for text in $(CLOCK_TEXTS); do echo; cat $$text || echo "FAIL $$text was not written"; done; } \
	  > $(CHECKS_BUILD)/clock_report.txt.new
	@mv $(CHECKS_BUILD)/clock_report.txt.new $(CHECKS_BUILD)/clock_report.txt
	@grep -h -e '^clock report, corner' -e '^core ' -e '^clk_axi ' -e '^core domain' -e '^clk_axi group' $(CLOCK_TEXTS) 2>/dev/null; \
	  tclsh $(CHECK_SCRIPTS)/check_summary.tcl clock-report $(CLOCK_TEXTS)

# hold buffers of each level
HOLD_PATTERN = hold[0-9]*
HOLD = $(CHECKS_BUILD)/hold
define hold_run
DATABASE=$(1) STAGE=$(2) HOLD_AREA_LIMIT_PCT=$(HOLD_AREA_LIMIT_PCT) HOLD_PATTERN='$(HOLD_PATTERN)' REPORT=$(3).rpt CASE=$(4) \
  timeout $(CHECK_TIMEOUT) $(call pnr_script,$(CHECK_SCRIPTS)/hold_buffers.tcl) > $(3).log 2>&1
endef

hold-buffers: $(SNAPSHOTS)
	@mkdir -p $(HOLD)
	@$(call hold_run,$(CHECKS_BUILD)/snapshot/link_port.odb,$(PORT_STAGE),$(HOLD)/link_port,) || true
	@$(call hold_run,$(CHECKS_BUILD)/snapshot/link_top.odb,$(TOP_STAGE),$(HOLD)/link_top,) || true
	@tclsh $(CHECK_SCRIPTS)/check_summary.tcl hold-buffers $(HOLD)/link_port.rpt $(HOLD)/link_top.rpt

# Scan shift through the eight top chains of the assembled netlists, with the
# kit's cell models. The chains are traced in each level's database first.
SCAN = $(CHECKS_BUILD)/scan
SCAN_PASS_CELLS = sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*
SIM_MODELS = $(foreach macro,$(CHECK_SRAMS),$(KIT_SRAMS)/verilog/$(macro).v) \
  $(KIT_SRAMS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_SRAMS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_CELLS)/verilog/sg13g2_udp.v $(KIT_CELLS)/verilog/sg13g2_stdcell.v

# $(1) snapshot, $(2) folder, $(3) case script
define scan_trace
DATABASE=$(1) CHAINS=$(2)/$(basename $(notdir $(1))).chains NETLIST=$(2)/$(basename $(notdir $(1))).v \
  SCAN_CHAINS=8 SCAN_LOCKUP=sg13g2_dllrq_1 PASS_CELLS="$(SCAN_PASS_CELLS)" CASE=$(3) \
  FLOP_LIBERTY=$(firstword $(CHECK_LIBS_slow)) \
  timeout $(CHECK_TIMEOUT) $(call pnr_script,$(CHECK_SCRIPTS)/scan_chains.tcl) > $(2)/$(basename $(notdir $(1))).log 2>&1
endef

# $(1) folder with both levels' chains and netlists
define scan_run
{ tclsh $(CHECK_SCRIPTS)/scan_shift.tcl $(1)/link_top.chains $(1)/link_port.chains $(1)/chains.args \
  && printf '%s\n' $(SIM_MODELS) $(1)/link_port.v $(1)/link_top.v $(CHECK_SCRIPTS)/scan_shift_tb.sv > $(1)/files.f \
  && cd $(1) && timeout $(CHECK_TIMEOUT) $(call sim_run,files.f,scan_shift_tb,-f chains.args) > sim.log 2>&1; \
  grep -h -e '^scan chain' -e '^scan shift' $(1)/sim.log; } > $(1)/scan_shift.rpt 2>&1; \
  grep -q '^scan shift: PASS$$' $(1)/scan_shift.rpt || echo "scan shift: FAIL" >> $(1)/scan_shift.rpt
endef

scan-shift: $(SNAPSHOTS)
	@rm -rf $(SCAN) && mkdir -p $(SCAN)
	@$(call scan_trace,$(CHECKS_BUILD)/snapshot/link_port.odb,$(SCAN),) || true
	@$(call scan_trace,$(CHECKS_BUILD)/snapshot/link_top.odb,$(SCAN),) || true
	@grep -h -e 'chain' -e '^FAIL' $(SCAN)/link_port.chains $(SCAN)/link_top.chains | grep -v '^chain'; true
	@$(call scan_run,$(SCAN)) || true
	@echo "scan shift: link_port $(PORT_STAGE), link_top $(TOP_STAGE)"; cat $(SCAN)/scan_shift.rpt
	@tail -1 $(SCAN)/scan_shift.rpt | grep -q ': PASS$$' && echo "scan-shift: PASS" || { echo "scan-shift: FAIL"; exit 1; }

# Four states on the rtl: no control output unknown after reset.
XCHECK = $(CHECKS_BUILD)/xcheck
XCHECK_RTL = $(CHECKS_ROOT)/rtl/link_pkg.sv $(filter-out %/link_pkg.sv,$(sort $(wildcard $(CHECKS_ROOT)/rtl/*.sv)))

# $(1) folder, $(2) rtl files
define xcheck_run
printf '%s\n' $(2) $(SIM_MODELS) $(CHECK_SCRIPTS)/xcheck_tb.sv > $(1)/files.f; \
  cd $(1) && timeout $(CHECK_TIMEOUT) $(call sim_run,files.f,xcheck_tb) > sim.log 2>&1; \
  grep -h -e '^xcheck' -e 'xcheck: .* is unknown' $(1)/sim.log | head -12 > $(1)/xcheck.rpt; \
  grep -q '^xcheck: PASS$$' $(1)/xcheck.rpt || echo "xcheck: FAIL" >> $(1)/xcheck.rpt
endef

xcheck:
	@rm -rf $(XCHECK) && mkdir -p $(XCHECK)
	@$(call xcheck_run,$(XCHECK),$(XCHECK_RTL)) || true
	@cat $(XCHECK)/xcheck.rpt
	@tail -1 $(XCHECK)/xcheck.rpt | grep -q ': PASS$$' && echo "xcheck: PASS (rtl)" || { echo "xcheck: FAIL"; exit 1; }

# The kit's TM2.bR on the top's TopMetal2, with the flow's own check of the grid
# hook run again on the final database.
TM2 = $(CHECKS_BUILD)/tm2
TM2_CHECK = $(CHECKS_ROOT)/flow/scripts/top_pdn_check.tcl
define tm2_run
DATABASE=$(1) CHECK_SCRIPT=$(TM2_CHECK) CASE=$(2) \
  timeout $(CHECK_TIMEOUT) $(call pnr_script,$(CHECK_SCRIPTS)/tm2_spacing.tcl) > $(3) 2>&1
endef

.PHONY: tm2-spacing tm2-spacing-case
tm2-spacing: $(CHECKS_BUILD)/snapshot/link_top.odb
	@mkdir -p $(TM2)
	@$(call tm2_run,$<,,$(TM2)/tm2.log) || true
	@grep -h -e '^TM2.bR' -e '^tm2-spacing' $(TM2)/tm2.log | head -5
	@tail -1 $(TM2)/tm2.log | grep -q '^tm2-spacing: PASS$$' || { echo "tm2-spacing: FAIL"; exit 1; }

tm2-spacing-case: $(CHECKS_BUILD)/snapshot/link_top.odb
	@mkdir -p $(TM2)
	@$(call tm2_run,$<,$(CHECK_CASES)/tm2_bad.tcl,$(TM2)/tm2_case.log) || true
	@if tail -1 $(TM2)/tm2_case.log | grep -q '^tm2-spacing: FAIL' && grep -q 'break TM2.bR' $(TM2)/tm2_case.log; then \
	  grep -h 'break TM2.bR' $(TM2)/tm2_case.log | head -1; echo "tm2-spacing-case: PASS (the check failed on tm2_bad.tcl, as it must)"; \
	  else echo "tm2-spacing-case: FAIL (the check did not fail as it must on tm2_bad.tcl)"; exit 1; fi

# Each check on its bad input from tests/cases, which must fail. The target
# passes only where the check ran to that failure.
CASES = $(CHECKS_BUILD)/cases

# $(1) target, $(2) case, $(3) report, $(4) pattern of the expected failure
define expect_failure
if tail -1 $(3) | grep -q ': FAIL$$' && grep -q -e '$(4)' $(3); then \
  grep -h -e '$(4)' $(3) | head -2; echo "$(1): PASS (the check failed on $(2), as it must)"; \
else \
  tail -3 $(3); echo "$(1): FAIL (the check did not fail as it must on $(2))"; exit 1; fi
endef

# The share verdicts run in both functional modes, so their bad cases run in
# func150 as well, the grade that the layout is closed against.
flat-timing-case: $(PARASITICS)
	@mkdir -p $(CASES)
	@$(call flat_run,slow,func,$(CASES)/flat_timing,$(CHECK_CASES)/bad_flat_timing.tcl) || true
	@$(call expect_failure,flat-timing-case,bad_flat_timing.tcl,$(CASES)/flat_timing.rpt,^FAIL setup_wns_ns)
	@$(foreach mode,func func150,$(call flat_run,slow,$(mode),$(CASES)/north_share.$(mode),$(CHECK_CASES)/bad_north_share.tcl) || true;)
	@$(call expect_failure,flat-timing-case,bad_north_share.tcl in func,$(CASES)/north_share.func.rpt,^FAIL north-edge share u_port3 tx_valid)
	@$(call expect_failure,flat-timing-case,bad_north_share.tcl in func150,$(CASES)/north_share.func150.rpt,^FAIL north-edge share u_port3 tx_valid)
	@$(call flat_run,slow,func150,$(CASES)/lane_row,$(CHECK_CASES)/bad_lane_row.tcl) || true
	@$(call expect_failure,flat-timing-case,bad_lane_row.tcl in func150,$(CASES)/lane_row.rpt,^FAIL lane row share u_port2 tx .* at lane_tx_data_2\[0\])
	@$(call expect_failure,flat-timing-case,bad_lane_row.tcl in func150,$(CASES)/lane_row.rpt,^FAIL lane row share u_port3 rx)

# Three bad inputs, one for each way the clock report fails: the skew and the
# insertion of a late partition, the insertion of the clk_axi registers alone,
# and a session in which no register is clocked.
CLOCK_CASES = bad_clock_report bad_clock_axi bad_clock_sinks
clock-report-case: $(PARASITICS)
	@mkdir -p $(CASES)
	@$(foreach case,$(CLOCK_CASES),$(call flat_run,slow,func,$(CASES)/$(case),$(CHECK_CASES)/$(case).tcl) || true;)
	@$(call expect_failure,clock-report-case,bad_clock_report.tcl,$(CASES)/bad_clock_report.clock.txt,^FAIL skew .* latest at u_port3/)
	@$(call expect_failure,clock-report-case,bad_clock_report.tcl,$(CASES)/bad_clock_report.clock.txt,^FAIL insertion over .* at u_port3/)
	@$(call expect_failure,clock-report-case,bad_clock_axi.tcl,$(CASES)/bad_clock_axi.clock.txt,^FAIL insertion over .* at u_axi)
	@$(call expect_failure,clock-report-case,bad_clock_sinks.tcl,$(CASES)/bad_clock_sinks.clock.txt,^FAIL no flop found on clk_core)

hold-buffers-case: $(SNAPSHOTS)
	@mkdir -p $(CASES)
	@$(call hold_run,$(CHECKS_BUILD)/snapshot/link_port.odb,$(PORT_STAGE),$(CASES)/hold_buffers,$(CHECK_CASES)/bad_hold_buffers.tcl) || true
	@$(call expect_failure,hold-buffers-case,bad_hold_buffers.tcl,$(CASES)/hold_buffers.rpt,^FAIL hold buffers take)

scan-shift-case: $(SNAPSHOTS)
	@rm -rf $(CASES)/scan && mkdir -p $(CASES)/scan
	@$(call scan_trace,$(CHECKS_BUILD)/snapshot/link_port.odb,$(CASES)/scan,$(CHECK_CASES)/bad_scan_shift.tcl) || true
	@$(call scan_trace,$(CHECKS_BUILD)/snapshot/link_top.odb,$(CASES)/scan,) || true
	@$(call scan_run,$(CASES)/scan) || true
	@$(call expect_failure,scan-shift-case,bad_scan_shift.tcl,$(CASES)/scan/scan_shift.rpt,[1-9][0-9]* mismatches)

# One register of the top is taken off its chain, which is closed round it, and
# swapped to its plain twin: the chains still trace whole, so only the count of
# edge-triggered registers sees it.
scan-chains-case: $(SNAPSHOTS)
	@rm -rf $(CASES)/chains && mkdir -p $(CASES)/chains
	@$(call scan_trace,$(CHECKS_BUILD)/snapshot/link_top.odb,$(CASES)/chains,$(CHECK_CASES)/bad_scan_plain.tcl) || true
	@{ grep -h -e '^registers' -e '^FAIL' $(CASES)/chains/link_top.chains; \
	  if grep -q '^FAIL' $(CASES)/chains/link_top.chains; then echo "scan chains: FAIL"; \
	  elif grep -q '^registers' $(CASES)/chains/link_top.chains; then echo "scan chains: PASS"; \
	  else echo "scan chains: the trace did not finish"; fi; } \
	  > $(CASES)/chains/chains.rpt 2>&1 || true
	@$(call expect_failure,scan-chains-case,bad_scan_plain.tcl,$(CASES)/chains/chains.rpt,1 registers are on no chain)

xcheck-case:
	@rm -rf $(CASES)/xcheck && mkdir -p $(CASES)/xcheck
	@tclsh $(CHECK_CASES)/bad_xcheck.tcl $(CHECKS_ROOT)/rtl/link_input_stage.sv $(CASES)/xcheck/link_input_stage.sv
	@$(call xcheck_run,$(CASES)/xcheck,$(filter-out %/link_input_stage.sv,$(XCHECK_RTL)) $(CASES)/xcheck/link_input_stage.sv) || true
	@$(call expect_failure,xcheck-case,bad_xcheck.tcl,$(CASES)/xcheck/xcheck.rpt,fab_in_req_ready is unknown)

# every check and every case, each run to its end
OWN_CHECKS = flat-timing clock-report hold-buffers scan-shift xcheck tm2-spacing \
  flat-timing-case clock-report-case hold-buffers-case scan-shift-case scan-chains-case xcheck-case tm2-spacing-case
$(OWN_CHECKS) $(SNAPSHOTS) $(PARASITICS) $(FLAT_REPORTS): TOOL_THREADS = $(CHECK_THREADS)
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -z "$$failed" ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL ($$failed )"; exit 1; fi

# Power by unit and class from a level's sign-off output (SIGNOFF_OUT). The
# top's partition rows take the partition's own table where PARTITION_BREAKDOWN
# names it. power-breakdowns runs both levels of one sign-off folder in turn.
BREAKDOWN_BUILD ?= $(CHECKS_ROOT)/build/breakdown
BREAKDOWN_EXE ?= openroad
BREAKDOWN_THREADS ?= 2
SIGNOFF_OUT ?= $(CHECKS_ROOT)/build/signoff/link_port
SIGNOFF_ROOT ?= $(CHECKS_ROOT)/build/signoff
PARTITION_BREAKDOWN ?=

# $(1) sign-off output, $(2) report without its suffix, $(3) partition's table
define breakdown_run
SIGNOFF_OUT=$(1) REPORT=$(2).txt TABLE=$(2).tsv PARTITION_BREAKDOWN=$(3) \
  timeout $(CHECK_TIMEOUT) $(BREAKDOWN_EXE) -no_init -no_splash -threads $(BREAKDOWN_THREADS) \
  -exit $(CHECK_SCRIPTS)/power_breakdown.tcl > $(2).log 2>&1
endef

.PHONY: power-breakdown power-breakdowns power-breakdown-case
power-breakdown:
	@mkdir -p $(BREAKDOWN_BUILD)
	@$(call breakdown_run,$(abspath $(SIGNOFF_OUT)),$(BREAKDOWN_BUILD)/$(notdir $(abspath $(SIGNOFF_OUT))),$(PARTITION_BREAKDOWN)) \
	  || { tail -3 $(BREAKDOWN_BUILD)/$(notdir $(abspath $(SIGNOFF_OUT))).log; exit 1; }
	@cat $(BREAKDOWN_BUILD)/$(notdir $(abspath $(SIGNOFF_OUT))).txt

power-breakdowns:
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) power-breakdown SIGNOFF_OUT=$(SIGNOFF_ROOT)/link_port
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) power-breakdown SIGNOFF_OUT=$(SIGNOFF_ROOT)/link_top \
	  PARTITION_BREAKDOWN=$(BREAKDOWN_BUILD)/link_port.tsv

power-breakdown-case:
	@mkdir -p $(CASES)
	@tclsh $(CHECK_CASES)/bad_power_breakdown.tcl $(abspath $(SIGNOFF_OUT)) $(CASES)/power_input
	@$(call breakdown_run,$(CASES)/power_input,$(CASES)/power_breakdown,) || true
	@$(call expect_failure,power-breakdown-case,bad_power_breakdown.tcl,$(CASES)/power_breakdown.txt,^FAIL power/instances.tsv line [0-9]* is not parsed)
OWN_CHECKS += power-breakdown-case

# Idle and scan shift power of both levels, from the final netlists and
# parasitics of one build's sign-off (MODE_POWER_BUILD) and the scan chains that
# its own checks traced there.
MODE_POWER_BUILD ?= $(CHECKS_ROOT)/build
MODE_POWER_DIR ?= $(CHECKS_BUILD)/mode_power
MODE_POWER_THREADS ?= 4
STA_EXE ?= sta
MODE_POWER_SIGNOFF = $(MODE_POWER_BUILD)/signoff
MODE_POWER_CHAINS = $(MODE_POWER_BUILD)/checks/scan/chains.args
MODE_POWER_CORNER = typ_1p20V_25C
MODE_POWER_LIBS = $(KIT_PLATFORM)/lib/sg13g2_stdcell_$(MODE_POWER_CORNER).lib \
  $(foreach macro,$(CHECK_SRAMS),$(KIT_SRAMS)/lib/$(macro)_$(MODE_POWER_CORNER).lib)
MIN_ANNOTATED_PCT = 95
MODE_POWER_TOLERANCE_PCT = 2

# The links are up by cycle 3000, and the idle record starts at cycle 4000.
IDLE_START = 4000
IDLE_CYCLES = 4000

# The record's first tick is given in the simulator's precision (10 ps); the
# power script fails where the recorded window differs from the bench's.
SIM_TICK_PS = 10
# Registers start from a random state, as at power-up (tools/tools.mk). A
# register that no reset reaches would otherwise stay unknown and record no
# toggles.

# $(1) folder, $(2) bench, $(3) bench arguments, $(4) first tick recorded
define mode_power_sim
printf '%s\n' $(SIM_MODELS) $(MODE_POWER_SIGNOFF)/link_port/layout/final.v $(MODE_POWER_SIGNOFF)/link_top/layout/final.v \
  $(CHECKS_ROOT)/tb/link_ref_model.sv $(CHECK_SCRIPTS)/$(2).sv > $(1)/files.f; \
  cd $(1) && timeout $(CHECK_TIMEOUT) \
  $(call sim_activity_run,files.f,$(2),$(3),activity.saif,$(2).dut,$(4),$(MODE_POWER_THREADS)) > sim.log 2>&1; \
  grep -h -e '^idle power' -e '^shift power' $(1)/sim.log; grep -q 'power bench: PASS$$' $(1)/sim.log
endef

# $(1) level, $(2) mode of the constraints, $(3) activity settings, $(4) report without its suffix
define mode_power_run
LEVEL=$(1) MODE=$(2) LIBS="$(MODE_POWER_LIBS)" MIN_ANNOTATED_PCT=$(MIN_ANNOTATED_PCT) \
  NETLISTS="$(if $(filter link_top,$(1)),$(MODE_POWER_SIGNOFF)/link_port/layout/final.v) $(MODE_POWER_SIGNOFF)/$(1)/layout/final.v" \
  $(if $(filter link_top,$(1)),PARTITIONS="$(PORT_INSTANCES)" PARTITION_SPEF=$(MODE_POWER_SIGNOFF)/link_port/parasitics/$(MODE_POWER_CORNER).spef) \
  SPEF=$(MODE_POWER_SIGNOFF)/$(1)/parasitics/$(MODE_POWER_CORNER).spef \
  SDC=$(CHECKS_ROOT)/constraints/$(1).$(2).sdc REPORT=$(4).rpt $(3) \
  timeout $(CHECK_TIMEOUT) $(STA_EXE) -no_splash -threads $(MODE_POWER_THREADS) -exit $(CHECK_SCRIPTS)/mode_power.tcl > $(4).log 2>&1
endef

MODE_POWER_REPORTS = link_port.idle link_port.shift link_top.idle link_top.shift

.PHONY: mode-power mode-power-idle mode-power-shift mode-power-check mode-power-case
mode-power: mode-power-idle mode-power-shift
	@failed=""; for report in $(MODE_POWER_REPORTS); do \
	  echo "== $$report"; grep -h -v -e '^  not annotated' $(MODE_POWER_DIR)/$$report.rpt 2>/dev/null \
	    || echo "FAIL $(MODE_POWER_DIR)/$$report.rpt was not written"; \
	  tail -1 $(MODE_POWER_DIR)/$$report.rpt 2>/dev/null | grep -q ': PASS$$' || failed="$$failed $$report"; \
	done; \
	if [ -z "$$failed" ]; then echo "mode-power: PASS"; else echo "mode-power: FAIL ($$failed )"; exit 1; fi

# idle: reset, training against the far ends, then a window without requests
mode-power-idle:
	@rm -rf $(MODE_POWER_DIR)/idle && mkdir -p $(MODE_POWER_DIR)/idle
	@rm -f $(MODE_POWER_DIR)/link_port.idle.rpt $(MODE_POWER_DIR)/link_top.idle.rpt
	@$(call mode_power_sim,$(MODE_POWER_DIR)/idle,idle_power_tb,+window_start=$(IDLE_START) +window_cycles=$(IDLE_CYCLES),$$(($(IDLE_START) * 7500 / $(SIM_TICK_PS)))) \
	  || { echo "mode-power-idle: FAIL (simulation, see $(MODE_POWER_DIR)/idle/sim.log)"; exit 1; }
	@$(call mode_power_run,link_port,func,SAIF=$(MODE_POWER_DIR)/idle/activity.saif SCOPE=idle_power_tb/dut/u_port0 WINDOW_NS=$$(($(IDLE_CYCLES) * 75 / 10)),$(MODE_POWER_DIR)/link_port.idle) || true
	@$(call mode_power_run,link_top,func,SAIF=$(MODE_POWER_DIR)/idle/activity.saif SCOPE=idle_power_tb/dut WINDOW_NS=$$(($(IDLE_CYCLES) * 75 / 10)),$(MODE_POWER_DIR)/link_top.idle) || true

# Shift: the chains are flushed once and then shifted for two lengths of the
# longest chain and 16 cycles more.
mode-power-shift:
	@rm -rf $(MODE_POWER_DIR)/shift && mkdir -p $(MODE_POWER_DIR)/shift
	@rm -f $(MODE_POWER_DIR)/link_port.shift.rpt $(MODE_POWER_DIR)/link_top.shift.rpt
	@test -s $(MODE_POWER_CHAINS) || { echo "mode-power-shift: FAIL (no chain lengths in $(MODE_POWER_CHAINS))"; exit 1; }
	@longest=$$(sed -n 's/^+length[0-9]*=//p' $(MODE_POWER_CHAINS) | sort -n | tail -1); \
	  flush=$$((longest + 8)); window=$$((2 * longest + 16)); \
	  echo "$$window" > $(MODE_POWER_DIR)/shift/window_cycles; \
	  $(call mode_power_sim,$(MODE_POWER_DIR)/shift,shift_power_tb,-f $(MODE_POWER_CHAINS) +flush_cycles=$$flush +window_cycles=$$window,$$(((flush + 1) * 40000 / $(SIM_TICK_PS)))) \
	  || { echo "mode-power-shift: FAIL (simulation, see $(MODE_POWER_DIR)/shift/sim.log)"; exit 1; }
	@window=$$(cat $(MODE_POWER_DIR)/shift/window_cycles); \
	  $(call mode_power_run,link_port,shift,SAIF=$(MODE_POWER_DIR)/shift/activity.saif SCOPE=shift_power_tb/dut/u_port0 WINDOW_NS=$$((window * 40)),$(MODE_POWER_DIR)/link_port.shift) || true
	@window=$$(cat $(MODE_POWER_DIR)/shift/window_cycles); \
	  $(call mode_power_run,link_top,shift,SAIF=$(MODE_POWER_DIR)/shift/activity.saif SCOPE=shift_power_tb/dut WINDOW_NS=$$((window * 40)),$(MODE_POWER_DIR)/link_top.shift) || true

# the method against sign-off's own workload power of the partition
mode-power-check:
	@mkdir -p $(MODE_POWER_DIR)
	@$(call mode_power_run,link_port,func,ACTIVITY_TCL=$(MODE_POWER_SIGNOFF)/link_port/activity/activity.tcl \
	  REFERENCE_JSON=$(MODE_POWER_SIGNOFF)/link_port/report.json TOLERANCE_PCT=$(MODE_POWER_TOLERANCE_PCT),$(MODE_POWER_DIR)/link_port.workload) || true
	@grep -h -v -e '^  not annotated' $(MODE_POWER_DIR)/link_port.workload.rpt
	@tail -1 $(MODE_POWER_DIR)/link_port.workload.rpt | grep -q ': PASS$$' && echo "mode-power-check: PASS" \
	  || { echo "mode-power-check: FAIL"; exit 1; }

# a record cut off in a net's line, a record of three nets, and a parasitics
# file that is missing
mode-power-case:
	@mkdir -p $(CASES)
	@$(call mode_power_run,link_port,func,SAIF=$(CHECK_CASES)/sparse_mode_power.saif SCOPE=idle_power_tb/dut/u_port0,$(CASES)/mode_power_sparse) || true
	@$(call expect_failure,mode-power-case,sparse_mode_power.saif,$(CASES)/mode_power_sparse.rpt,^FAIL only .* of pins annotated)
	@$(call mode_power_run,link_port,func,SAIF=$(CHECK_CASES)/bad_mode_power.saif SCOPE=idle_power_tb/dut/u_port0,$(CASES)/mode_power_record) || true
	@$(call expect_failure,mode-power-case,bad_mode_power.saif,$(CASES)/mode_power_record.rpt,^FAIL unparsed line)
	@$(call mode_power_run,link_port,func,SAIF=$(CHECK_CASES)/bad_mode_power.saif SCOPE=idle_power_tb/dut/u_port0 SPEF=$(CASES)/missing.spef,$(CASES)/mode_power_missing) || true
	@$(call expect_failure,mode-power-case,a missing parasitics file,$(CASES)/mode_power_missing.rpt,^FAIL input missing)

# Static drop at scan shift power on each level's final layout. Each cell takes
# its power from the shift record that mode-power-shift left in
# SHIFT_IR_RECORD, and at the top each partition instance takes the sum of its
# own cells, at the pins of its macro.
SHIFT_IR_DIR ?= $(CHECKS_BUILD)/shift_ir
SHIFT_IR_RECORD ?= $(MODE_POWER_DIR)/shift
SHIFT_IR_THREADS ?= 2
SHIFT_IR_EXE ?= openroad
KIT_TECH_LEF ?= $(KIT_PLATFORM)/lef/sg13g2_tech.lef
SUPPLY_V = 1.2
MAX_UNANNOTATED_PCT = 5

# shares of the 3% static drop per rail
IR_SHARE_PCT_link_port = 2.0
IR_SHARE_PCT_link_top = 1.0

# $(1) level, $(2) instance power, $(3) power report, $(4) share, $(5) report without its suffix
define shift_ir_run
LEVEL=$(1) DATABASE=$(MODE_POWER_SIGNOFF)/$(1)/layout/final.odb INSTANCE_POWER=$(2) POWER_REPORT=$(3) \
  TECH_LEF=$(KIT_TECH_LEF) SUPPLY_V=$(SUPPLY_V) SHARE_PCT=$(4) MAX_UNANNOTATED_PCT=$(MAX_UNANNOTATED_PCT) \
  REPORT=$(5).rpt \
  timeout $(CHECK_TIMEOUT) $(SHIFT_IR_EXE) -no_init -no_splash -threads $(SHIFT_IR_THREADS) -exit $(CHECK_SCRIPTS)/shift_ir.tcl > $(5).log 2>&1
endef

# one level at a time: its shift power by instance, then its drop
.PHONY: shift-ir shift-ir-check shift-ir-case
shift-ir shift-ir-case: MODE_POWER_THREADS = $(SHIFT_IR_THREADS)
shift-ir:
	@mkdir -p $(SHIFT_IR_DIR)
	@rm -f $(SHIFT_IR_DIR)/*.rpt $(SHIFT_IR_DIR)/*.tsv $(SHIFT_IR_DIR)/*.csv
	@test -s $(SHIFT_IR_RECORD)/window_cycles || { echo "shift-ir: FAIL (no shift record in $(SHIFT_IR_RECORD))"; exit 1; }
	@window=$$(cat $(SHIFT_IR_RECORD)/window_cycles); \
	  $(call mode_power_run,link_port,shift,SAIF=$(SHIFT_IR_RECORD)/activity.saif SCOPE=shift_power_tb/dut/u_port0 WINDOW_NS=$$((window * 40)) \
	  INSTANCE_POWER=$(SHIFT_IR_DIR)/link_port.power.tsv,$(SHIFT_IR_DIR)/link_port.power) || true
	@$(call shift_ir_run,link_port,$(SHIFT_IR_DIR)/link_port.power.tsv,$(SHIFT_IR_DIR)/link_port.power.rpt,$(IR_SHARE_PCT_link_port),$(SHIFT_IR_DIR)/link_port.ir) || true
	@window=$$(cat $(SHIFT_IR_RECORD)/window_cycles); \
	  $(call mode_power_run,link_top,shift,SAIF=$(SHIFT_IR_RECORD)/activity.saif SCOPE=shift_power_tb/dut WINDOW_NS=$$((window * 40)) \
	  INSTANCE_POWER=$(SHIFT_IR_DIR)/link_top.power.tsv,$(SHIFT_IR_DIR)/link_top.power) || true
	@$(call shift_ir_run,link_top,$(SHIFT_IR_DIR)/link_top.power.tsv,$(SHIFT_IR_DIR)/link_top.power.rpt,$(IR_SHARE_PCT_link_top),$(SHIFT_IR_DIR)/link_top.ir) || true
	@failed=""; for level in link_port link_top; do \
	  echo "== $$level"; grep -h -e '^total_mw' -e '^partition' -e '^top_own_mw' -e '^mode-power' $(SHIFT_IR_DIR)/$$level.power.rpt 2>/dev/null; \
	  cat $(SHIFT_IR_DIR)/$$level.ir.rpt 2>/dev/null || echo "FAIL $(SHIFT_IR_DIR)/$$level.ir.rpt was not written"; \
	  tail -1 $(SHIFT_IR_DIR)/$$level.ir.rpt 2>/dev/null | grep -q ': PASS$$' || failed="$$failed $$level"; \
	done; \
	if [ -z "$$failed" ]; then echo "shift-ir: PASS"; else echo "shift-ir: FAIL ($$failed )"; exit 1; fi

# the method against sign-off's own drop of the partition, on its workload power
SHIFT_IR_TOLERANCE_PCT = 2
shift-ir-check: MODE_POWER_THREADS = $(SHIFT_IR_THREADS)
shift-ir-check:
	@mkdir -p $(SHIFT_IR_DIR)
	@REFERENCE_JSON=$(MODE_POWER_SIGNOFF)/link_port/report.json TOLERANCE_PCT=$(SHIFT_IR_TOLERANCE_PCT) \
	  $(call shift_ir_run,link_port,$(MODE_POWER_SIGNOFF)/link_port/power/instances.tsv,,$(IR_SHARE_PCT_link_port),$(SHIFT_IR_DIR)/link_port.workload) || true
	@cat $(SHIFT_IR_DIR)/link_port.workload.rpt 2>/dev/null || echo "FAIL $(SHIFT_IR_DIR)/link_port.workload.rpt was not written"
	@tail -1 $(SHIFT_IR_DIR)/link_port.workload.rpt 2>/dev/null | grep -q ': PASS$$' && echo "shift-ir-check: PASS" \
	  || { echo "shift-ir-check: FAIL"; exit 1; }

# a table of instance power cut off in a row, and the partition's own table
# held to a share of 0.001%
shift-ir-case:
	@mkdir -p $(CASES)
	@$(call shift_ir_run,link_port,$(CHECK_CASES)/bad_shift_ir.tsv,$(SHIFT_IR_DIR)/link_port.power.rpt,$(IR_SHARE_PCT_link_port),$(CASES)/shift_ir_table) || true
	@$(call expect_failure,shift-ir-case,bad_shift_ir.tsv,$(CASES)/shift_ir_table.rpt,^FAIL unparsed line)
	@$(call shift_ir_run,link_port,$(SHIFT_IR_DIR)/link_port.power.tsv,$(SHIFT_IR_DIR)/link_port.power.rpt,0.001,$(CASES)/shift_ir_share) || true
	@$(call expect_failure,shift-ir-case,a share of 0.001%,$(CASES)/shift_ir_share.rpt,^FAIL V[DS][DS] drop .* above its share)

# Tables of the integration notes from one release build, written into
# doc/integration. INTEGRATION_RUNS names the build's runs as key=run for
# release, checks, link_port, link_top, handoff, mode_power, shift_ir and
# breakdown, for example release=rel-5 checks=oc-11 link_port=so-13.
INTEGRATION_BUILD ?= $(CHECKS_ROOT)/build
INTEGRATION_RUNS ?=
INTEGRATION_MODE_POWER ?= $(INTEGRATION_BUILD)/checks/mode_power
INTEGRATION_SHIFT_IR ?= $(INTEGRATION_BUILD)/checks/shift_ir
INTEGRATION_DOC ?= $(CHECKS_ROOT)/doc/integration
INTEGRATION_PYTHON ?= python3

# $(1) build folder, $(2) folder of the tables
define integration_run
$(INTEGRATION_PYTHON) $(CHECK_SCRIPTS)/integration_tables.py --build $(1) --runs "$(INTEGRATION_RUNS)" \
  --mode-power $(INTEGRATION_MODE_POWER) --shift-ir $(INTEGRATION_SHIFT_IR) --out $(2)
endef

.PHONY: integration-tables integration-tables-case
integration-tables:
	@$(call integration_run,$(abspath $(INTEGRATION_BUILD)),$(INTEGRATION_DOC))

# the same build with a flat timing report cut off in a line, and with the
# top's abstract missing
INTEGRATION_CASES = $(CASES)/integration
integration-tables-case:
	@rm -rf $(INTEGRATION_CASES) && mkdir -p $(INTEGRATION_CASES)
	@tclsh $(CHECK_CASES)/bad_integration_build.tcl $(abspath $(INTEGRATION_BUILD)) $(INTEGRATION_CASES)/cut cut
	@$(call integration_run,$(INTEGRATION_CASES)/cut,$(INTEGRATION_CASES)/cut.tables) > $(INTEGRATION_CASES)/cut.txt 2>&1 || true
	@$(call expect_failure,integration-tables-case,a flat timing report cut off in a line,$(INTEGRATION_CASES)/cut.txt,^FAIL .*/slow.func.rpt: line [0-9]* is not parsed)
	@tclsh $(CHECK_CASES)/bad_integration_build.tcl $(abspath $(INTEGRATION_BUILD)) $(INTEGRATION_CASES)/missing missing
	@$(call integration_run,$(INTEGRATION_CASES)/missing,$(INTEGRATION_CASES)/missing.tables) > $(INTEGRATION_CASES)/missing.txt 2>&1 || true
	@$(call expect_failure,integration-tables-case,a missing abstract,$(INTEGRATION_CASES)/missing.txt,^FAIL .*/link_top.lef: missing)

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
