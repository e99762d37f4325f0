# IMPLEMENTATION FLOW
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES := 8
FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/bohinj_lfs/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/bohinj_lfs/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := design.json $(FLOW_RTL) flow/config.mk flow/lfs_clock_gate.v constraints/func.sdc
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl flow/macro_place.tcl \
  flow/pdn.tcl flow/pdn_store.tcl
PLACE_INPUTS := $(wildcard flow/place_*.tcl flow/scan_stitch.tcl)

.PHONY: synth floorplan place flow-ci check-floorplan check-floorplan-case signoff-early synth-modules

# Each stage is cleared and run again when its own inputs change, and ORFS then
# follows its own chain of results from there.
synth: $(FLOW_RESULTS)/1_synth.odb
$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_INPUTS)
	$(ORFS) clean_synth
	$(ORFS) synth

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

place: $(FLOW_RESULTS)/3_place.odb
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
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
