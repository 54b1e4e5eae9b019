# Ring hold promise

source $::env(FLOW_DIR)/corner_timing.tcl

# Time the hold check of every ring output against the corner's promise, which
# the constraints set as the minimum output delay
set outputs [get_ports -filter "direction == output" ring_out_*]
set ends [find_timing_paths -path_delay min -to $outputs -group_path_count [llength $outputs] \
  -endpoint_path_count 1]
set worst ""
set failing 0
foreach end $ends {
  set slack [get_property $end slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_port [get_full_name [get_property $end endpoint]]
  }
  if {$slack < 0} {
    incr failing
  }
}
set corner_name [string toupper $corner]
if {[llength $ends] != [llength $outputs] || [llength $outputs] != 400} {
  puts "FAIL  ring hold promise at $corner_name: [llength $ends] of [llength $outputs] outputs timed"
  exit 1
}
set verdict [expr {$failing == 0 ? "PASS" : "FAIL"}]
puts [format "%s  ring hold promise at %s: %d outputs, %d failing, worst %+.1f ps at %s" \
  $verdict $corner_name [llength $ends] $failing $worst $worst_port]

# Give the worst hold slack of the ring inputs, and the lateness of a
# downstream copy's clock pin that the two checks together allow: the hold
# uncertainty and both slacks
set inputs [get_ports -filter "direction == input" ring_in_*]
set input_worst ""
foreach end [find_timing_paths -path_delay min -from $inputs -group_path_count [llength $inputs] \
    -endpoint_path_count 1] {
  set slack [get_property $end slack]
  if {$input_worst eq "" || $slack < $input_worst} {
    set input_worst $slack
  }
}
if {$input_worst eq ""} {
  puts "FAIL  ring inputs at $corner_name: no hold path timed"
  exit 1
}
set allowance [expr {10.0 + $worst + $input_worst}]
puts [format "Ring inputs at %s: worst hold slack %+.1f ps; a downstream copy's clock may be %.1f ps later" \
  $corner_name $input_worst $allowance]

# Hold that lateness to the figure that the integration notes publish for
# the corner, where the level names one
set floors [expr {[info exists ::env(RING_ALLOWANCE_FLOORS)] ? $::env(RING_ALLOWANCE_FLOORS) : ""}]
foreach entry $floors {
  lassign [split $entry :] floor_corner floor
  if {$floor_corner eq $corner_name} {
    set kept [expr {round($allowance * 10) >= round($floor * 10)}]
    puts [format "%s  clock lateness allowed between two stops at %s: %.1f ps, published %.1f ps" \
      [expr {$kept ? "PASS" : "FAIL"}] $corner_name $allowance $floor]
    if {!$kept} {
      incr failing
    }
  }
}
exit [expr {$failing == 0 ? 0 : 1}]
