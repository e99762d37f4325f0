# LAYERS
source $::env(FLOW_DIR)/route_layers.tcl
source $::env(FLOW_DIR)/route_capacity.tcl
