# Synthesis of the block

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# Read the slow corner, cells first and macros last
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}

# Bar cells that layout or scan cannot use
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the RTL, storing the RTL's own polarity, so that the
# sign-off check of the RTL and the equivalence check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Read the RTL with the macros as boxes of their Liberty views
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_VERILOG_FILES)

# Read the constraints and hold the clock gates, the ring one included
read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC_FILE)
set_dont_touch [get_cells -hierarchical $::env(CLOCK_GATE_INSTANCES)]

# Price the leaky threshold higher to keep the fastest cells for late paths
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -stages $out_dir/stages -removed $out_dir/removed.txt

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/checks.txt
