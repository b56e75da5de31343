# Detailed routing in two stages (flow/flow.mk, route_a and route). route_a runs the flow's router for
# this many passes after its first, as DETAILED_ROUTE_END_ITERATION: passes 0 and 1 rip up and route
# every net, and leave a few thousand markers, which route then repairs net by net.
VSDB_ROUTE_A_PASSES := 1
