# Spare cell list

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Read the cells that a metal-only fix uses, when its ECO stage lists them
set used [dict create]
set used_file ""
if {[info exists ::env(SPARE_USED_LIST)] && $::env(SPARE_USED_LIST) ne ""} {
  set used_file [file join $::env(RESULTS_DIR) $::env(SPARE_USED_LIST)]
  set channel [open $used_file]
  foreach line [split [read $channel] \n] {
    set name [lindex [regexp -all -inline {\S+} $line] 0]
    if {$name eq "" || [string match #* $name]} {
      continue
    }
    if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
      puts "Spare list: $name in $used_file is no spare cell of the database"
      exit 1
    }
    dict set used $name 1
  }
  close $channel
}

# Write every spare cell with its group, threshold and place
set thresholds [dict create R regular L low SL super-low]
set list [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $list "# Spare cells of [file tail $::env(RESULTS_DIR)/6_final.odb]: instance, group, cell, threshold, x and y of the lower-left corner in um, orientation"
if {$used_file ne ""} {
  puts $list "# [dict size $used] spare cells used by the fix, marked used and followed by the net of each signal pin (- for an open pin)"
}
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> cell flavour
  lassign [$inst getLocation] x y
  set line [format "%-28s %-9s %-9s %-8s %9.3f %9.3f %s" [$inst getName] $group $cell \
    [dict get $thresholds $flavour] [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]

  # Mark a used cell with the nets that it now connects
  if {[dict exists $used [$inst getName]]} {
    append line "  used"
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        append line " [[$iterm getMTerm] getName]=[expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]"
      }
    }
  }
  puts $list $line
  incr count
}
close $list
puts "Spare list: $count cells written to spare_cells.txt, [dict size $used] of them used"
if {$count == 0} {
  exit 1
}
