# Clock tree queries

# Find the clock gates and name each by the clock on its output
proc clock_gates {} {
  set gates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_MASTER)} {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/GCLK] clocks]
    if {[llength $clocks] != 1} {
      utl::error FLW 951 "Clock gate [$inst getName] carries [llength $clocks] clocks"
    }
    dict set gates [get_name [lindex $clocks 0]] $inst
  }
  if {[dict size $gates] != 3} {
    utl::error FLW 952 "Found clock gates for [dict keys $gates], not for three clocks"
  }
  return $gates
}

# Return the output net of a clock gate
proc gate_output_net {gate} {
  return [[$gate findITerm GCLK] getNet]
}

# Return 1 for a cell of the tree: one signal input and one signal output
proc is_tree_cell {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [[$inst getMaster] getType] ne "BLOCK"}]
}

# Return the register and macro clock pins below a net, and count the tree
# cells passed on the way in the variable that cells names
proc tree_sinks {net {cells ""}} {
  if {$cells ne ""} {
    upvar $cells count
  }
  set count 0
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
          incr count
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Return the centre of an instance in microns, shifted north by some rows
proc beside {inst rows} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set row_height [expr {[$site getHeight] / double($dbu)}]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu) + $rows * $row_height}]]
}

# Return a name without the escapes that the database and the timer may differ in
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Return the timer's pin for a database pin
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Return the rising arrival of a clock at a pin at one corner, midway between
# early and late, or nothing where the clock does not arrive
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [expr {($early + $late) / 2.0 - $rise}]
}

# Return the mean of a list of numbers
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Return the endpoint pins of the paths from one clock to another
proc crossing_endpoints {from to} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max \
    -group_path_count 1000000 -endpoint_path_count 1]
  set pins [dict create]
  foreach end $ends {
    set pin [get_property $end endpoint]
    dict set pins [get_full_name $pin] $pin
  }
  return [dict values $pins]
}

# Return the register clock pins of one clock that launch into a pin
proc launch_pins {pin clock} {
  set found {}
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
      continue
    }
    if {$clock in [lmap item [get_property $start clocks] {get_name $item}]} {
      lappend found $start
    }
  }
  return $found
}
