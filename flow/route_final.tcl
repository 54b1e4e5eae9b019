# Global route after repair

# Repair slew and load once more, with a margin for the extracted wires. The
# hold repair places the kit's hold buffers, whose drive is weak, and one
# placed at the driver's end of a long wire to a macro pin left a slew of
# 310 ps at SS against the 200 ps limit. Nets repaired to the limit itself
# came out 0.03 ps over it once extracted.
estimate_parasitics -global_routing
repair_design -slew_margin 5 -cap_margin 5
detailed_placement

# Free the sites beside the spare cells for the fill cells, now that no later
# step places a cell. A row with an empty site breaks its n-well, which then
# reaches no tap.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box dx] == [$site getWidth] && [$box dy] == [$site getHeight]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Route every net again: the repairs put their cells on incremental routes,
# which left an overflow where a whole route has none
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $report
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -congestion_report_file $report
estimate_parasitics -global_routing

# Leave an empty report where the route has no overflow, since the router
# writes none then, so that the checks find one
if {![file exists $report]} {
  close [open $report w]
}
