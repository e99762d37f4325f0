# ROUTING CAPACITY
# The platform takes a quarter of every routing layer's tracks off the global router's capacity
# (its fastroute.tcl, read at the floorplan), room for pin access and vias. Over the sixteen store
# macros, whose obstructions cover M1 to M4, M6 is the only horizontal layer left, and there it
# has no cell pin to reach; with a quarter off, the east-west nets across the store found it
# full and were routed around the macro rows. On the fourth pass's routing stage database a full
# global route had 450 nets of more than 20 um at over 2.5 times their pin span, all but a few
# horizontal across the store, 1,241 mm of wire and 50 rounds to remove overflow; with M6 at its
# full capacity it had 9 such nets, 1,043 mm and 5 rounds (runs/fifth_full_pass.rst). M6 keeps
# what the supply straps leave of it; the other layers keep the platform's quarter.
# The tree stage's own global route (flow/post_cts.tcl) keeps the platform's setting: the
# routing stage takes its delay buffers out and plans them again on its own routes.
set_global_routing_layer_adjustment M6 0.0
