# OWN CHECKS
# Checks of the final layout that signoff does not make. Every input can be set on the
# command line, for example make scan-sim SCAN_NETLIST=other.v.
OWN_WORK := $(abspath $(BUILD)/own_checks)
OWN_RUNS ?= $(OWN_WORK)
OWN_ODB ?= $(FINAL_RESULTS)/6_final.odb
OWN_NETLIST ?= $(OWN_WORK)/netlist/$(basename $(notdir $(OWN_ODB))).v
MACRO_MODELS := $(wildcard models/macros/*.sv)
OPENROAD = openroad -no_init -no_splash -exit

.PHONY: own-checks own-checks-selftest scan-sim reset-sim design-figures clock-report

$(OWN_WORK)/netlist/%.v: $(OWN_ODB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@.tmp > $(@D)/write_$*.tcl
	$(OPENROAD) $(@D)/write_$*.tcl > $(@D)/write_$*.log
	mv $@.tmp $@

# CELL MODELS
# The kit has Verilog models for RVT alone, so the LVT and SLVT cells get renamed run-time
# copies. Flop outputs get 10 ps, because the netlist carries no delays: a flop behind a
# longer zero-delay clock path would otherwise take its neighbour's new value in the same
# edge. Icarus turns the models' delayed_* timing-check nets into copies of their inputs.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(OWN_WORK)/cells/asap7_cells.v

$(CELL_MODELS):
	mkdir -p $(@D)
	for vt in L SL; do \
	  for file in $(KIT_VERILOG)/asap7sc7p5t_*.v $(KIT_VERILOG)/empty.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*buf\) (\(QN\?\),/\1 #0.01 (\2,/' $$file; \
	  done; \
	done > $@.tmp
	mv $@.tmp $@

# SCAN SHIFT
# The chains traced in the netlist must match the stitch's report flop by flop. For a
# netlist from elsewhere, give its own report or SCAN_CHAIN_REPORT= for none.
SCAN_NETLIST ?= $(OWN_NETLIST)
SCAN_CHAIN_REPORT ?= $(FLOW_WORK)/reports/asap7/bohinj_lfs/base/scan_chains.rpt

scan-sim: $(SCAN_NETLIST) $(CELL_MODELS) $(SCAN_CHAIN_REPORT)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --cells $(CELL_MODELS) \
	  --models $(MACRO_MODELS) --bench scripts/scan_shift_sim.sv --work $(OWN_RUNS)/scan_sim \
	  $(if $(SCAN_CHAIN_REPORT),--chains $(SCAN_CHAIN_REPORT))

# RESET
RESET_NETLIST ?= $(OWN_NETLIST)

reset-sim: $(RESET_NETLIST) $(CELL_MODELS)
	scripts/reset_sim.sh $(RESET_NETLIST) $(CELL_MODELS) $(OWN_RUNS)/reset_sim $(MACRO_MODELS)

# DESIGN FIGURES
FIGURES_ODB ?= $(OWN_ODB)
FIGURES_START_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb

design-figures: $(FIGURES_ODB) $(FIGURES_START_ODB)
	mkdir -p $(OWN_RUNS)
	ODB=$(FIGURES_ODB) START_ODB=$(FIGURES_START_ODB) REPORT=$(OWN_RUNS)/design_figures.txt \
	  $(OPENROAD) scripts/design_figures.tcl > $(OWN_RUNS)/design_figures.log 2>&1; \
	  status=$$?; cat $(OWN_RUNS)/design_figures.txt 2>/dev/null || tail -5 $(OWN_RUNS)/design_figures.log; \
	  grep -q '^DESIGN FIGURES PASS' $(OWN_RUNS)/design_figures.log && exit $$status || exit 1

# CLOCK REPORT
# One report for each mode and corner, three at a time. Parasitics come from the first file
# in CLOCK_SPEF (CORNER stands for the corner) that is newer than the database: signoff's
# extraction, then the flow's. Without one the report rests on placement estimates and says so.
CLOCK_ODB ?= $(OWN_ODB)
CLOCK_MODES := func shift
CLOCK_CORNERS := SS TT FF
CLOCK_SDC_func ?= constraints/func.sdc
CLOCK_SDC_shift ?= constraints/shift.sdc
SIGNOFF_OUT ?= $(BUILD)/signoff/bohinj_lfs
CLOCK_SPEF ?= $(SIGNOFF_OUT)/parasitics/CORNER.spef $(FINAL_RESULTS)/6_final.spef
CLOCK_RUNS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),clock-report-$(mode)-$(corner)))

clock-report: $(CLOCK_ODB)
	mkdir -p $(OWN_RUNS)/clock
	rm -f $(OWN_RUNS)/clock/*.txt
	$(MAKE) --no-print-directory -k -j3 $(CLOCK_RUNS); status=$$?; \
	  grep -h '^clock .*:' $(OWN_RUNS)/clock/*.txt; exit $$status

clock-report-%: $(CLOCK_ODB)
	@mkdir -p $(OWN_RUNS)/clock
	@spef=""; \
	for candidate in $(CLOCK_SPEF); do \
	  candidate=$${candidate//CORNER/$(lastword $(subst -, ,$*))}; \
	  if [[ -f $$candidate && $$candidate -nt $(CLOCK_ODB) ]]; then spef=$$candidate; break; fi; \
	done; \
	echo "clock-report $*: parasitics $${spef:-estimated from placement}"; \
	ODB=$(CLOCK_ODB) SDC="$(CLOCK_SDC_$(firstword $(subst -, ,$*)))" MODE=$(firstword $(subst -, ,$*)) \
	  CORNER=$(lastword $(subst -, ,$*)) SPEF=$$spef REPORT=$(OWN_RUNS)/clock/$*.txt FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) scripts/clock_report.tcl > $(OWN_RUNS)/clock/$*.log 2>&1 || \
	  { echo "clock-report $*: failed, see $(OWN_RUNS)/clock/$*.log"; exit 1; }

# ALL
OWN_CHECKS := scan-sim reset-sim design-figures clock-report

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "own-checks FAIL:$$failed"; exit 1; fi; \
	echo "own-checks PASS"

# SELF-TEST
# Each check is run through its own target on a bad input from tests/cases and must fail
# there for the reasons that the case names.
CASES := tests/cases
CASE_RUNS := $(OWN_WORK)/selftest
CASE_ODB := $(CASE_RUNS)/small_block_bad.odb

$(CASE_ODB): $(CASES)/small_block_bad.tcl $(CASES)/small_block_bad.v
	mkdir -p $(@D)
	OUT_ODB=$@ FLOW_HOME=$(FLOW_HOME) $(OPENROAD) $< > $(CASE_RUNS)/small_block_bad.log 2>&1

own-checks-selftest: $(CASE_ODB) $(CELL_MODELS)
	@failed=""; \
	expect_failure() { \
	  local name=$$1; shift; \
	  if $(MAKE) --no-print-directory OWN_RUNS=$(CASE_RUNS)/$$name "$$@" > $(CASE_RUNS)/$$name.log 2>&1; then \
	    echo "selftest $$name: passed on its bad input"; failed="$$failed $$name"; return 1; \
	  fi; \
	}; \
	if expect_failure scan scan-sim SCAN_NETLIST=$(CASES)/scan_chains_bad.v \
	    SCAN_CHAIN_REPORT=$(CASES)/scan_chains_bad.chains; then \
	  breaks=" $$(sed -n 's|^// BREAKS chains ||p' $(CASES)/scan_chains_bad.v) "; \
	  for chain in 0 1 2 3 4 5 6 7; do \
	    if [[ $$breaks == *" $$chain "* ]]; then \
	      grep -qE "SCAN_SIM (FAIL chain $$chain:|chain $$chain (FAIL|NOT JUDGED))" $(CASE_RUNS)/scan.log || \
	        { echo "selftest scan: chain $$chain did not fail"; failed="$$failed scan"; }; \
	    else \
	      grep -q "SCAN_SIM chain $$chain PASS" $(CASE_RUNS)/scan.log && \
	        ! grep -q "SCAN_SIM FAIL chain $$chain:" $(CASE_RUNS)/scan.log || \
	        { echo "selftest scan: sound chain $$chain did not pass"; failed="$$failed scan"; }; \
	    fi; \
	  done; \
	fi; \
	if expect_failure reset reset-sim RESET_NETLIST=$(CASES)/reset_unknown.v; then \
	  [[ $$(grep -c '^RESET_SIM FAIL [0-9]* unknown' $(CASE_RUNS)/reset.log) -eq 2 ]] || \
	    { echo "selftest reset: not both runs saw the unknown output"; failed="$$failed reset"; }; \
	fi; \
	if expect_failure figures design-figures FIGURES_ODB=$(CASE_ODB) FIGURES_START_ODB=$(CASE_ODB); then \
	  for figure in $$(sed -n 's/^# BREAKS figures //p' $(CASES)/small_block_bad.tcl); do \
	    grep -qE "^$$figure .* FAIL$$" $(CASE_RUNS)/figures.log || \
	      { echo "selftest figures: $$figure did not fail"; failed="$$failed figures"; }; \
	  done; \
	fi; \
	if expect_failure clock clock-report CLOCK_ODB=$(CASE_ODB) CLOCK_SPEF= \
	    CLOCK_SDC_func=$(CASES)/small_block_bad.sdc CLOCK_SDC_shift=$(CASES)/small_block_bad.sdc; then \
	  [[ $$(grep -c '^clock clk: insertion .* FAIL$$' $(CASE_RUNS)/clock.log) -eq 6 ]] || \
	    { echo "selftest clock: not every mode and corner failed"; failed="$$failed clock"; }; \
	fi; \
	grep -h 'FAIL' $(CASE_RUNS)/*.log | grep -v '^make' | sort -u | head -40; \
	if [[ -n $$failed ]]; then echo "own-checks-selftest FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-selftest PASS"
