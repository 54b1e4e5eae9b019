# Hold paths of the hub and register inputs

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set output $::env(HOLD_PROMISE_PATHS)

# Read the hand-off views of one corner and mode
foreach file [list $views/$design.def $views/${design}_$corner.spef $views/${design}_${mode}_$corner.sdc] {
  if {![file isfile $file]} {
    utl::error FLW 985 "Hold promise: missing $file"
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_def $views/$design.def
read_spef $views/${design}_$corner.spef
read_sdc $views/${design}_${mode}_$corner.sdc

# Return the hold buffers of a path with the delay of each, from the arrivals
# at its input and output pins
proc path_buffers {end} {
  set buffers {}
  set last ""
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold\d+)/(\w+)$} $name -> cell pin]} {
      if {$last ne "" && [lindex $last 0] eq $cell} {
        lappend buffers "$cell=[format %.2f [expr {$arrival - [lindex $last 1]}]]"
      }
      set last [list $cell $arrival]
    } else {
      set last ""
    }
  }
  return $buffers
}

set stream [open $output w]
puts $stream "# Hold paths of the hub and register inputs, $mode mode at $corner, written by flow/hold_promise.tcl"
puts $stream "# from $views"
set interfaces {io io_* cfg cfg_*}
set started [clock seconds]

foreach {interface pattern} $interfaces {
  set ports [get_ports -filter "direction == input" $pattern]
  if {[llength $ports] == 0} {
    utl::error FLW 986 "Hold promise: no input port matches $pattern"
  }

  # Find the worst hold path of every input bit
  set untimed 0
  set worst ""
  set delays [dict create]
  foreach port $ports {
    set ends [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      incr untimed
      puts $stream [join [list untimed $interface [get_full_name $port]] \t]
      continue
    }
    set end [lindex [lsort -real -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0]
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set buffers [path_buffers $end]
    foreach item $buffers {
      lassign [split $item =] cell delay
      if {![dict exists $delays $cell] || $delay > [dict get $delays $cell]} {
        dict set delays $cell $delay
      }
    }
    puts $stream [join [list path $interface [get_full_name $port] [format %.2f $slack] \
      [get_full_name [get_property $end endpoint]] [join $buffers ,]] \t]
  }
  puts [format "Hold promise: %s %s %s, %d inputs, %d untimed, worst hold slack %s ps, %d hold buffers on worst paths" \
    $mode $corner $interface [llength $ports] $untimed [expr {$worst eq "" ? "none" : [format %.1f $worst]}] \
    [dict size $delays]]

  # Time the other starts alone, to find the worst hold slack that each
  # buffer also carries for paths that the promise would not help
  set_false_path -hold -from $ports
  dict for {cell delay} $delays {
    set slack [get_property [get_pins $cell/Y] slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      set slack none
    } else {
      set slack [format %.2f $slack]
    }
    puts $stream [join [list buffer $interface $cell $slack $delay] \t]
  }
  unset_path_exceptions -hold -from $ports
}

close $stream
puts "Hold promise: $output written in [expr {[clock seconds] - $started}] s"
