# Hold buffers by path class

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set fast [lindex $::env(CORNERS) end]

# Name the class of the worst hold path through a cell at the fast corner
proc path_class {inst corner} {
  set path [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A] -scenes $corner] 0]
  if {$path eq ""} {
    return "no hold path"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port]} {
    set name [get_full_name $start]
    foreach {pattern class} {ring_in* "ring inputs" io_* "hub inputs" cfg_* "register port inputs"} {
      if {[string match $pattern $name]} {
        return $class
      }
    }
    return "scan ports"
  }
  if {[get_property $end is_port]} {
    return "between registers"
  }
  set pin [get_property [get_property $end liberty_port] name]
  if {[get_property [get_property $end instance] ref_name] eq $::env(MACRO_MASTER)} {
    return "register file inputs"
  }
  return [expr {$pin eq "SI" ? "shift paths between flip-flops" : "between registers"}]
}

# Count the hold buffers and their area by class
set classes {"hub inputs" "ring inputs" "register port inputs" "scan ports" "shift paths between flip-flops"
  "register file inputs" "between registers" "no hold path"}
set counts [dict create]
set areas [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set areas $class 0.0
}
set done 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set class [path_class $inst $fast]
  dict incr counts $class
  set area [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] area]
  dict set areas $class [expr {[dict get $areas $class] + $area}]
  if {[incr done] % 500 == 0} {
    puts "Hold classes: $done hold buffers read"
  }
}

# Write the table
set report [open $::env(REPORTS_DIR)/hold_classes.txt w]
puts $report "Hold buffers of [file tail $::env(RESULTS_DIR)/6_final.odb] by the worst hold path through each at corner $fast"
puts $report [format "%-32s %7s %10s" class cells "area um2"]
set total 0
set total_area 0.0
foreach class $classes {
  puts $report [format "%-32s %7d %10.1f" $class [dict get $counts $class] [dict get $areas $class]]
  incr total [dict get $counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts $report [format "%-32s %7d %10.1f" all $total $total_area]
close $report
puts [exec cat $::env(REPORTS_DIR)/hold_classes.txt]
