# Floorplan of the block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

# Sum the area, counting every flip-flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_master [scan_master_of [$master getName]]
  if {$scan_master ne ""} {
    set master $scan_master
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the starting utilization and the die for its aspect ratio
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio $::env(DIE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set extra [expr {2.0 * $margin * ($ratio - 1.0)}]
set core_height [expr {(-$extra + sqrt($extra * $extra + 4.0 * $ratio * $core_area)) / (2.0 * $ratio)}]
set core_height [snap_up $core_height [expr {2 * $row_height}]]
set core_width [snap_up [expr {$ratio * ($core_height + 2 * $margin) - 2 * $margin}] $site_width]

# Keep a core of a given size instead, where a level shares another's outline
# and pins
if {[info exists ::env(CORE_OUTLINE)] && $::env(CORE_OUTLINE) ne ""} {
  lassign $::env(CORE_OUTLINE) outline_width outline_height
  set core_height [snap_down $outline_height [expr {2 * $row_height}]]
  set core_width [snap_down $outline_width $site_width]
}

# Take the largest die on the row and site grid inside a fixed slot instead,
# where the chip gives the block one
if {[info exists ::env(DIE_SLOT_WIDTH)] && $::env(DIE_SLOT_WIDTH) ne ""} {
  set core_height [snap_down [expr {$::env(DIE_SLOT_HEIGHT) - 2 * $margin}] [expr {2 * $row_height}]]
  set core_width [snap_down [expr {$::env(DIE_SLOT_WIDTH) - 2 * $margin}] $site_width]
  puts [format "Floorplan: slot %.3f x %.3f um, starting utilization %.1f%%" $::env(DIE_SLOT_WIDTH) \
    $::env(DIE_SLOT_HEIGHT) [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Give each load of a tie cell its own tie
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set tie_cell [lindex [get_lib_cells [lindex $tie 0]] 0]
  set tie_lib [get_name [get_property $tie_cell library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/[lindex $tie 0]/[lindex $tie 1]
}

# Macros

set macro_master $::env(MACRO_MASTER)
set macro_width 0.0
set macro_height 0.0
foreach lib [$db getLibs] {
  set master [$lib findMaster $macro_master]
  if {$master ne "NULL"} {
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
  }
}
set channel [snap_up $::env(MACRO_CHANNEL) $site_width]
set south_band [snap_up $::env(MACRO_SOUTH_BAND) $row_height]

# Find the macros of a group, ordered by the number in their instance name
proc find_macros {name_pattern index_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
      continue
    }
    set name [$inst getName]
    if {![string match $name_pattern $name]} {
      continue
    }
    set index 0
    if {![regexp $index_pattern $name -> index] || $index eq ""} {
      set index 0
    }
    lappend found [list $index $name $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Place a macro at its lower left corner, pins facing west (R0) or east (MY)
proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-55s %-3s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Lay out a row of macros from a west x: each MY or R0 is a macro with its pins
# facing east or west, and each "channel" is the gap that a facing pair shares
proc lay_columns {x0 pattern width channel step} {
  set columns {}
  set x $x0
  foreach token $pattern {
    if {$token eq "channel"} {
      set x [snap_up [expr {$x + $channel}] $step]
    } else {
      lappend columns [list $x $token]
      set x [expr {$x + $width}]
    }
  }
  return $columns
}

proc pattern_width {pattern width channel} {
  set total 0.0
  foreach token $pattern {
    set total [expr {$total + ($token eq "channel" ? $channel : $width)}]
  }
  return $total
}

set rrb [find_macros $::env(RRB_MACROS) {g_rrb_data\\?\[([0-9]+)\\?\]}]
set wdb_data [find_macros $::env(WDB_DATA_MACROS) {g_wdb_data\\?\[([0-9]+)\\?\]}]
set wdb_mask [find_macros $::env(WDB_MASK_MACROS) {()}]
set payload [concat [find_macros $::env(PAYLOAD_REQUEST_MACROS) {()}] \
  [find_macros $::env(PAYLOAD_COMPLETION_MACROS) {()}]]
set all_macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend all_macros $inst
  }
}
set found [expr {[llength $rrb] + [llength $wdb_data] + [llength $wdb_mask] + [llength $payload]}]
if {$found != [llength $all_macros] || [llength $rrb] != 8 || [llength $wdb_data] != 8
    || [llength $wdb_mask] != 1 || [llength $payload] != 2} {
  utl::error FLW 901 "Macro groups found [llength $rrb] RRB, [llength $wdb_data] + [llength $wdb_mask] WDB\
    and [llength $payload] payload macros among [llength $all_macros]"
}

# Stack two macro rows above the south band
set lower_y [expr {$core_y0 + $south_band}]
set upper_y [expr {$lower_y + $macro_height}]

# Place the RRB in two rows of four in the south-west, flush with the west edge
set rrb_pattern {MY channel R0 MY channel R0}
set rrb_columns [lay_columns $core_x0 $rrb_pattern $macro_width $channel $site_width]
foreach inst $rrb position [concat $rrb_columns $rrb_columns] y [list {*}[lrepeat 4 $lower_y] {*}[lrepeat 4 $upper_y]] {
  put_macro $inst [lindex $position 0] $y [lindex $position 1]
}

# Place the WDB in the south-east, flush with the east edge: the data macros in
# two rows of four, and the mask macro west of the lower row
set wdb_pattern {R0 MY channel R0 MY channel R0}
set wdb_x0 [snap_down [expr {$core_x1 - [pattern_width $wdb_pattern $macro_width $channel]}] $site_width]
set wdb_columns [lay_columns $wdb_x0 $wdb_pattern $macro_width $channel $site_width]
set wdb_places {}
foreach inst [concat $wdb_mask [lrange $wdb_data 0 3]] position $wdb_columns {
  lappend wdb_places [list $inst {*}$position $lower_y]
}
foreach inst [lrange $wdb_data 4 7] position [lrange $wdb_columns 1 end] {
  lappend wdb_places [list $inst {*}$position $upper_y]
}
foreach place $wdb_places {
  lassign $place inst x orient y
  put_macro $inst $x $y $orient
}

# Place the tracker payload pair at the north edge, west of the responder
set payload_pattern {MY channel R0}
set payload_x0 [snap_down [expr {$core_x1 - $::env(PAYLOAD_EAST_GAP) \
  - [pattern_width $payload_pattern $macro_width $channel]}] $site_width]
set payload_y [expr {$core_y1 - $macro_height}]
set payload_top $core_y1
set north_pins_end $payload_x0

# Where the northern band is lower than a macro, place the pair in the upper
# macro row instead, back to back with the WDB's first upper macro, so that
# its R0 macro stands over the mask macro. The request half, which feeds the
# ring out registers, then takes the east place and the completion half, which
# feeds the hub's response, the west one.
if {$::env(PAYLOAD_PLACE) eq "gap"} {
  set payload [lreverse $payload]
  set payload_x0 [expr {[lindex $wdb_columns 1 0] - [pattern_width $payload_pattern $macro_width $channel]}]
  set payload_y $upper_y
  set payload_top [expr {$upper_y + $macro_height}]
} elseif {$::env(PAYLOAD_PLACE) ne "north"} {
  utl::error FLW 904 "PAYLOAD_PLACE is $::env(PAYLOAD_PLACE), not north or gap"
}
set payload_columns [lay_columns $payload_x0 $payload_pattern $macro_width $channel $site_width]
foreach inst $payload position $payload_columns {
  put_macro $inst [lindex $position 0] $payload_y [lindex $position 1]
}

# Keep the global placer out of the macro channels; repair may still put
# buffers there for the macro pins' hold time
proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDefUnits]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

foreach {columns bottom top} [list $rrb_columns $lower_y [expr {$upper_y + $macro_height}] \
    $wdb_columns $lower_y [expr {$upper_y + $macro_height}] \
    $payload_columns $payload_y $payload_top] {
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    set gap_x0 [expr {[lindex $left 0] + $macro_width}]
    set gap_x1 [lindex $right 0]
    if {$gap_x1 - $gap_x0 > 1.0} {
      soft_blockage $gap_x0 $bottom $gap_x1 $top
    }
  }
}

# Fix the macros
foreach inst $all_macros {
  $inst setPlacementStatus FIRM
}

# Pins

# Find the tracks of a layer along an edge, in microns
proc layer_tracks {layer_name axis} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks {}
  foreach coordinate [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    lappend tracks [expr {$coordinate / double($dbu)}]
  }
  return $tracks
}

# Find the ports of a pattern list, ordered by name and bit
proc find_ports {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set base $name
        set bit 0
        regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
        lappend found [list $base $bit $name]
        break
      }
    }
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# Spread pins evenly over a stretch of one edge, alternating between layers,
# each pin on the nearest free track of its layer
proc spread_pins {names edge begin end layers} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set horizontal [expr {$edge in {north south}}]
  set axis [expr {$horizontal ? "x" : "y"}]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  foreach layer $layers {
    set tracks($layer) [layer_tracks $layer $axis]
  }
  set step [expr {($end - $begin) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set wanted [expr {$begin + ($index + 0.5) * $step}]
    set list $tracks($layer)
    set first [lindex $list 0]
    set pitch [expr {[lindex $list 1] - $first}]
    set nearest [expr {int(round(($wanted - $first) / $pitch))}]
    set best ""
    for {set offset 0} {$offset < [llength $list]} {incr offset} {
      foreach candidate [list [expr {$nearest + $offset}] [expr {$nearest - $offset}]] {
        set track [lindex $list $candidate]
        if {$candidate >= 0 && $track ne "" && $track >= $begin && $track <= $end
            && ![info exists taken($layer,$candidate)]} {
          set best $track
          set taken($layer,$candidate) 1
          break
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      utl::error FLW 902 "No free $layer track left for $name on the $edge edge"
    }
    switch $edge {
      north {set location [list $best [expr {[$die yMax] / double($dbu)}]]}
      south {set location [list $best [expr {[$die yMin] / double($dbu)}]]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $best]}
      west {set location [list [expr {[$die xMin] / double($dbu)}] $best]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "Pins: %4d on the %s edge from %.2f to %.2f um on %s" $count $edge $begin $end $layers]
}

set vertical_layers $::env(PIN_LAYERS_VERTICAL)
set horizontal_layers $::env(PIN_LAYERS_HORIZONTAL)
set middle [snap_down [expr {($core_x0 + $core_x1) / 2.0}] $site_width]
set ring_y0 [expr {$upper_y + $macro_height}]

# Place the hub's response pins on the west half of the south edge and its
# request pins on the east half
spread_pins [find_ports {io_rsp_* phase_io}] south $core_x0 $middle $vertical_layers
spread_pins [find_ports {io_req_*}] south $middle $core_x1 $vertical_layers

# Place the ring above the macro rows, in on the west and out on the east
spread_pins [find_ports {ring_in_*}] west $ring_y0 $core_y1 $horizontal_layers
spread_pins [find_ports {ring_out_*}] east $ring_y0 $core_y1 $horizontal_layers

# Place the register port, resets, strap, scan and phase pins on the north
# edge west of the payload macros, and the clock at the north-east corner
spread_pins [find_ports {cfg_* rst_* stop_id* scan_* phase_cfg}] north $core_x0 $north_pins_end $vertical_layers
spread_pins [find_ports $::env(CLOCK_PORT)] north [expr {$core_x1 - 2.0}] $core_x1 [lrange $vertical_layers end end]

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 903 "Pin [$bterm getName] has no side"
  }
}

# Swap the flip-flops for scan flip-flops
swap_scan_flops

orfs_write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
orfs_write_sdc $::env(RESULTS_DIR)/2_1_floorplan.sdc
orfs_write_db $::env(RESULTS_DIR)/2_2_floorplan_macro.odb
