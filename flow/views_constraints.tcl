# Hand-off constraints of one mode at one corner

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# Read the routed block with the corner's cells and parasitics
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_def $::env(RESULTS_DIR)/6_final.def
read_spef $views/${design}_$corner.spef

# Read the mode's clock gate section, which the port budgets need as well,
# since they count from registers that only the rising arc reaches
set section $::env(OBJECTS_DIR)/${design}_${mode}_clock_gates.sdc
if {![file isfile $section]} {
  utl::error FLW 984 "Views: missing $section"
}
set stream [open $section]
set text [read $stream]
close $stream
eval $text

# Name the corner, whose own ring hold promise the constraints then take
set ::env(SIGNOFF_CORNER) [string toupper $corner]

# Read the mode's constraints after the clock tree, so that the port budgets
# count from the mean clock arrival at this corner, as in the sign-off timing
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write them as read, closed by the clock gate section with its comment
foreach {- pin} [regexp -all -inline -line {^set_case_analysis rising \[get_pins \{(.+)\}\]$} $text] {
  unset_case_analysis [get_pins $pin]
}
set written $views/${design}_${mode}_$corner.sdc
write_sdc $written
set stream [open $written a]
puts -nonewline $stream $text
close $stream
puts "Views: $written"
