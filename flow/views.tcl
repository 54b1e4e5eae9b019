# Hand-off views

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set kind $::env(VIEW_KIND)

# Load one corner alone, because a second corner in the session mixes its
# clock latencies into the first one's model
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 981 "Views: give one corner a session, not $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# Write the abstract: pins, obstructions on every layer the block uses and
# the supply straps
if {$kind eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "Views: $views/$design.lef"
  exit
}

# Read the hand-off parasitics of the corner, which the constraints' port
# budgets and the timing model rest on
read_spef $views/${design}_$corner.spef

# Read the mode's constraints with the port budgets counted from the trees.
# The timing model reads the corner's hand-off constraints, whose reference
# registers are those that the sign-off timing picks, without the ports'
# driving cells, which the model would count into every arc (the chip level
# gives its own drivers), and without the clock gate section, which only
# OpenSTA needs.
set mode $::env(VIEW_MODE)
set stream [open $::env(VIEW_SDC)]
set text [read $stream]
close $stream
if {$kind eq "timing"} {
  regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
  regsub -all -line {^\s*set_case_analysis\s+rising\s.*$} $text "" text
}
set copy $::env(OBJECTS_DIR)/${mode}_${kind}_$corner.sdc
set stream [open $copy w]
puts $stream $text
close $stream

# Name the corner, whose own ring hold promise the constraints then take
set ::env(SIGNOFF_CORNER) [string toupper $corner]
set ::clock_tree_built 1
source $copy
set_propagated_clock [all_clocks]

# Find the clock gates' enable and test pins that this mode holds at 1, for
# the section that closes the hand-off constraints of every corner
if {$kind eq "constraints"} {
  set held {}
  foreach cell [get_cells *] {
    set master [get_lib_cells -quiet -of_objects $cell]
    if {[llength $master] != 1 || ![get_property $master is_clock_gate]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property [get_property $pin liberty_port] is_clock] && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held [get_full_name $pin]
      }
    }
  }

  # Let the gates pass the rising clock edge in OpenSTA. Its timer drops a
  # gate's unconditional arc, which alone carries the rising edge, once the
  # condition of the gate's falling arc holds, so with a pin held at 1 the
  # registers behind the gate would go untimed. A rising case on those pins
  # keeps the arc, and the pins carry no data path.
  set section $::env(OBJECTS_DIR)/${design}_${mode}_clock_gates.sdc
  set stream [open $section w]
  puts $stream ""
  puts $stream "# Clock gates held open in this mode: keep their rising arc in OpenSTA"
  foreach pin [lsort $held] {
    puts $stream "set_case_analysis rising \[get_pins {$pin}\]"
  }
  close $stream
  puts "Views: $section, [llength $held] clock gate pins held open"
  exit
}

# Write the timing model of the corner
set library $views/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner $library
puts "Views: $library"

# Read back each port's arcs from the model: setup and hold at zero slew, and
# clock to output, early and late, at zero clock slew and along the load. The
# model states early times in the groups that carry an sdf_cond.
set stream [open $library]
set lines [split [read $stream] "\n"]
close $stream
set axes [dict create]
set arcs [dict create]
set port ""
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    set variables {}
  } elseif {[regexp {^\s*variable_\d\s*:\s*(\w+)} $line -> variable]} {
    lappend variables $variable
  } elseif {[regexp {^\s*index_(\d)\s*\(\s*"([^"]*)"} $line -> number values]} {
    if {[lindex $variables $number-1] eq "total_output_net_capacitance"} {
      dict set axes $template [split $values ,]
    }
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set port $name
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set type ""
    set early 0
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
    set type $name
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early 1
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> - table]} {
    set waiting 1
  } elseif {[info exists waiting] && [regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> values]} {
    unset waiting
    switch -glob $type {
      rising_edge {set key [expr {$early ? "early" : "late"}]}
      setup_* {set key setup}
      hold_* {set key hold}
      default {set key $type}
    }
    set axis [expr {[dict exists $axes $table] ? [dict get $axes $table] : {}}]
    set tables [expr {[dict exists $arcs $port $key] ? [dict get $arcs $port $key] : {}}]
    dict set arcs $port $key [linsert $tables end [list [split $values ,] $axis]]
  }
}

# Return the value of a table row at a point of its axis, by linear steps
proc interpolate {row axis point} {
  if {[llength $axis] != [llength $row] || [llength $row] == 1} {
    return [lindex $row 0]
  }
  set last [expr {[llength $axis] - 2}]
  for {set index 0} {$index < $last && $point > [lindex $axis $index+1]} {incr index} {}
  set x0 [lindex $axis $index]
  set x1 [lindex $axis $index+1]
  set y0 [lindex $row $index]
  set y1 [lindex $row $index+1]
  return [expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}]
}

# Read the uncertainties, derates and output load of the constraints
foreach {- check value clock} [regexp -all -inline -line \
    {^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+(?:\[get_clocks\s+\{?)?(\w+)} $text] {
  dict set uncertainty $clock $check $value
}
regexp -line {^\s*set_timing_derate\s+-early\s+([0-9.]+)\s*$} $text -> derate_early
regexp -line {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s*$} $text -> derate_late
regexp -line {^\s*set_load\s+(?:-pin_load\s+)?([0-9.]+)\s} $text -> output_load

# Time each port against its budget twice: with the block's own paths, and
# with the model's arcs against the same outside arrival or required time.
# Inputs bounded by a maximum delay alone have no clock budget and are listed
# without a verdict.
set rows {}
set faults {}
set pessimistic {}
set promised {}
set tolerance $::env(VIEW_PORT_TOLERANCE)
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq $::env(CLOCK_PORT)} {
    continue
  }
  set direction [get_property $port direction]
  foreach delay {max min} check {setup hold} {
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set end [lindex [find_timing_paths $from $port -path_delay $delay -sort_by_slack] 0]
    if {$end eq ""} {
      continue
    }
    set clock [get_property [get_property $end endpoint_clock] name]
    set slack [get_property $end slack]
    if {$direction eq "input"} {
      set outside [get_property [lindex [get_property $end points] 0] arrival]
      if {![dict exists $arcs $name $check]} {
        lappend faults "$name has no $check arc in the model"
        continue
      }
      set figure [tcl::mathfunc::max {*}[lmap table [dict get $arcs $name $check] {lindex $table 0 0}]]
      set launch [get_property $end startpoint_clock]
      if {$launch eq "" || $launch eq "NULL"} {
        lappend rows [list $name $direction $clock $check $outside $figure "" $slack ""]
        continue
      }
      set margin [dict get $uncertainty $clock $check]
      if {$check eq "setup"} {
        set edge [expr {min([get_property $launch period], [get_property [get_clocks $clock] period])}]
        set model [expr {$edge - $margin - $outside - $figure}]
      } else {
        set model [expr {$outside - $margin - $figure}]
      }
    } else {
      set outside [get_property $end required]
      set side [expr {$check eq "setup" ? "late" : "early"}]
      if {![dict exists $arcs $name $side]} {
        lappend faults "$name has no $side clock to output arc in the model"
        continue
      }
      set delays {}
      foreach table [dict get $arcs $name $side] {
        lassign $table row axis
        lappend delays [interpolate $row $axis [expr {[lindex $axis 0] + $output_load}]]
      }
      if {$check eq "setup"} {
        set figure [tcl::mathfunc::max {*}$delays]
        set model [expr {$outside - $figure * $derate_late}]
      } else {
        set figure [tcl::mathfunc::min {*}$delays]
        set model [expr {$figure * $derate_early - $outside}]
      }
    }
    set difference [expr {$model - $slack}]
    lappend rows [list $name $direction $clock $check $outside $figure $model $slack $difference]

    # Leave the ring outputs' hold budget, the ring hold promise, to the
    # sign-off timing. OpenSTA takes the reference register's early arrival
    # for an output's hold check, and this timer its late arrival less the
    # reconvergence credit, which reads up to 40 ps lower at SS on a promise
    # set at the slack of the sign-off check.
    if {$check eq "hold" && $direction eq "output" && [string match $::env(RING_OUTPUT_PORTS) $name]} {
      lappend promised [format "%s %s: the model gives %.1f ps of slack, the block %.1f ps" $name $check $model $slack]
      if {$difference > $tolerance} {
        lappend faults [format "%s %s: the model gives %.1f ps of slack, the block %.1f ps" $name $check $model $slack]
      }
      continue
    }
    if {$model < 0} {
      lappend faults [format "%s %s: the model misses the budget by %.1f ps" $name $check [expr {-$model}]]
    }

    # Fail a model that promises more slack than the block has. One that
    # promises less is safe at the chip, so it is only listed.
    if {$difference > $tolerance} {
      lappend faults [format "%s %s: the model gives %.1f ps of slack, the block %.1f ps" $name $check $model $slack]
    } elseif {$difference < -$tolerance} {
      lappend pessimistic [format "%s %s: the model gives %.1f ps of slack, the block %.1f ps" $name $check $model $slack]
    }
  }
}

# Write the port table, worst model slack first
set report $views/${design}_${corner}_ports.txt
set stream [open $report w]
puts $stream "Port timing of ${design}_$corner.lib against the budgets of $mode.sdc, in ps"
puts $stream "Outside: arrival at an input or required time at an output, from the clock edge at ring_clk."
puts $stream "Liberty: setup or hold at an input, clock to output at an output (early for hold, late for setup)."
puts $stream ""
puts $stream [format "%-22s %-6s %-8s %-5s %9s %9s %9s %9s %7s" port dir clock check outside liberty model block diff]
foreach row [lsort -command {apply {{a b} {
    set x [expr {[lindex $a 6] eq "" ? 1e9 : [lindex $a 6]}]
    set y [expr {[lindex $b 6] eq "" ? 1e9 : [lindex $b 6]}]
    expr {$x < $y ? -1 : $x > $y}}}} $rows] {
  lassign $row name direction clock check outside figure model slack difference
  if {$model eq ""} {
    puts $stream [format "%-22s %-6s %-8s %-5s %9.1f %9.1f %9s %9.1f %7s  maximum delay" \
      $name $direction $clock $check $outside $figure - $slack -]
  } else {
    puts $stream [format "%-22s %-6s %-8s %-5s %9.1f %9.1f %9.1f %9.1f %7.1f" {*}$row]
  }
}
close $stream
puts "Views: $report, [llength $rows] checks, [llength $faults] faults, [llength $pessimistic] pessimistic,\
  [llength $promised] ring hold promises left to the sign-off timing"
foreach note [lrange $pessimistic 0 19] {
  puts "  pessimistic $note"
}
foreach fault [lrange $faults 0 19] {
  puts "  FAIL $fault"
}
if {[llength $faults] > 0} {
  utl::error FLW 982 "Views: the model's port timing disagrees with the budgets at [llength $faults] checks"
}
