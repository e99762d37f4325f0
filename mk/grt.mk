# GLOBAL ROUTING
# Hold is not repaired at global routing: the negative margin, which ORFS documents for
# skipping hold repair, leaves it to the ECO stage on the extracted parasitics. On global-route
# parasitics each buffer reroutes its nets, and the second full pass's func hold repair there
# (4,975 endpoints, -138 ps) had reached a third of its way after 100 minutes.
GRT_HOLD_SLACK_MARGIN := -1000
