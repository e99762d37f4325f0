# BACK END
# Clock tree, routing and the final views run in the front end's work area by default, where
# the placed design is. BACKEND_WORK names another area for a trial, and the placed design
# is then copied there first.
FLOW_HOME ?= /opt/orfs/flow
PLACED_RESULTS := $(abspath $(BUILD)/flow)/results/asap7/bohinj_lfs/base
BACKEND_WORK ?= $(abspath $(BUILD)/flow)
BACKEND_CORES := 8
BACKEND_RESULTS = $(BACKEND_WORK)/results/asap7/bohinj_lfs/base
BACKEND_STAMPS = $(BACKEND_WORK)/stamps
BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(BACKEND_WORK) NUM_CORES=$(BACKEND_CORES)
BACKEND_CONFIG := flow/config.mk flow/config_backend.mk flow/set_rc.tcl

.PHONY: cts grt route final eco eco-clock eco-vt eco-hold eco-skew eco-macro signoff backend-always

# STAMPS
# A stage's stamp holds the hash of its inputs and is rewritten only when that hash changes,
# so each stage reruns when the content of its inputs changes, whatever their dates.
define content_stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out backend-always flow-always,$^) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

backend-always:

$(BACKEND_STAMPS)/cts.sha1: $(PLACED_RESULTS)/3_place.odb $(PLACED_RESULTS)/3_place.sdc $(BACKEND_CONFIG) \
  flow/cts.tcl flow/post_cts.tcl flow/scan_reorder.tcl flow/route_layers.tcl constraints/func.sdc \
  constraints/shift.sdc backend-always
	$(content_stamp)

$(BACKEND_STAMPS)/grt.sha1: $(BACKEND_RESULTS)/4_cts.odb $(BACKEND_CONFIG) flow/global_route.tcl \
  flow/global_route_post.tcl flow/clock_balance_grt.tcl flow/global_route_repair.tcl flow/shift_hold_repair.tcl \
  flow/post_cts.tcl flow/eco_route.tcl \
  flow/route_layers.tcl flow/route_capacity.tcl mk/grt.mk constraints/func.sdc \
  backend-always
	$(content_stamp)

$(BACKEND_STAMPS)/route.sha1: $(BACKEND_RESULTS)/5_1_grt.odb $(BACKEND_CONFIG) flow/detail_route.tcl backend-always
	$(content_stamp)

$(BACKEND_STAMPS)/final.sha1: $(BACKEND_RESULTS)/5_route.odb $(BACKEND_CONFIG) flow/final_report.tcl \
  flow/final_timing.tcl backend-always
	$(content_stamp)

# STAGES
cts: $(BACKEND_RESULTS)/4_cts.odb
$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_STAMPS)/cts.sha1
	mkdir -p $(BACKEND_RESULTS)
	if [ "$(BACKEND_RESULTS)" != "$(PLACED_RESULTS)" ]; then \
	  cp $(PLACED_RESULTS)/3_place.odb $(PLACED_RESULTS)/3_place.sdc $(BACKEND_RESULTS)/; fi
	$(BACKEND) do-4_1_cts do-4_cts

grt: $(BACKEND_RESULTS)/5_1_grt.odb
$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_STAMPS)/grt.sha1
	$(BACKEND) $(GRT_SETTINGS) do-5_1_grt

route: $(BACKEND_RESULTS)/5_route.odb
$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_STAMPS)/route.sha1
	$(BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: $(BACKEND_RESULTS)/6_final.gds
$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_STAMPS)/final.sha1
	$(BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(BACKEND) do-gds

# ECO
# Two stages on the routed design, each judged on its own extraction (OpenRCX with the
# platform's rules and cut resistances, flow/eco_extract.tcl):
# - clock balance: the tree is measured at SS and FF, one corner a session
#   (flow/eco_clock_measure.tcl), its delay buffers are planned again on those arrivals
#   (flow/eco_clock_plan.py), and the plan is applied and routed roughly (flow/eco_clock.tcl);
# - repair: setup and hold on the balanced design's extraction, then the whole design is
#   routed again as the flow routes it (flow/eco.tcl, flow/eco_route.tcl).
# The result becomes the fill stage of the variant eco, whose final report and GDS the flow
# then makes. The ORFS run target passes the script's exit status through tee, so each
# result is checked by name.
ECO_RESULTS = $(BACKEND_WORK)/results/asap7/bohinj_lfs/eco
ECO_SESSION = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(BACKEND_CORES)
ECO_MEASURE_SESSION = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 4

$(BACKEND_RESULTS)/6_final.odb: $(BACKEND_RESULTS)/6_final.gds

$(BACKEND_STAMPS)/eco_extract.sha1: $(BACKEND_RESULTS)/6_final.odb flow/eco_extract.tcl backend-always
	$(content_stamp)

$(ECO_RESULTS)/routed.spef: $(BACKEND_STAMPS)/eco_extract.sha1
	mkdir -p $(@D)
	ODB=$(BACKEND_RESULTS)/6_final.odb OUT=$@.tmp $(ECO_SESSION) flow/eco_extract.tcl > $(@D)/extract_routed.log 2>&1 || \
	  { tail -5 $(@D)/extract_routed.log; exit 1; }
	mv $@.tmp $@

$(BACKEND_STAMPS)/eco_measure.sha1: $(ECO_RESULTS)/routed.spef flow/eco_clock_measure.tcl flow/post_cts.tcl \
  constraints/func.sdc backend-always
	$(content_stamp)

# Both corners run side by side, each in a session of its own.
$(ECO_RESULTS)/tree_SS.txt $(ECO_RESULTS)/tree_FF.txt &: $(BACKEND_STAMPS)/eco_measure.sha1
	for corner in SS FF; do \
	  ODB=$(BACKEND_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/routed.spef CORNER=$$corner SDC=constraints/func.sdc \
	    OUT=$(ECO_RESULTS)/tree_$$corner.txt.tmp $(ECO_MEASURE_SESSION) flow/eco_clock_measure.tcl \
	    > $(ECO_RESULTS)/measure_$$corner.log 2>&1 & \
	done; status=0; for job in 1 2; do wait -n || status=1; done; \
	if [ $$status -ne 0 ]; then tail -3 $(ECO_RESULTS)/measure_*.log; exit 1; fi
	mv $(ECO_RESULTS)/tree_SS.txt.tmp $(ECO_RESULTS)/tree_SS.txt
	mv $(ECO_RESULTS)/tree_FF.txt.tmp $(ECO_RESULTS)/tree_FF.txt

$(ECO_RESULTS)/clock_edits.txt: $(ECO_RESULTS)/tree_SS.txt $(ECO_RESULTS)/tree_FF.txt flow/eco_clock_plan.py
	python3 flow/eco_clock_plan.py $(ECO_RESULTS)/tree_SS.txt $(ECO_RESULTS)/tree_FF.txt $@.tmp $(ECO_RESULTS)/clock_plan.txt
	mv $@.tmp $@

$(BACKEND_STAMPS)/eco_clock.sha1: $(BACKEND_RESULTS)/6_final.odb $(ECO_RESULTS)/clock_edits.txt $(BACKEND_CONFIG) \
  flow/eco_clock.tcl flow/eco_route.tcl flow/route_layers.tcl flow/route_capacity.tcl backend-always
	$(content_stamp)

$(ECO_RESULTS)/6_eco_clock.odb: $(BACKEND_STAMPS)/eco_clock.sha1
	rm -f $@
	$(BACKEND) run RUN_SCRIPT=$(abspath flow/eco_clock.tcl) RUN_LOG_NAME_STEM=6_eco_clock \
	  ECO_CLOCK_EDITS=$(ECO_RESULTS)/clock_edits.txt ECO_CLOCK_OUT=$@
	test -f $@

$(BACKEND_STAMPS)/eco_extract_clock.sha1: $(ECO_RESULTS)/6_eco_clock.odb flow/eco_extract.tcl backend-always
	$(content_stamp)

$(ECO_RESULTS)/balanced.spef: $(BACKEND_STAMPS)/eco_extract_clock.sha1
	ODB=$(ECO_RESULTS)/6_eco_clock.odb OUT=$@.tmp $(ECO_SESSION) flow/eco_extract.tcl > $(@D)/extract_balanced.log 2>&1 || \
	  { tail -5 $(@D)/extract_balanced.log; exit 1; }
	mv $@.tmp $@

$(BACKEND_STAMPS)/eco.sha1: $(ECO_RESULTS)/6_eco_clock.odb $(ECO_RESULTS)/balanced.spef $(BACKEND_CONFIG) flow/eco.tcl \
  flow/eco_route.tcl flow/route_layers.tcl flow/route_capacity.tcl flow/final_report.tcl flow/final_timing.tcl backend-always
	$(content_stamp)

eco-clock: $(ECO_RESULTS)/6_eco_clock.odb
eco: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(BACKEND_STAMPS)/eco.sha1
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	$(BACKEND) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	  ECO_INPUT=../eco/6_eco_clock.odb ECO_SPEF=$(ECO_RESULTS)/balanced.spef
	test -f $(ECO_RESULTS)/6_1_fill.odb -a -f $(ECO_RESULTS)/6_1_fill.sdc
	$(BACKEND) FLOW_VARIANT=eco do-6_report
	$(BACKEND) FLOW_VARIANT=eco do-gds

# VT SWAP ECO
# Setup repair on the routed design's extraction by Vt swaps alone, which need no new routes:
# the swaps are planned by the resizer (flow/eco_vt_plan.tcl) and made on the routed database
# in a session of the database alone (flow/eco_vt_apply.tcl). The result, with the routed
# design's constraints, is the fill stage of the variant vt, whose final report and GDS the
# flow then makes.
VT_RESULTS = $(BACKEND_WORK)/results/asap7/bohinj_lfs/vt

# The first and last steps of a stage that swaps cells between flavours: the variant's results are
# cleared; after the plan, its list is made on the routed database, which keeps every wire
# (flow/eco_vt_apply.tcl), the constraints are the input's, and the flow makes the variant's final
# report and GDS. Arguments: the variant's results folder, then for the last steps the input
# database, the input constraints and the variant.
define swap_stage_start
	mkdir -p $(1)
	rm -f $(1)/6_1_fill.odb $(1)/6_1_fill.sdc $(1)/swaps.txt
endef

define swap_stage_finish
	mv $(1)/swaps.txt.tmp $(1)/swaps.txt
	ODB_IN=$(2) SWAPS=$(1)/swaps.txt ODB_OUT=$(1)/6_1_fill.odb \
	  openroad -no_init -no_splash -exit flow/eco_vt_apply.tcl > $(1)/apply.log 2>&1 || \
	  { tail -3 $(1)/apply.log; exit 1; }
	tail -1 $(1)/apply.log
	cp $(3) $(1)/6_1_fill.sdc
	$(BACKEND) FLOW_VARIANT=$(4) do-6_report
	$(BACKEND) FLOW_VARIANT=$(4) do-gds
endef

$(BACKEND_STAMPS)/eco_vt.sha1: $(BACKEND_RESULTS)/6_final.odb $(ECO_RESULTS)/routed.spef $(BACKEND_CONFIG) \
  flow/eco_vt_plan.tcl flow/eco_timing.tcl flow/eco_vt_apply.tcl flow/final_report.tcl flow/final_timing.tcl \
  constraints/func.sdc backend-always
	$(content_stamp)

eco-vt: $(VT_RESULTS)/6_final.gds
$(VT_RESULTS)/6_final.gds: $(BACKEND_STAMPS)/eco_vt.sha1
	$(call swap_stage_start,$(VT_RESULTS))
	$(BACKEND) run RUN_SCRIPT=$(abspath flow/eco_vt_plan.tcl) RUN_LOG_NAME_STEM=6_eco_vt_plan \
	  ECO_SPEF=$(ECO_RESULTS)/routed.spef ECO_VT_SWAPS=$(VT_RESULTS)/swaps.txt.tmp
	$(call swap_stage_finish,$(VT_RESULTS),$(BACKEND_RESULTS)/6_final.odb,$(BACKEND_RESULTS)/6_final.sdc,vt)

# SKEW ECO
# Vt swaps alone, planned on the routed design's extraction (flow/eco_skew.tcl) and made on the
# routed database, which keeps every wire (flow/eco_vt_apply.tcl): setup swaps where the input
# has a setup miss, the SLVT flavour for the delay buffers on the latest branches of the core
# tree, and the LVT flavour for a macro clock buffer that runs more than 40 ps ahead of the
# earliest register. Its input is the Vt swap stage's design, whose wires are those of the
# routed design, so that design's extraction serves. The result is the fill stage of the
# variant skew, whose final report and GDS the flow then makes.
SKEW_RESULTS = $(BACKEND_WORK)/results/asap7/bohinj_lfs/skew

# The stage's input, as a file whose content its stamp takes in.
$(BACKEND_STAMPS)/eco_skew.settings: backend-always
	@mkdir -p $(@D)
	@echo "input vt" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(BACKEND_STAMPS)/eco_skew.sha1: $(VT_RESULTS)/6_final.odb $(ECO_RESULTS)/routed.spef $(BACKEND_CONFIG) \
  flow/eco_skew.tcl flow/eco_timing.tcl flow/shift_hold_repair.tcl flow/route_layers.tcl flow/eco_vt_apply.tcl \
  flow/final_report.tcl flow/final_timing.tcl constraints/func.sdc $(BACKEND_STAMPS)/eco_skew.settings backend-always
	$(content_stamp)

eco-skew: $(SKEW_RESULTS)/6_final.gds
$(SKEW_RESULTS)/6_final.gds: $(BACKEND_STAMPS)/eco_skew.sha1
	$(call swap_stage_start,$(SKEW_RESULTS))
	$(BACKEND) run RUN_SCRIPT=$(abspath flow/eco_skew.tcl) RUN_LOG_NAME_STEM=6_eco_skew \
	  ECO_INPUT=../vt/6_final.odb ECO_INPUT_SDC=../vt/6_1_fill.sdc ECO_SPEF=$(ECO_RESULTS)/routed.spef \
	  ECO_SKEW_SWAPS=$(SKEW_RESULTS)/swaps.txt.tmp
	$(call swap_stage_finish,$(SKEW_RESULTS),$(VT_RESULTS)/6_final.odb,$(VT_RESULTS)/6_1_fill.sdc,skew)

# HOLD ECO
# The last hold misses of the skew ECO's design are repaired on the routed design's extraction
# (the swaps of the two stages before change no wire), to a margin of HOLD_MARGIN ps, in the func
# mode and in the shift mode, every port included, and only the nets whose pins changed, and the
# signal nets on the cells within HOLD_HALO um of a changed cell, are routed again
# (flow/eco_hold.tcl), with pin access seeking HOLD_ACCESS_POINTS access points on each pin; the
# clock tree keeps every wire. The result is the fill stage of the variant hold, whose final
# report and GDS the flow then makes. A round that stops on pins without access point names
# them, and the next round, from the start, also clears the wires of the nets on those pins (at
# most eight rounds). The list starts from the pins that earlier rounds named on this layout
# (flow/eco_hold_access_pins.txt), and is kept while the stage's inputs stay the same, so a
# stopped stage resumes with it. The stage's own thread count is pinned at 12: its detailed routing is the only
# large job when it runs, and it stays within 37 GB.
HOLD_RESULTS = $(BACKEND_WORK)/results/asap7/bohinj_lfs/hold
HOLD_CORES := 12
HOLD_MARGIN := 4
HOLD_ROUTE := changed
HOLD_ACCESS_POINTS := 3
HOLD_HALO := 1.0

$(VT_RESULTS)/6_final.odb: $(VT_RESULTS)/6_final.gds
$(SKEW_RESULTS)/6_final.odb: $(SKEW_RESULTS)/6_final.gds

# The stage's settings, as a file whose content its stamp takes in.
$(BACKEND_STAMPS)/eco_hold.settings: backend-always
	@mkdir -p $(@D)
	@echo "margin $(HOLD_MARGIN) route $(HOLD_ROUTE) access points $(HOLD_ACCESS_POINTS) halo $(HOLD_HALO) threads $(HOLD_CORES)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(BACKEND_STAMPS)/eco_hold.sha1: $(SKEW_RESULTS)/6_final.odb $(ECO_RESULTS)/routed.spef $(BACKEND_CONFIG) \
  flow/eco_hold.tcl flow/eco_timing.tcl flow/eco_route.tcl flow/shift_hold_repair.tcl flow/route_layers.tcl \
  flow/route_capacity.tcl flow/final_report.tcl flow/final_timing.tcl constraints/func.sdc \
  flow/eco_hold_access_pins.txt $(BACKEND_STAMPS)/eco_hold.settings backend-always
	$(content_stamp)

eco-hold: $(HOLD_RESULTS)/6_final.gds
$(HOLD_RESULTS)/6_final.gds: $(BACKEND_STAMPS)/eco_hold.sha1
	mkdir -p $(HOLD_RESULTS)
	rm -f $(HOLD_RESULTS)/6_1_fill.odb $(HOLD_RESULTS)/6_1_fill.sdc
	if ! cmp -s $(BACKEND_STAMPS)/eco_hold.sha1 $(HOLD_RESULTS)/access_pins.sha1; then \
	  grep -v '^#' flow/eco_hold_access_pins.txt > $(HOLD_RESULTS)/access_pins.txt; \
	  cp $(BACKEND_STAMPS)/eco_hold.sha1 $(HOLD_RESULTS)/access_pins.sha1; fi
	named=$$(cat $(HOLD_RESULTS)/access_pins.txt 2>/dev/null | wc -l); for round in 1 2 3 4 5 6 7 8; do \
	  $(BACKEND) NUM_CORES=$(HOLD_CORES) run RUN_SCRIPT=$(abspath flow/eco_hold.tcl) \
	    RUN_LOG_NAME_STEM=6_eco_hold_$$round ECO_INPUT=../skew/6_final.odb ECO_INPUT_SDC=../skew/6_1_fill.sdc \
	    ECO_SPEF=$(ECO_RESULTS)/routed.spef ECO_HOLD_OUT=$(HOLD_RESULTS) ECO_HOLD_MARGIN=$(HOLD_MARGIN) \
	    ECO_HOLD_ROUTE=$(HOLD_ROUTE) ECO_MIN_ACCESS_POINTS=$(HOLD_ACCESS_POINTS) ECO_HOLD_HALO=$(HOLD_HALO) && break; \
	  now=$$(cat $(HOLD_RESULTS)/access_pins.txt 2>/dev/null | wc -l); \
	  if [ $$now -le $$named -o $$round -eq 8 ]; then exit 1; fi; \
	  named=$$now; \
	done
	test -f $(HOLD_RESULTS)/6_1_fill.odb -a -f $(HOLD_RESULTS)/6_1_fill.sdc
	$(BACKEND) FLOW_VARIANT=hold do-6_report
	$(BACKEND) FLOW_VARIANT=hold do-gds

# MACRO CLOCK ECO
# Vt swaps alone, planned on the hold ECO's design and its own extraction
# (flow/eco_macro_clock.tcl) and made on the routed database, which keeps every wire
# (flow/eco_vt_apply.tcl): the LVT flavour for each macro clock buffer whose macro clock pin runs
# more than 40 ps ahead of the registers that write and read its macro, as the clock plan has
# it, and the resizer's Vt swaps where setup then misses. The result is the fill stage of the
# variant macro, whose final report and GDS the flow then makes.
MACRO_RESULTS = $(BACKEND_WORK)/results/asap7/bohinj_lfs/macro

$(HOLD_RESULTS)/6_final.odb: $(HOLD_RESULTS)/6_final.gds

$(BACKEND_STAMPS)/eco_extract_hold.sha1: $(HOLD_RESULTS)/6_final.odb flow/eco_extract.tcl backend-always
	$(content_stamp)

$(ECO_RESULTS)/hold_routed.spef: $(BACKEND_STAMPS)/eco_extract_hold.sha1
	mkdir -p $(@D)
	ODB=$(HOLD_RESULTS)/6_final.odb OUT=$@.tmp $(ECO_SESSION) flow/eco_extract.tcl > $(@D)/extract_hold.log 2>&1 || \
	  { tail -5 $(@D)/extract_hold.log; exit 1; }
	mv $@.tmp $@

$(BACKEND_STAMPS)/eco_macro.sha1: $(HOLD_RESULTS)/6_final.odb $(ECO_RESULTS)/hold_routed.spef $(BACKEND_CONFIG) \
  flow/eco_macro_clock.tcl flow/post_cts.tcl flow/eco_timing.tcl flow/shift_hold_repair.tcl flow/route_layers.tcl \
  flow/eco_vt_apply.tcl flow/final_report.tcl flow/final_timing.tcl constraints/func.sdc backend-always
	$(content_stamp)

eco-macro: $(MACRO_RESULTS)/6_final.gds
$(MACRO_RESULTS)/6_final.gds: $(BACKEND_STAMPS)/eco_macro.sha1
	$(call swap_stage_start,$(MACRO_RESULTS))
	$(BACKEND) run RUN_SCRIPT=$(abspath flow/eco_macro_clock.tcl) RUN_LOG_NAME_STEM=6_eco_macro_clock \
	  ECO_INPUT=../hold/6_final.odb ECO_INPUT_SDC=../hold/6_1_fill.sdc ECO_SPEF=$(ECO_RESULTS)/hold_routed.spef \
	  ECO_MACRO_SWAPS=$(MACRO_RESULTS)/swaps.txt.tmp
	$(call swap_stage_finish,$(MACRO_RESULTS),$(HOLD_RESULTS)/6_final.odb,$(HOLD_RESULTS)/6_1_fill.sdc,macro)

$(MACRO_RESULTS)/6_final.odb: $(MACRO_RESULTS)/6_final.gds

# SIGN-OFF
# The full run rebuilds what changed down to the GDS, builds the hand-off views (a make of its
# own, which finds the database once it exists), then runs the sign-off command, whose rebuilt
# check holds the committed views to these, and the project's own checks. Each runs even when
# one before it fails, and any failure fails the target.
# The design judged by default is the macro variant: the routed design after the Vt swap stage
# and the skew ECO, which keep every wire (third full pass: setup -183.3 to -56.2 ps), the hold
# ECO, which routes its changed nets again, and the macro clock ECO, which keeps every wire.
# SIGNOFF_VARIANT=hold judges the design before the macro clock ECO, SIGNOFF_VARIANT=skew the
# design before the hold ECO, SIGNOFF_VARIANT=vt the design before the skew ECO,
# SIGNOFF_VARIANT=base the routed design before all four, and SIGNOFF_VARIANT=eco the design
# after the clock and repair ECO stages, which do not yet improve on it: their full reroute
# redraws the clock trunks.
SIGNOFF_VARIANT ?= macro
SIGNOFF_OUT := $(BUILD)/signoff/full
FINAL_RESULTS = $(BACKEND_WORK)/results/asap7/bohinj_lfs/$(SIGNOFF_VARIANT)
SIGNOFF_STAGE := $(or $(word 2,$(subst :, ,$(filter $(SIGNOFF_VARIANT):%,eco:eco vt:eco-vt hold:eco-hold skew:eco-skew macro:eco-macro))),final)

signoff: $(SIGNOFF_STAGE) power-sources
	status=0; \
	$(MAKE) --no-print-directory views SIGNOFF_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	signoff run signoff/bohinj_lfs.toml -D variant=$(SIGNOFF_VARIANT) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	if grep -q '^own-checks:' mk/own_checks.mk; then \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	else \
	  echo "signoff: the project's own checks have no make target own-checks, so they did not run"; status=1; \
	fi; \
	exit $$status
