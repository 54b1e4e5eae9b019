# Functional ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_util.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set prefix $::env(ECO_PREFIX)
set tie_count 0

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "ECO: no master $name"
  }
  return $master
}

# The database keeps the brackets of a flattened register name escaped, as
# the netlist's escaped names gave them, apart from bus indices
proc eco_name {name} {
  return [string map {"[" "\\[" "]" "\\]"} [string map {"\\[" "[" "\\]" "]"} $name]]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "ECO: no instance $name in the database"
  }
  return $inst
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc eco_output_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Resolve a reference of the edit list to a net of the database: a net that
# the ECO adds, an output pin of a cell, an input port behind its buffer, or a
# constant from a tie cell of its own
proc eco_net {ref} {
  global block prefix tie_count new_insts
  lassign $ref kind name pin
  switch $kind {
    net {
      set net [$block findNet [eco_name $name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [eco_name $name]]
      }
      return $net
    }
    pin {
      set iterm [[eco_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 962 "ECO: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [eco_name "${prefix}[plain_name $name]_$pin"]]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 963 "ECO: no input port $name"
      }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [is_tree_cell [[lindex $loads 0] getInst]]} {
        set net [[eco_output [[lindex $loads 0] getInst]] getNet]
      }
      return $net
    }
    const {
      set master [eco_master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $block $master "${prefix}tie_[incr tie_count]"]
      lappend new_insts $tie
      set net [odb::dbNet_create $block "${prefix}tie_net_$tie_count"]
      [eco_output $tie] connect $net
      return $net
    }
  }
  utl::error FLW 964 "ECO: unknown reference $ref"
}

# Start: release 1.1's routed block, without its fill
puts "ECO: start [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Add the new registers as scan flip-flops, unconnected
set new_insts {}
set changed_nets {}
foreach register $eco_registers {
  lassign $register name master kind connections
  if {$kind ne "new"} {
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.+)$} $master -> drive vt]} {
    utl::error FLW 965 "ECO: no scan twin for $master of $name"
  }
  set inst [odb::dbInst_create $block [eco_master "SDFH${drive}_ASAP7_75t_$vt"] [eco_name $name]]
  lappend new_insts $inst
}

# Add the gates of the new and changed logic
foreach cell $eco_cells {
  lassign $cell name master connections
  lappend new_insts [odb::dbInst_create $block [eco_master $master] [eco_name $name]]
}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [eco_inst $name]
  foreach {pin ref} $connections {
    set net [eco_net $ref]
    [$inst findITerm $pin] connect $net
    dict set changed_nets [$net getName] 1
  }
}

# Connect the registers' inputs; a changed register leaves its old input logic
set old_nets {}
set clock_pins {}
foreach register $eco_registers {
  lassign $register name master kind connections
  set inst [eco_inst $name]
  foreach {pin ref} $connections {
    set iterm [$inst findITerm $pin]
    if {[lindex $ref 0] eq "clock"} {
      lappend clock_pins $iterm
      continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend old_nets $old
      dict set changed_nets [$old getName] 1
    }
    set net [eco_net $ref]
    $iterm connect $net
    dict set changed_nets [$net getName] 1
  }
}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      dict set changed_nets [$net getName] 1
    }
  }
}

# Remove the gates left without a load, walking back from the old inputs
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [eco_loads $net] > 0} {
    continue
  }
  set driver [eco_output_of_net $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [[$iterm getNet] getName]
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
  lappend removed [$inst getName]
  dict unset changed_nets [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "ECO: added [llength $new_insts] instances, removed [llength $removed] without a load"

# Place each new cell at the mean of the cells and ports on its nets, then
# legalize the new cells alone into free sites, every other cell fixed
proc eco_location {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed $inst 1
}
foreach inst $new_insts {
  dict unset placed $inst
}
set targets [dict create]
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[dict exists $placed $cell]} {
          lassign [eco_location $cell] x y
        } elseif {[dict exists $targets $cell]} {
          lassign [dict get $targets $cell] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    if {[llength $xs] > 0} {
      dict set targets $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $targets $inst]} {
    utl::error FLW 966 "ECO: [$inst getName] has no placed neighbour"
  }
  lassign [dict get $targets $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_hold_placement {status} {
  global block new_insts
  set new [dict create]
  foreach inst $new_insts {
    dict set new $inst 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $new $inst]} {
      continue
    }
    if {$status eq "LOCKED" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
  if {$status eq "PLACED"} {
    foreach inst $::eco_locked {
      $inst setPlacementStatus PLACED
    }
    set ::eco_locked {}
  }
}
set ::eco_locked {}
eco_hold_placement LOCKED
detailed_placement
eco_hold_placement PLACED
check_placement -verbose

# Join each new flip-flop to the nearest existing leaf of its clock among the
# leaves of the registers that the settings name beside it
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  set leaves {}
  foreach {pattern siblings} $::env(ECO_CLOCK_LEAVES) {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    foreach other [$block getInsts] {
      foreach sibling $siblings {
        if {[string match $sibling [$other getName]] && [$other findITerm CLK] ne "NULL"} {
          set net [[$other findITerm CLK] getNet]
          if {$net ne "NULL" && [lsearch -exact $leaves $net] < 0} {
            lappend leaves $net
          }
        }
      }
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 967 "ECO: no clock leaf named for [$inst getName]"
  }
  lassign [eco_location $inst] x y
  set best ""
  foreach net $leaves {
    lassign [eco_location [[eco_output_of_net $net] getInst]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    set cost [expr {$distance / double($dbu) + $::env(ECO_LEAF_SINK_UM) * [eco_loads $net]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
    }
  }
  $iterm connect $best
  dict set changed_nets [$best getName] 1
  puts [format "ECO: %s on clock leaf %s, %.1f um from its buffer, %d sinks" [$inst getName] [$best getName] \
    [expr {$best_distance / double($dbu)}] [eco_loads $best]]
}

# Stitch each new flip-flop into a chain of its own clock, next to a member on
# the same clock leaf, in the shortest chain that has one. It goes in ahead of
# that member, never between the two stages of a synchronizer.
proc eco_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [[eco_output_of_net $net] getInst]
}

set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set chains [dict create]
set domains [dict create]
set file [open $chain_file]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] chain domain position name
  set inst [eco_inst $name]
  dict lappend chains $chain $inst
  dict set domains $chain $domain
}
close $file

set domain_of_gate [dict create]
foreach item $::env(SCAN_DOMAINS) {
  lassign [split $item :] domain gate
  dict set domain_of_gate $gate $domain
}
foreach register $eco_registers {
  lassign $register name master kind connections
  if {$kind ne "new"} {
    continue
  }
  set inst [eco_inst $name]
  set domain [dict get $domain_of_gate [lindex [dict get $connections CLK] 1]]
  set leaf [eco_leaf $inst]
  lassign [eco_location $inst] x y
  set best ""
  foreach same_leaf {1 0} {
    dict for {chain members} $chains {
      if {[dict get $domains $chain] ne $domain} {
        continue
      }
      set index 0
      foreach member $members {
        set previous [expr {$index > 0 ? [lindex $members [expr {$index - 1}]] : ""}]
        incr index
        if {$previous ne "" && [string match $::env(SCAN_SYNC_FIRST_STAGE) [$previous getName]]} {
          continue
        }
        if {$same_leaf && [eco_leaf $member] ne $leaf} {
          continue
        }
        lassign [eco_location $member] mx my
        set cost [list [llength $members] [expr {abs($mx - $x) + abs($my - $y)}]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
            ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
          set best [list $chain [expr {$index - 1}] $member]
          set best_cost $cost
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 968 "ECO: no $domain chain for [$inst getName]"
  }
  lassign $best chain index member
  set scan_in [$member findITerm SI]
  set link [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$member findITerm SE] getNet]
  $scan_in connect [[$inst findITerm QN] getNet]
  foreach net [list $link [[$member findITerm SE] getNet] [[$inst findITerm QN] getNet]] {
    dict set changed_nets [$net getName] 1
  }
  dict set chains $chain [linsert [dict get $chains $chain] $index $inst]
  puts "ECO: [$inst getName] into chain $chain ahead of [$member getName] ([llength [dict get $chains $chain]] long,\
    [expr {$same_leaf ? "same leaf" : "other leaf"}])"
}

# Write the new chain list
set file [open $chain_file.new w]
puts $file $header
dict for {chain members} $chains {
  set position 0
  foreach inst $members {
    puts $file [join [list $chain [dict get $domains $chain] $position \
      [eco_name [$inst getName]]] "\t"]
    incr position
  }
}
close $file
file rename -force $chain_file.new $chain_file
foreach chain [lsort -integer [dict keys $chains]] {
  puts "ECO: chain $chain ([dict get $domains $chain]) [llength [dict get $chains $chain]] flip-flops"
}

# Route the nets whose pins changed; every other net keeps its wires where the
# router leaves them
proc eco_reroute {nets} {
  global block
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

proc eco_route {} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

puts "ECO: [eco_reroute [dict keys $changed_nets]] nets to route"
eco_route

# Time the routed block and repair setup, hold, slew and load
proc eco_timing {} {
  set parasitics $::env(RESULTS_DIR)/6_0_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $parasitics
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
}

eco_timing

# Repair in rounds until setup and hold are met, each round legalized and
# routed like the ECO itself
proc eco_repair {} {
  global block new_insts changed_nets
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # Hold every start cell and every untouched net, so that the repair sizes
  # and buffers only the new logic and the nets whose pins changed
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $changed_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing_helper {*}$::env(HOLD_REPAIR_TOOL_ARGS)
  foreach object $held {
    $object setDoNotTouch 0
  }
  set repaired {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_insts $inst
      lappend repaired $inst
    } elseif {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      lappend repaired $inst
    }
  }
  puts "ECO: the repair added or resized [llength $repaired] cells"
  if {[llength $repaired] == 0} {
    global_route -end_incremental
    return 0
  }
  set locations [dict create]
  foreach inst $new_insts {
    dict set locations $inst [$inst getLocation]
  }
  eco_hold_placement LOCKED
  detailed_placement
  eco_hold_placement PLACED
  check_placement -verbose

  # Route again every net of a repaired cell and of a new cell that the
  # legalization moved
  foreach inst $new_insts {
    if {[dict exists $locations $inst] && [dict get $locations $inst] ne [$inst getLocation] &&
        [lsearch -exact $repaired $inst] < 0} {
      lappend repaired $inst
    }
  }
  set nets [dict create]
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getNet] getName] 1
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
  puts "ECO: [eco_reroute [dict keys $nets]] nets to route after the repair"
  eco_route
  eco_timing
  return [llength $repaired]
}

for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  puts [format "ECO: round %d starts at setup %.1f ps, hold %.1f ps" $round $setup $hold]
  if {$setup >= $::env(SETUP_SLACK_MARGIN) && $hold >= 0} {
    break
  }
  if {[eco_repair] == 0} {
    break
  }
}

# Count what changed against the start
set moved 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  incr kept
  lassign [dict get $start_cells $name] location master
  if {$location ne [$inst getLocation]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "ECO: start cells kept $kept, moved $moved, resized $resized, removed [llength $removed]"

# List the removed cells and the new clock sinks for the sign-off
# configuration's frozen table
set file [open $::env(RESULTS_DIR)/eco_frozen.txt w]
foreach name [lsort $removed] {
  puts $file "removed\t$name"
}
foreach register $eco_registers {
  lassign $register name master kind connections
  if {$kind eq "new"} {
    puts $file "sink\t$name"
  }
}
close $file
puts "ECO: nets whose pins changed [dict size $changed_nets]"

# Fill, supplies and the new database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
