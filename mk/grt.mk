# GLOBAL ROUTING
# The flow's own repair at global routing is skipped: the stage's hook first balances the clock
# tree again on the stage's routes, and then repairs design rules, setup and hold against the
# balanced tree (flow/global_route_post.tcl).
GRT_SETTINGS := SKIP_INCREMENTAL_REPAIR=1
