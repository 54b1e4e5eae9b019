// Register reset proof harness

// Clock gate cell as a latch that is open while CLK is low
// The testbench's model of the cell uses an edge list that does not synthesize, so the same function
// is written here as a latch.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  always_latch begin
    if (!CLK) enabled <= ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule

module cfg_reset_check (
  input logic        rst_ring_n,
  input logic        rst_io_n,
  input logic        rst_cfg_n,
  input logic        scan_en,
  input logic        cfg_req,
  input logic        cfg_write,
  input logic [15:0] cfg_addr,
  input logic [31:0] cfg_wdata
);

  // Sequencer states, as clock_reset encodes them
  // Hierarchical names of enum members do not elaborate in read_slang, so the values are repeated here.
  localparam logic [2:0] STOP  = 3'd1;
  localparam logic [2:0] START = 3'd2;
  localparam logic [2:0] QUIET = 3'd3;
  localparam logic [2:0] READY = 3'd4;

  // Longest wait, in ring_clk cycles, from the first synchronizer-low cycle of a run to a cycle with
  // cfg_reset high. A run that starts in a phase 0 cycle waits three cycles for the cfg_clk edge.
  localparam logic [2:0] OWED_LIMIT = 3'd4;

  logic        ring_clk;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        phase_io;
  logic        phase_cfg;

  // ring_clk toggles at every solver step. The divided clocks come from the design's own clock gates,
  // so cfg_clk rises at the ring_clk edges that end phase_cfg cycles, as the assertion clock checks.
  ring_clock u_ring_clock (
    .clk (ring_clk)
  );

  // The ring and I/O sides are left open and are free in the proof
  buller_ioc dut (
    .ring_clk      (ring_clk),
    .ring_in_req   (),
    .ring_in_data  (),
    .ring_out_req  (),
    .ring_out_data (),
    .io_req_valid  (),
    .io_req_cmd    (),
    .io_req_data   (),
    .io_req_be     (),
    .io_req_ready  (),
    .io_rsp_valid  (),
    .io_rsp_data   (),
    .io_rsp_tag    (),
    .io_rsp_status (),
    .io_rsp_ready  (),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .phase_io      (phase_io),
    .phase_cfg     (phase_cfg),
    .rst_ring_n    (rst_ring_n),
    .rst_io_n      (rst_io_n),
    .rst_cfg_n     (rst_cfg_n),
    .stop_id       (),
    .scan_en       (scan_en),
    .scan_in       (),
    .scan_out      ()
  );

  // Clock and reset unit ports and state
  logic       cfg_released;
  logic       cfg_reset;
  logic       cfg_reset_next;
  logic [2:0] state;
  logic [8:0] count;
  logic [1:0] phase;

  assign cfg_released = dut.u_clock_reset.u_sync_cfg.q;
  assign cfg_reset = dut.u_clock_reset.cfg_reset;
  assign cfg_reset_next = dut.u_clock_reset.cfg_reset_next;
  assign state = dut.u_clock_reset.state;
  assign count = dut.u_clock_reset.count;
  assign phase = dut.u_clock_reset.phase;

  // Keep scan off
  // The three reset pins and the register requests are free at every step.
  always_comb begin
    functional: assume (!scan_en);
  end

  // Count the cold reset
  logic       first = 1'b1;
  logic [4:0] cold_cycles = 5'd0;
  logic       settled;

  always_ff @(posedge ring_clk) begin
    first <= 1'b0;
    if (rst_ring_n | rst_io_n | rst_cfg_n) begin
      cold_cycles <= 5'd0;
    end
    else if (cold_cycles != 5'd16) begin
      cold_cycles <= cold_cycles + 5'd1;
    end
    settled <= settled | (cold_cycles == 5'd16);
  end

  // Sequencer facts that every state after a cold reset meets
  logic sequence_valid;

  assign sequence_valid = (phase_cfg == (phase == 2'd3)) &&
    (dut.quiet == (state == QUIET)) &&
    (dut.u_clock_reset.divider_run == (state != STOP)) &&
    (state != STOP || (phase == 2'd0 && cfg_reset)) &&
    (state != START || (phase == count[1:0] && cfg_reset)) &&
    (state != QUIET || phase == count[1:0]) &&
    state <= READY;

  // Start settled in any state that meets them, or unsettled from power-up
  // settled has no initial value. Unsettled, the properties wait for a cold reset of 16 cycles, the
  // interface's minimum. Settled, the run starts in any state that the facts allow, so that the base case
  // reaches READY, which a cold reset reaches only after the 512-cycle quiet period.
  always_comb begin
    if (first && settled) start: assume (sequence_valid);
    if (settled) sequencer: assert (sequence_valid);
  end

  // Check the cfg_clk edges against phase_cfg
  logic cfg_edges = 1'b0;
  logic phase_cfg_ends = 1'b0;

  always_ff @(posedge dut.clk_cfg) begin
    cfg_edges <= ~cfg_edges;
  end

  always_ff @(posedge ring_clk) begin
    if (phase_cfg) phase_cfg_ends <= ~phase_cfg_ends;
  end

  always_comb begin
    clock: assert (cfg_edges == phase_cfg_ends);
  end

  // Track pin pulses of two cycles or more
  // The pin is sampled at the same edges as the synchronizer, so the obligation starts with the first
  // cycle in which the synchronizer output is low.
  logic       pin_low_last = 1'b0;
  logic       reset_owed = 1'b0;
  logic [2:0] owed_cycles = 3'd0;

  always_ff @(posedge ring_clk) begin
    pin_low_last <= ~rst_cfg_n;
    reset_owed <= (~rst_cfg_n & pin_low_last) | (reset_owed & ~cfg_reset);
    owed_cycles <= (reset_owed & ~cfg_reset) ? owed_cycles + 3'd1 : 3'd0;
  end

  always_comb begin
    if (settled) reset: assert (owed_cycles <= OWED_LIMIT);
  end

  // Track requests at cfg_clk edges where a reset is due
  logic low_since_edge = 1'b0;
  logic refused = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (phase_cfg) begin
      low_since_edge <= 1'b0;
      refused <= cfg_req & ~cfg_ack & (cfg_reset | cfg_reset_next | low_since_edge);
    end
    else begin
      low_since_edge <= low_since_edge | ~cfg_released;
    end
  end

  always_comb begin
    if (settled) ack: assert (!(refused && cfg_ack));
  end

endmodule
