# Scan shift mode constraints of the 1.2 GHz grade

# Times in ps, capacitances in fF
set ring_period 833.333
set shift_period 5000

# ring_clk at the shift rate
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# io_clk and cfg_clk
# With scan_en high the divider gates pass every ring_clk edge, so the divided clocks run at the shift rate on their own trees.
create_generated_clock -name io_clk -source [get_ports ring_clk] -divide_by 1 [get_pins u_clock_reset.u_gate_io.u_icg/GCLK]
set_clock_uncertainty -setup 55 [get_clocks io_clk]
set_clock_uncertainty -hold 10 [get_clocks io_clk]
create_generated_clock -name cfg_clk -source [get_ports ring_clk] -divide_by 1 [get_pins u_clock_reset.u_gate_cfg.u_icg/GCLK]
set_clock_uncertainty -setup 110 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Hold scan_en high, so that all three clock gates pass every ring_clk edge and every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the register files further, because they have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Ports by interface
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set phase_outputs [get_ports {phase_io phase_cfg}]
set io_inputs [get_ports {io_req_valid io_req_cmd* io_req_data* io_req_be* io_rsp_ready}]
set io_outputs [get_ports {io_req_ready io_rsp_valid io_rsp_data* io_rsp_tag* io_rsp_status*}]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set static_inputs [get_ports {rst_ring_n rst_io_n rst_cfg_n stop_id*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports ring_clk]
foreach inputs [list $ring_inputs $io_inputs $cfg_inputs $scan_inputs $static_inputs [get_ports scan_en]] {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
foreach outputs [list $ring_outputs $phase_outputs $io_outputs $cfg_outputs $scan_outputs] {
  set_load 5 $outputs
}
set_max_transition 200 [current_design]

# Count port budgets from the mean clock arrival at the registers. A minimum of 0 takes no hold margin from
# outside, because a neighbour's launch can come early by its own skew and variation.
source /opt/signoff/sdc.tcl
set ring_edge [at_mean_arrival ring_clk]
set io_edge [at_mean_arrival io_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# Scan chains, with half the shift period for the tester and the chip's wiring
set_input_delay {*}$ring_edge -max 2500 $scan_inputs
set_input_delay {*}$ring_edge -min 0 $scan_inputs
set_output_delay {*}$ring_edge -max 2500 $scan_outputs
set_output_delay {*}$ring_edge -min 0 $scan_outputs

# Functional ports, with their functional budgets and clocks, since the neighbouring blocks shift on the same ring_clk and
# launch the hub and register port inputs from their own divided trees, as in functional mode
# Ring hold promise, in ps after the mean clock arrival, by corner: ring_out meets it with no added cell, and every
# stop that drives ring_in promises the same in its own sign-off.
set ring_promise [dict create SS 85 TT 55 FF 35]
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set ring_hold [dict get $ring_promise $::env(SIGNOFF_CORNER)]
} else {
  # The flow times its corners in one session, so it takes the least promise
  set ring_hold [tcl::mathfunc::min {*}[dict values $ring_promise]]
}
set_input_delay {*}$ring_edge -max 500 $ring_inputs
set_input_delay {*}$ring_edge -min $ring_hold $ring_inputs
set_output_delay {*}$ring_edge -max 500 $ring_outputs
set_output_delay {*}$ring_edge -min [expr {-$ring_hold}] $ring_outputs
set_output_delay {*}$ring_edge -max 500 $phase_outputs
set_output_delay {*}$ring_edge -min 0 $phase_outputs
set_input_delay {*}$io_edge -max 750 $io_inputs
set_input_delay {*}$io_edge -min 0 $io_inputs
set_output_delay {*}$io_edge -max 750 $io_outputs
set_output_delay {*}$io_edge -min 0 $io_outputs
set_input_delay {*}$cfg_edge -max 1700 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 1700 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# Resets and strap
# The resets enter two-flop synchronizers and stop_id changes only under a ring reset, so none of them has a launching clock.
# Bound their wires to one functional ring_clk period, as in functional mode.
set_max_delay -ignore_clock_latency $ring_period -from $static_inputs
# Drop their hold check, which has no launch edge to count from.
set_false_path -hold -from $static_inputs
