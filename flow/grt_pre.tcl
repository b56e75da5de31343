# layer adjustments
# The platform's 0.25 on every layer left M2 and M3 at 46 and 51% of their tracks and M7 at 9%,
# and the router's first pass put most of its markers on M2 and M3. Heavier adjustments below
# M4 and lighter ones above move wires up. They are set here and not at the floorplan because
# the placer's routability mode reads them too.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
