# HOLD REPAIR IN THE SHIFT MODE
# Sourced by a stage whose session holds the func constraints (constraints/func.sdc). The
# shift constraints cannot be read on top of them: the func SDC gives every port a delay with
# a reference pin, which OpenSTA can neither replace nor unset, and reading constraints/shift.sdc
# there stops at its first port delay. So the shift clock network is set up inside the func
# session, hold is repaired on the paths between registers, and the func mode is restored:
# - scan_clk is created as in constraints/shift.sdc (10 ns, hold uncertainty 10 ps) and held
#   asynchronous to clk and ring_clk, whose port budgets stay in the session but reach no
#   register once test_mode selects scan_clk at both clock muxes;
# - test_mode is held at 1 and scan_en is left free. With scan_en held at 1 the timer passes no
#   rising edge through a clock gate (SE at 1), and 7,792 registers behind the gates would be
#   untimed; free, both the scan input and the data input of every scan flop are timed;
# - hold is repaired at every loaded corner with the stage's hold margin;
# - the func mode comes back: scan_clk is deleted, with its clock group, and test_mode is held
#   at 0 again. The stage checks that the constraints it writes afterwards are those it read.
# The port paths of the shift mode (scan_in to the first flop of a chain, the last flop to
# scan_out) are not repaired here, since their budgets come from constraints/shift.sdc.
# shift_clock_setup sets up the shift clock network in the func session, under a clock group of
# the given name; the hold ECO (flow/eco_hold.tcl) uses it too.
proc shift_clock_setup {group} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 30 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  set_clock_groups -name $group -asynchronous -group [get_clocks scan_clk] \
    -group [get_clocks {clk ring_clk}]
  set_case_analysis 1 [get_ports test_mode]
}

proc shift_hold_repair {max_buffer_percent} {
  utl::report "Shift hold repair: scan_clk on both clock muxes, scan_en free"
  shift_clock_setup shift_repair
  unset_case_analysis [get_ports scan_en]
  set registers [llength [get_pins -of_objects [all_registers -clock scan_clk -edge_triggered] -filter "direction==input"]]
  utl::report "Shift hold repair: $registers register input pins clocked by scan_clk"
  report_worst_slack -min
  report_tns -min
  if {[catch {repair_timing_helper -hold -max_buffer_percent $max_buffer_percent} message]} {
    utl::warn FLW 991 "Shift hold repair stopped: $message"
  }
  utl::report "Shift hold repair, after:"
  report_worst_slack -min
  report_tns -min
  unset_clock_groups -asynchronous -name shift_repair
  delete_clock [get_clocks scan_clk]
  set_case_analysis 0 [get_ports test_mode]
}
