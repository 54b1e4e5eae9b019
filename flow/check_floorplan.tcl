# Check of the floorplan and scan targets

source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(CHECK_DB)
if {![file exists $::env(RESULTS_DIR)/$database]} {
  puts "FAIL: missing input $::env(RESULTS_DIR)/$database"
  exit 1
}
load_design $database [regsub {\.odb$} $database .sdc]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "Check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0
set passes 0

proc verdict {ok text} {
  if {$ok} {
    incr ::passes
    puts "  pass  $text"
  } else {
    incr ::failures
    puts "  FAIL  $text"
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

puts "Check of $database"

# Targets and the flow's settings
set utilization_target 53.0
set ratio_target 1.6
set chain_target 16
set top_signal_layer M7
set channel_range {7.0 9.0}
set short_row 14.0

# A level with a slot of the chip takes its outline from the slot, so its
# starting utilization is a result that the level states
set slot [expr {[info exists ::env(DIE_SLOT_WIDTH)] && $::env(DIE_SLOT_WIDTH) ne ""}]
if {$slot} {
  set utilization_target $::env(SLOT_UTILIZATION)
  verdict [expr {$::env(DIE_SLOT_WIDTH) == 160.0 && $::env(DIE_SLOT_HEIGHT) == 100.0}] \
    "setting DIE_SLOT_WIDTH and DIE_SLOT_HEIGHT are $::env(DIE_SLOT_WIDTH) and $::env(DIE_SLOT_HEIGHT) um"
} else {
  verdict [expr {$::env(CORE_UTILIZATION) == $utilization_target}] "setting CORE_UTILIZATION is $::env(CORE_UTILIZATION)"
}
verdict [expr {$::env(DIE_ASPECT_RATIO) == $ratio_target}] "setting DIE_ASPECT_RATIO is $::env(DIE_ASPECT_RATIO)"
verdict [expr {$::env(SCAN_CHAINS) == $chain_target}] "setting SCAN_CHAINS is $::env(SCAN_CHAINS)"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
verdict [expr {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] <= $top_level}] \
  "setting MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), at most $top_signal_layer"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
verdict [expr {abs($ratio / $ratio_target - 1.0) < 0.01}] \
  [format "outline %.2f x %.2f um is %.3f:1, east-west" $die_width $die_height $ratio]
if {$slot} {
  verdict [expr {[$die xMin] == 0 && [$die yMin] == 0 && $die_width <= 160.0 && $die_height <= 100.0}] \
    [format "die %.3f x %.3f um inside the slot of 160.000 x 100.000 um" $die_width $die_height]
}

# Utilization: cells and macros over the core, without taps
set cell_area 0.0
set macros {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[string match $::env(TAP_CELL_NAME) [$master getName]] || [$master getType] ne "CORE"} {
    continue
  } elseif {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$::env(CHECK_STAGE) eq "floorplan"} {
  verdict [expr {abs($utilization - $utilization_target) <= 1.5}] \
    [format "utilization at the floorplan %.1f%% (cells with scan and macros over the core)" $utilization]
} elseif {$slot && $::env(CHECK_STAGE) eq "route"} {
  verdict [expr {abs($utilization - $::env(SLOT_ROUTED_UTILIZATION)) <= 1.5}] \
    [format "utilization after routing %.1f%%, the level states %s%%" $utilization $::env(SLOT_ROUTED_UTILIZATION)]
} else {
  puts [format "  info  utilization after placement %.1f%%" $utilization]
}

# Macros: count, place, orientation, and the channels that their pins face
verdict [expr {[llength $macros] == 19}] "[llength $macros] macros"
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set bad_place {}
set bad_orient {}
set bad_channel {}
set channel_centers {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set east_half [expr {[$box xCenter] > $middle_x}]
  set south_half [expr {[$box yMin] < $middle_y}]
  if {[string match $::env(RRB_MACROS) $name]} {
    set wanted [expr {!$east_half && $south_half}]
  } elseif {[string match $::env(WDB_DATA_MACROS) $name] || [string match $::env(WDB_MASK_MACROS) $name]} {
    set wanted [expr {$east_half && $south_half}]
  } elseif {$::env(PAYLOAD_PLACE) eq "gap"} {
    # In the upper macro row, between the RRB and the WDB's upper data macros
    set wanted [expr {$east_half && [$box yMin] > [$core yMin] + 14.0 * $dbu && [$core yMax] - [$box yMax] >= 14.0 * $dbu}]
  } else {
    # Moving a macro onto its pins' M4 tracks may leave it a few nanometres short of the core's top, which no row can use
    set wanted [expr {$east_half && !$south_half && [$core yMax] - [$box yMax] < 0.27 * $dbu}]
  }
  if {!$wanted} {
    lappend bad_place $name
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend bad_orient "$name $orient"
    continue
  }

  # Look along the pin edge for the macro across the channel, and along the
  # back edge for an abutting macro or a gap wide enough for tapped rows
  set pins_west [expr {$orient eq "R0"}]
  foreach side {pin back} {
    set west [expr {$side eq "pin" ? $pins_west : !$pins_west}]
    set nearest ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
        continue
      }
      set gap [expr {$west ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
      if {$gap >= 0 && ($nearest eq "" || $gap < [lindex $nearest 0])} {
        set nearest [list $gap $other]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    lassign $nearest gap other
    set gap [um $gap]
    set other_pins_west [expr {[$other getOrient] eq "R0"}]
    if {$side eq "pin"} {
      set facing [expr {$other_pins_west != $pins_west}]
      set ok [expr {$gap >= $short_row || ($facing && $gap >= [lindex $channel_range 0] && $gap <= [lindex $channel_range 1])}]
      if {$ok && $gap < $short_row} {
        set other_box [$other getBBox]
        set x [expr {$west ? ([$box xMin] + [$other_box xMax]) / 2 : ([$box xMax] + [$other_box xMin]) / 2}]
        set y [expr {(max([$box yMin], [$other_box yMin]) + min([$box yMax], [$other_box yMax])) / 2}]
        lappend channel_centers [list $x $y $name]
      }
    } else {
      set ok [expr {$gap < 0.001 || $gap >= $short_row}]
    }
    if {!$ok} {
      lappend bad_channel [format "%s %s edge %.2f um from %s" $name $side $gap [$other getName]]
    }
  }
}
set payload_region [expr {$::env(PAYLOAD_PLACE) eq "gap" ? "payload beside the WDB in the upper macro row" : "payload north-east"}]
verdict [expr {[llength $bad_place] == 0}] "macro groups in their regions (RRB south-west, WDB south-east, $payload_region) $bad_place"
verdict [expr {[llength $bad_orient] == 0}] "macro orientations R0 or MY, pins on the long edges $bad_orient"
verdict [expr {[llength $bad_channel] == 0}] "macro pin edges face shared channels of 7 to 9 um $bad_channel"

# Keep-outs: a soft blockage in every channel, and a tap in every row piece
set open_channels {}
foreach center $channel_centers {
  lassign $center x y name
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_channels $name
  }
}
verdict [expr {[llength $channel_centers] > 0 && [llength $open_channels] == 0}] \
  "soft placement blockages in the macro channels, [llength $channel_centers] pin edges, open at $open_channels"
set taps {}
foreach inst [$block getInsts] {
  if {[string match $::env(TAP_CELL_NAME) [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach tap [dict get $taps [$box yMin]] {
      if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
  }
}
verdict [expr {$untapped == 0}] "$untapped row pieces without a tap"

# Pins: side and layer of every signal port
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return none
}

set sides {
  ring_in_* west {M4 M6}
  ring_out_* east {M4 M6}
  io_rsp_* south {M5 M7}
  io_req_* south {M5 M7}
  phase_io south {M5 M7}
  phase_cfg north {M5 M7}
  cfg_* north {M5 M7}
  rst_* north {M5 M7}
  stop_id* north {M5 M7}
  scan_* north {M5 M7}
  ring_clk north {M5 M7}
}
set bad_pins {}
set layer_count [dict create]
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
    continue
  }
  set side [pin_side $bterm]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set layer_name [$layer getName]
  set wanted ""
  foreach {pattern wanted_side layers} $sides {
    if {[string match $pattern $name]} {
      set wanted [list $wanted_side $layers]
      break
    }
  }
  if {$wanted eq ""} {
    lappend bad_pins "$name (no side planned)"
    continue
  }
  lassign $wanted wanted_side layers
  set ok [expr {$side eq $wanted_side && $layer_name in $layers}]
  if {[string match io_req_* $name] && [$box xMin] < $middle_x} {
    set ok 0
  }
  if {[string match io_rsp_* $name] && [$box xMax] > $middle_x} {
    set ok 0
  }
  if {$name eq "ring_clk" && [um [expr {[$die xMax] - [$box xMax]}]] > 5.0} {
    set ok 0
  }
  if {!$ok} {
    lappend bad_pins "$name ($side $layer_name)"
  }
  if {$side eq "south"} {
    dict incr layer_count $layer_name
  }
}
verdict [expr {$unplaced == 0}] "$unplaced signal pins without a place"
verdict [expr {[llength $bad_pins] == 0}] "pin sides and layers [lrange $bad_pins 0 9]"
set south_m5 [expr {[dict exists $layer_count M5] ? [dict get $layer_count M5] : 0}]
set south_m7 [expr {[dict exists $layer_count M7] ? [dict get $layer_count M7] : 0}]
verdict [expr {abs($south_m5 - $south_m7) <= 2}] "south pins alternate M5 and M7 ($south_m5 and $south_m7)"

# Supply grid: wide top straps, and straps of both nets over every macro
set top_share 30.0
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_boxes [list [$inst getName] [$inst getBBox]]
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set area [dict create M8 0.0 M9 0.0]
  set covered [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {[dict exists $area $layer]} {
        dict set area $layer [expr {[dict get $area $layer] + [um [$wire getDX]] * [um [$wire getDY]]}]
      }
      if {$layer ni {M5 M7}} {
        continue
      }
      foreach macro $macro_boxes {
        lassign $macro name box
        if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
          dict set covered $name $layer 1
        }
      }
    }
  }
  foreach layer {M8 M9} {
    set share [expr {100.0 * [dict get $area $layer] / $core_area}]
    verdict [expr {$share >= $top_share}] [format "%s straps of %s cover %.1f%% of the core, at least %.0f%%" $layer $net_name $share $top_share]
  }
  set bare {}
  foreach macro $macro_boxes {
    set name [lindex $macro 0]
    if {![dict exists $covered $name M5] || ![dict exists $covered $name M7]} {
      lappend bare $name
    }
  }
  verdict [expr {[llength $bare] == 0}] "[llength $macro_boxes] macros under M5 and M7 straps of $net_name [lrange $bare 0 3]"
}

# Routing layers: no signal pin or wire above the top signal layer
set high_wires 0
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
        break
      }
    }
  }
}
verdict [expr {$high_wires == 0}] "$high_wires signal nets with wires above $top_signal_layer"

# Spare cell groups: count, mix, place, tie-offs, held cells, free sites and reach
proc spare_least {radius} {
  # Sweep the group spans over each row piece's sites for the least count of
  # groups within radius, outside and inside the corner zones
  set least_out ""
  set least_in ""
  foreach {y pieces} $::spare_lines {
    set near {}
    foreach centre $::spare_centres {
      lassign $centre cx cy
      set dy [expr {abs($y - $cy)}]
      if {$dy <= $radius} {
        lappend near $cx [expr {sqrt($radius * $radius - $dy * $dy) + 1e-6}]
      }
    }
    foreach piece $pieces {
      lassign $piece x0 pitch count corners
      set events [list 0 0 $count 0]
      foreach span $corners {
        lappend events [lindex $span 0] 0 [expr {[lindex $span 1] + 1}] 0
      }
      foreach {cx half} $near {
        set first [expr {max(0, int(ceil(($cx - $half - $x0) / $pitch - 0.5)))}]
        set last [expr {min($count - 1, int(floor(($cx + $half - $x0) / $pitch - 0.5)))}]
        if {$first <= $last} {
          lappend events $first 1 [expr {$last + 1}] -1
        }
      }
      set events [lsort -integer -stride 2 -index 0 $events]
      set level 0
      set length [llength $events]
      for {set index 0} {$index < $length} {incr index 2} {
        set position [lindex $events $index]
        incr level [lindex $events $index+1]
        if {$index + 2 >= $length || [lindex $events $index+2] == $position || $position >= $count} {
          continue
        }
        set in_corner 0
        foreach span $corners {
          if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
            set in_corner 1
          }
        }
        if {$in_corner} {
          if {$least_in eq "" || $level < $least_in} {
            set least_in $level
          }
        } elseif {$least_out eq "" || $level < $least_out} {
          set least_out $level
        }
      }
    }
  }
  return [list $least_out $least_in]
}

proc spare_radius {need zone} {
  # Bisect for the smallest radius, to 0.05 um, that gives every site of the
  # zone need groups
  set low 0.0
  set high [expr {hypot([$::core dx], [$::core dy])}]
  set least [lindex [spare_least $high] $zone]
  if {$least eq "" || $least < $need} {
    return -
  }
  while {$high - $low > 0.05 * $::dbu} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex [spare_least $middle] $zone] >= $need} {
      set high $middle
    } else {
      set low $middle
    }
  }
  return [format %.2f [um $high]]
}

proc spare_reach {groups} {
  # Return the least groups within the reach and the radii of the nearest
  # groups for a set of groups, and keep them, so that each set is swept once
  set key [lsort $groups]
  if {![dict exists $::reach_cache $key]} {
    set ::spare_centres [lmap group $key {dict get $::group_centres $group}]
    set figures [spare_least [expr {$::env(SPARE_REACH) * $::dbu}]]
    lappend figures [spare_radius $::env(SPARE_NEAR) 0] [spare_radius $::env(SPARE_CORNER_NEAR) 1]
    dict set ::reach_cache $key $figures
  }
  return [dict get $::reach_cache $key]
}

# Spare cells that a metal-only fix uses, as its ECO stage lists them
set used_cells [dict create]
set used_file ""
if {[info exists ::env(SPARE_USED_LIST)] && $::env(SPARE_USED_LIST) ne ""} {
  set used_file [file join $::env(RESULTS_DIR) $::env(SPARE_USED_LIST)]
}

if {[info exists ::env(SPARE_GROUP_CELLS)] && [string trim $::env(SPARE_GROUP_CELLS)] ne ""} {
  set spare_mix {}
  foreach entry $::env(SPARE_GROUP_CELLS) {
    lassign [split $entry :] name count
    dict incr spare_mix $name $count
  }
  set spare_mix [lsort -stride 2 -index 0 $spare_mix]

  # Gather the spare cells by group
  set spare_groups [dict create]
  set strays {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_[0-9]+)_[A-Za-z0-9]+_[0-9]+$} $name -> group]} {
      dict lappend spare_groups $group $inst
    } elseif {[string match spare_* $name]} {
      lappend strays $name
    }
  }

  # Count against the list that the spare step wrote
  set group_file $::env(RESULTS_DIR)/spare_groups.txt
  if {[file exists $group_file]} {
    set listed {}
    set group_corners [dict create]
    set channel [open $group_file]
    foreach line [split [read $channel] \n] {
      if {[string trim $line] ne "" && ![string match #* $line]} {
        lappend listed [lindex $line 0]
        dict set group_corners [lindex $line 0] [lmap value [lrange $line 1 2] {expr {round($value * $dbu)}}]
      }
    }
    close $channel
    set mismatches {}
    foreach group $listed {
      if {![dict exists $spare_groups $group]} {
        lappend mismatches "missing $group"
      }
    }
    foreach group [dict keys $spare_groups] {
      if {$group ni $listed} {
        lappend mismatches "unlisted $group"
      }
    }
    verdict [expr {[dict size $spare_groups] == [llength $listed] && [llength $mismatches] == 0}] \
      "[dict size $spare_groups] spare groups, [llength $listed] in spare_groups.txt [join [lrange $mismatches 0 4] {, }]"
  } else {
    set group_corners [dict create]
    verdict 0 "[dict size $spare_groups] spare groups, no $group_file"
  }

  # Used cells: instance, master and the net of every signal pin on each line
  set used_groups [dict create]
  if {$used_file ne ""} {
    set bad_lines {}
    if {[file exists $used_file]} {
      set channel [open $used_file]
      set number 0
      foreach line [split [read $channel] \n] {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0 || [string match #* [lindex $fields 0]]} {
          continue
        }
        set pins [dict create]
        set parsed [expr {[llength $fields] >= 3}]
        foreach field [lrange $fields 2 end] {
          if {![regexp {^([^=]+)=(.+)$} $field -> pin net] || [dict exists $pins $pin]} {
            set parsed 0
          } else {
            dict set pins $pin $net
          }
        }
        lassign $fields name master
        set inst [$block findInst $name]
        if {!$parsed} {
          lappend bad_lines "line $number does not parse"
        } elseif {$inst eq "NULL"} {
          lappend bad_lines "no cell $name"
        } elseif {![regexp {^(spare_[0-9]+)_[A-Za-z0-9]+_[0-9]+$} $name -> group]} {
          lappend bad_lines "$name is no spare cell"
        } elseif {[[$inst getMaster] getName] ne $master} {
          lappend bad_lines "$name is [[$inst getMaster] getName], listed $master"
        } elseif {[dict exists $used_cells $inst]} {
          lappend bad_lines "$name listed twice"
        } else {
          dict set used_cells $inst $pins
          dict set used_groups $group 1
        }
      }
      close $channel
    } else {
      lappend bad_lines "no file $used_file"
    }
    verdict [expr {[llength $bad_lines] == 0}] \
      "[dict size $used_cells] used spare cells read from [file tail $used_file], [llength $bad_lines] wrong lines [join [lrange $bad_lines 0 4] {, }]"
    puts "  info  groups with used cells: [lsort [dict keys $used_groups]]"

    # Every signal pin of a used cell named, and on the listed net
    set miswired {}
    dict for {inst pins} $used_cells {
      set signal_pins {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        lappend signal_pins $pin
        set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
        if {![dict exists $pins $pin]} {
          lappend miswired "[$inst getName]/$pin not listed"
        } elseif {[dict get $pins $pin] ne $net} {
          lappend miswired "[$inst getName]/$pin on $net, listed [dict get $pins $pin]"
        }
      }
      foreach pin [dict keys $pins] {
        if {$pin ni $signal_pins} {
          lappend miswired "[$inst getName] has no pin $pin"
        }
      }
    }
    verdict [expr {[llength $miswired] == 0}] \
      "used spare cells' pins on their listed nets, [llength $miswired] wrong [join [lrange $miswired 0 4] {, }]"
  }

  # Mix of every group, thresholds included
  set odd_groups {}
  dict for {group cells} $spare_groups {
    set found {}
    foreach inst $cells {
      dict incr found [[$inst getMaster] getName]
    }
    if {[lsort -stride 2 -index 0 $found] ne $spare_mix} {
      lappend odd_groups $group
      foreach inst $cells {
        lappend strays [$inst getName]
      }
    }
  }
  set group_size [tcl::mathop::+ {*}[dict values $spare_mix]]
  verdict [expr {[llength $odd_groups] == 0 && [llength $strays] == 0}] \
    "spare groups of $group_size cells in the mix of SPARE_GROUP_CELLS, [llength $odd_groups] groups off the mix [lrange $odd_groups 0 4], [llength $strays] spare cells outside a whole group [lrange $strays 0 4]"

  # Fixed cells on the rows' site grid
  set row_pieces [dict create]
  foreach row [$block getRows] {
    dict lappend row_pieces [lindex [$row getOrigin] 1] $row
  }
  set spares [concat {*}[dict values $spare_groups]]
  set unfixed {}
  set off_grid {}
  foreach inst $spares {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend unfixed [$inst getName]
    }
    set box [$inst getBBox]
    set legal 0
    if {[dict exists $row_pieces [$box yMin]]} {
      foreach row [dict get $row_pieces [$box yMin]] {
        set row_box [$row getBBox]
        if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] && [$box yMax] <= [$row_box yMax]
            && ([$box xMin] - [$row_box xMin]) % [$row getSpacing] == 0 && [$inst getOrient] eq [$row getOrient]} {
          set legal 1
        }
      }
    }
    if {!$legal} {
      lappend off_grid [$inst getName]
    }
  }
  verdict [expr {[llength $unfixed] == 0}] "[llength $spares] spare cells, [llength $unfixed] not fixed [lrange $unfixed 0 4]"
  verdict [expr {[llength $off_grid] == 0}] "spare cells on a row's sites and orientation, [llength $off_grid] off them [lrange $off_grid 0 4]"

  # Used cells unmoved: at the offset from their group's corner that the same cell has in the whole groups
  if {$used_file ne ""} {
    set offsets [dict create]
    dict for {group cells} $spare_groups {
      if {[dict exists $used_groups $group] || ![dict exists $group_corners $group]} {
        continue
      }
      lassign [dict get $group_corners $group] group_x group_y
      foreach inst $cells {
        regexp {^spare_[0-9]+_(.*)$} [$inst getName] -> cell
        lassign [$inst getLocation] x y
        dict set offsets [list $cell [expr {$x - $group_x}] [expr {$y - $group_y}] [$inst getOrient]] 1
      }
    }
    set moved {}
    dict for {inst pins} $used_cells {
      regexp {^(spare_[0-9]+)_(.*)$} [$inst getName] -> group cell
      lassign [$inst getLocation] x y
      if {![dict exists $group_corners $group]} {
        lappend moved [$inst getName]
        continue
      }
      lassign [dict get $group_corners $group] group_x group_y
      if {![dict exists $offsets [list $cell [expr {$x - $group_x}] [expr {$y - $group_y}] [$inst getOrient]]]} {
        lappend moved [$inst getName]
      }
    }
    verdict [expr {[llength $moved] == 0}] \
      "used spare cells where the whole groups hold the same cell, [llength $moved] moved [lrange $moved 0 4]"
  }

  # Tie-offs: inputs on the group's own tie-low net, other outputs open
  set bad_ties {}
  set loose_nets {}
  set cut_nets {}
  dict for {group cells} $spare_groups {
    set tie_net [$block findNet ${group}_tie_lo]
    if {$tie_net eq "NULL"} {
      lappend bad_ties "no net ${group}_tie_lo"
      continue
    }
    foreach inst $cells {
      if {[dict exists $used_cells $inst]} {
        continue
      }
      set tie [string match TIELO* [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal] || ($tie && [$iterm isOutputSignal])} {
          set ok [expr {$net eq $tie_net}]
        } else {
          set ok [expr {$net eq "NULL"}]
        }
        if {!$ok} {
          lappend bad_ties "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set drivers 0
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {$inst ni $cells} {
        lappend bad_ties "[$inst getName] on ${group}_tie_lo"
      } elseif {[$iterm isOutputSignal] && [string match TIELO* [[$inst getMaster] getName]]} {
        incr drivers
      }
    }
    if {$drivers != 1 || [llength [$tie_net getBTerms]] > 0} {
      lappend bad_ties "${group}_tie_lo not driven by its TIELO alone"
    }
    # A fix lifts dont_touch from the tie nets that it cuts, so only the whole groups' tie nets must keep it
    if {![$tie_net isDoNotTouch] && [dict exists $used_groups $group]} {
      lappend cut_nets ${group}_tie_lo
    } elseif {![$tie_net isDoNotTouch]} {
      lappend loose_nets ${group}_tie_lo
    }
  }
  verdict [expr {[llength $bad_ties] == 0}] \
    "spare inputs on their group's tie-low net from its TIELO, other spare outputs open, [llength $bad_ties] wrong [lrange $bad_ties 0 4]"

  if {$used_file ne ""} {
    puts "  info  [llength $cut_nets] tie nets of used groups without dont_touch [lrange $cut_nets 0 4]"
  }

  # Held cells: gates and ties, not the flip-flops, which clock tree synthesis must reach
  set bad_holds $loose_nets
  foreach inst $spares {
    set flop [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
    if {[$inst isDoNotTouch] == $flop && ![dict exists $used_cells $inst]} {
      lappend bad_holds [$inst getName]
    }
  }
  verdict [expr {[llength $bad_holds] == 0}] \
    "dont_touch on spare gates, ties and tie nets, not on spare flip-flops, [llength $bad_holds] wrong [lrange $bad_holds 0 4]"

  # Free sites: one on each side of every spare cell, open to fill cells only
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  # Index the free sites by row and 2 um slot, so that each cell is compared
  # with the few sites near it only
  set bucket [expr {round(2.0 * $dbu)}]
  set free_sites [dict create]
  foreach inst $spares {
    if {[dict exists $used_cells $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach x0 [list [expr {[$box xMin] - $site_width}] [$box xMax]] {
      set x1 [expr {$x0 + $site_width}]
      foreach slot [lsort -unique [list [expr {$x0 / $bucket}] [expr {($x1 - 1) / $bucket}]]] {
        dict lappend free_sites "[$box yMin] $slot" [list $x0 $x1 [$inst getName]]
      }
    }
  }
  set free_heights [lsort -integer -unique [lmap key [dict keys $free_sites] {lindex $key 0}]]
  set crowded [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box dy] <= $row_height} {
      set heights [list [$box yMin]]
    } else {
      set heights [lmap y $free_heights {expr {$y >= [$box yMin] && $y < [$box yMax] ? $y : [continue]}}]
    }
    foreach y $heights {
      for {set slot [expr {[$box xMin] / $bucket}]} {$slot <= ([$box xMax] - 1) / $bucket} {incr slot} {
        if {![dict exists $free_sites "$y $slot"]} {
          continue
        }
        foreach site [dict get $free_sites "$y $slot"] {
          if {[$box xMin] < [lindex $site 1] && [$box xMax] > [lindex $site 0]} {
            dict set crowded "[lindex $site 2] next to [$inst getName]" 1
          }
        }
      }
    }
  }
  set which [expr {$used_file ne "" ? "unused spare cell" : "spare cell"}]
  verdict [expr {[dict size $crowded] == 0}] \
    "free site on each side of every $which, [dict size $crowded] taken [lrange [dict keys $crowded] 0 3]"

  # Reach: group centres against every site
  set group_centres [dict create]
  dict for {group cells} $spare_groups {
    set box [[lindex $cells 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
    foreach inst $cells {
      set box [$inst getBBox]
      set x_low [expr {min($x_low, [$box xMin])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_high [expr {max($y_high, [$box yMax])}]
    }
    dict set group_centres $group [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]]
  }
  set corner_reach [expr {$::env(SPARE_CORNER_REACH) * $dbu}]
  set core_corners [list [$core xMin] [$core yMin] [$core xMax] [$core yMin] \
    [$core xMin] [$core yMax] [$core xMax] [$core yMax]]
  set spare_lines [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y0
    set x0 [expr {double($x0)}]
    set pitch [$row getSpacing]
    set count [$row getSiteCount]
    set y [expr {$y0 + [[$row getSite] getHeight] / 2.0}]
    set corners {}
    foreach {cx cy} $core_corners {
      set dy [expr {abs($y - $cy)}]
      if {$dy > $corner_reach} {
        continue
      }
      set half [expr {sqrt($corner_reach * $corner_reach - $dy * $dy) + 1e-6}]
      set first [expr {max(0, int(ceil(($cx - $half - $x0) / $pitch - 0.5)))}]
      set last [expr {min($count - 1, int(floor(($cx + $half - $x0) / $pitch - 0.5)))}]
      if {$first <= $last} {
        lappend corners [list $first $last]
      }
    }
    dict lappend spare_lines $y [list $x0 $pitch $count $corners]
  }

  set reach_cache [dict create]
  lassign [spare_reach [dict keys $group_centres]] least_out least_in reach_out reach_in
  puts "  info  least spare groups within $::env(SPARE_REACH) um of a site: $least_out outside the corner zones, $least_in inside them"
  puts "  info  the nearest $::env(SPARE_NEAR) groups within $reach_out um of every site outside the corner zones,\
    the nearest $::env(SPARE_CORNER_NEAR) within $reach_in um inside them"
  verdict [expr {$least_out ne "" && $least_out >= $::env(SPARE_NEAR) && ($least_in eq "" || $least_in >= $::env(SPARE_CORNER_NEAR))}] \
    "every site has $::env(SPARE_NEAR) spare groups within $::env(SPARE_REACH) um, $::env(SPARE_CORNER_NEAR) within $::env(SPARE_CORNER_REACH) um of a core corner"

  # Reach left after a fix: by whole group, and by the groups that keep an unused cell of each kind
  if {$used_file ne ""} {
    set whole [lmap group [dict keys $group_centres] {expr {[dict exists $used_groups $group] ? [continue] : $group}}]
    lassign [spare_reach $whole] least_out least_in reach_out reach_in
    puts "  info  reach of the [llength $whole] whole spare groups: the nearest $::env(SPARE_NEAR) within $reach_out um of every site\
      outside the corner zones, the nearest $::env(SPARE_CORNER_NEAR) within $reach_in um inside them"
    set met [expr {$least_out ne "" && $least_out >= $::env(SPARE_NEAR) && ($least_in eq "" || $least_in >= $::env(SPARE_CORNER_NEAR))}]
    # Report the goal over the whole groups as a figure, since a fix that uses a group's cells can take the reach
    # near that group past the goal, and the placement verdict above stands for the release that placed the groups
    puts "  info  goal of $::env(SPARE_NEAR) groups within $::env(SPARE_REACH) um, $::env(SPARE_CORNER_NEAR) within\
      $::env(SPARE_CORNER_REACH) um of a core corner, over the whole groups after the fix: [expr {$met ? "met" : "not met"}],\
      least $least_out outside the corner zones and $least_in inside them (a figure, not a verdict, on an ECO database)"
    foreach master [dict keys $spare_mix] {
      set keeping {}
      dict for {group cells} $spare_groups {
        foreach inst $cells {
          if {[[$inst getMaster] getName] eq $master && ![dict exists $used_cells $inst]} {
            lappend keeping $group
            break
          }
        }
      }
      lassign [spare_reach $keeping] least_out least_in reach_out reach_in
      puts "  info  reach of $master, unused in [llength $keeping] groups: the nearest $::env(SPARE_NEAR) within $reach_out um\
        outside the corner zones, the nearest $::env(SPARE_CORNER_NEAR) within $reach_in um inside them"
    }
  }
} elseif {$used_file ne ""} {
  verdict 0 "used spare cells listed in $used_file, but SPARE_GROUP_CELLS names no spare groups"
}

# Scan chains: trace each from its scan input to its scan output
proc through_buffers {net} {
  # Follow a net forward through buffers and inverters to the pins it reaches
  set reached {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend reached $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend reached $bterm
      }
    }
  }
  return $reached
}

proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

if {$::env(CHECK_STAGE) in {place route}} {
  set gates [dict create]
  foreach entry $::env(SCAN_DOMAINS) {
    lassign [split $entry :] domain gate
    dict set gates $gate $domain
  }
  set chained [dict create]
  set chains 0
  set bad_chains {}
  for {set chain 0} {$chain < $chain_target} {incr chain} {
    set port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    if {$port eq "NULL"} {
      lappend bad_chains "no port $::env(SCAN_IN_PORT)\[$chain\]"
      continue
    }
    set reached [through_buffers [$port getNet]]
    set domains {}
    set length 0
    set last ""
    set end ""
    while {[llength $reached] == 1} {
      set pin [lindex $reached 0]
      if {[string match *BTerm* $pin]} {
        set end [$pin getName]
        break
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] ne "SI" || [dict exists $chained $inst]} {
        break
      }
      dict set chained $inst $chain
      incr length
      set last $inst
      set gate [clock_gate_of $inst]
      lappend domains [expr {[dict exists $gates $gate] ? [dict get $gates $gate] : "none"}]
      set reached {}
      foreach pin [through_buffers [[$inst findITerm QN] getNet]] {
        if {[string match *BTerm* $pin] ? [string match "$::env(SCAN_OUT_PORT)*" [$pin getName]] : [[$pin getMTerm] getName] eq "SI"} {
          lappend reached $pin
        }
      }
    }
    set domains [lsort -unique $domains]
    if {$end ne "$::env(SCAN_OUT_PORT)\[$chain\]"} {
      lappend bad_chains "chain $chain breaks after $length flip-flops"
    } elseif {[llength $domains] != 1 || $domains eq "none"} {
      lappend bad_chains "chain $chain spans domains $domains"
    } elseif {[string match $::env(SCAN_SYNC_FIRST_STAGE) [$last getName]]} {
      lappend bad_chains "chain $chain ends on the synchronizer stage [$last getName]"
    } else {
      incr chains
      puts "  info  chain $chain: $length flip-flops in $domains"
    }
  }
  verdict [expr {$chains == $chain_target}] "$chains of $chain_target scan chains whole, each in one clock domain [lrange $bad_chains 0 4]"
  set loose [expr {[llength $flops] - [dict size $chained]}]
  verdict [expr {$loose == 0}] "$loose scan flip-flops on no chain"

  # Spare flip-flops: the only ones left off the chains
  set spare_flops 0
  set used_flops {}
  set unchained {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [string match ICG* [$master getName]] || [$master findMTerm CLK] eq "NULL"} {
      continue
    }
    if {[dict exists $used_cells $inst]} {
      set clock [[$inst findITerm CLK] getNet]
      lappend used_flops "[$inst getName] clocked by [expr {$clock eq "NULL" ? "no net" : [$clock getName]}]"
    } elseif {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } elseif {![dict exists $chained $inst]} {
      lappend unchained [$inst getName]
    }
  }
  puts "  info  $spare_flops spare flip-flops outside the chains"
  if {$used_file ne ""} {
    puts "  info  [llength $used_flops] used spare flip-flops outside the chains, as a fix's flip-flop joins none:\
      [join $used_flops {, }]"
  }
  verdict [expr {[llength $unchained] == 0}] "[llength $unchained] flip-flops neither on a chain nor spare [lrange $unchained 0 4]"

  # Scan enable: a buffer tree from the port to every scan flip-flop
  set enabled 0
  set widest 0
  set queue [list [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enabled
      }
    }
  }
  verdict [expr {$enabled >= [llength $flops] && $widest <= 64}] \
    "scan enable reaches $enabled scan enables of [llength $flops] scan flip-flops through a buffer tree of fanout $widest at most"
}

puts "Check of $database: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
