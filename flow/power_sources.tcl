# Supply feed points on the top straps

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set layer $::env(POWER_BUMP_LAYER)
set pitch [expr {$::env(POWER_BUMP_PITCH) * $dbu}]

# Find the straps of each supply net on the top layer
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
        dict lappend straps [$net getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
if {[dict size $straps] != 2} {
  utl::error FLW 1001 "Found $layer straps on [dict keys $straps], not on two supply nets"
}

# Lay a grid of bump points at the pitch, centred on the die, with the two
# nets in alternate columns, and move each point across onto the nearest
# strap of its net, so that every point lies on drawn metal
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set rows [expr {int([$die dy] / $pitch)}]
set columns [expr {int([$die dx] / ($pitch / 2.0))}]
set nets [lsort [dict keys $straps]]
set lines {}
foreach net $nets offset {0 1} {
  set points {}
  for {set column $offset} {$column < $columns} {incr column 2} {
    set x [expr {$centre_x + ($column - ($columns - 1) / 2.0) * $pitch / 2.0}]
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$centre_y + ($row - ($rows - 1) / 2.0) * $pitch}]
      set best ""
      foreach strap [dict get $straps $net] {
        lassign $strap x0 y0 x1 y1
        if {$y < $y0 || $y > $y1} {
          continue
        }
        set distance [expr {abs(($x0 + $x1) / 2.0 - $x)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [expr {($x0 + $x1) / 2.0}]
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        utl::error FLW 1002 "No $layer strap of $net crosses y [expr {$y / $dbu}]"
      }
      lappend points [format {["%s", %.3f, %.3f]} $layer [expr {$best / $dbu}] [expr {$y / double($dbu)}]]
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
}

# Write the points as the sign-off configuration's lines
set stream [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
