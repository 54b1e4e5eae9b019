# Clock gates at the die centre

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the clock gates, ordered by name
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_MASTER)} {
    lappend gates [list [$inst getName] $inst]
  }
}
set gates [lmap entry [lsort -index 0 $gates] {lindex $entry 1}]
if {[llength $gates] != 3} {
  utl::error FLW 941 "Found [llength $gates] instances of $::env(CLOCK_GATE_MASTER), not the three clock gates"
}

# Find the row through the die centre
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set centre_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $centre_y && $centre_y < [$box yMax] && [$box xMin] <= $centre_x && $centre_x < [$box xMax]} {
    set centre_row $row
  }
}
if {$centre_row eq ""} {
  utl::error FLW 942 "No row passes through the die centre"
}
set row_box [$centre_row getBBox]
set site_width [[$centre_row getSite] getWidth]

# Return 1 if a box overlaps a placed instance other than the gates
proc overlaps_placed {x0 y0 x1 y1 skip} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || $inst in $skip} {
      continue
    }
    set box [$inst getBBox]
    if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

# Put the gates side by side, centred on the die, on the nearest free sites
set total 0
foreach gate $gates {
  incr total [[$gate getMaster] getWidth]
}
set x0 [expr {[$row_box xMin] + (($centre_x - $total / 2 - [$row_box xMin]) / $site_width) * $site_width}]
set y0 [$row_box yMin]
set found 0
for {set step 0} {$step < 200 && !$found} {incr step} {
  set x [expr {$x0 + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site_width}]
  set found [expr {![overlaps_placed $x $y0 [expr {$x + $total}] [$row_box yMax] $gates]}]
}
if {!$found} {
  utl::error FLW 943 "No free sites for the clock gates near the die centre"
}
foreach gate $gates {
  $gate setOrient [$centre_row getOrient]
  $gate setLocation $x $y0
  $gate setPlacementStatus FIRM
  puts [format "Clock gate %-40s at %8.3f %8.3f" [$gate getName] [expr {$x / double($dbu)}] [expr {$y0 / double($dbu)}]]
  incr x [[$gate getMaster] getWidth]
}
