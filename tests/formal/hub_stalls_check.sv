// HUB_STALLS proof harness

module hub_stalls_check (
  input logic        clock,
  input logic        ring_reset,
  input logic        io_edge,
  input logic        hub_stall,
  input logic        cfg_reset,
  input logic        cfg_reset_next,
  input logic        hold,
  input logic        cfg_req,
  input logic        cfg_write,
  input logic [15:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic [5:0]  stop_id,
  input logic [6:0]  live_entries,
  input logic        generation,
  input logic [31:0] reads,
  input logic [31:0] writes,
  input logic [31:0] retries,
  input logic [31:0] snoops
);

  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        inject_enable;
  logic [7:0]  starve_limit;
  logic [7:0]  retry_delay;

  // cfg_clk and ring_clk share one clock here. The register port's clock is a gated ring_clk that only drops edges,
  // and the read register and the counter are proved edge by edge, so nothing is lost.
  reg_port dut (
    .cfg_clk        (clock),
    .clk_ring       (clock),
    .ring_reset     (ring_reset),
    .io_edge        (io_edge),
    .hub_stall      (hub_stall),
    .cfg_reset      (cfg_reset),
    .cfg_reset_next (cfg_reset_next),
    .hold           (hold),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .stop_id        (stop_id),
    .live_entries   (live_entries),
    .generation     (generation),
    .reads          (reads),
    .writes         (writes),
    .retries        (retries),
    .snoops         (snoops),
    .inject_enable  (inject_enable),
    .starve_limit   (starve_limit),
    .retry_delay    (retry_delay)
  );

  logic [31:0] count;
  assign count = dut.hub_stalls;

  logic past_valid = 1'b0;
  always_ff @(posedge clock) past_valid <= 1'b1;

  // Counter, from any start value
  always_ff @(posedge clock) begin
    if (past_valid) begin
      if ($past(ring_reset)) begin
        clear: assert (count == 32'd0);
      end
      else if ($past(~io_edge & hub_stall)) begin
        step: assert (count == $past(count) + 32'd1);
        if ($past(count) == 32'hFFFF_FFFF) wrap: assert (count == 32'd0);
      end
      else begin
        keep: assert (count == $past(count));
      end
    end
  end

  // Read path: the acknowledge cycle returns the count at the edge that accepted the read
  always_ff @(posedge clock) begin
    if (past_valid && cfg_ack && !$past(cfg_write) && $past(cfg_addr[15:2]) == 14'h0008) begin
      read: assert (cfg_rdata == $past(count));
    end
  end

endmodule
