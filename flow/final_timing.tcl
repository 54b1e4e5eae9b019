# Timing of the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# Return the worst slack, the total of the negative slacks and their count of
# one kind at one corner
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

# Report setup and hold at each corner, with the extracted parasitics
set summary [open $::env(REPORTS_DIR)/6_timing.txt w]
foreach corner $::env(CORNERS) {
  foreach kind {max min} name {setup hold} {
    lassign [slacks $kind $corner] worst total count
    puts $summary [format "%s %s: worst %.1f ps, total %.1f ps, %d endpoints" $name $corner $worst $total $count]
  }
}
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_timing.txt]
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/6_worst_setup.rpt
report_checks -path_delay min -scenes [lindex $::env(CORNERS) end] -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/6_worst_hold.rpt
