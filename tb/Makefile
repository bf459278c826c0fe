# partner model self test and the top bench in the simulators, outside the sign-off
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/tb
SEEDS ?= 1 2 3 4 5 6 7 8
MUTATIONS ?= 1 2 3
PERIOD ?= 7.5
RTL_FILES = $(ROOT)/rtl/link_pkg.sv $(filter-out $(ROOT)/rtl/link_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_CELLS = tb/kit_cells.sv
VERILATOR_FLAGS = --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL

.PHONY: partner bench forwarding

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
	cd $(ROOT) && while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' =' ',='); \
	  ( time $(BUILD)/bench/obj/Vlink_top_tb $$plusargs +period_ns=$(PERIOD) ) > $(BUILD)/bench/$$name.log 2>&1; \
	  echo "$$name: $$(grep -E '^BENCH' $(BUILD)/bench/$$name.log | tail -1) $$(grep real $(BUILD)/bench/$$name.log)"; \
	done < tb/runs.txt

# the count_write forwarding of the ledger is unreachable with lookups 7 or more cycles apart, and reachable at 6
forwarding:
	mkdir -p $(BUILD)/forwarding
	cd $(ROOT)/tb && sby -f -d $(BUILD)/forwarding/slot ledger_forwarding.sby slot > $(BUILD)/forwarding/slot.log 2>&1; \
	  tail -1 $(BUILD)/forwarding/slot.log | grep -q "DONE (PASS"
	cd $(ROOT)/tb && sby -f -d $(BUILD)/forwarding/close ledger_forwarding.sby close > $(BUILD)/forwarding/close.log 2>&1; \
	  grep -q "DONE (FAIL" $(BUILD)/forwarding/close.log
	@echo "forwarding: unreachable at 7 cycles, reached at 6"
