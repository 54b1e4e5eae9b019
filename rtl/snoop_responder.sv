// Snoop responder and combined response

module snoop_responder #(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                       clk_ring,
  input  logic                       ring_reset,
  input  logic                       quiet,
  input  logic                       generation,

  // Passing request flit at R2
  input  logic                       passing_valid,
  input  logic [2:0]                 passing_opcode,
  input  logic [5:0]                 passing_entry,
  input  logic                       passing_gen,
  input  logic                       passing_ack,
  input  logic                       passing_retry,
  input  logic                       passing_hit,
  input  logic                       snoop_candidate,
  input  logic                       own_request,

  // Entries
  input  logic [TRACKER_ENTRIES-1:0] snoop_match,
  input  logic [TRACKER_ENTRIES-1:0] entry_live,
  input  logic [TRACKER_ENTRIES-1:0] entry_owned,

  // Flit fields for R3
  output logic                       merged_valid,
  output logic                       merged_retry,
  output logic                       merged_hit,

  // Combined response to the tracker
  output logic                       response_valid,
  output logic [5:0]                 response_entry,
  output logic                       response_ack,
  output logic                       response_retry,

  output logic [31:0]                snoops
);

  logic snoop_hit;
  logic snoop_retry;

  // Form this stop's response from the matched entries
  assign snoop_hit = snoop_candidate & ~ring_reset & (|(snoop_match & entry_live));
  assign snoop_retry = snoop_candidate & ~ring_reset & ~passing_ack & (|(snoop_match & entry_live & entry_owned));

  // Merge it and sink own returning flits
  assign merged_valid = passing_valid & ~own_request;
  assign merged_retry = passing_retry | snoop_retry;
  assign merged_hit = passing_hit | snoop_hit;

  // Pass the combined response of a current own request
  assign response_valid = own_request & (passing_gen == generation) & ~quiet & ((passing_opcode == 3'd1) | (passing_opcode == 3'd2));
  assign response_entry = passing_entry;
  assign response_ack = passing_ack;
  assign response_retry = passing_retry;

  // Count passing requests that hit a live entry
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      snoops <= 32'd0;
    end
    else if (snoop_hit) begin
      snoops <= snoops + 32'd1;
    end
  end

endmodule
