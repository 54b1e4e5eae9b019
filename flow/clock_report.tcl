# Clock tree report of the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_util.tcl

# Check the inputs
set inputs [dict create database $::env(RESULTS_DIR)/$::env(CLOCK_REPORT_DB) \
  constraints $::env(RESULTS_DIR)/$::env(CLOCK_REPORT_SDC) parasitics $::env(RESULTS_DIR)/$::env(CLOCK_REPORT_SPEF)]
dict for {kind path} $inputs {
  if {![file isfile $path]} {
    utl::error FLW 991 "Clock report: the $kind file $path is missing"
  }
}
puts "Clock report: reading [dict values $inputs]"

# Load the routed block and its extracted parasitics at each corner
load_design $::env(CLOCK_REPORT_DB) $::env(CLOCK_REPORT_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [dict get $inputs parasitics]
}
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]

# Find each clock's sinks below its gate, and check that a tree drives them
set gates [clock_gates]
set sinks [dict create]
set faults {}
dict for {clock gate} $gates {
  set net [gate_output_net $gate]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_tree_cell [$iterm getInst]]} {
      incr direct
    }
  }
  set found [tree_sinks $net cells]
  if {$cells == 0 || $direct > 0} {
    lappend faults "$clock has no clock tree: $direct of [llength $found] sinks hang on the output of [$gate getName]"
  }
  dict set sinks $clock $found
}
if {[llength $faults] > 0} {
  utl::error FLW 992 "Clock report: [join $faults {; }]"
}

# Measure the arrival at every sink
set arrival [dict create]
set lines {}
set verdicts {}
set targets [dict create {*}[string map {: " "} $::env(CLOCK_INSERTION_TARGETS)]]
lappend lines "Clock arrivals at the $corner corner, midway between early and late, in ps" ""
lappend lines [format "%-10s %7s %9s %9s %9s %9s %9s %9s %9s" clock sinks macros mean least greatest skew target window]
dict for {clock iterms} $sinks {
  set values {}
  set macros 0
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    set time [clock_arrival $pin $clock $corner]
    if {$time eq ""} {
      lappend faults "$clock does not reach [get_full_name $pin]"
      continue
    }
    dict set arrival [get_full_name $pin] $time
    lappend values $time
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      incr macros
    }
  }
  set mean [mean $values]
  set least [tcl::mathfunc::min {*}$values]
  set greatest [tcl::mathfunc::max {*}$values]
  set skew [expr {$greatest - $least}]
  set target [dict get $targets $clock]
  set floor [expr {$::env(CLOCK_INSERTION_FLOOR) * $target}]
  lappend lines [format "%-10s %7d %9d %9.1f %9.1f %9.1f %9.1f %9.1f %4.1f-%.1f" $clock [llength $values] $macros \
    $mean $least $greatest $skew $target $floor $target]
  lappend verdicts [list [expr {$mean >= $floor && $mean <= $target}] \
    [format "%s mean insertion delay %.1f ps, window %.1f to %.1f ps" $clock $mean $floor $target]]
  lappend verdicts [list [expr {$skew <= $::env(CLOCK_SKEW_LIMIT)}] \
    [format "%s skew %.1f ps, limit %s ps" $clock $skew $::env(CLOCK_SKEW_LIMIT)]]
}

# Pair every register that captures from another clock with the registers
# that launch into it, and keep the largest arrival difference of each
set rows {}
set clocks [dict keys $gates]
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} {
      continue
    }
    set worst ""
    set count 0
    foreach pin [crossing_endpoints $from $to] {
      set capture_pin ""
      foreach clock_pin [get_pins -of_objects [get_property $pin instance] -filter "is_clock == 1"] {
        if {$to in [lmap item [get_property $clock_pin clocks] {get_name $item}]} {
          set capture_pin [get_full_name $clock_pin]
        }
      }
      if {![dict exists $arrival $capture_pin]} {
        continue
      }
      set capture [dict get $arrival $capture_pin]
      set largest ""
      foreach start [launch_pins $pin $from] {
        set launch_pin [get_full_name $start]
        if {![dict exists $arrival $launch_pin]} {
          continue
        }
        set difference [expr {$capture - [dict get $arrival $launch_pin]}]
        if {$largest eq "" || abs($difference) > abs([lindex $largest 2])} {
          set largest [list $launch_pin [dict get $arrival $launch_pin] $difference]
        }
      }
      if {$largest eq ""} {
        continue
      }
      lassign $largest launch_pin launch difference
      set row [list $from $to $launch_pin $capture_pin $launch $capture $difference]
      dict set rows "$launch_pin $capture_pin" $row
      incr count
      if {$worst eq "" || abs($difference) > abs([lindex $worst 6])} {
        set worst $row
      }
    }
    if {$worst eq ""} {
      lappend verdicts [list 1 "$from to $to: no paths"]
      continue
    }
    lappend verdicts [list [expr {abs([lindex $worst 6]) <= $::env(CLOCK_CROSSING_LIMIT)}] \
      [format "%s to %s: %d capture pins, largest launch to capture difference %.1f ps (%s to %s), limit %s ps" \
        $from $to $count [lindex $worst 6] [lindex $worst 2] [lindex $worst 3] $::env(CLOCK_CROSSING_LIMIT)]]
  }
}

# Write the report: the verdicts, the clocks and the crossing table
set report $::env(REPORTS_DIR)/$::env(CLOCK_REPORT_FILE)
set stream [open $report w]
set failed 0
foreach verdict $verdicts {
  lassign $verdict passed text
  puts $stream "[expr {$passed ? "PASS" : "FAIL"}]  $text"
  incr failed [expr {!$passed}]
}
foreach fault $faults {
  puts $stream "FAIL  $fault"
  incr failed
}
puts $stream ""
puts $stream [join $lines "\n"]
puts $stream ""
puts $stream "Crossings: the largest arrival difference at each capture pin, capture minus launch, in ps"
puts $stream ""
puts $stream [format "%-9s %-9s %9s %9s %9s  %-s" launch capture "at launch" "at capture" difference "launch pin -> capture pin"]
foreach row [lsort -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 6]) < abs([lindex $b 6]) ? -1 : abs([lindex $a 6]) > abs([lindex $b 6])}}}} [dict values $rows]] {
  lassign $row from to launch_pin capture_pin launch capture difference
  puts $stream [format "%-9s %-9s %9.1f %9.1f %9.1f  %s -> %s" $from $to $launch $capture $difference $launch_pin $capture_pin]
}
close $stream
puts [exec head -n [expr {[llength $verdicts] + [llength $faults] + [llength $lines] + 2}] $report]
puts "Clock report written to $report"
if {$failed > 0} {
  utl::error FLW 993 "Clock report: $failed of the clock targets failed"
}
