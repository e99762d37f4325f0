# TIMING AT GLOBAL ROUTING
# The func figures on this stage's routes, before the clock balance below. The flow's own
# repair at this stage is skipped (mk/grt.mk), since the balance moves the clock under every
# path.
estimate_parasitics -global_routing
utl::report "Func mode at global routing, before the balance:"
report_worst_slack -max
report_worst_slack -min
report_tns

# CLOCK BALANCE
# The delay buffers of the tree are planned again on this stage's routes, which the detailed
# router follows (flow/clock_balance_grt.tcl).
source $::env(FLOW_DIR)/clock_balance_grt.tcl

# REPAIR AFTER THE BALANCE
# Design rules, setup, and hold in the func mode (at the fast corner, by the config's
# HOLD_SLACK_MARGIN past zero), with no more than 10% of buffers, the requirements' bound on
# hold buffer area. Each change is routed incrementally. Hold in the shift mode is not
# repaired here: reading the shift SDC on top of the func one stopped this stage in the second
# full pass (ORD-2018).
# As in the flow's own stage, the resizer routes its changes itself, and only the placement
# that follows each repair is wrapped in an incremental route: a repair inside one stopped a
# trial on the second pass's design with GRT-0228 (an edge usage of 65535).
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
utl::report "Func mode at global routing, after the balance and repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
check_placement -verbose

