# Threshold voltage recovery

# Time the routed wires, so that each swap is judged on the slack that the
# block will have
set parasitics $::env(RESULTS_DIR)/5_2_route_recovery.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $parasitics
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Return the worst setup slack through the outputs of a cell, in ps
proc output_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Return the worst slew on the nets that a cell drives, in ps
proc output_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net] {
        set slew [get_property $load slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

# Return 1 for a cell that drives a clock
proc drives_clock {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Swap each low-threshold cell off the clock network to the regular threshold
# of the same footprint, and take the swap back where setup slack through the
# cell falls under the margin or the weaker drive lets a slew near its limit. Clock cells stay, because the trees' landing and
# the crossings rest on their delays, and so do the cells that the flow keeps
# as they are.
set margin $::env(POWER_RECOVERY_SLACK)
set slew_limit $::env(POWER_RECOVERY_SLEW)
set fixed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set fixed [$inst getName] 1
  }
}
set swapped [dict create]
set kept 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $cell -> base threshold]} {
    continue
  }
  if {[drives_clock $inst] || [dict exists $fixed [get_full_name $inst]]} {
    continue
  }
  set slack [output_slack $inst]
  if {$slack eq "" || $slack < 2 * $margin} {
    incr kept
    continue
  }
  set done 0
  foreach target [list ${base}_ASAP7_75t_R ${base}_ASAP7_75t_L] {
    if {$target eq $cell} {
      break
    }
    set library_cell [lindex [get_lib_cells -quiet */$target] 0]
    if {$library_cell eq ""} {
      continue
    }
    replace_cell $inst $library_cell
    set slack [output_slack $inst]
    if {$slack ne "" && $slack >= $margin && [output_slew $inst] <= $slew_limit} {
      dict incr swapped "$threshold to [string range $target end end]"
      set done 1
      break
    }
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
  }
  if {!$done} {
    incr kept
  }
}
dict for {kind count} $swapped {
  puts "Power recovery: $count cells from $kind"
}
puts "Power recovery: $kept low-threshold cells kept for their slack"
report_worst_slack -max
report_worst_slack -min
