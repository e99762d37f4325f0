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
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(FLOW_DIR)/clock_balance_grt.tcl

# REPAIR AFTER THE BALANCE
# Setup and hold in the func mode, hold in the shift mode and design rules
# (flow/global_route_repair.tcl).
source $::env(FLOW_DIR)/shift_hold_repair.tcl
source $::env(FLOW_DIR)/global_route_repair.tcl
utl::report "Func mode at global routing, after the balance and repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

# BALANCE AGAIN AFTER THE REPAIR
# The third full pass balanced the core registers to 67 ps at SS and 78 ps at FF here, and
# came out at 169 and 132 ps once routed: the hold buffers (7,903) and the incremental route
# that placed them moved cells of the tree and drew its nets again, and that state was not
# measured. The tree is measured again on the repaired design's routes, and up to three more
# rounds, against the same targets, change only the branches that moved by more than half a
# delay buffer. The repair then runs once more for what those rounds moved.
utl::report "Clock balance after the repair, before: core [cb_spread $::cb_core_root]"
utl::report "Clock balance after the repair, before: ring [cb_spread $::cb_ring_root]"
cb_rounds 1 4 "after the repair"
source $::env(FLOW_DIR)/global_route_repair.tcl
utl::report "Func mode at global routing, after the second repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

# CLOSING ROUNDS
# A repair times the nets that it changes on placement estimates and routes them once, at its
# end, and those routes read worse: in the fourth pass the second repair ended at +0.5 ps on
# its own figures, and its routes read -181.9 ps, with the worst slew misses on nets that the
# incremental route had drawn at up to four times their span. No check ran after that route.
# Here setup and slew are read on the routes just drawn, and while either misses, the repair
# runs again on them, up to two more times, and stops after a round that gains less than 5 ps
# of setup and takes out no slew miss.
proc grt_closing_figures {} {
  return [list [sta::worst_slack -max] [sta::max_slew_violation_count] [sta::worst_slack -min]]
}
proc grt_closing_report {tag figures} {
  lassign $figures setup slews hold
  utl::report [format "Closing at global routing, %s: setup %.2f ps, hold %.2f ps, %d slew misses" \
    $tag $setup $hold $slews]
}
set closing [grt_closing_figures]
grt_closing_report "before" $closing
for {set round 1} {$round <= 2} {incr round} {
  lassign $closing setup slews
  if {$setup >= 0 && $slews == 0} break
  source $::env(FLOW_DIR)/global_route_repair.tcl
  set now [grt_closing_figures]
  grt_closing_report "round $round" $now
  set gained [expr {[lindex $now 0] - $setup >= 5.0 || [lindex $now 1] < $slews}]
  set closing $now
  if {!$gained} break
}
report_worst_slack -max
report_worst_slack -min
report_tns
utl::report "Clock balance after the second repair: core [cb_spread $::cb_core_root]"
utl::report "Clock balance after the second repair: ring [cb_spread $::cb_ring_root]"
check_placement -verbose

