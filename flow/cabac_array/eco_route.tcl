# The same layer adjustments as the route stage (route.tcl), for the global
# route that the routed repair runs again.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.0
