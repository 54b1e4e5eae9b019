# Failing endpoints of a routed block

source $::env(FLOW_DIR)/corner_timing.tcl
set output $::env(CLASS_PATHS)

# Write every endpoint whose slack is under the margin, with its worst path
set margin [expr {[info exists ::env(CLASS_MARGIN)] ? $::env(CLASS_MARGIN) : 0}]
set stream [open $output w]
puts $stream [join {check slack endpoint startpoint launch capture} \t]
set checks [expr {[info exists ::env(CLASS_CHECKS)] ? $::env(CLASS_CHECKS) : "setup hold"}]
foreach kind {max min} check {setup hold} {
  if {$check ni $checks} {
    continue
  }
  set ends [find_timing_paths -path_delay $kind -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach end $ends {
    set start [get_property $end startpoint]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts $stream [join [list $check [format %.1f [get_property $end slack]] \
      [get_full_name [get_property $end endpoint]] [get_full_name $start] \
      [expr {$launch in {"" NULL} ? "none" : [get_name $launch]}] \
      [expr {$capture in {"" NULL} ? "none" : [get_name $capture]}]] \t]
  }
  puts "Path classes: $check at $corner, [llength $ends] endpoints under $margin ps"
}
close $stream
