# REPAIR AT GLOBAL ROUTING
# Setup, then hold in the func mode at the fast corner by the config's HOLD_SLACK_MARGIN past
# zero, with hold buffers kept under the requirements' bound of 10% of cell area, then design
# rules.
# Hold in the shift mode is repaired after the func hold, with the shift clock set up inside
# the func constraints (flow/shift_hold_repair.tcl): reading the shift SDC on top of the func
# one stopped this stage in the second full pass (ORD-2018).
#
# The repair reads the global-route parasitics of every net from SPEF, estimates the nets that
# it changes from placement, and routes all its changes once, at the end, inside one
# incremental route. Two other ways failed in trials on the second pass's design:
# - the resizer routing each change itself on global-route parasitics, as the flow's own
#   stage does: after the balance's incremental routes it stops at once with EST-0104
#   (inconsistent parasitics state), and on a design without them its hold repair took 4.5
#   minutes for 390 iterations (777 buffers) against 4,397 endpoints;
# - a repair inside an incremental route with global-route parasitics: GRT-0228 (an edge
#   usage of 65535) after 2 minutes.
# The tree stage's repair, on placement parasitics after incremental routes, runs this way.
# The SDC is read again first, so that the port budgets follow the mean clock arrival of the
# balanced tree, as the tree stage does after its balance; scan_en is left free, as there, so
# that repair sees the scan paths. On the tree stage's reference register the rail and tunnel
# input registers missed hold by up to 100 ps at the fast corner.
if {![info exists ::env(BACKEND_SDC_FILE)]} {
  utl::error FLW 972 "Repair: BACKEND_SDC_FILE is not set"
}
read_sdc $::env(BACKEND_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set repair_spef [file join $::env(RESULTS_DIR) 5_1_grt_repair.spef]
estimate_parasitics -global_routing -spef_file $repair_spef
estimate_parasitics -placement
foreach corner {slow fast} {
  set file [file rootname $repair_spef]_$corner.spef
  if {![file exists $file]} {
    utl::error FLW 971 "Repair: no global-route parasitics for the $corner corner ($file)"
  }
  read_spef -corner $corner $file
  file delete $file
}
utl::report "Repair at global routing, on the global-route parasitics:"
report_worst_slack -max
report_worst_slack -min
report_tns
global_route -start_incremental
set before [eco_snapshot]
repair_timing_helper -setup
# The resizer's buffer bound counts instances: 15% of them as BUFx2 is about 9% of the cell
# area. Reaching it stops the repair with RSZ-0060; the repair then ends there, with a warning,
# and the misses stay for the figures and the ECO stage.
if {[catch {repair_timing_helper -hold -max_buffer_percent 15} message]} {
  utl::warn FLW 973 "Repair: hold repair stopped: $message"
}
# Hold in the shift mode, on the same parasitics (flow/shift_hold_repair.tcl). The third full
# pass left it unrepaired: -59.1 ps at SS over 189 endpoints at sign-off, mostly store write
# slices behind the same skew as in func.
shift_hold_repair 3
# Design rules last, on the hold buffers' nets too: without this step the third full pass
# came out with 534 pins over the slew limit at SS (worst 858 ps), 114 of their 210 drivers
# small buffers, against 59 pins in the second pass, whose flow repaired design rules at this
# stage.
repair_design_helper
# Only new and resized cells are legalised, with a free site on each side; every other cell is
# held (eco_legalise, flow/eco_route.tcl). A plain legalisation here moved cells by 9.8 mm in
# all (up to 19.4 um) in the fourth pass, registers and tree cells among them, and the
# incremental route then drew their clock nets again: the latest register moved from 554 to
# 568 ps at SS over the second repair.
eco_legalise $before
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
