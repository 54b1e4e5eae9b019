# Global route capacity

# Keep a quarter of the tracks on M2 and M3 for the ways into cell pins, and
# less on the layers above, which the macros leave free and few pins use
set_global_routing_layer_adjustment M2-M3 $::env(ROUTE_LOWER_ADJUSTMENT)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_UPPER_ADJUSTMENT)

# Give the repair after global route the hold options of the tree step's
# repair, so that it pads no end that already meets the hold margin
if {[info exists ::env(GLOBAL_ROUTE_HOLD_OPTIONS)] && $::env(GLOBAL_ROUTE_HOLD_OPTIONS)} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_TOOL_ARGS)
  }
}
