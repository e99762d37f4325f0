# SUPPLIES
# Port buffers and repair cells join the supply nets here, since the flow connects them
# only in its final report.
global_connect

# SETUP REPAIR
# The flow repairs setup only after the clock tree. Repairing here, with placement parasitics, lets the tree
# start from met setup, and the moved and resized cells are legalized again.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_wns
report_tns
