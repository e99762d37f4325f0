# TIMING BY CORNER
# The stock report reads the extracted parasitics once for both corners, which leaves the
# fast corner's hold a few ps off. Each corner reads them again here.
set spef $::env(RESULTS_DIR)/6_final.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
set report [open $::env(REPORTS_DIR)/6_timing_by_corner.rpt w]
foreach corner {slow fast} {
  puts $report [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $report
