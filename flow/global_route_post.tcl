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
# Setup and hold in the func mode (flow/global_route_repair.tcl).
source $::env(FLOW_DIR)/global_route_repair.tcl
utl::report "Func mode at global routing, after the balance and repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
check_placement -verbose

