# SCAN CHAINS
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8

# CLOCK TREE
# The hook builds the trunk and hands the tree builder the nets below it. Timing repair runs
# in the post-CTS hook, once the SDC has been read again against the built tree, so the
# flow's own repair there is skipped.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export BACKEND_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# TIMING REPAIR
# Hold is repaired 10 ps past zero at the fast corner, for the few ps by which the flow's
# parasitics and sign-off's extraction differ.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# SHIFT MODE
# The post-CTS hook repairs hold in the shift mode too, with this SDC read on top of the func one.
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc

# DESIGN RULES
# Repair keeps slews 20% inside the Liberty limit, since routing adds to the estimate: the first
# full pass, repaired to the limit on global-route parasitics, came out with 123 pins over it.
export SLEW_MARGIN = 20
