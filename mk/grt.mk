# GLOBAL ROUTING
# The flow's own repair at global routing is skipped: the stage's hook first balances the clock
# tree again on the stage's routes, and then repairs design rules, setup and hold against the
# balanced tree (flow/global_route_post.tcl).
# The hook's setup repair neither removes buffers nor swaps pins. It times the nets that it has
# not changed on their global-route parasitics, read from SPEF, and the nets that it changes on
# placement estimates. A removed buffer joins two nets, and a pin swap moves loads between
# nets, so either is likely to leave a net with a parasitic network that no longer fits its
# pins (this was reasoned, not traced net by net). On the fourth pass's tree stage database,
# with only new and resized cells legalised, the worst setup slack read +0.5 ps at the end of
# the second repair and -420.3 ps on the routes after it; with both moves skipped, -181.9 ps
# (both trials skipped or kept the two moves together; runs/fourth_full_pass.rst).
GRT_SETTINGS := SKIP_INCREMENTAL_REPAIR=1 SKIP_BUFFER_REMOVAL=1 SKIP_PIN_SWAP=1
