# LAYERS
# Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only the supply grid.
set_routing_layers -signal M2-M7 -clock M4-M7
