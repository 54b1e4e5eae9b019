# Global route capacity

# Keep a quarter of the tracks on M2 and M3 for the ways into cell pins, and
# less on the layers above, which the macros leave free and few pins use
set_global_routing_layer_adjustment M2-M3 $::env(ROUTE_LOWER_ADJUSTMENT)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_UPPER_ADJUSTMENT)
