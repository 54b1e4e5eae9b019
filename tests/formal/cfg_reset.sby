[options]
mode prove
multiclock on
depth 24
timeout 300

[engines]
smtbmc --keep-going yices

[script]
# ring_clk source, toggling at every solver step
# read_slang has no global clock, so this one module goes through the native frontend.
read_verilog -formal ring_clock.v

# Read the top whole, so that the register port's hold comes from the top's own wiring
# Every unit outside the reset logic and the register port is a black box with free outputs. The
# macro's model is read only because read_slang resolves the names inside a black box as well.
read_slang -f units.f
cutpoint -blackbox
prep -top cfg_reset_check

[file ring_clock.v]
module ring_clock (output reg clk);
  initial clk = 1'b0;
  always @($global_clock) clk <= !clk;
endmodule

[file units.f]
--top cfg_reset_check
--blackboxed-module ring_stop
--blackboxed-module req_ingress
--blackboxed-module txn_tracker
--blackboxed-module snoop_responder
--blackboxed-module read_return
--blackboxed-module ram_2clk_64x64
--blackboxed-module fakeregfile_64x64
fakeregfile_64x64.sv
clock_gate.sv
sync_2ff.sv
clock_reset.sv
reg_port.sv
ram_2clk_64x64.sv
ring_stop.sv
req_ingress.sv
txn_tracker.sv
snoop_responder.sv
read_return.sv
buller_ioc.sv
cfg_reset_check.sv

[files]
cfg_reset_check.sv
fakeregfile_64x64.sv
clock_gate.sv
sync_2ff.sv
clock_reset.sv
reg_port.sv
ram_2clk_64x64.sv
ring_stop.sv
req_ingress.sv
txn_tracker.sv
snoop_responder.sv
read_return.sv
buller_ioc.sv
