# ----------------------------------------------------------------------
# global_route.tcl: routing layer adjustments ahead of global route
# ----------------------------------------------------------------------

# The platform takes a quarter of every layer. M2 also carries the pin
# access of every cell and the M1-M2 rails, and its end-of-line rules
# held the detailed router for hours at that setting. Global route
# therefore leaves more of M2 and M3 free and moves wires up to M4-M7,
# which ran at 2% (M7) to 40% of their capacity.
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.45
set_global_routing_layer_adjustment M4    0.30
set_global_routing_layer_adjustment M5-M7 0.15
