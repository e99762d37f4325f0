# LAYERS
source $::env(FLOW_DIR)/route_layers.tcl
