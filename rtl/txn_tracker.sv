// Transaction tracker

module txn_tracker #(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                       clk_ring,
  input  logic                       clk_io,
  input  logic                       ring_reset,
  input  logic                       io_reset,
  input  logic                       io_reset_next,
  input  logic                       quiet,
  input  logic                       quiet_next,
  input  logic                       cold,
  input  logic                       io_edge,
  input  logic                       inject_enable,
  input  logic [7:0]                 retry_delay,

  // Hub commands
  input  logic                       io_req_valid,
  output logic                       io_req_ready,
  output logic [5:0]                 free_entry,
  input  logic                       command_valid,
  input  logic [5:0]                 command_entry,
  input  logic [45:0]                command_line,
  input  logic                       command_write,
  input  logic [15:0]                command_tag,
  input  logic [15:0]                command_attr,

  // Snoop match
  input  logic [45:0]                snoop_line,
  output logic [TRACKER_ENTRIES-1:0] snoop_match,
  output logic [TRACKER_ENTRIES-1:0] entry_live,
  output logic [TRACKER_ENTRIES-1:0] entry_owned,

  // Combined response of own requests
  input  logic                       response_valid,
  input  logic [5:0]                 response_entry,
  input  logic                       response_ack,
  input  logic                       response_retry,

  // Read data
  input  logic [5:0]                 arrive_entry,
  input  logic                       arrive_half,
  output logic                       arrive_wanted,
  input  logic                       read_data_valid,
  input  logic [5:0]                 read_data_entry,
  input  logic                       read_data_half,

  // Request injection
  output logic                       generation,
  output logic                       request_valid,
  output logic                       request_notice,
  output logic [5:0]                 request_entry,
  input  logic                       request_take,
  output logic                       request_write,
  output logic [45:0]                request_line,
  output logic [15:0]                request_attr,

  // Write data injection
  output logic                       send_valid,
  output logic [5:0]                 send_entry,
  output logic                       send_half,
  input  logic                       send_take,

  // Completion
  output logic                       completion_valid,
  output logic [5:0]                 completion_entry,
  output logic [3:0]                 completion_status,
  output logic [15:0]                completion_tag,
  output logic                       completion_read,
  output logic [5:0]                 completion_read_entry,
  input  logic                       completion_advance,
  input  logic                       hub_take,
  input  logic [5:0]                 hub_entry,
  input  logic                       taken,
  input  logic [5:0]                 taken_entry,
  input  logic                       taken_write,

  // Status
  output logic [6:0]                 live_count,
  output logic [31:0]                reads,
  output logic [31:0]                writes,
  output logic [31:0]                retries
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int PAD = 64 - TRACKER_ENTRIES;

  // Entry states, one-hot so that the picker vectors stay shallow
  localparam int REQUEST    = 0;
  localparam int FLIGHT     = 1;
  localparam int DATA       = 2;
  localparam int DONE       = 3;
  localparam int COMPLETING = 4;

  localparam logic [4:0] ENTRY_REQUEST    = 5'b00001;
  localparam logic [4:0] ENTRY_FLIGHT     = 5'b00010;
  localparam logic [4:0] ENTRY_DATA       = 5'b00100;
  localparam logic [4:0] ENTRY_DONE       = 5'b01000;
  localparam logic [4:0] ENTRY_COMPLETING = 5'b10000;

  // Find the lowest set bit, eight bits at a time
  function automatic logic [6:0] lowest_set(input logic [63:0] vector);
    logic [7:0] group_any;
    logic [2:0] group_bit [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |vector[g*8 +: 8];
      group_bit[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (vector[g*8 + b]) begin
          group_bit[g] = 3'(b);
        end
      end
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    return {|group_any, group, group_bit[group]};
  endfunction

  // Find the first set bit after the last one taken, wrapping round
  function automatic logic [6:0] next_after(input logic [63:0] vector, input logic [5:0] last);
    logic [63:0] upper;
    logic [6:0]  upper_pick;
    logic [6:0]  any_pick;
    for (int i = 0; i < 64; i++) begin
      upper[i] = vector[i] & (6'(i) > last);
    end
    upper_pick = lowest_set(upper);
    any_pick = lowest_set(vector);
    return upper_pick[6] ? upper_pick : any_pick;
  endfunction

  // Encode a vector with at most one bit set
  function automatic logic [5:0] encode(input logic [63:0] vector);
    logic [5:0] index;
    index = 6'd0;
    for (int i = 0; i < 64; i++) begin
      index = index | (vector[i] ? 6'(i) : 6'd0);
    end
    return index;
  endfunction

  // Entry state, in flip-flops
  logic [ENTRIES-1:0] live;
  logic [45:0]        line [ENTRIES];
  logic [ENTRIES-1:0] write;
  logic [ENTRIES-1:0] tail;
  logic [ENTRIES-1:0] blocked;
  logic [5:0]         pred [ENTRIES];
  logic [4:0]         state [ENTRIES];
  logic [ENTRIES-1:0] owned;
  logic [ENTRIES-1:0] retried;
  logic [ENTRIES-1:0] failed;
  logic [ENTRIES-1:0] orphan;
  logic [1:0]         halves [ENTRIES];
  logic [7:0]         delay [ENTRIES];
  logic [ENTRIES-1:0] delay_active;

  // Events on entries
  logic               allocate;
  logic [ENTRIES-1:0] allocate_hit;
  logic [ENTRIES-1:0] order_match;
  logic               order_blocked;
  logic [5:0]         order_pred;
  logic               free_valid;
  logic [5:0]         free_index;
  logic [ENTRIES-1:0] free_hit;
  logic [ENTRIES-1:0] take_hit;
  logic [ENTRIES-1:0] response_hit;
  logic [ENTRIES-1:0] arrive_hit;
  logic [ENTRIES-1:0] send_hit;
  logic [ENTRIES-1:0] offer_hit;
  logic [1:0]         half_set [ENTRIES];

  // Entry vectors for the pickers
  logic [ENTRIES-1:0] request_ready;
  logic [ENTRIES-1:0] send_ready;
  logic [ENTRIES-1:0] done_ready;
  logic [ENTRIES-1:0] orphan_ready;
  logic [63:0]        want_half0;
  logic [63:0]        want_half1;

  // Hub command allocation
  logic [63:0]        free_vector;
  logic [63:0]        free_other;
  logic [6:0]         free_pick;
  logic [6:0]         other_pick;
  logic [6:0]         free_next;
  logic               accept;

  // Request builder
  logic               ring_reset_last;
  logic               notice_pending;
  logic               request_pending;
  logic [5:0]         request_last;
  logic [63:0]        request_vector;
  logic [6:0]         request_pick;
  logic               request_read;
  logic [63:0]        request_payload;

  // Write data sender
  logic [5:0]         send_last;
  logic [63:0]        send_vector;
  logic [6:0]         send_pick;

  // Completion offer, ring side
  logic               offer_valid;
  logic [5:0]         offer_entry;
  logic               offer_mark;
  logic [5:0]         offer_last;
  logic               offer_open;
  logic [6:0]         offer_pick;

  // Completion, io side
  logic               offer_accept;
  logic               offer_taken;
  logic [ENTRIES-1:0] completion_onehot;
  logic [63:0]        completion_payload;

  // Counters
  logic               retried_now;

  // Orphan release
  logic               orphan_free_valid;
  logic [5:0]         orphan_free_entry;
  logic [63:0]        orphan_vector;
  logic [6:0]         orphan_pick;

  assign entry_live = live;
  assign entry_owned = owned;

  // Allocate at the end of the first ring cycle of an io_clk cycle
  assign allocate = command_valid & ~io_edge;

  // Free a taken completion in the first ring cycle, an orphan in the second
  assign free_valid = io_edge ? orphan_free_valid : taken;
  assign free_index = io_edge ? orphan_free_entry : taken_entry;

  // Decode the events per entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      allocate_hit[i] = allocate & (command_entry == 6'(i));
      free_hit[i] = free_valid & (free_index == 6'(i));
      take_hit[i] = request_take & ~request_notice & (request_entry == 6'(i));
      response_hit[i] = response_valid & (response_entry == 6'(i)) & live[i] & state[i][FLIGHT];
      arrive_hit[i] = read_data_valid & (read_data_entry == 6'(i));
      send_hit[i] = send_take & (send_entry == 6'(i));
      offer_hit[i] = offer_mark & (offer_entry == 6'(i));
      half_set[i][0] = (arrive_hit[i] & ~read_data_half) | (send_hit[i] & ~send_half);
      half_set[i][1] = (arrive_hit[i] & read_data_half) | (send_hit[i] & send_half);
    end
  end

  // Order a new command behind the youngest live entry on its line
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      order_match[i] = live[i] & tail[i] & ~free_hit[i] & (line[i] == command_line);
    end
  end

  assign order_blocked = |order_match;
  assign order_pred = encode({{PAD{1'b0}}, order_match});

  // Update the entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry

    always_ff @(posedge clk_ring) begin
      if (ring_reset) begin
        live[i] <= 1'b0;
      end
      else if (allocate_hit[i]) begin
        live[i] <= 1'b1;
      end
      else if (free_hit[i]) begin
        live[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk_ring) begin
      if (allocate_hit[i]) begin
        line[i] <= command_line;
        write[i] <= command_write;
      end
    end

    always_ff @(posedge clk_ring) begin
      if (allocate_hit[i]) begin
        tail[i] <= 1'b1;
      end
      else if (allocate & order_match[i]) begin
        tail[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk_ring) begin
      if (allocate_hit[i]) begin
        blocked[i] <= order_blocked;
        pred[i] <= order_pred;
      end
      else if (free_valid & (pred[i] == free_index)) begin
        blocked[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk_ring) begin
      if (allocate_hit[i]) begin
        state[i] <= ENTRY_REQUEST;
      end
      else if (state[i][REQUEST] & take_hit[i]) begin
        state[i] <= ENTRY_FLIGHT;
      end
      else if (response_hit[i]) begin
        if (response_retry) begin
          state[i] <= ENTRY_REQUEST;
        end
        else if (response_ack) begin
          state[i] <= ENTRY_DATA;
        end
        else begin
          state[i] <= ENTRY_DONE;
        end
      end
      else if (state[i][DATA] & ((halves[i] | half_set[i]) == 2'b11)) begin
        state[i] <= ENTRY_DONE;
      end
      else if (offer_hit[i]) begin
        state[i] <= ENTRY_COMPLETING;
      end
    end

    always_ff @(posedge clk_ring) begin
      if (allocate_hit[i]) begin
        owned[i] <= 1'b0;
        retried[i] <= 1'b0;
        failed[i] <= 1'b0;
      end
      else if (response_hit[i]) begin
        owned[i] <= response_ack & ~response_retry;
        retried[i] <= retried[i] | response_retry;
        failed[i] <= ~response_ack & ~response_retry;
      end
    end

    always_ff @(posedge clk_ring) begin
      if (allocate_hit[i]) begin
        orphan[i] <= io_reset;
      end
      else if (io_reset) begin
        orphan[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk_ring) begin
      if (allocate_hit[i]) begin
        halves[i] <= 2'b00;
      end
      else begin
        halves[i] <= halves[i] | half_set[i];
      end
    end

    // Count the retry delay down, with a flag that is clear when it reaches zero
    always_ff @(posedge clk_ring) begin
      if (response_hit[i] & response_retry) begin
        delay[i] <= retry_delay;
      end
      else if (delay_active[i]) begin
        delay[i] <= delay[i] - 8'd1;
      end
    end

    always_ff @(posedge clk_ring) begin
      if (allocate_hit[i]) begin
        delay_active[i] <= 1'b0;
      end
      else if (response_hit[i] & response_retry) begin
        delay_active[i] <= (retry_delay != 8'd0);
      end
      else if (delay[i] == 8'd1) begin
        delay_active[i] <= 1'b0;
      end
    end

    // Compare the passing request flit with live entries, registered at R2
    always_ff @(posedge clk_ring) begin
      snoop_match[i] <= live[i] & (line[i] == snoop_line);
    end

    assign request_ready[i] = live[i] & state[i][REQUEST] & ~blocked[i] & ~delay_active[i];
    assign send_ready[i] = live[i] & write[i] & state[i][DATA] & (halves[i] == 2'b00);
    assign done_ready[i] = live[i] & state[i][DONE] & ~orphan[i];
    assign orphan_ready[i] = live[i] & orphan[i] & (state[i][DONE] | state[i][COMPLETING]);
    assign want_half0[i] = live[i] & ~write[i] & (state[i][FLIGHT] | state[i][DATA]) & ~halves[i][0];
    assign want_half1[i] = live[i] & ~write[i] & (state[i][FLIGHT] | state[i][DATA]) & ~halves[i][1];

  end

  assign want_half0[63:ENTRIES] = '0;
  assign want_half1[63:ENTRIES] = '0;

  // Check that a read data flit is awaited, at R1
  assign arrive_wanted = arrive_half ? want_half1[arrive_entry] : want_half0[arrive_entry];

  // Offer a free entry to the hub
  // The choice counts the command accepted and the completion taken at the io_clk edge itself, so that
  // io_req_ready is high whenever an entry is free.
  always_comb begin
    free_vector = {{PAD{1'b0}}, ~live};
    if (orphan_free_valid) begin
      free_vector[orphan_free_entry] = 1'b1;
    end
    free_other = free_vector;
    free_other[free_entry] = 1'b0;
  end

  assign free_pick = lowest_set(free_vector);
  assign other_pick = lowest_set(free_other);
  assign accept = io_req_valid & io_req_ready;
  assign free_next = accept ? other_pick : free_pick;

  // The look-ahead resets let a command in during the first cycle after a reset or the quiet period
  always_ff @(posedge clk_io) begin
    io_req_ready <= (free_next[6] | hub_take) & ~io_reset_next & ~quiet_next;
    free_entry <= free_next[6] ? free_next[5:0] : hub_entry;
  end

  // Write both payload macros at allocation
  ram_2clk_64x64 u_payload_request (
    .write_clk     (clk_io),
    .write_enable  (command_valid),
    .write_address (command_entry),
    .write_data    ({1'b0, command_write, command_attr, command_line}),
    .write_mask    ({64{1'b1}}),
    .read_clk      (clk_ring),
    .read_enable   (request_read),
    .read_address  (request_entry),
    .read_data     (request_payload)
  );

  ram_2clk_64x64 u_payload_completion (
    .write_clk     (clk_io),
    .write_enable  (command_valid),
    .write_address (command_entry),
    .write_data    ({47'd0, command_write, command_tag}),
    .write_mask    ({64{1'b1}}),
    .read_clk      (clk_io),
    .read_enable   (offer_accept),
    .read_address  (offer_entry),
    .read_data     (completion_payload)
  );

  // Flip the generation at each ring reset
  always_ff @(posedge clk_ring) begin
    ring_reset_last <= ring_reset;
  end

  always_ff @(posedge clk_ring) begin
    if (cold) begin
      generation <= 1'b0;
    end
    else if (ring_reset & ~ring_reset_last) begin
      generation <= ~generation;
    end
  end

  // Send the stop reset notice first after a ring reset
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      notice_pending <= 1'b1;
    end
    else if (request_take & request_notice) begin
      notice_pending <= 1'b0;
    end
  end

  // Pick the next request to build, leaving out the pending one
  always_comb begin
    request_vector = {{PAD{1'b0}}, request_ready};
    if (request_pending) begin
      request_vector[request_entry] = 1'b0;
    end
  end

  assign request_pick = next_after(request_vector, request_last);

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      request_pending <= 1'b0;
      request_last <= 6'd0;
    end
    else if (~request_pending | (request_take & ~request_notice)) begin
      request_pending <= request_pick[6];
      if (request_pick[6]) begin
        request_last <= request_pick[5:0];
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (~request_pending | (request_take & ~request_notice)) begin
      request_entry <= request_pick[5:0];
    end
  end

  assign request_notice = notice_pending;
  assign request_valid = notice_pending | (request_pending & inject_enable & ~quiet);

  // Read the request payload in the cycle the slot is taken
  assign request_read = request_take & ~request_notice;
  assign request_write = request_payload[62];
  assign request_attr = request_payload[61:46];
  assign request_line = request_payload[45:0];

  // Pick the next write to send, half 0 then half 1
  always_comb begin
    send_vector = {{PAD{1'b0}}, send_ready};
    if (send_valid) begin
      send_vector[send_entry] = 1'b0;
    end
  end

  assign send_pick = next_after(send_vector, send_last);

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      send_valid <= 1'b0;
      send_last <= 6'd0;
    end
    else if (send_take & ~send_half) begin
      send_valid <= 1'b1;
    end
    else if (~send_valid | send_take) begin
      send_valid <= send_pick[6];
      if (send_pick[6]) begin
        send_last <= send_pick[5:0];
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (send_take & ~send_half) begin
      send_half <= 1'b1;
    end
    else if (~send_valid | send_take) begin
      send_entry <= send_pick[5:0];
      send_half <= 1'b0;
    end
  end

  // Offer one completion per io_clk cycle, reloaded in the first ring cycle
  assign offer_open = ~io_edge & (~offer_valid | offer_taken) & ~io_reset & ~ring_reset;
  assign offer_pick = next_after({{PAD{1'b0}}, done_ready}, offer_last);

  always_ff @(posedge clk_ring) begin
    if (ring_reset | io_reset) begin
      offer_valid <= 1'b0;
    end
    else if (offer_open) begin
      offer_valid <= offer_pick[6];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (offer_open) begin
      offer_entry <= offer_pick[5:0];
    end
  end

  // Mark the offered entry one cycle later, before the next reload
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      offer_mark <= 1'b0;
      offer_last <= 6'd0;
    end
    else begin
      offer_mark <= offer_open & offer_pick[6];
      if (offer_open & offer_pick[6]) begin
        offer_last <= offer_pick[5:0];
      end
    end
  end

  // Take the offer into the completion stage on io_clk
  assign offer_accept = offer_valid & ~io_reset & (~completion_valid | completion_advance);

  always_ff @(posedge clk_io) begin
    if (io_reset) begin
      completion_valid <= 1'b0;
      offer_taken <= 1'b0;
    end
    else begin
      completion_valid <= offer_accept | (completion_valid & ~completion_advance);
      offer_taken <= offer_accept;
    end
  end

  always_ff @(posedge clk_io) begin
    if (offer_accept) begin
      completion_entry <= offer_entry;
    end
  end

  // Read the return buffer for every completion, as the row of a write or error is never written
  assign completion_read = offer_accept;
  assign completion_read_entry = offer_entry;

  // Look up the status of the entry, which holds still until the hub takes it
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      completion_onehot[i] = (completion_entry == 6'(i));
    end
  end

  assign completion_tag = completion_payload[15:0];
  assign completion_status = {1'b0, |(completion_onehot & failed), |(completion_onehot & retried), completion_payload[16]};

  // Release orphans of an I/O reset, picked in the first ring cycle
  always_comb begin
    orphan_vector = {{PAD{1'b0}}, orphan_ready};
    if (taken) begin
      orphan_vector[taken_entry] = 1'b0;
    end
  end

  assign orphan_pick = lowest_set(orphan_vector);

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      orphan_free_valid <= 1'b0;
    end
    else if (~io_edge) begin
      orphan_free_valid <= orphan_pick[6];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (~io_edge) begin
      orphan_free_entry <= orphan_pick[5:0];
    end
  end

  // Count live entries and completions
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      live_count <= 7'd0;
    end
    else begin
      live_count <= live_count + 7'(allocate) - 7'(free_valid);
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      reads <= 32'd0;
      writes <= 32'd0;
    end
    else if (~io_edge & taken) begin
      if (taken_write) begin
        writes <= writes + 32'd1;
      end
      else begin
        reads <= reads + 32'd1;
      end
    end
  end

  // Register the retry event first, to keep the decode apart from the carry chain
  always_ff @(posedge clk_ring) begin
    retried_now <= (|response_hit) & response_retry;
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      retries <= 32'd0;
    end
    else if (retried_now) begin
      retries <= retries + 32'd1;
    end
  end

endmodule
