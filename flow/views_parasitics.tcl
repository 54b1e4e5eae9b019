# Hand-off parasitics

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# Read the routed block from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Give the cut layers the platform's via resistance. The technology LEF leaves
# it at zero, and the extraction reads it from the layers, not from the
# settings of the parasitics estimate.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $stream]]
close $stream
if {[llength $cuts] == 0} {
  utl::error FLW 983 "Views: no via resistance found in the platform's settings"
}
foreach {- via kilohms} $cuts {
  set layer [[ord::get_db_tech] findLayer $via]
  $layer setResistance [expr {$kilohms * 1000.0}]
  puts [format "Views: %s %.1f ohm" $via [$layer getResistance]]
}

# Extract once, since the kit has one set of extraction rules, and write the
# same wires for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(VIEW_CORNERS) {
  write_spef $views/${design}_$corner.spef
  puts "Views: $views/${design}_$corner.spef"
}
