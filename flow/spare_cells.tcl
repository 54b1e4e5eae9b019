# Spare cell groups

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDefUnits])}]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set corner_reach [expr {$::env(SPARE_CORNER_REACH) * $dbu}]
set wanted $::env(SPARE_NEAR)
set corner_wanted $::env(SPARE_CORNER_NEAR)

# Read the group's cells and split them over three rows of about equal length
set cells {}
foreach entry $::env(SPARE_GROUP_CELLS) {
  lassign [split $entry :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "Spare cells: no cell $name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $master "[regsub {_ASAP7_75t_[A-Z]+$} $name {}]_$index"]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lanes {{} {} {}}
set lane_widths {0 0 0}
foreach cell [lsort -decreasing -integer -command {apply {{a b} {
    expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}}}} $cells] {
  set lane [lsearch -exact $lane_widths [tcl::mathfunc::min {*}$lane_widths]]
  lset lanes $lane [concat [lindex $lanes $lane] [list $cell]]
  lset lane_widths $lane [expr {[lindex $lane_widths $lane] + [[lindex $cell 0] getWidth] + $site_width}]
}
# A free site on each side of every cell: one between cells and one at each end
set group_width [expr {[tcl::mathfunc::max {*}$lane_widths] + $site_width}]
puts [format "Spare cells: %d cells a group, %.2f x %.2f um" [llength $cells] \
  [expr {$group_width / $dbu}] [expr {3 * $row_height / $dbu}]]

# Rows by height, and the parts of them that taps and other fixed cells take
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set heights [lsort -integer [dict keys $rows]]

# Return the row piece at height y that holds x0 to x1 clear of fixed cells
proc free_piece {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return ""
  }
  foreach piece [dict get $::rows $y] {
    lassign $piece start end orient
    if {$x0 >= $start && $x1 <= $end} {
      if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
          if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
            return ""
          }
        }
      }
      return $piece
    }
  }
  return ""
}

# Candidate places: three stacked rows with a free stretch of the group's
# width, every eighth row and every 3 um, on each row's sites
set core [$block getCoreArea]
set step [expr {round(3.0 * $dbu)}]
set candidates {}
for {set index 0} {$index + 2 < [llength $heights]} {incr index 8} {
  set y [lindex $heights $index]
  if {[lindex $heights $index+2] != $y + 2 * $row_height} {
    continue
  }
  for {set x [$core xMin]} {$x + $group_width <= [$core xMax]} {incr x $step} {
    set x0 [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set x1 [expr {$x0 + $group_width}]
    set fits 1
    foreach lane {0 1 2} {
      if {[free_piece [expr {$y + $lane * $row_height}] $x0 $x1] eq ""} {
        set fits 0
        break
      }
    }
    if {$fits} {
      lappend candidates [list $x0 $y [expr {$x0 + $group_width / 2}] [expr {$y + 3 * $row_height / 2}]]
    }
  }
}

# Points that stand for the sites: every fourth row, every 1.5 um along it
set points {}
set demand {}
set corners [list [list [$core xMin] [$core yMin]] [list [$core xMax] [$core yMin]] \
  [list [$core xMin] [$core yMax]] [list [$core xMax] [$core yMax]]]
set point_step [expr {round(1.5 * $dbu)}]
for {set index 0} {$index < [llength $heights]} {incr index 4} {
  set y [expr {[lindex $heights $index] + $row_height / 2}]
  foreach piece [dict get $rows [lindex $heights $index]] {
    lassign $piece start end
    for {set x [expr {$start + $point_step / 2}]} {$x < $end} {incr x $point_step} {
      set near_corner 0
      foreach corner $corners {
        if {hypot($x - [lindex $corner 0], $y - [lindex $corner 1]) <= $corner_reach} {
          set near_corner 1
        }
      }
      lappend points [list $x $y]
      lappend demand [expr {$near_corner ? $corner_wanted : $wanted}]
    }
  }
}
puts "Spare cells: [llength $candidates] candidate places, [llength $points] points for the sites"

# Points that each candidate reaches, a little short of the reach, since the
# points stand for the sites between them
set short_reach [expr {$reach - 1.0 * $dbu}]
set reached {}
foreach candidate $candidates {
  lassign $candidate x0 y0 cx cy
  set list {}
  set index 0
  foreach point $points {
    if {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy) <= $short_reach} {
      lappend list $index
    }
    incr index
  }
  lappend reached $list
}

# Pick the places greedily: each time the candidate that reaches most points
# still short of groups, and none that overlaps a chosen group
proc gain {candidate} {
  set count 0
  foreach index [lindex $::reached $candidate] {
    if {[lindex $::demand $index] > 0} {
      incr count
    }
  }
  return $count
}
set gains {}
for {set index 0} {$index < [llength $candidates]} {incr index} {
  lappend gains [list $index [llength [lindex $reached $index]]]
}
set chosen {}
set spacing [expr {3 * $row_height}]
while {1} {
  set gains [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $gains]]
  set best ""
  while {[llength $gains] > 0} {
    lassign [lindex $gains 0] index stale
    set fresh [gain $index]
    if {$fresh == 0} {
      set gains [lrange $gains 1 end]
      continue
    }
    if {[llength $gains] == 1 || $fresh >= [lindex $gains 1 1]} {
      set best $index
      break
    }
    lset gains 0 1 $fresh
    set gains [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $gains]]
  }
  if {$best eq ""} {
    break
  }
  lappend chosen $best
  foreach point [lindex $reached $best] {
    lset demand $point [expr {max(0, [lindex $demand $point] - 1)}]
  }
  lassign [lindex $candidates $best] bx by
  set kept {}
  foreach entry $gains {
    lassign [lindex $candidates [lindex $entry 0]] x y
    if {abs($x - $bx) >= $group_width + $site_width || abs($y - $by) >= $spacing} {
      lappend kept $entry
    }
  }
  set gains $kept
}
set short 0
foreach need $demand {
  if {$need > 0} {
    incr short
  }
}
if {$short > 0} {
  utl::error FLW 981 "Spare cells: $short points stay short of groups"
}

# Drop each group that the points can do without, the last chosen first
set count [dict create]
foreach index $chosen {
  foreach point [lindex $reached $index] {
    dict incr count $point
  }
}
set needed {}
set index 0
foreach point $points {
  set near_corner 0
  foreach corner $corners {
    if {hypot([lindex $point 0] - [lindex $corner 0], [lindex $point 1] - [lindex $corner 1]) <= $corner_reach} {
      set near_corner 1
    }
  }
  lappend needed [expr {$near_corner ? $corner_wanted : $wanted}]
  incr index
}
foreach index [lreverse $chosen] {
  set spare 1
  foreach point [lindex $reached $index] {
    if {[dict get $count $point] <= [lindex $needed $point]} {
      set spare 0
      break
    }
  }
  if {$spare} {
    foreach point [lindex $reached $index] {
      dict incr count $point -1
    }
    set chosen [lsearch -all -inline -not -exact $chosen $index]
  }
}

# Place the groups from south-west to north-east, each cell fixed on its
# row's sites between free sites that a blockage keeps for the wires of a
# later fix, with the group's tie-low cell driving every spare input
set places [lsort -integer -index 1 [lsort -integer -index 0 [lmap index $chosen {lindex $candidates $index}]]]
set group 0
set held 0
foreach place $places {
  lassign $place x0 y0
  set prefix [format "spare_%02d" $group]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set instances {}
  for {set lane 0} {$lane < 3} {incr lane} {
    set y [expr {$y0 + $lane * $row_height}]
    set orient [lindex [free_piece $y $x0 [expr {$x0 + $group_width}]] 2]
    set x $x0
    foreach cell [lindex $lanes $lane] {
      lassign $cell master suffix
      odb::dbBlockage_create $block $x $y [expr {$x + $site_width}] [expr {$y + $row_height}]
      set x [expr {$x + $site_width}]
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend instances $inst
      set x [expr {$x + [$master getWidth]}]
    }
    odb::dbBlockage_create $block $x $y [expr {$x + $site_width}] [expr {$y + $row_height}]
  }
  foreach inst $instances {
    set name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      } elseif {[string match TIELO* $name]} {
        $iterm connect $tie_net
      }
    }
    # Hold the gates and ties, which a repair would remove or move to the
    # regular threshold; a held flip-flop would stop the clock tree builder
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  $tie_net setDoNotTouch 1
  incr group
}
global_connect
puts "Spare cells: placed $group groups of [llength $cells] cells, $held cells held"

# Write the groups' places for the checks and the hand-off list
set list [open $::env(RESULTS_DIR)/spare_groups.txt w]
puts $list "# group x_um y_um (lower-left corner of the group's first row)"
set group 0
foreach place $places {
  puts $list [format "spare_%02d %.3f %.3f" $group [expr {[lindex $place 0] / $dbu}] [expr {[lindex $place 1] / $dbu}]]
  incr group
}
close $list

orfs_write_db $::env(RESULTS_DIR)/2_5_floorplan_spares.odb
