# partner model self test and the top bench in the simulators, outside the sign-off
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk
BUILD ?= $(ROOT)/build/tb
SEEDS ?= 1 2 3 4 5 6 7 8
MUTATIONS ?= 1 2 3
PERIOD ?= 7.5
RUNS ?= tb/runs.txt
RTL ?= $(ROOT)/rtl
RTL_FILES = $(RTL)/link_pkg.sv $(filter-out $(RTL)/link_pkg.sv,$(sort $(wildcard $(RTL)/*.sv)))
PORT_RTL_FILES = $(addprefix $(RTL)/,link_pkg.sv link_port.sv link_lane_rx.sv link_deskew.sv link_rx_framer.sv \
                 link_rx_check.sv link_rx_buffer.sv link_tx_queue.sv link_ledger.sv link_tx_framer.sv link_replay.sv \
                 link_control.sv link_lane_tx.sv link_status.sv link_sram_2p.sv link_sram_1p.sv link_clock_gate.sv)
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_CELLS = tb/kit_cells.sv
VERILATOR_FLAGS = --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL

.PHONY: partner bench sim forwarding port-latency fabric-latency

partner:
	mkdir -p $(BUILD)/partner
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module link_partner_tb -Mdir $(BUILD)/partner/obj \
	  tb/link_ref_model.sv tb/link_partner_tb.sv > $(BUILD)/partner/build.log
	for seed in $(SEEDS); do \
	  $(BUILD)/partner/obj/Vlink_partner_tb +seed=$$seed > $(BUILD)/partner/seed$$seed.log; \
	  grep "^BENCH" $(BUILD)/partner/seed$$seed.log | tail -1 | grep -q "BENCH PASS" || { echo "seed $$seed failed"; exit 1; }; \
	done
	for mutation in $(MUTATIONS); do \
	  $(BUILD)/partner/obj/Vlink_partner_tb +seed=1 +mutation=$$mutation > $(BUILD)/partner/mutation$$mutation.log; \
	  grep "^BENCH" $(BUILD)/partner/mutation$$mutation.log | tail -1 | grep -q "BENCH FAIL" || { echo "mutation $$mutation not caught"; exit 1; }; \
	done
	@echo "partner self test: $(words $(SEEDS)) seeds pass, $(words $(MUTATIONS)) model faults caught"

bench:
	mkdir -p $(BUILD)/bench && rm -f $(BUILD)/bench/*.log
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module link_top_tb -Mdir $(BUILD)/bench/obj \
	  $(RTL_FILES) $(KIT_CELLS) $(SRAM_MODELS) -f tb/files.f > $(BUILD)/bench/build.log
	cd $(ROOT) && failed=0; while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' =' ',='); \
	  ( time $(BUILD)/bench/obj/Vlink_top_tb $$plusargs +period_ns=$(PERIOD) ) > $(BUILD)/bench/$$name.log 2>&1; \
	  echo "$$name: $$(grep -E '^BENCH' $(BUILD)/bench/$$name.log | tail -1) $$(grep real $(BUILD)/bench/$$name.log)"; \
	  grep "^BENCH" $(BUILD)/bench/$$name.log | tail -1 | grep -qx "BENCH PASS" || failed=$$((failed + 1)); \
	done < $(RUNS); \
	[ $$failed -eq 0 ] || { echo "bench: $$failed of the runs failed"; exit 1; }

# the same runs in the team's simulator, whose command line stands in tools/tools.mk
sim:
	mkdir -p $(BUILD)/sim && rm -f $(BUILD)/sim/*.log
	printf '%s\n' $(RTL_FILES) $(KIT_CELLS) $(SRAM_MODELS) > $(BUILD)/sim/files.f
	cd $(ROOT) && failed=0; while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' =' ',='); \
	  $(call sim_bench_run,$(BUILD)/sim/files.f,link_top_tb,-f tb/files.f \
	    $$plusargs +period_ns=$(PERIOD)) > $(BUILD)/sim/$$name.log 2>&1; \
	  echo "$$name: $$(grep -E '^BENCH' $(BUILD)/sim/$$name.log | tail -1)"; \
	  grep "^BENCH" $(BUILD)/sim/$$name.log | tail -1 | grep -qx "BENCH PASS" || failed=$$((failed + 1)); \
	done < $(RUNS); \
	[ $$failed -eq 0 ] || { echo "sim: $$failed of the runs failed"; exit 1; }

# the count_write forwarding of the ledger is unreachable with lookups 7 or more cycles apart, and reachable at 6
forwarding:
	mkdir -p $(BUILD)/forwarding
	cd $(ROOT)/tb && sby -f -d $(BUILD)/forwarding/slot ledger_forwarding.sby slot > $(BUILD)/forwarding/slot.log 2>&1; \
	  tail -1 $(BUILD)/forwarding/slot.log | grep -q "DONE (PASS"
	cd $(ROOT)/tb && sby -f -d $(BUILD)/forwarding/close ledger_forwarding.sby close > $(BUILD)/forwarding/close.log 2>&1; \
	  grep -q "DONE (FAIL" $(BUILD)/forwarding/close.log
	@echo "forwarding: unreachable at 7 cycles, reached at 6"

# partition to fabric latency: lane to fabric at the top's pins less lane to rx_valid at the partition's
TOP_PLUSARGS ?= +test=fabric_latency
PORT_PLUSARGS ?=
FABRIC_LATENCY_LIMIT = 4

port-latency:
	mkdir -p $(BUILD)/port_latency
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module link_port_latency_tb -Mdir $(BUILD)/port_latency/obj \
	  $(PORT_RTL_FILES) $(KIT_CELLS) $(SRAM_MODELS) tb/link_ref_model.sv tb/link_port_latency_tb.sv \
	  > $(BUILD)/port_latency/build.log
	cd $(ROOT) && $(BUILD)/port_latency/obj/Vlink_port_latency_tb $(PORT_PLUSARGS) +period_ns=$(PERIOD) \
	  > $(BUILD)/port_latency/run.log 2>&1 || true
	grep -E '^FIGURE|^BENCH' $(BUILD)/port_latency/run.log
	grep "^BENCH" $(BUILD)/port_latency/run.log | tail -1 | grep -qx "BENCH PASS"

fabric-latency: port-latency
	mkdir -p $(BUILD)/fabric_latency
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module link_top_tb -Mdir $(BUILD)/fabric_latency/obj \
	  $(RTL_FILES) $(KIT_CELLS) $(SRAM_MODELS) -f tb/files.f > $(BUILD)/fabric_latency/build.log
	cd $(ROOT) && $(BUILD)/fabric_latency/obj/Vlink_top_tb $(TOP_PLUSARGS) +period_ns=$(PERIOD) \
	  > $(BUILD)/fabric_latency/run.log 2>&1 || true
	grep -E '^FIGURE|^BENCH' $(BUILD)/fabric_latency/run.log
	grep "^BENCH" $(BUILD)/fabric_latency/run.log | tail -1 | grep -qx "BENCH PASS"
	@figure() { sed -n "s/^FIGURE $$1 \\([0-9][0-9]*\\)$$/\\1/p" $$2; }; \
	worst=; \
	for class in request response; do \
	  top=$$(figure lane_to_fabric_$${class}_cycles $(BUILD)/fabric_latency/run.log); \
	  port=$$(figure partition_lane_to_rx_valid_$${class}_cycles $(BUILD)/port_latency/run.log); \
	  if [ $$(echo "$$top" | wc -w) -ne 1 ] || [ $$(echo "$$port" | wc -w) -ne 1 ]; then \
	    echo "fabric latency: $$class figures '$$top' and '$$port' missing or unparsed"; \
	    exit 1; \
	  fi; \
	  echo "$$class: lane to fabric $$top, lane to rx_valid $$port, partition to fabric $$((top - port))"; \
	  if [ -z "$$worst" ] || [ $$((top - port)) -gt $$worst ]; then worst=$$((top - port)); fi; \
	done; \
	echo "FIGURE partition_to_fabric_cycles $$worst"; \
	if [ $$worst -gt $(FABRIC_LATENCY_LIMIT) ]; then \
	  echo "fabric latency: $$worst cycles, above $(FABRIC_LATENCY_LIMIT)"; \
	  exit 1; \
	fi; \
	if [ $$worst -lt 1 ]; then \
	  echo "fabric latency: $$worst cycles, below the one register that drives the fabric pins"; \
	  exit 1; \
	fi
