# Routed block at one corner

set corner $::env(TIMING_CORNER)

# Read the block with the corner's cells and parasitics
foreach file [list $::env(TIMING_DEF) $::env(TIMING_SPEF) $::env(TIMING_SDC) $::env(TIMING_GATES)] {
  if {![file isfile $file]} {
    utl::error FLW 970 "Corner timing: missing $file"
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

# Read the clock gate section first, then the constraints with the corner's
# own ring hold promise, counted from the propagated clocks as sign-off does
source $::env(TIMING_GATES)
set ::env(SIGNOFF_CORNER) [string toupper $corner]
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
