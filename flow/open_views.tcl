# Integration check of the hand-off views

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set part $::env(OPEN_PART)
set failed 0

# Report one item, and count it when it failed
proc judge {passed text} {
  global failed
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $text"
  if {!$passed} {
    incr failed
  }
  return $passed
}

# Run one loading step, and count it as failed when it stops with an error
proc step {text script} {
  if {[catch {uplevel 1 $script} message]} {
    return [judge 0 "$text: $message"]
  }
  return [judge 1 $text]
}

# Return the count of the items of a list, by value
proc tally {items} {
  set counts [dict create]
  foreach item $items {
    dict incr counts $item
  }
  return [lsort -stride 2 -index 0 $counts]
}

# Return the port bits that the netlist declares
proc netlist_ports {path} {
  set stream [open $path]
  set bits {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*module\y} $line]} {
      continue
    }
    if {[regexp {^\s*(wire|assign|endmodule)\y} $line] || [regexp {^\s*\w+\s+\\?\S+\s*\(} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> - - high low name]} {
      if {$high eq ""} {
        lappend bits $name
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend bits "$name\[$bit\]"
        }
      }
    }
  }
  close $stream
  return [lsort $bits]
}

set netlist $views/$design.v
if {![judge [file isfile $netlist] "netlist $netlist is present"]} {
  exit 1
}
set ports [netlist_ports $netlist]
judge [expr {[llength $ports] > 0}] "netlist declares [llength $ports] port bits"

# Abstract and timing models
if {$part eq "abstract"} {
  read_lef $::env(TECH_LEF)
  set abstract $views/$design.lef
  if {![step "read_lef $abstract" {read_lef $abstract}]} {
    exit 1
  }
  set master [[ord::get_db] findMaster $design]
  if {![judge [expr {$master ne "NULL" && $master ne ""}] "the abstract holds the macro $design"]} {
    exit 1
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  judge [expr {[$master getType] eq "BLOCK"}] [format "class %s, %.3f x %.3f um" [$master getType] \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

  # Find each pin's layers and the die edge that its shapes touch
  set pins {}
  set sides {}
  set layers {}
  set supply_layers {}
  set strays {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach box $boxes {
        lappend supply_layers "$name [[$box getTechLayer] getName]"
      }
      continue
    }
    lappend pins $name
    set edges {}
    foreach box $boxes {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] <= 0} { lappend edges west }
      if {[$box xMax] >= $width} { lappend edges east }
      if {[$box yMin] <= 0} { lappend edges south }
      if {[$box yMax] >= $height} { lappend edges north }
    }
    if {[llength $boxes] == 0 || [llength $edges] == 0} {
      lappend strays $name
    }
    lappend sides {*}[lsort -unique $edges]
  }
  judge [expr {[lsort $pins] eq $ports}] "signal pins of the abstract match the netlist's [llength $ports] port bits"
  judge [expr {[llength $strays] == 0}] "every signal pin has a shape on a die edge[expr {[llength $strays] ? ": not [lrange $strays 0 9]" : ""}]"
  puts "      pins by edge: [tally $sides]"
  puts "      pin shapes by layer: [tally $layers]"
  judge [expr {[llength $supply_layers] > 0}] "supply pins: [lsort -unique $supply_layers]"

  # Check that obstructions cover every routing layer up to the highest pin
  set obstructed {}
  foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
  }
  set obstructed [lsort -unique $obstructed]
  set top 0
  set routing {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lappend routing [$layer getName]
    if {[$layer getName] in [concat $layers [lmap item $supply_layers {lindex $item 1}]]} {
      set top [llength $routing]
    }
  }
  set missing {}
  foreach layer [lrange $routing 0 $top-1] {
    if {$layer ni $obstructed} {
      lappend missing $layer
    }
  }
  judge [expr {$top > 0 && [llength $missing] == 0}] \
    "obstructions on [lrange $routing 0 $top-1][expr {[llength $missing] ? ", missing on $missing" : ""}]"

  # Read each corner's timing model, and compare its pins with the netlist
  foreach corner $::env(OPEN_CORNERS) {
    set library $views/${design}_$corner.lib
    if {![step "read_liberty $library" {read_liberty $library}]} {
      continue
    }
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {![judge [expr {[llength $cell] == 1}] "${design}_$corner holds the cell $design"]} {
      continue
    }
    set names [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]
    set bits [lsearch -all -inline -regexp $names {\[\d+\]$}]
    set buses [lsort -unique [lmap name $bits {regsub {\[\d+\]$} $name ""}]]
    foreach name $names {
      if {$name ni $bits && $name ni $buses} {
        lappend bits $name
      }
    }
    judge [expr {[lsort $bits] eq $ports}] "pins of ${design}_$corner match the netlist ([llength $bits] bits)"
  }
}

# Netlist with one corner's cells, that corner's parasitics and the
# constraints of one mode
if {$part eq "netlist"} {
  set corner $::env(OPEN_CORNER)
  set mode $::env(OPEN_MODE)
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  source $::env(PLATFORM_TCL)
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  if {![step "read_verilog $netlist and link_design $design" {read_verilog $netlist; link_design $design}]} {
    exit 1
  }
  set linked [lsort [lmap port [get_ports *] {get_full_name $port}]]
  judge [expr {$linked eq $ports}] "linked design has [llength $linked] port bits and [llength [get_cells *]] instances"

  set parasitics $views/${design}_$corner.spef
  if {[step "read_spef $parasitics" {read_spef $parasitics}]} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

    # Count the spare cells' outputs apart: they are open by design, so no
    # wire and no parasitics belong to them
    set spare_outputs [regexp -all -line {^\s*spare_\d+_\S+/\S+\s*$} $annotation]
    set nets [llength [get_nets *]]
    if {[info exists unannotated]} {
      set unannotated [expr {$unannotated - $spare_outputs}]
    }
    judge [expr {[info exists unannotated] && $unannotated <= 0.01 * $nets}] \
      "parasitics cover the nets: [expr {[info exists unannotated] ? $unannotated : "?"}] of $nets drivers unannotated, $spare_outputs open spare outputs apart"
  }

  set constraints $views/${design}_${mode}_$corner.sdc
  if {[step "read_sdc $constraints" {read_sdc $constraints}]} {
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    judge [expr {$::env(CLOCK_PORT) in $clocks}] "clocks of $mode: $clocks"

    # Tally the timed endpoints of each capturing clock, with their worst
    # setup and hold slack
    set endpoints [dict create]
    set worst [dict create]
    foreach delay {max min} check {setup hold} {
      set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
      foreach end $ends {
        set clock [get_property $end endpoint_clock]
        set name [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
        set slack [get_property $end slack]
        set pin [get_full_name [get_property $end endpoint]]
        dict set endpoints $check $name $pin 1
        if {![dict exists $worst $check $name] || $slack < [dict get $worst $check $name]} {
          dict set worst $check $name $slack
        }
      }
      if {[llength $ends] > 0} {
        puts [format "      worst %s slack at %s: %.1f ps over %d endpoints" $check $corner \
          [tcl::mathfunc::min {*}[dict values [dict get $worst $check]]] [llength $ends]]
      }
    }

    # Fail any clock of the mode that captures no path
    foreach clock $clocks {
      set count [expr {[dict exists $endpoints setup $clock] ? [dict size [dict get $endpoints setup $clock]] : 0}]
      if {[judge [expr {$count > 0}] "clock $clock captures paths at $count endpoints"]} {
        set holds [expr {[dict exists $endpoints hold $clock] ? [dict size [dict get $endpoints hold $clock]] : 0}]
        set hold [expr {[dict exists $worst hold $clock] ? [format "%.1f ps" [dict get $worst hold $clock]] : "none"}]
        puts [format "      timing %s %s %s: %d endpoints, worst setup %.1f ps, %d hold endpoints, worst hold %s" \
          $mode $corner $clock $count [dict get $worst setup $clock] $holds $hold]
      }
    }

    # Fail any endpoint that no setup path reaches. Clock pins, outputs that
    # drive nothing and pins that the constraints hold by case analysis carry
    # no data, and the sign-off timing counts none of them.
    set timed [dict create]
    if {[dict exists $endpoints setup]} {
      foreach clock [dict keys [dict get $endpoints setup]] {
        set timed [dict merge $timed [dict get $endpoints setup $clock]]
      }
    }
    set left [dict create clock 0 unconnected 0 held 0]
    set untimed {}
    set all [sta::endpoints]
    foreach pin $all {
      if {[dict exists $timed [get_full_name $pin]]} {
        continue
      } elseif {[sta::is_clock $pin]} {
        dict incr left clock
      } elseif {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        dict incr left unconnected
      } elseif {[sta::pin_sim_logic_value $pin] ne "X"} {
        dict incr left held
      } else {
        lappend untimed [get_full_name $pin]
      }
    }
    set count [expr {[llength $all] - [tcl::mathop::+ {*}[dict values $left]] - [llength $untimed]}]
    judge [expr {[llength $untimed] == 0}] [format \
      "%d of %d endpoints timed, %d untimed%s; left out %d clock pins, %d unconnected outputs, %d held by case analysis" \
      $count [llength $all] [llength $untimed] [expr {[llength $untimed] ? " ([lrange [lsort $untimed] 0 4])" : ""}] \
      [dict get $left clock] [dict get $left unconnected] [dict get $left held]]
  }
}

puts "Open check of the views ($part): [expr {$failed ? "$failed failed" : "passed"}]"
exit [expr {$failed > 0}]
