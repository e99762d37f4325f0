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
# One measurement for each mode and corner, one after another because each reads the full
# SPEF, and then the report. CLOCK_SPEF names the parasitics with CORNER for the corner, or
# is "estimate" for placement estimates on a block that was never routed. In shift, scan_en
# is timed free, because a clock gate whose SE is held at 1 passes no rising edge in the timer.
CLOCK_ODB ?= $(OWN_ODB)
CLOCK_SPEF ?= $(SIGNOFF_OUT)/parasitics/CORNER.spef
CLOCK_REPORT ?= runs/clock_report.rst
CLOCK_MODES := func shift
CLOCK_CORNERS := SS TT FF
CLOCK_SDC_func ?= constraints/func.sdc
CLOCK_SDC_shift ?= constraints/shift.sdc
CLOCK_NAMES_func := clk ring_clk
CLOCK_NAMES_shift := scan_clk
CLOCK_RELEASE_shift := scan_en
CLOCK_RUNS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),clock-report-$(mode)-$(corner)))

clock-report: $(CLOCK_ODB)
	mkdir -p $(OWN_RUNS)/clock
	rm -f $(OWN_RUNS)/clock/*.records
	@status=0; \
	for run in $(CLOCK_RUNS); do \
	  $(MAKE) --no-print-directory $$run || status=1; \
	done; \
	STEP=assemble ODB=$(CLOCK_ODB) PLAN="$(foreach mode,$(CLOCK_MODES),$(mode) {$(CLOCK_NAMES_$(mode))})" \
	  CORNERS="$(CLOCK_CORNERS)" RECORDS_DIR=$(OWN_RUNS)/clock REPORT=$(CLOCK_REPORT) \
	  $(OPENROAD) scripts/clock_report.tcl > $(OWN_RUNS)/clock/assemble.log 2>&1 || status=1; \
	grep -E '^(CLOCK REPORT FAIL|clock report|Error)' $(OWN_RUNS)/clock/assemble.log; \
	echo "clock-report: $(CLOCK_REPORT)"; \
	exit $$status

clock-report-%: $(CLOCK_ODB)
	@mkdir -p $(OWN_RUNS)/clock
	@mode=$(firstword $(subst -, ,$*)); corner=$(lastword $(subst -, ,$*)); \
	spef=$(CLOCK_SPEF); spef=$${spef//CORNER/$$corner}; \
	echo "clock-report $*: parasitics $$spef"; \
	STEP=measure ODB=$(CLOCK_ODB) MODE=$$mode CORNER=$$corner SPEF=$$spef \
	  SDC="$(CLOCK_SDC_$(firstword $(subst -, ,$*)))" RELEASE="$(CLOCK_RELEASE_$(firstword $(subst -, ,$*)))" \
	  RECORDS=$(OWN_RUNS)/clock/$*.records FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) scripts/clock_report.tcl > $(OWN_RUNS)/clock/$*.log 2>&1 || \
	  { grep -E '^(CLOCK REPORT FAIL|Error)' $(OWN_RUNS)/clock/$*.log | head -20; \
	    echo "clock-report $*: FAIL, see $(OWN_RUNS)/clock/$*.log"; exit 1; }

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

# The clock case has registers and a macro pin that cannot be timed, no ring_clk, and a tree
# over both limits. Its gated flops must still be timed in shift.
CLOCK_CASE_ODB := $(CASE_RUNS)/clock_block_bad.odb
CLOCK_CASE_FAILURES := 'stray_flop/CLK has no clock arrival' 'register rvt_flop has no clock pin in the timer' \
  'bitmap/rclk has no clock arrival' \
  'section summary of ring_clk missing' 'clk insertion .* over the 350 ps limit' 'clk skew .* over the 80 ps limit'

$(CLOCK_CASE_ODB): $(CASES)/clock_block_bad.tcl $(CASES)/clock_block_bad.v
	mkdir -p $(@D)
	OUT_ODB=$@ FLOW_HOME=$(FLOW_HOME) $(OPENROAD) $< > $(CASE_RUNS)/clock_block_bad.log 2>&1

own-checks-selftest: $(CASE_ODB) $(CLOCK_CASE_ODB) $(CELL_MODELS)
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
	if expect_failure reset_random reset-sim RESET_RTL=$(CASES)/reset_random_bad.sv; then \
	  [[ $$(grep -c '^RESET_SIM FAIL' $(CASE_RUNS)/reset_random.log) -ge 4 ]] || \
	    { echo "selftest reset_random: not every random start failed"; failed="$$failed reset_random"; }; \
	fi; \
	if expect_failure figures design-figures FIGURES_ODB=$(CASE_ODB) FIGURES_START_ODB=$(CASE_ODB); then \
	  for figure in $$(sed -n 's/^# BREAKS figures //p' $(CASES)/small_block_bad.tcl); do \
	    grep -qE "^$$figure .* FAIL$$" $(CASE_RUNS)/figures.log || \
	      { echo "selftest figures: $$figure did not fail"; failed="$$failed figures"; }; \
	  done; \
	fi; \
	if expect_failure clock clock-report CLOCK_ODB=$(CLOCK_CASE_ODB) CLOCK_SPEF=estimate \
	    CLOCK_SDC_func=$(CASES)/clock_block_bad_func.sdc CLOCK_SDC_shift=$(CASES)/clock_block_bad_shift.sdc \
	    CLOCK_REPORT=$(CASE_RUNS)/clock/clock_report.rst; then \
	  for failure in $(CLOCK_CASE_FAILURES); do \
	    grep -qE "^CLOCK REPORT FAIL .*$$failure" $(CASE_RUNS)/clock.log || \
	      { echo "selftest clock: no failure '$$failure'"; failed="$$failed clock"; }; \
	  done; \
	  [[ $$(cat $(CASE_RUNS)/clock/clock/shift-*.records | grep -c '^release scan_en [0-9]* 0 [0-9]* 2 ') -eq 3 ]] && \
	    ! grep -q 'gated_flop.* no clock arrival' $(CASE_RUNS)/clock.log || \
	    { echo "selftest clock: the gated flops were not timed in shift"; failed="$$failed clock"; }; \
	fi; \
	grep -h 'FAIL' $(CASE_RUNS)/*.log | grep -v '^make' | sort -u | head -40; \
	if [[ -n $$failed ]]; then echo "own-checks-selftest FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-selftest PASS"
