# Hand-off views

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
source $::env(LAYER_PARASITICS_FILE)

set design $::env(DESIGN_NAME)
set corner [lindex $::env(CORNERS) 0]
set mode [file rootname [file tail $::env(VIEW_SDC)]]
set views $::env(VIEWS_DIR)

# Read the mode's constraints with the port budgets counted from the trees.
# For the timing model, leave out the ports' driving cells, which the model
# would count into every arc; the chip level gives its own drivers.
set stream [open $::env(VIEW_SDC)]
set text [read $stream]
close $stream
if {$::env(VIEW_KIND) eq "liberty"} {
  regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
}
set copy $views/${mode}_$::env(VIEW_KIND).sdc.tcl
set stream [open $copy w]
puts $stream $text
close $stream
set ::clock_tree_built 1
source $copy
set_propagated_clock [all_clocks]

# Write the timing model of one corner, or the constraints of one mode and
# the abstract
if {$::env(VIEW_KIND) eq "liberty"} {
  write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib
  puts "Views: $views/${design}_$corner.lib"
} else {
  write_sdc $views/${design}_$mode.sdc
  puts "Views: $views/${design}_$mode.sdc"
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "Views: $views/$design.lef"
  }
}
file delete $copy
