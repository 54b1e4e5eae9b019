# Spare cell list

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Write every spare cell with its group, threshold and place
set thresholds [dict create R regular L low SL super-low]
set list [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $list "# Spare cells of [file tail $::env(RESULTS_DIR)/6_final.odb]: instance, group, cell, threshold, x and y of the lower-left corner in um, orientation"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> cell flavour
  lassign [$inst getLocation] x y
  puts $list [format "%-28s %-9s %-9s %-8s %9.3f %9.3f %s" [$inst getName] $group $cell \
    [dict get $thresholds $flavour] [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
  incr count
}
close $list
puts "Spare list: $count cells written to spare_cells.txt"
if {$count == 0} {
  exit 1
}
