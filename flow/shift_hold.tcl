# Port hold of shift mode

# In shift mode every port is timed against the mean ring_clk arrival, also
# the inputs that the divided clocks' registers capture, whose trees land
# about 70 ps later. The repairs see the functional constraints alone, so give
# each such input a second minimum delay on the master clock, counted from the
# same reference as in shift mode, and the repairs pad it for both modes.
proc add_shift_hold {master divided} {
  set reference [at_mean_arrival $master]
  set added 0
  foreach port [all_inputs -no_clocks] {
    set captured 0
    foreach pin [get_fanout -from $port -endpoints_only] {
      if {[get_property $pin is_port]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects [get_property $pin instance] -filter "is_clock == 1"] {
        foreach clock [get_property $clock_pin clocks] {
          if {[get_name $clock] in $divided} {
            set captured 1
          }
        }
      }
    }
    if {$captured} {
      set_input_delay {*}$reference -min 0 -add_delay $port
      incr added
    }
  }
  puts "Shift mode hold: $added inputs of the divided clocks also timed against $master"
}
