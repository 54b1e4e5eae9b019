# Taps and end caps

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Give a tap to every row piece that has none, such as those in the macro
# channels: the tap placer leaves pieces under 14 um without one
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    lappend tapped [list $y [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  foreach tap $tapped {
    lassign $tap y x0 x1
    if {$y == [$box yMin] && $x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {$has_tap} {
    continue
  }
  set inst [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "Taps: $added added in row pieces that had none"
