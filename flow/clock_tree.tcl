# Clock tree landing and timing repair

source $::env(FLOW_DIR)/clock_util.tcl

set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
set tolerance $::env(CLOCK_TARGET_TOLERANCE)
estimate_parasitics -placement

# Return the output net of an instance
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Return the count, mean, least and greatest arrival at the sinks of a tree,
# or at every so many of them
proc tree_arrivals {buffer clock corner {stride 1}} {
  set arrivals {}
  set index 0
  foreach iterm [tree_sinks [output_net [[ord::get_db_block] findInst $buffer]]] {
    if {[incr index] % $stride != 0} {
      continue
    }
    set arrival [clock_arrival [sta_pin $iterm] $clock $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [list [llength $arrivals] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
}

# Size a tree's root and the pad after it, if any, to come nearest the target.
# Judge the sizes on every so many of the sinks: they share the root and the
# buffers after it, so the sample's mean moves with the tree's.
proc size_root_and_pad {root pad buffer clock corner target mean stride {keep_root 0}} {
  set sample_mean [lindex [tree_arrivals $buffer $clock $corner $stride] 1]
  set best_error ""
  set root_cells $::env(CLOCK_ROOT_BUFFERS)
  if {$keep_root} {
    set root_cells [[$root getMaster] getName]
  }

  # Where a level sets CLOCK_TREE_PAD_BUFFERS, size the pad that drives the
  # tree as well. A chain's pads add about 25 ps each, and the root and the
  # pad after it, which drive one input each, move the mean by a few ps only.
  set tree_pad [tree_pad_of $pad]
  set tree_cells [list ""]
  if {$tree_pad ne "" && [info exists ::env(CLOCK_TREE_PAD_BUFFERS)] && $::env(CLOCK_TREE_PAD_BUFFERS) ne ""} {
    set tree_cells $::env(CLOCK_TREE_PAD_BUFFERS)
  }
  foreach tree_cell $tree_cells {
    if {$tree_cell ne ""} {
      $tree_pad swapMaster [[ord::get_db] findMaster $tree_cell]
    }
    foreach root_cell $root_cells {
      $root swapMaster [[ord::get_db] findMaster $root_cell]
      foreach cell [expr {$pad eq "" ? [list ""] : $::env(CLOCK_PAD_BUFFERS)}] {
        if {$cell ne ""} {
          $pad swapMaster [[ord::get_db] findMaster $cell]
        }
        set trial [expr {$mean + [lindex [tree_arrivals $buffer $clock $corner $stride] 1] - $sample_mean}]
        if {$best_error eq "" || abs($trial - $target) < $best_error} {
          set best [list $root_cell $cell $tree_cell]
          set best_error [expr {abs($trial - $target)}]
        }
      }
    }
  }
  lassign $best root_cell cell tree_cell
  $root swapMaster [[ord::get_db] findMaster $root_cell]
  if {$cell ne ""} {
    $pad swapMaster [[ord::get_db] findMaster $cell]
  }
  if {$tree_cell ne ""} {
    $tree_pad swapMaster [[ord::get_db] findMaster $tree_cell]
    return [list $root_cell "$cell, tree pad $tree_cell"]
  }
  return [lrange $best 0 1]
}

# Return the last pad of the chain that starts at a pad, the one that drives
# the tree, or nothing where the chain is the pad alone
proc tree_pad_of {pad} {
  if {$pad eq ""} {
    return ""
  }
  set last $pad
  while {1} {
    set loads {}
    foreach iterm [[output_net $last] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match clock_*_pad* [[lindex $loads 0] getName]]} {
      break
    }
    set last [lindex $loads 0]
  }
  return [expr {$last eq $pad ? "" : $last}]
}

# Delay a tree that is early with buffers after its root, then size the root
# and the last of these buffers to come nearest the target
proc land_tree {group clock buffer target corner} {
  set block [ord::get_db_block]
  set tolerance $::env(CLOCK_TARGET_TOLERANCE)
  set root [$block findInst $buffer]
  set root_net [output_net $root]
  lassign [tree_arrivals $buffer $clock $corner] count mean
  puts [format "Clock tree %-18s %5d sinks, mean %6.1f ps, target %6.1f ps" $group $count $mean $target]
  set pad ""
  set pads 0
  while {$mean < $target - $tolerance && $pads < 16} {
    set name clock_${group}_pad
    set pad [insert_buffer -buffer_cell [lindex $::env(CLOCK_PAD_BUFFERS) 0] -net [$root_net getName] \
      -location [beside $root 0] -buffer_name $name -net_name $name]
    set pad [$block findInst [get_name $pad]]
    estimate_parasitics -placement
    lassign [tree_arrivals $buffer $clock $corner] count mean
    incr pads
  }
  lassign [size_root_and_pad $root $pad $buffer $clock $corner $target $mean [expr {max(1, $count / 64)}]] \
    root_cell cell
  lassign [tree_arrivals $buffer $clock $corner] count mean
  puts [format "Clock tree %-18s %d pads, root %s, mean %6.1f ps" $group $pads $root_cell $mean]
  if {abs($mean - $target) > $tolerance} {
    utl::warn FLW 962 [format "Clock tree %s lands at %.1f ps, %.1f ps from its target" $group $mean \
      [expr {$mean - $target}]]
  }
}

# Clock each macro a little ahead of its tree's registers, which keeps the
# macros' hold time on their inputs without delay cells. The tree builder gives
# every macro clock pin a leaf buffer of its own: feed that buffer from the net
# one level up, and size it to land the lead. A macro whose lead is too large
# even so goes back to its own level.
set roots [lmap root $::clock_tree_roots {lindex $root 2}]
set macro_leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    set level [[$leaf findITerm A] getNet]
    set upper [$level getFirstOutput]
    if {[llength [[$iterm getNet] getITerms]] != 2 || ![is_tree_cell $leaf] || $upper eq "NULL"
        || ![is_tree_cell [$upper getInst]] || [[$upper getInst] getName] in $roots} {
      utl::warn FLW 964 "Macro clock [$inst getName]/[[$iterm getMTerm] getName] has no leaf buffer of its own"
      continue
    }
    lappend macro_leaves [list $iterm $leaf $level [[[$upper getInst] findITerm A] getNet]]
  }
}

# Return the group of the tree above a pin
proc tree_group {iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    foreach root $::clock_tree_roots {
      if {[lindex $root 2] eq [$driver getName]} {
        return [lrange $root 0 1]
      }
    }
    if {![is_tree_cell $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Size a macro's leaf buffer nearest its aim and return how far it lands off
proc size_macro_leaf {iterm leaf aim clock corner} {
  set best ""
  foreach cell $::env(CLOCK_MACRO_BUFFERS) {
    $leaf swapMaster [[ord::get_db] findMaster $cell]
    set error [expr {[clock_arrival [sta_pin $iterm] $clock $corner] - $aim}]
    if {$best eq "" || abs($error) < abs($best_error)} {
      set best $cell
      set best_error $error
    }
  }
  $leaf swapMaster [[ord::get_db] findMaster $best]
  return $best_error
}

# Feed the macros' leaf buffers one level up
set macro_lead $::env(CLOCK_MACRO_LEAD)
foreach entry $macro_leaves {
  lassign $entry iterm leaf level upper
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $upper
}
estimate_parasitics -placement

# Return the mean arrival at each tree's registers
proc register_means {corner} {
  set means [dict create]
  foreach root $::clock_tree_roots {
    lassign $root group clock buffer
    set arrivals {}
    foreach iterm [tree_sinks [output_net [[ord::get_db_block] findInst $buffer]]] {
      if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        lappend arrivals [clock_arrival [sta_pin $iterm] $clock $corner]
      }
    }
    dict set means $group [mean $arrivals]
  }
  return $means
}

# Size each macro's leaf buffer for its lead, or return it to its own level,
# and size them all again once the registers have moved with the loads
set back {}
foreach pass {1 2} {
  set register_means [register_means $corner]
  foreach entry $macro_leaves {
    lassign $entry iterm leaf level upper
    lassign [tree_group $iterm] group clock
    set aim [expr {[dict get $register_means $group] - $macro_lead}]
    if {abs([size_macro_leaf $iterm $leaf $aim $clock $corner]) > $tolerance && $pass == 1} {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $level
      lappend back $entry
    }
  }
  estimate_parasitics -placement
}
puts "Macro clocks: [llength $macro_leaves] pins, [expr {[llength $macro_leaves] - [llength $back]}] fed one level up"

# Work out each tree's target: a clock's crossing registers land apart from
# its other registers by the lead, later for the master clock and earlier for
# a divided one, and the clock's mean on its aim
set targets [dict create {*}[string map {: " "} $::env(CLOCK_AIMS)]]
set lead $::env(CLOCK_CROSSING_LEAD)
set counts [dict create]
foreach root $::clock_tree_roots {
  lassign $root group clock buffer
  dict set counts $group [lindex [tree_arrivals $buffer $clock $corner] 0]
}
set tree_targets [dict create]
foreach root $::clock_tree_roots {
  lassign $root group clock buffer
  set crossing [expr {[dict exists $counts ${clock}_crossing] ? [dict get $counts ${clock}_crossing] : 0}]
  set local [expr {[dict exists $counts ${clock}_local] ? [dict get $counts ${clock}_local] : 0}]
  set share [expr {$crossing / double($crossing + $local)}]
  set offset [expr {[get_property [get_clocks $clock] is_generated] ? -$lead : $lead}]
  set local_target [expr {[dict get $targets $clock] - $offset * $share}]
  dict set tree_targets $group [expr {$group eq "${clock}_crossing" ? $local_target + $offset : $local_target}]
}

# Land the register trees
foreach root $::clock_tree_roots {
  lassign $root group clock buffer
  land_tree $group $clock $buffer [dict get $tree_targets $group] $corner
}

# Size each tree's root and the pad after it once more on the legal
# placement, which moved the new cells off the places where they went in, and
# judge the sizes on a larger share of the sinks
proc refine_tree {group clock buffer target corner {keep_root 0}} {
  set block [ord::get_db_block]
  set root [$block findInst $buffer]
  set pad ""
  foreach iterm [[output_net $root] getITerms] {
    if {[$iterm isInputSignal] && [string match clock_${group}_pad* [[$iterm getInst] getName]]} {
      set pad [$iterm getInst]
    }
  }
  lassign [tree_arrivals $buffer $clock $corner] count mean
  lassign [size_root_and_pad $root $pad $buffer $clock $corner $target $mean [expr {max(1, $count / 256)}] \
    $keep_root] root_cell cell
  lassign [tree_arrivals $buffer $clock $corner] count landed

  # Size the root as well where the pads alone cannot land the tree
  if {$keep_root && abs($landed - $target) > $::env(CLOCK_TARGET_TOLERANCE)} {
    lassign [size_root_and_pad $root $pad $buffer $clock $corner $target $landed [expr {max(1, $count / 256)}]] \
      root_cell cell
    lassign [tree_arrivals $buffer $clock $corner] count landed
  }
  puts [format "Clock tree %-18s legal at %6.1f ps, root %s, pad %s, at %6.1f ps, target %6.1f ps" \
    $group $mean $root_cell $cell $landed $target]
}

# Legalize the new cells, land the trees again on the legal placement, keep
# the cells that land the trees as they are, and report where the trees land.
# The trees of one clock share the cells above their roots, so a root that is
# sized anew moves its sibling. Further passes land again the trees that are
# off their targets by more than the tolerance. Where a level keeps the roots
# in those passes, they size only the pads after each root, which load no net
# that another tree shares, so that landing one tree does not move its sibling
# off again, and size a root only where its pads cannot land its tree.
detailed_placement
estimate_parasitics -placement
set passes [expr {[info exists ::env(CLOCK_REFINE_PASSES)] ? $::env(CLOCK_REFINE_PASSES) : 1}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  foreach root $::clock_tree_roots {
    lassign $root group clock buffer
    set target [dict get $tree_targets $group]
    if {$pass > 1 && abs([lindex [tree_arrivals $buffer $clock $corner] 1] - $target) <= $tolerance} {
      continue
    }
    set keep_root [expr {$pass > 1 && [info exists ::env(CLOCK_REFINE_KEEP_ROOTS)] && $::env(CLOCK_REFINE_KEEP_ROOTS)}]
    refine_tree $group $clock $buffer $target $corner $keep_root
  }
}
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
foreach entry $macro_leaves {
  set_dont_touch [[lindex $entry 1] getName]
}
foreach root $::clock_tree_roots {
  lassign $root group clock buffer
  lassign [tree_arrivals $buffer $clock $corner] count mean low high
  puts [format "Clock tree %-18s %5d sinks, mean %6.1f ps, from %6.1f to %6.1f ps" $group $count $mean $low $high]
  foreach iterm [tree_sinks [output_net [$block findInst $buffer]]] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set leaf [[[$iterm getNet] getFirstOutput] getInst]
      puts [format "Clock tree %-18s macro %s/%s at %6.1f ps, leaf %s" $group [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [clock_arrival [sta_pin $iterm] $clock $corner] [[$leaf getMaster] getName]]
    }
  }
}

# Order the scan chains by clock tree leaf before the repair
source $::env(FLOW_DIR)/scan_order.tcl

# Read the constraints again, now that the port budgets can count from the
# trees' mean arrivals
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leave the ring outputs' hold check to the sign-off timing. The ring's hold
# promise is what these paths meet with no added cell, and the flow's timer
# reads that check against a later reference register than the sign-off
# timing does, so its repair would pad them, from the pin back to the
# register.
set_false_path -hold -to [get_ports $::env(RING_OUTPUT_PORTS)]

# Pad the ring inputs to the clock lateness that a downstream copy of the
# block may have, beyond the hold margin. The reserve times them against a
# neighbour that launches that much ahead of the promise, at both corners.
set reserve [expr {[info exists ::env(RING_INPUT_HOLD_RESERVE)] ? $::env(RING_INPUT_HOLD_RESERVE) : 0}]
if {$reserve > 0} {
  if {![info exists ring_hold]} {
    utl::error FLW 975 "The constraints set no ring_hold for the ring inputs' reserve"
  }
  set_input_delay -min [expr {$ring_hold - $reserve}] {*}[at_mean_arrival ring_clk] -add_delay \
    [get_ports -filter "direction == input" $::env(RING_INPUT_PORTS)]
}

# Pad the scan inputs by a reserve beyond the hold margin, where a level
# sets one. The hand-off timing models leave out the neighbour's port buffer
# (the views' constraints set no driving cell), so a scan input repaired to
# the margin with that buffer's delay counted can miss its budget in them.
set scan_reserve [expr {[info exists ::env(SCAN_INPUT_HOLD_RESERVE)] ? $::env(SCAN_INPUT_HOLD_RESERVE) : 0}]
if {$scan_reserve > 0} {
  set_input_delay -min [expr {-$scan_reserve}] {*}[at_mean_arrival ring_clk] -add_delay \
    [get_ports -filter "direction == input" $::env(SCAN_IN_PORT)*]
}

# Pad the hub inputs that a level names by a reserve beyond the hold margin,
# for the same reason
set hub_reserve [expr {[info exists ::env(HUB_INPUT_HOLD_RESERVE)] ? $::env(HUB_INPUT_HOLD_RESERVE) : 0}]
if {$hub_reserve > 0} {
  set_input_delay -min [expr {-$hub_reserve}] {*}[at_mean_arrival io_clk] -add_delay \
    [get_ports -filter "direction == input" $::env(HUB_INPUT_HOLD_RESERVE_PORTS)]
}

# Repair setup and hold at both corners
repair_timing_helper {*}$::env(HOLD_REPAIR_TOOL_ARGS)
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
