# SUPPLIES
# Port buffers and repair cells join the supply nets here, since the flow connects them
# only in its final report.
global_connect
