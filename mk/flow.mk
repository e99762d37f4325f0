# IMPLEMENTATION FLOW
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES := 8
FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/bohinj_lfs/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/bohinj_lfs/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

# Synthesis reads only the RTL list of design.json, so its bench entries are not an input.
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := $(FLOW_RTL) flow/config.mk flow/lfs_clock_gate.v constraints/func.sdc
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl flow/macro_place.tcl \
  flow/pdn.tcl flow/pdn_store.tcl
PLACE_INPUTS := $(wildcard flow/place_*.tcl flow/scan_stitch.tcl) flow/set_rc.tcl

.PHONY: synth floorplan place power-sources flow-always flow-ci check-floorplan check-floorplan-case signoff-early synth-modules

# Each stage is cleared and run again when the content of its own inputs changes, and ORFS
# then follows its own chain of results from there. The stamps hold the inputs' hash, so a
# fresh checkout over a kept build folder reruns nothing that is unchanged.
FLOW_STAMPS := $(FLOW_WORK)/stamps

$(FLOW_STAMPS)/synth.sha1: $(SYNTH_INPUTS) flow-always
	$(content_stamp)

$(FLOW_STAMPS)/floorplan.sha1: $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOORPLAN_INPUTS) flow-always
	$(content_stamp)

$(FLOW_STAMPS)/place.sha1: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(PLACE_INPUTS) flow-always
	$(content_stamp)

flow-always:

synth: $(FLOW_RESULTS)/1_synth.odb
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha1
	$(ORFS) clean_synth
	$(ORFS) synth

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha1
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

place: $(FLOW_RESULTS)/3_place.odb
$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha1
	$(ORFS) clean_place
	$(ORFS) place

# CHECKS
$(FLOW_WORK)/vars.tcl: flow/config.mk
	$(ORFS) vars
	cp $(FLOW_WORK)/objects/asap7/bohinj_lfs/base/vars.tcl $@

CHECK_FLOORPLAN = FLOW_VARS=$(FLOW_WORK)/vars.tcl FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
  PLACED_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/vars.tcl
	$(CHECK_FLOORPLAN)

# The damaged copy of the placed design must fail every rule that the case names.
check-floorplan-case: $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/vars.tcl
	@if CASE_TCL=tests/cases/floorplan_bad.tcl $(CHECK_FLOORPLAN) > $(FLOW_WORK)/check_floorplan_case.log 2>&1; then \
	  echo "check-floorplan-case: the damaged design passed"; exit 1; \
	fi
	@for rule in $$(sed -n 's/^# BREAKS //p' tests/cases/floorplan_bad.tcl); do \
	  grep -q "^FAIL $$rule:" $(FLOW_WORK)/check_floorplan_case.log || \
	    { echo "check-floorplan-case: rule $$rule did not fail"; exit 1; }; \
	done
	@grep "^FAIL" $(FLOW_WORK)/check_floorplan_case.log

signoff-early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/bohinj_lfs.toml --early $(FLOW_RESULTS)/3_place.odb --out $(BUILD)/signoff/early

flow-ci: place check-floorplan check-floorplan-case signoff-early

# Cell counts by module, from a second mapping of the same RTL without flattening.
synth-modules: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) vars
	cd $(FLOW_HOME) && . $(FLOW_WORK)/objects/asap7/bohinj_lfs/base/vars.sh && \
	  yosys -q -l $(FLOW_LOGS)/1_modules.log -c $(abspath flow/module_stat.tcl)

# POWER SOURCES
# The bump model's feed points follow the die and the grid, so they are written from the
# floorplan. The file is committed, because every sign-off run reads it; a rebuilt
# floorplan rewrites it, and a difference then shows in the checkout.
power-sources: $(FLOW_RESULTS)/2_floorplan.odb scripts/power_sources.tcl
	POWER_ODB=$(FLOW_RESULTS)/2_floorplan.odb POWER_SOURCES=signoff/power_sources.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl
