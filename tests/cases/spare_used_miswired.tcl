# Used spare cell miswired for the floorplan check

set block [ord::get_db_block]

# Read the first used cell in the list and the pins that it has on nets
if {![info exists ::env(SPARE_USED_LIST)] || $::env(SPARE_USED_LIST) eq ""} {
  puts "Fault: SPARE_USED_LIST names no list of used spare cells"
  exit 1
}
set channel [open [file join $::env(RESULTS_DIR) $::env(SPARE_USED_LIST)]]
foreach line [split [read $channel] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] >= 3 && ![string match #* [lindex $fields 0]]} {
    break
  }
}
close $channel
set inst [$block findInst [lindex $fields 0]]
set nets {}
foreach field [lrange $fields 2 end] {
  lassign [split $field =] pin net
  if {$net ne "-"} {
    lappend nets $pin $net
  }
}
lassign $nets pin net

# Move it to the net of another of the cell's pins, or to the group's tie net
regexp {^(spare_[0-9]+)_} [$inst getName] -> group
set other ${group}_tie_lo
foreach {other_pin other_net} $nets {
  if {$other_net ne $net && $other_net ne $other} {
    set other $other_net
    break
  }
}
puts "Fault: moving [$inst getName]/$pin from $net to $other"

# Lift the holds to move the pin, since the database refuses to change a held cell or net, then put them back
set iterm [$inst findITerm $pin]
set old_net [$block findNet $net]
set new_net [$block findNet $other]
set holds [list [$inst isDoNotTouch] [$old_net isDoNotTouch] [$new_net isDoNotTouch]]
$inst setDoNotTouch 0
$old_net setDoNotTouch 0
$new_net setDoNotTouch 0
$iterm disconnect
$iterm connect $new_net
lassign $holds inst_hold old_hold new_hold
$inst setDoNotTouch $inst_hold
$old_net setDoNotTouch $old_hold
$new_net setDoNotTouch $new_hold
