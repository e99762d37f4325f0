# TIMING AT GLOBAL ROUTING
# The func figures after the flow's repair, on global-route parasitics. Hold in both modes is
# repaired in the ECO stage on the extracted parasitics. Reading the shift SDC on top of the
# func one here stopped the stage in the second full pass: the timer crashed (ORD-2018, a
# reference pin of an input delay that is no pin) in its first update after the read.
estimate_parasitics -global_routing
utl::report "Func mode at global routing:"
report_worst_slack -max
report_worst_slack -min
report_tns
