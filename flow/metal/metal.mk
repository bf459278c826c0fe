# A metal release: the base layers of release BASE_COMMIT are rebuilt from that
# commit's files in build/base, held to the checksums recorded at its release
# (BASE_SUMS), and each level's metal change is made on them by its patch
# (flow/LEVEL/metal_eco.tcl, with the signals of flow/LEVEL/metal_eco.nets).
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

.PHONY: base base-sums metal-link_port metal-link_top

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

# a level's metal change: signals found by function in the base netlist, the
# patch on the base database, and the kit's GDS merge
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

define metal_eco
mkdir -p $(1)
python3 $(METAL_ROOT)/scripts/eco_nets.py $(METAL_LIBERTY) $(2)/final.v \
  --resolve $(METAL_ROOT)/flow/$(3)/metal_eco.nets $(1)/nets.tcl > $(1)/nets.log 2>&1 || { cat $(1)/nets.log; exit 1; }
DATABASE=$(2)/final.odb PATCH=$(METAL_ROOT)/flow/$(3)/metal_eco.tcl NETS=$(1)/nets.tcl OUT_DIR=$(1) \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(4) FASTROUTE_TCL=$(5) \
  $(call pnr_script,$(METAL_ROOT)/flow/metal/eco.tcl) > $(1)/eco.log 2>&1 || { tail -20 $(1)/eco.log; exit 1; }
grep -e '^gate' -e '^spare gates used' $(1)/eco.log
endef

metal-link_port:
	$(MAKE) --no-print-directory -f flow/flow.mk FINAL_GIVEN=1 LEVEL=link_port synth
	$(call metal_eco,$(METAL_PORT)/metal,$(BASE_PORT),link_port,Metal5,$(METAL_ROOT)/flow/scripts/fastroute.tcl)
	$(call metal_gds,$(METAL_PORT)/metal,link_port,$(METAL_ROOT)/constraints/link_port.func.sdc)
	for kind in def odb v gds; do cp $(METAL_PORT)/metal/eco.$$kind $(METAL_PORT)/final.$$kind; done

metal-link_top:
	$(MAKE) --no-print-directory -f flow/flow.mk FINAL_GIVEN=1 LEVEL=link_top synth
	$(call metal_eco,$(METAL_TOP),$(BASE_TOP),link_top,TopMetal1,$(METAL_ROOT)/flow/scripts/top_fastroute.tcl)
	$(call metal_gds,$(METAL_TOP),link_top,$(METAL_ROOT)/constraints/link_top.func.sdc)
	for kind in def odb v gds; do cp $(METAL_TOP)/eco.$$kind $(METAL_TOP)/final.$$kind; done
	cp $(METAL_ROOT)/build/link_top/synth.v $(METAL_TOP)/synth.v
