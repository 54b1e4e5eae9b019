# Timing behind a clock gate held open

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $::env(CASE_SEQ_LIBERTY)
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_verilog $::env(CASE_NETLIST)
link_design gated

create_clock -name ring_clk -period 941.176 [get_ports clk]
set_input_delay -clock ring_clk 100 [get_ports d]

# Add the hand-off section that the views write for a gate held open
if {$::env(CASE_HANDOFF)} {
  set_case_analysis rising [get_pins u_icg/ENA]
}

# Count the register inputs that ring_clk captures
set ends [find_timing_paths -to [get_clocks ring_clk] -path_delay max -group_path_count 10 -endpoint_path_count 1]
puts "Timer case [file tail $::env(CASE_NETLIST)]: ring_clk captures [llength $ends] of 2 register inputs"
report_disabled_edges
