// Clock and reset generation

// START_CYCLES must be a multiple of four so that the resets release on a cfg_clk edge.
// The drain ends only after a phase 3 cycle, so that the last cfg_clk period before the stop is whole.
// A cold reset holds the sequence at the start of its drain, so that the dividers run and the I/O and
// register domains are reset with their clocks running, whatever state the sequencer powered up in.
// The sequence counter is 9 bits wide, so no count may exceed 512.
module clock_reset #(
  parameter int DRAIN_CYCLES = 16,
  parameter int START_CYCLES = 8,
  parameter int QUIET_CYCLES = 512
) (
  input  logic       ring_clk,
  input  logic       scan_en,
  input  logic       rst_ring_n,
  input  logic       rst_io_n,
  input  logic       rst_cfg_n,
  output logic       clk_ring,
  output logic       clk_io,
  output logic       clk_cfg,
  output logic       ring_reset,
  output logic       io_reset,
  output logic       io_reset_next,
  output logic       cfg_reset,
  output logic       cfg_reset_next,
  output logic       cold,
  output logic [1:0] phase,
  output logic       phase_io,
  output logic       phase_cfg,
  output logic       quiet,
  output logic       quiet_next
);

  typedef enum logic [2:0] {
    DRAIN = 3'd0,
    STOP  = 3'd1,
    START = 3'd2,
    QUIET = 3'd3,
    READY = 3'd4
  } sequence_state_t;

  sequence_state_t state;
  sequence_state_t state_next;
  logic [8:0]      count;
  logic [8:0]      count_next;
  logic            divider_run;
  logic            divider_run_next;
  logic [1:0]      phase_next;
  logic            domain_reset_next;
  logic            ring_released;
  logic            ring_released_last;
  logic            ring_request;
  logic            ring_asserted;
  logic            io_released;
  logic            cfg_released;
  logic            cold_next;

  // Gate the three clocks
  clock_gate u_gate_ring (
    .clk         (ring_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_ring)
  );

  // The phase registers hold phase[0] & run and (phase == 3) & run for the current cycle.
  clock_gate u_gate_io (
    .clk         (ring_clk),
    .enable      (phase_io),
    .test_enable (scan_en),
    .gated_clk   (clk_io)
  );

  clock_gate u_gate_cfg (
    .clk         (ring_clk),
    .enable      (phase_cfg),
    .test_enable (scan_en),
    .gated_clk   (clk_cfg)
  );

  // Synchronize the three resets on ring_clk
  // The I/O and register resets are sampled on ring_clk too, because a synchronizer on io_clk or
  // cfg_clk would keep a stale value while the dividers are stopped and delay the common release.
  sync_2ff u_sync_ring (
    .clk (clk_ring),
    .d   (rst_ring_n),
    .q   (ring_released)
  );

  sync_2ff u_sync_io (
    .clk (clk_ring),
    .d   (rst_io_n),
    .q   (io_released)
  );

  sync_2ff u_sync_cfg (
    .clk (clk_ring),
    .d   (rst_cfg_n),
    .q   (cfg_released)
  );

  // Detect a new ring reset assertion
  always_ff @(posedge clk_ring) begin
    ring_released_last <= ring_released;
  end

  assign ring_request = ~ring_released;
  assign ring_asserted = ring_released_last & ~ring_released;

  // Step the ring reset sequence
  always_comb begin
    state_next = state;
    count_next = count + 9'd1;
    case (state)
      DRAIN: begin
        if (ring_asserted) begin
          count_next = 9'd0;
        end
        else if (count >= 9'(DRAIN_CYCLES - 1) && phase == 2'd3) begin
          state_next = STOP;
          count_next = 9'd0;
        end
      end
      STOP: begin
        count_next = 9'd0;
        if (!ring_request) begin
          state_next = START;
        end
      end
      START: begin
        if (ring_request) begin
          state_next = DRAIN;
          count_next = 9'd0;
        end
        else if (count == 9'(START_CYCLES - 1)) begin
          state_next = QUIET;
          count_next = 9'd0;
        end
      end
      QUIET: begin
        if (ring_request) begin
          state_next = DRAIN;
          count_next = 9'd0;
        end
        else if (count == 9'(QUIET_CYCLES - 1)) begin
          state_next = READY;
        end
      end
      READY: begin
        count_next = 9'd0;
        if (ring_request) begin
          state_next = DRAIN;
        end
      end
      default: begin
        state_next = DRAIN;
        count_next = 9'd0;
      end
    endcase

    // Hold the drain at its start during a cold reset, the sequencer's only reset
    if (cold) begin
      state_next = DRAIN;
      count_next = 9'd0;
    end
  end

  assign divider_run_next = (state_next != STOP);
  assign cold_next = ~ring_released & ~io_released & ~cfg_released;
  assign domain_reset_next = (state_next != QUIET) && (state_next != READY);
  assign quiet_next = (state_next == QUIET);

  // Advance the phase while the dividers run
  always_comb begin
    if (divider_run && divider_run_next) begin
      phase_next = phase + 2'd1;
    end
    else begin
      phase_next = 2'd0;
    end
  end

  // Register the sequence and phase
  always_ff @(posedge clk_ring) begin
    state <= state_next;
    count <= count_next;
    divider_run <= divider_run_next;
    phase <= phase_next;
    phase_io <= phase_next[0];
    phase_cfg <= &phase_next;
    quiet <= quiet_next;
    ring_reset <= domain_reset_next;
    cold <= cold_next;
  end

  // Register the domain resets, each on its own clock
  assign io_reset_next = ~io_released | domain_reset_next;
  assign cfg_reset_next = ~cfg_released | domain_reset_next;

  always_ff @(posedge clk_io) begin
    io_reset <= io_reset_next;
  end

  always_ff @(posedge clk_cfg) begin
    cfg_reset <= cfg_reset_next;
  end

endmodule
