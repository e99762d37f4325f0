# LAYERS
# Signals route on M2 to M7 and M8 and M9 carry only the supply grid. The clock tree's
# branches (the nets between its buffers) route on M6 and M7, whose wires have about 12
# ohm/um against 19 to 20 on M4 and M5: at global routing that took 84 ps off the farthest
# register (runs/clock_tree.rst). The router keeps the clock range for those nets only, and
# the nets from the last buffers and clock gates to the registers take the signal layers.
set_routing_layers -signal M2-M7 -clock M6-M7
