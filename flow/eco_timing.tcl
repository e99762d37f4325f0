# TIMING ON THE ROUTED EXTRACTION
# Sourced by the ECO stages that repair the routed design (flow/eco_vt_plan.tcl, flow/eco_hold.tcl).
# eco_timing_on_extraction reads the extraction ECO_SPEF (OpenRCX with the platform's rules and cut
# resistances, flow/eco_extract.tcl) for each loaded corner, reads the SDC again on it, so that the
# port budgets follow the routed tree's mean arrival as sign-off's do, leaves scan_en free, as in the
# flow's repairs, and reports the slack before the stage's changes under the stage's name.
proc eco_timing_on_extraction {stage} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  read_sdc $::env(BACKEND_SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  utl::report "$stage, before:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
