// Register port

module reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_reset_next,
  input  logic        hold,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic [5:0]  stop_id,
  input  logic [6:0]  live_entries,
  input  logic        generation,
  input  logic [31:0] reads,
  input  logic [31:0] writes,
  input  logic [31:0] retries,
  input  logic [31:0] snoops,
  output logic        inject_enable,
  output logic [7:0]  starve_limit,
  output logic [7:0]  retry_delay
);

  localparam logic [31:0] BLOCK_ID = 32'h00B1_0C01;

  localparam logic [13:0] ADDR_ID      = 14'h0000;
  localparam logic [13:0] ADDR_STOP    = 14'h0001;
  localparam logic [13:0] ADDR_CTRL    = 14'h0002;
  localparam logic [13:0] ADDR_STATUS  = 14'h0003;
  localparam logic [13:0] ADDR_READS   = 14'h0004;
  localparam logic [13:0] ADDR_WRITES  = 14'h0005;
  localparam logic [13:0] ADDR_RETRIES = 14'h0006;
  localparam logic [13:0] ADDR_SNOOPS  = 14'h0007;

  logic [13:0] word_address;
  logic        accept;
  logic [31:0] read_value;

  assign word_address = cfg_addr[15:2];

  // Accept a request, never in the cycle after an ack
  // cfg_reset_next is checked too, so that no ack falls in the first cycle of a reset.
  assign accept = cfg_req & ~cfg_ack & ~hold & ~cfg_reset & ~cfg_reset_next;

  // Select the read data
  always_comb begin
    case (word_address)
      ADDR_ID:      read_value = BLOCK_ID;
      ADDR_STOP:    read_value = {26'd0, stop_id};
      ADDR_CTRL:    read_value = {8'd0, retry_delay, starve_limit, 7'd0, inject_enable};
      ADDR_STATUS:  read_value = {23'd0, generation, 1'b0, live_entries};
      ADDR_READS:   read_value = reads;
      ADDR_WRITES:  read_value = writes;
      ADDR_RETRIES: read_value = retries;
      ADDR_SNOOPS:  read_value = snoops;
      default:      read_value = 32'd0;
    endcase
  end

  // Acknowledge in the cycle after the request is sampled
  always_ff @(posedge cfg_clk) begin
    cfg_ack <= accept;
  end

  // Return read data in the ack cycle alone
  always_ff @(posedge cfg_clk) begin
    if (accept && !cfg_write) begin
      cfg_rdata <= read_value;
    end
    else begin
      cfg_rdata <= 32'd0;
    end
  end

  // Write the control register
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      inject_enable <= 1'b1;
      starve_limit <= 8'd16;
      retry_delay <= 8'd8;
    end
    else if (accept && cfg_write && word_address == ADDR_CTRL) begin
      inject_enable <= cfg_wdata[0];
      starve_limit <= cfg_wdata[15:8];
      retry_delay <= cfg_wdata[23:16];
    end
  end

endmodule
