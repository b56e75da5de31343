# Detailed routing in two stages (flow/flow.mk, route_a and route). route_a runs the flow's router for
# this many passes after its first, as DETAILED_ROUTE_END_ITERATION. Set past the router's last pass,
# route_a runs the router's whole schedule, which stops by itself when no marker is left; route then
# only fills. The second stage's own repair (flow/route_resume.tcl) costs a full pass of its own
# before its first marker-driven step (runs/route-04.rst), so it is kept for a route_a that ends
# with markers.
VSDB_ROUTE_A_PASSES := 64
