# Checks of the global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Return the worst slack and the total of the negative slacks of one kind at
# one corner
proc slacks {kind corner} {
  set ends [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  set worst [lindex [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack] 0]
  return [list [get_property $worst slack] $total [llength $ends]]
}

# Count the overflow that the last global route left on its layers
set report $::env(REPORTS_DIR)/congestion_final.rpt
if {![file exists $report]} {
  utl::error FLW 981 "The congestion report $report is missing"
}
set stream [open $report]
set overflow 0
set edges 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
    incr overflow $tracks
    incr edges
  }
}
close $stream

# Report timing at each corner
set summary [open $::env(REPORTS_DIR)/5_1_route_gate.txt w]
set setup_corner [lindex $::env(CORNERS) 0]
lassign [slacks max $setup_corner] setup_wns setup_tns setup_count
puts $summary [format "setup %s: worst %.1f ps, total %.1f ps, %d endpoints" $setup_corner $setup_wns $setup_tns $setup_count]
foreach corner $::env(CORNERS) {
  lassign [slacks min $corner] hold_wns hold_tns hold_count
  puts $summary [format "hold %s: worst %.1f ps, total %.1f ps, %d endpoints" $corner $hold_wns $hold_tns $hold_count]
}
puts $summary "overflow: $overflow tracks on $edges gcell edges"
close $summary
puts [exec cat $::env(REPORTS_DIR)/5_1_route_gate.txt]

# Stop before detailed routing on an overflow or on setup far from met
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  utl::error FLW 982 "Global route overflow of $overflow tracks, over the limit of $::env(ROUTE_OVERFLOW_LIMIT)"
}
if {$setup_wns < -$::env(ROUTE_SETUP_LIMIT)} {
  utl::error FLW 983 [format "Setup misses by %.1f ps at global route, over the limit of %s ps" \
    [expr {-$setup_wns}] $::env(ROUTE_SETUP_LIMIT)]
}
puts "Global route: ready for detailed routing"
