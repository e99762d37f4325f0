# SHIFT MODE HOLD
# In shift, scan_clk reaches every flop through both trees, and the steps between them are
# in no func path group, so the flow's repair above never sees them. Hold is repaired once
# more on the global-route parasitics with the shift SDC read on top of the func one.
# scan_en stays free, since a clock gate whose SE is held at 1 passes no edge in the timer
# and its registers would go untimed. The func constraints are then restored (the scan
# clock deleted with its port delays, the resets' case values lifted), and setup in func is
# repaired again.
read_sdc $::env(SHIFT_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::report "Shift mode before hold repair:"
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::report "Shift mode after hold repair:"
report_worst_slack -min
report_worst_slack -max

delete_clock [get_clocks scan_clk]
read_sdc $::env(BACKEND_SDC_FILE)
unset_case_analysis [get_ports {scan_en rst_n ring_rst_n}]
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet scan_clk]]} {
  utl::error FLW 951 "Shift mode: scan_clk is still defined after the func constraints were restored"
}
estimate_parasitics -global_routing
utl::report "Func mode after the shift hold repair:"
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
