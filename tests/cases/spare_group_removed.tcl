# Spare group removed for the floorplan check

set block [ord::get_db_block]

# Take the group on the last line of the spare list
set channel [open $::env(RESULTS_DIR)/spare_groups.txt]
set group [lindex [lindex [split [string trim [read $channel]] \n] end] 0]
close $channel
puts "Fault: removing spare group $group"

# Lift the holds on the cells and the tie net, because the database refuses to delete held objects
set tie_net [$block findNet ${group}_tie_lo]
$tie_net setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Delete the cells, then the tie net
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
odb::dbNet_destroy $tie_net
