# ROUTED DESIGN
# The routed design after the clock balance stage (ECO_INPUT, relative to the base variant's
# results), with its constraints as the flow last wrote them (built tree, scan_en free) and
# its extraction (ECO_SPEF, OpenRCX with the platform's rules and cut resistances, which
# matched the sign-off extraction net for net on the second full pass), read for each corner.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_design $::env(ECO_INPUT) [file rootname $::env(ECO_INPUT)].sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# CELLS BEFORE
set before [eco_snapshot]

# REPAIR
# Setup first, then hold with the same margins as the flow. The fillers leave room for the
# new buffers.
# The global router's database callbacks follow every resize, and crash (SIGSEGV in
# addDirtyNet) unless its incremental mode is open.
remove_fillers
eco_global_route_start
set_dont_use $::env(DONT_USE_CELLS)
# Setup is repaired by sizing, Vt and pin swaps only. Buffering and gate cloning rebuild a
# net from its global route, and a routed design loaded from its database has none to give
# (RSZ-0074 stopped the stage); buffer removal crashed its slack estimate (SIGSEGV in
# stitchTrees) with the extracted parasitics. On the second full pass this repair alone took
# setup from -84 to +0.03 ps (111 cells) in a trial.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning
# Hold buffers may take at most a tenth of the cell area. A hold buffer is smaller than the
# average cell, so repair stops (RSZ-0060) once its buffers reach a tenth of the instances;
# what it placed by then stays, and the stage goes on with the misses left. On the second
# pass's unbalanced tree the repair managed some 7 endpoints a second, so it is also held to
# 4,000 iterations (about ten minutes).
proc repair_hold {} {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
      -max_buffer_percent 10 -max_iterations 4000} message]} {
    utl::warn FLW 942 "ECO: hold repair stopped: $message"
  }
}
repair_hold

# SHIFT MODE
# Hold in shift is not repaired here: reading the shift SDC on top of the func one crashed the
# timer after the global-route stage's repair (ORD-2018, a reference pin of an input delay that
# is no pin), and the same read follows a repair here.
report_worst_slack -max
report_worst_slack -min

# LEGALISATION
eco_legalise $before
global_route -end_incremental -allow_congestion

# ROUTING AND FILL
eco_route_all eco_route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# The result stands as the fill stage of the eco variant, whose final report and GDS the
# flow then makes.
set eco_results [file join [file dirname $::env(RESULTS_DIR)] eco]
file mkdir $eco_results
write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
