# Clock trunk and tree roots

source $::env(FLOW_DIR)/clock_util.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gates [clock_gates]

# Estimate the tree's wires on the layer that it will mostly use, because the
# platform's clock estimate has nearly three times the resistance of M5
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Find the undivided clock and the divided ones
set divided {}
foreach clock [dict keys $gates] {
  if {[get_property [get_clocks $clock] is_generated]} {
    lappend divided $clock
  } else {
    set master $clock
  }
}

# Find the registers of each crossing that land apart from the rest of their
# clock: the master clock's registers on paths to or from a divided clock,
# which land late in the master clock's spread, and the divided clocks'
# registers that launch into the master clock, which land early in theirs
set crossing [dict create]
foreach clock $divided {
  foreach pin [crossing_endpoints $clock $master] {
    dict set crossing [plain_name [get_full_name [get_property $pin instance]]] 1
  }
  foreach start [launch_pins [crossing_endpoints $master $clock] $master] {
    dict set crossing [plain_name [get_full_name [get_property $start instance]]] 1
  }
  foreach start [launch_pins [crossing_endpoints $clock $master] $clock] {
    dict set crossing [plain_name [get_full_name [get_property $start instance]]] 1
  }
}

# Give each clock two root buffers beside its gate, one for its crossing
# registers and one for the rest, so that the two can land apart
set ::clock_tree_roots {}
set root_cell [lindex $::env(CLOCK_ROOT_BUFFERS) [expr {[llength $::env(CLOCK_ROOT_BUFFERS)] / 2}]]
set row 1
foreach clock [dict keys $gates] {
  set gate [dict get $gates $clock]
  set net [gate_output_net $gate]
  set groups [dict create crossing {} local {}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set group [expr {[dict exists $crossing [plain_name [[$iterm getInst] getName]]] ? "crossing" : "local"}]
      dict lappend groups $group [sta_pin $iterm]
    }
  }
  dict for {group pins} $groups {
    if {[llength $pins] == 0} {
      continue
    }
    set name clock_${clock}_${group}
    set buffer [insert_buffer -buffer_cell $root_cell -load_pins $pins -location [beside $gate $row] \
      -buffer_name $name -net_name $name]
    lappend ::clock_tree_roots [list "${clock}_$group" $clock [get_name $buffer]]
    puts "Clock $clock: [llength $pins] $group registers"
    incr row
  }
}

# Lay out the trunk from the clock pin to the gates in equal steps, each
# point moved off any macro that it falls on
set port [$block findBTerm $::env(CLOCK_PORT)]
set pin_box [$port getBBox]
set start [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
set end [beside [dict get $gates $master] -2]
set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
set steps [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_STEP))))}]
set halo $::env(CLOCK_TRUNK_HALO)
set points {}
for {set step 1} {$step <= $steps} {incr step} {
  set x [expr {[lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $step / double($steps)}]
  set y [expr {[lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $step / double($steps)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $halo}]
    set y0 [expr {[$box yMin] / double($dbu) - $halo}]
    set x1 [expr {[$box xMax] / double($dbu) + $halo}]
    set y1 [expr {[$box yMax] / double($dbu) + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  lappend points [list $x $y]
}
puts [format "Clock trunk: %.1f um in %d steps" $length $steps]

# Put in the trunk buffers from the gates back to the pin, so that each
# drives the one before it
set loads [lmap gate [dict values $gates] {get_pins [$gate getName]/CLK}]
set trunk_cells {}
for {set index [expr {$steps - 1}]} {$index >= 0} {incr index -1} {
  set name clock_trunk_$index
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins $loads \
    -location [lindex $points $index] -buffer_name $name -net_name $name]
  set buffer [$block findInst [get_name $buffer]]
  lappend trunk_cells $buffer
  set loads [list [sta_pin [$buffer findITerm A]]]
  puts [format "Clock trunk buffer %-16s at %7.2f %7.2f" [$buffer getName] {*}[lindex $points $index]]
}

# Route the trunk on the upper layers and keep its buffers as they are. The
# trunk gets no wider rule: it crosses the payload macros, where M6 alone
# carries the east-west signals and every track counts.
set trunk_nets [list [$port getNet]]
foreach buffer [lrange $trunk_cells 1 end] {
  lappend trunk_nets [[$buffer findITerm Y] getNet]
}
hold_net_layers [lmap net $trunk_nets {$net getName}] {*}$::env(CLOCK_TRUNK_LAYERS)
foreach buffer $trunk_cells {
  set_dont_touch [$buffer getName]
}

# Legalize the new cells and fix the trunk buffers in place. The root
# buffers stay movable, since landing the trees sizes them.
detailed_placement
foreach buffer $trunk_cells {
  $buffer setPlacementStatus FIRM
}

# Build the trees on the root buffers' nets alone: the trunk and the gates
# stay as they are
set root_nets [lmap root $::clock_tree_roots {
  [[[$block findInst [lindex $root 2]] findITerm Y] getNet] getName
}]
set ::env(CTS_ARGS) [concat -clk_nets [list $root_nets] -buf_list [list $::env(CLOCK_TREE_BUFFERS)] \
  $::env(CLOCK_TREE_TOOL_ARGS)]
puts "Clock trees on $root_nets"
