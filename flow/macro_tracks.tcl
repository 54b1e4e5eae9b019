# Macro pins on routing tracks

# The rows put the macros on a 0.27 um grid, where their M4 pins fall
# between the M4 tracks and the router finds no way into them. Move each
# macro by the least number of track offsets that puts its pins on tracks.
# Stacked macros whose pins then fall on different offsets cannot abut, so
# they keep the spacing of wide metal between their obstructions.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clearance [expr {round($::env(MACRO_TRACK_CLEARANCE) * $dbu)}]

# Return the y offset and pitch of a layer's horizontal tracks
proc track_rule {layer_name} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set ys [$grid getGridY]
  return [list [lindex $ys 0] [expr {[lindex $ys 1] - [lindex $ys 0]}]]
}

# Return 1 if a box leaves the core, or lies on or too near a placed macro
# that shares its columns
proc blocked {x0 y0 x1 y1 skip clearance} {
  set core [[ord::get_db_block] getCoreArea]
  if {$y0 < [$core yMin] || $y1 > [$core yMax]} {
    return 1
  }
  foreach inst $::placed_macros {
    if {$inst eq $skip} {
      continue
    }
    set box [$inst getBBox]
    if {$x0 >= [$box xMax] || [$box xMin] >= $x1} {
      continue
    }
    set gap [expr {max([$box yMin] - $y1, $y0 - [$box yMax])}]
    if {$gap < 0 || ($gap > 0 && $gap < $clearance)} {
      return 1
    }
  }
  return 0
}

# Take the macros from the bottom up, so that each one moves clear of those
# already on their tracks
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [list [[$inst getBBox] yMin] $inst]
  }
}
set ::placed_macros {}
set moved 0
foreach entry [lsort -integer -index 0 $macros] {
  set inst [lindex $entry 1]

  # Find a signal pin and its layer's tracks
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin $iterm
      break
    }
  }
  set layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  lassign [track_rule [$layer getName]] offset pitch

  # Try the shifts to the tracks below and above, nearest first
  set down [expr {([[$pin getBBox] yCenter] - $offset) % $pitch}]
  set shifts {}
  for {set step 0} {$step < 4} {incr step} {
    lappend shifts [expr {-$down - $step * $pitch}] [expr {($pitch - $down) % $pitch + $step * $pitch}]
  }
  set box [$inst getBBox]
  set done 0
  foreach shift [lsort -integer -command {apply {{a b} {expr {abs($a) - abs($b)}}}} $shifts] {
    if {![blocked [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}] $inst $clearance]} {
      if {$shift != 0} {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $shift}]
        $inst setPlacementStatus $status
        incr moved
      }
      set done 1
      break
    }
  }
  if {!$done} {
    utl::error FLW 971 "Macro [$inst getName] cannot move its pins onto the [$layer getName] tracks"
  }
  lappend ::placed_macros $inst
}
puts "Macros moved onto the pin tracks: $moved"
