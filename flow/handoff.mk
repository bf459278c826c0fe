HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef TOOLS_DIR
include $(HANDOFF_ROOT)/tools/tools.mk
endif

# inputs: the final databases and sign-off runs that make signoff leaves
HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_PORT_BUILD ?= build/link_port
HANDOFF_TOP_FINAL ?= $(or $(TOP_FINAL),build/link_top/eco/eco/final.odb)
HANDOFF_PORT_SIGNOFF ?= build/signoff/link_port
HANDOFF_TOP_SIGNOFF ?= build/signoff/link_top
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_CLOCK_REPORT ?= build/checks/clock_report.txt
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func func150 shift capture

HANDOFF_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
HANDOFF_PVT_slow = 1p08V_125C
HANDOFF_PVT_typ = 1p20V_25C
HANDOFF_PVT_fast = 1p32V_m40C
HANDOFF_SRAM_PVT_slow = 1p08V_125C
HANDOFF_SRAM_PVT_typ = 1p20V_25C
HANDOFF_SRAM_PVT_fast = 1p32V_m55C
handoff_cell_lib = $(HANDOFF_KIT)/lib/sg13g2_stdcell_$(1)_$(HANDOFF_PVT_$(1)).lib
handoff_port_libs = $(call handoff_cell_lib,$(1)) \
  $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_LIBS)/$(macro)_$(1)_$(HANDOFF_SRAM_PVT_$(1)).lib)

HANDOFF_TOP_DIR = $(dir $(HANDOFF_TOP_FINAL))
HANDOFF_INPUTS = $(HANDOFF_PORT_BUILD)/final.gds $(HANDOFF_PORT_BUILD)/final.v \
  $(HANDOFF_PORT_BUILD)/views/link_port.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT_BUILD)/views/link_port_$(corner).lib \
    $(HANDOFF_PORT_SIGNOFF)/parasitics/$(corner)_$(HANDOFF_PVT_$(corner)).spef \
    $(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner)_$(HANDOFF_PVT_$(corner)).spef \
    $(call handoff_port_libs,$(corner))) \
  $(HANDOFF_TOP_FINAL) $(HANDOFF_TOP_DIR)final.gds $(HANDOFF_TOP_DIR)final.v $(HANDOFF_TOP_DIR)final.def \
  $(HANDOFF_PORT_SIGNOFF)/report.json $(HANDOFF_TOP_SIGNOFF)/report.json $(HANDOFF_CLOCK_REPORT) \
  $(foreach level,link_port link_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/$(level).$(mode).sdc))

# A sign-off run's report lists the hash of every file that it read. $(1)
# report, $(2) the file's name there, $(3) the file here.
define handoff_same
recorded=$$(grep -o '"[^"]*$(2)": "[0-9a-f]*"' $(1) | head -1 | sed 's/.*: "//; s/"$$//'); \
if [ "$$recorded" != "$$(sha256sum < $(3) | cut -d' ' -f1)" ]; then \
  echo "handoff: $(3) is not the $(2) that the sign-off run $(dir $(1)) read"; exit 1; fi
endef

# $(1) level, $(2) corner, $(3) mode, $(4) libraries
define handoff_sdc
LIBS="$(4)" NETLIST=$(HANDOFF)/$(1)/$(1).v DESIGN=$(1) SPEF=$(HANDOFF)/$(1)/$(1).$(2).spef CORNER=$(2) \
  SOURCE_SDC=$(HANDOFF_CONSTRAINTS)/$(1).$(3).sdc HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).$(3).$(2).sdc \
  $(call pnr_script,$(HANDOFF_ROOT)/scripts/handoff_sdc.tcl) > $(HANDOFF)/logs/$(1).$(3).$(2).sdc.log 2>&1 \
  || { tail -5 $(HANDOFF)/logs/$(1).$(3).$(2).sdc.log; echo "handoff: $(1).$(3).$(2).sdc failed"; exit 1; }
endef

.PHONY: handoff
handoff: TOOL_THREADS = $(HANDOFF_THREADS)
handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file"; missing=1; fi; done; \
	  test $$missing -eq 0
	@$(call handoff_same,$(HANDOFF_PORT_SIGNOFF)/report.json,final.gds,$(HANDOFF_PORT_BUILD)/final.gds)
	@$(call handoff_same,$(HANDOFF_TOP_SIGNOFF)/report.json,final.gds,$(HANDOFF_TOP_DIR)final.gds)
	@$(call handoff_same,$(HANDOFF_TOP_SIGNOFF)/report.json,link_port.lef,$(HANDOFF_PORT_BUILD)/views/link_port.lef)
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_same,$(HANDOFF_TOP_SIGNOFF)/report.json,link_port_$(corner).lib,$(HANDOFF_PORT_BUILD)/views/link_port_$(corner).lib);)
	@$(foreach level,link_port link_top,$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_same,$(if $(filter link_port,$(level)),$(HANDOFF_PORT_SIGNOFF),$(HANDOFF_TOP_SIGNOFF))/report.json,constraints/$(level).$(mode).sdc,$(HANDOFF_CONSTRAINTS)/$(level).$(mode).sdc);))
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/link_port $(HANDOFF)/link_top $(HANDOFF)/logs

	# partition: layout, abstract, timing models, netlist and parasitics as signed off
	cp $(HANDOFF_PORT_BUILD)/final.gds $(HANDOFF)/link_port/link_port.gds
	cp $(HANDOFF_PORT_BUILD)/views/link_port.lef $(HANDOFF)/link_port/link_port.lef
	cp $(HANDOFF_PORT_BUILD)/final.v $(HANDOFF)/link_port/link_port.v
	$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(HANDOFF_PORT_BUILD)/views/link_port_$(corner).lib $(HANDOFF)/link_port/link_port.$(corner).lib && \
	  cp $(HANDOFF_PORT_SIGNOFF)/parasitics/$(corner)_$(HANDOFF_PVT_$(corner)).spef $(HANDOFF)/link_port/link_port.$(corner).spef;)

	# top: assembled layout, netlist, DEF and parasitics
	cp $(HANDOFF_TOP_DIR)final.gds $(HANDOFF)/link_top/link_top.gds
	cp $(HANDOFF_TOP_DIR)final.v $(HANDOFF)/link_top/link_top.v
	cp $(HANDOFF_TOP_DIR)final.def $(HANDOFF)/link_top/link_top.def
	$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner)_$(HANDOFF_PVT_$(corner)).spef $(HANDOFF)/link_top/link_top.$(corner).spef;)
	cp $(HANDOFF_CLOCK_REPORT) $(HANDOFF)/clock_report.txt

	# constraints by mode and corner, each standing alone
	@$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_sdc,link_port,$(corner),$(mode),$(call handoff_port_libs,$(corner))) && \
	  $(call handoff_sdc,link_top,$(corner),$(mode),$(call handoff_cell_lib,$(corner)) $(HANDOFF)/link_port/link_port.$(corner).lib) && \
	  echo "$(corner) $(mode): $$(grep -h 'arrival at the reference pin' $(HANDOFF)/logs/link_port.$(mode).$(corner).sdc.log | sed 's/.*reference pin, //') (link_port), $$(grep -h 'arrival at the reference pin' $(HANDOFF)/logs/link_top.$(mode).$(corner).sdc.log | sed 's/.*reference pin, //') (link_top)";))

	# the top as a block: LEF once, and a timing model for each corner in a session of its own
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  LIBS="$(call handoff_cell_lib,$(corner)) $(HANDOFF)/link_port/link_port.$(corner).lib" DATABASE=$(HANDOFF_TOP_FINAL) \
	  SPEF=$(HANDOFF)/link_top/link_top.$(corner).spef SDC_FILE=$(HANDOFF)/link_top/link_top.func.$(corner).sdc \
	  MODEL_SDC=$(HANDOFF)/logs/link_top.func.$(corner).model.sdc CORNER=$(corner) \
	  LIBERTY=$(HANDOFF)/link_top/link_top.$(corner).lib $(if $(filter slow,$(corner)),LEF=$(HANDOFF)/link_top/link_top.lef) \
	  $(call pnr_script,$(HANDOFF_ROOT)/scripts/handoff_views.tcl) > $(HANDOFF)/logs/link_top.views.$(corner).log 2>&1 \
	  || { tail -5 $(HANDOFF)/logs/link_top.views.$(corner).log; echo "handoff: views of link_top at $(corner) failed"; exit 1; };)

	@{ echo "Qena-LNK hand-off views, written by make handoff (flow/handoff.mk) on $$(date -u +%Y-%m-%d) at $$(git -C $(HANDOFF_ROOT) describe --always --dirty)."; \
	  echo; \
	  echo "link_port, the port partition, placed four times in link_top (u_port0 to u_port3)"; \
	  echo "  from $(HANDOFF_PORT_BUILD)/final.gds and final.v, and the partition views in $(HANDOFF_PORT_BUILD)/views"; \
	  echo "  sign-off run $(HANDOFF_PORT_SIGNOFF), verdict $$(sed -n 's/^ *"verdict": "\(.*\)".*/\1/p' $(HANDOFF_PORT_SIGNOFF)/report.json)"; \
	  echo "link_top, the assembled block, partitions as instances"; \
	  echo "  from $(HANDOFF_TOP_FINAL) and the final.gds, final.v and final.def beside it"; \
	  echo "  sign-off run $(HANDOFF_TOP_SIGNOFF), verdict $$(sed -n 's/^ *"verdict": "\(.*\)".*/\1/p' $(HANDOFF_TOP_SIGNOFF)/report.json)"; \
	  echo; \
	  echo "LEVEL.gds               layout (link_top: the partitions and SRAMs merged in)"; \
	  echo "LEVEL.lef               abstract: outline, pins, obstructions; link_port's from make views"; \
	  echo "                        (flow/scripts/write_abstract.tcl), link_top's from scripts/handoff_views.tcl"; \
	  echo "LEVEL.v                 netlist of the final database"; \
	  echo "link_top.def            DEF of the final database"; \
	  echo "LEVEL.CORNER.lib        timing model, one corner a session, scan arcs included; link_port's"; \
	  echo "                        from make views, link_top's from the func constraints of the corner on"; \
	  echo "                        the sign-off parasitics"; \
	  echo "LEVEL.CORNER.spef       parasitics that the sign-off run extracted for that corner"; \
	  echo "LEVEL.MODE.CORNER.sdc   constraints of the mode (func, func150, shift, capture) with the budgets as"; \
	  echo "                        plain delays against the mean clock arrival at that corner, written by"; \
	  echo "                        scripts/handoff_sdc.tcl from constraints/LEVEL.MODE.sdc; each stands alone"; \
	  echo "clock_report.txt        insertion and skew per instance, top and SRAM clock pin, from the flat"; \
	  echo "                        timing sessions of make clock-report ($(HANDOFF_CLOCK_REPORT))"; \
	  echo "logs/                   the sessions that wrote the constraints and the top's views"; \
	  echo; \
	  echo "corners: slow 1.08 V 125 C, typ 1.20 V 25 C, fast 1.32 V -40 C (SRAMs fast at -55 C)"; \
	  echo "Clocks are propagated. The chip clocks the PHY and the fabric with the block's mean insertion"; \
	  echo "delay, which each SDC states for its corner. The timing models carry no divided clock: the chip"; \
	  echo "creates clk_axi_out on axi_aclk as link_top.func.CORNER.sdc does."; \
	} > $(HANDOFF)/README.txt
	@cd $(HANDOFF) && find . -type f | sort | xargs ls -l | awk '{printf "%12d  %s\n", $$5, $$9}'
