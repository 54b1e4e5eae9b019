// Ring stop pipeline

module ring_stop (
  input  logic         clk_ring,
  input  logic         ring_reset,
  input  logic         cold,
  input  logic         quiet,
  input  logic [5:0]   stop_id,
  input  logic         generation,
  input  logic [7:0]   starve_limit,

  input  logic [95:0]  ring_in_req,
  input  logic [303:0] ring_in_data,
  output logic [95:0]  ring_out_req,
  output logic [303:0] ring_out_data,

  // Passing request flit
  output logic [45:0]  snoop_line,
  output logic         passing_valid,
  output logic [2:0]   passing_opcode,
  output logic [5:0]   passing_entry,
  output logic         passing_gen,
  output logic         passing_ack,
  output logic         passing_retry,
  output logic         passing_hit,
  output logic         snoop_candidate,
  output logic         own_request,
  input  logic         merged_valid,
  input  logic         merged_retry,
  input  logic         merged_hit,

  // Read data
  output logic [5:0]   arrive_entry,
  output logic         arrive_half,
  input  logic         arrive_wanted,
  output logic         read_data_valid,
  output logic [5:0]   read_data_entry,
  output logic         read_data_half,
  output logic [255:0] read_data,

  // Request injection
  input  logic         request_valid,
  input  logic         request_notice,
  input  logic [5:0]   request_entry,
  output logic         request_take,
  input  logic         request_write,
  input  logic [45:0]  request_line,
  input  logic [15:0]  request_attr,

  // Write data injection
  input  logic         send_valid,
  input  logic [5:0]   send_entry,
  input  logic         send_half,
  output logic         send_take,
  input  logic [255:0] send_data,
  input  logic [31:0]  send_enables
);

  localparam logic [2:0] OPCODE_IO_READ  = 3'd1;
  localparam logic [2:0] OPCODE_IO_WRITE = 3'd2;
  localparam logic [2:0] OPCODE_NOTICE   = 3'd6;
  localparam logic [1:0] KIND_EMPTY      = 2'd0;
  localparam logic [1:0] KIND_READ       = 2'd1;
  localparam logic [1:0] KIND_WRITE      = 2'd2;

  typedef struct packed {
    logic        valid;
    logic [2:0]  opcode;
    logic [5:0]  origin;
    logic [5:0]  entry;
    logic        gen;
    logic [45:0] line;
    logic [15:0] attr;
    logic        home_ack;
    logic        retry;
    logic        hit;
    logic        req_mark;
    logic [5:0]  req_marker;
    logic        data_mark;
    logic [5:0]  data_marker;
  } request_flit_t;

  typedef struct packed {
    logic [1:0]   kind;
    logic [5:0]   stop;
    logic [5:0]   entry;
    logic         gen;
    logic         half;
    logic [31:0]  enables;
    logic [255:0] data;
  } data_flit_t;

  request_flit_t request_r1;
  request_flit_t request_r2;
  request_flit_t request_r3;
  request_flit_t request_r4;
  request_flit_t request_next;
  request_flit_t request_out;
  data_flit_t    data_r1;
  data_flit_t    data_r2;
  data_flit_t    data_r3;
  data_flit_t    data_r4;
  data_flit_t    data_next;
  data_flit_t    data_out;

  logic       own_request_r1;
  logic       snoop_r1;
  logic       own_data_r1;
  logic       read_use_r1;
  logic       request_ours_r1;
  logic       data_ours_r1;
  logic       own_request_r2;
  logic       snoop_r2;
  logic       own_data_r2;
  logic       read_use_r2;
  logic       request_ours_r2;
  logic       data_ours_r2;

  logic [7:0] limit;

  logic       request_empty;
  logic       request_starving;
  logic       request_reserve;
  logic       request_release;
  logic       request_held;
  logic [8:0] request_wait;

  logic       data_empty;
  logic       data_starving;
  logic       data_reserve;
  logic       data_release;
  logic       data_held;
  logic [8:0] data_wait;

  logic       inject_request_r3;
  logic       notice_r3;
  logic [5:0] request_entry_r3;
  logic       inject_data_r3;
  logic [5:0] send_entry_r3;
  logic       send_half_r3;

  // Stage R1, input registers at the west edge
  always_ff @(posedge clk_ring) begin
    request_r1 <= ring_in_req;
    data_r1 <= ring_in_data;
  end

  // Decode destinations and own marks at R1
  assign own_request_r1 = request_r1.valid & (request_r1.origin == stop_id);
  assign snoop_r1 = request_r1.valid & ~own_request_r1 & (request_r1.opcode != 3'd0) & (request_r1.opcode <= 3'd5);
  assign own_data_r1 = ((data_r1.kind == KIND_READ) | (data_r1.kind == KIND_WRITE)) & (data_r1.stop == stop_id);
  assign read_use_r1 = (data_r1.kind == KIND_READ) & (data_r1.stop == stop_id) & (data_r1.gen == generation) & ~quiet & ~ring_reset & arrive_wanted;

  assign request_ours_r1 = request_r1.req_mark & (request_r1.req_marker == stop_id);
  assign data_ours_r1 = request_r1.data_mark & (request_r1.data_marker == stop_id);

  assign snoop_line = request_r1.line;
  assign arrive_entry = data_r1.entry;
  assign arrive_half = data_r1.half;

  // Stage R2, match vector registered in the tracker
  always_ff @(posedge clk_ring) begin
    request_r2 <= request_r1;
    data_r2 <= data_r1;
    own_request_r2 <= own_request_r1;
    snoop_r2 <= snoop_r1;
    own_data_r2 <= own_data_r1;
    read_use_r2 <= read_use_r1;
    request_ours_r2 <= request_ours_r1;
    data_ours_r2 <= data_ours_r1;
  end

  assign passing_valid = request_r2.valid;
  assign passing_opcode = request_r2.opcode;
  assign passing_entry = request_r2.entry;
  assign passing_gen = request_r2.gen;
  assign passing_ack = request_r2.home_ack;
  assign passing_retry = request_r2.retry;
  assign passing_hit = request_r2.hit;
  assign snoop_candidate = snoop_r2;
  assign own_request = own_request_r2;

  // Write awaited read data into the return buffer
  assign read_data_valid = read_use_r2;
  assign read_data_entry = data_r2.entry;
  assign read_data_half = data_r2.half;
  assign read_data = data_r2.data;

  // A limit of 0 acts as 1
  // The wait counters stop at 256, one past the largest limit, so that a limit of 255 still starts a reservation.
  assign limit = (starve_limit == 8'd0) ? 8'd1 : starve_limit;

  // Decide request injection and reservation for the slot entering R3
  assign request_empty = ~request_r2.valid | own_request_r2;
  assign request_take = request_valid & request_empty & (~request_r2.req_mark | request_ours_r2);
  assign request_starving = request_wait > {1'b0, limit};
  assign request_reserve = request_starving & ~request_held & ~request_r2.req_mark & ~request_empty;
  assign request_release = request_ours_r2 & (~request_held | request_empty);

  always_ff @(posedge clk_ring) begin
    if (ring_reset | ~request_valid | request_take) begin
      request_wait <= 9'd0;
    end
    else if (!request_wait[8]) begin
      request_wait <= request_wait + 9'd1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      request_held <= 1'b0;
    end
    else if (request_reserve) begin
      request_held <= 1'b1;
    end
    else if (request_ours_r2 & request_empty) begin
      request_held <= 1'b0;
    end
  end

  // Decide data injection and reservation for the slot entering R3
  assign data_empty = (data_r2.kind == KIND_EMPTY) | own_data_r2;
  assign send_take = send_valid & data_empty & (~request_r2.data_mark | data_ours_r2);
  assign data_starving = data_wait > {1'b0, limit};
  assign data_reserve = data_starving & ~data_held & ~request_r2.data_mark & ~data_empty;
  assign data_release = data_ours_r2 & (~data_held | data_empty);

  always_ff @(posedge clk_ring) begin
    if (ring_reset | ~send_valid | send_take) begin
      data_wait <= 9'd0;
    end
    else if (!data_wait[8]) begin
      data_wait <= data_wait + 9'd1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      data_held <= 1'b0;
    end
    else if (data_reserve) begin
      data_held <= 1'b1;
    end
    else if (data_ours_r2 & data_empty) begin
      data_held <= 1'b0;
    end
  end

  // Merge the snoop response, sink own flits and update the marks
  always_comb begin
    request_next = request_r2;
    request_next.valid = merged_valid;
    request_next.retry = merged_retry;
    request_next.hit = merged_hit;
    request_next.req_mark = request_reserve | (request_r2.req_mark & ~request_release);
    request_next.data_mark = data_reserve | (request_r2.data_mark & ~data_release);
    if (request_reserve) begin
      request_next.req_marker = stop_id;
    end
    if (data_reserve) begin
      request_next.data_marker = stop_id;
    end
  end

  always_comb begin
    data_next = data_r2;
    if (own_data_r2) begin
      data_next.kind = KIND_EMPTY;
    end
  end

  // Stage R3, payload and write data read for the slot
  // Nothing is injected in a ring reset. The takes themselves are not gated, to keep the reset off the
  // tracker's update paths, whose entries the reset frees anyway.
  always_ff @(posedge clk_ring) begin
    request_r3 <= request_next;
    data_r3 <= data_next;
    inject_request_r3 <= request_take & ~ring_reset;
    notice_r3 <= request_notice;
    request_entry_r3 <= request_entry;
    inject_data_r3 <= send_take & ~ring_reset;
    send_entry_r3 <= send_entry;
    send_half_r3 <= send_half;
  end

  // Inject own flits, and empty every slot in a cold reset
  always_comb begin
    request_out = request_r3;
    if (inject_request_r3) begin
      request_out.valid = 1'b1;
      request_out.opcode = notice_r3 ? OPCODE_NOTICE : (request_write ? OPCODE_IO_WRITE : OPCODE_IO_READ);
      request_out.origin = stop_id;
      request_out.entry = notice_r3 ? 6'd0 : request_entry_r3;
      request_out.gen = generation;
      request_out.line = notice_r3 ? 46'd0 : request_line;
      request_out.attr = notice_r3 ? 16'd0 : request_attr;
      request_out.home_ack = 1'b0;
      request_out.retry = 1'b0;
      request_out.hit = 1'b0;
    end
    if (cold) begin
      request_out.valid = 1'b0;
      request_out.req_mark = 1'b0;
      request_out.data_mark = 1'b0;
    end
  end

  always_comb begin
    data_out = data_r3;
    if (inject_data_r3) begin
      data_out.kind = KIND_WRITE;
      data_out.stop = stop_id;
      data_out.entry = send_entry_r3;
      data_out.gen = generation;
      data_out.half = send_half_r3;
      data_out.enables = send_enables;
      data_out.data = send_data;
    end
    if (cold) begin
      data_out.kind = KIND_EMPTY;
    end
  end

  // Stage R4, output registers at the east edge
  always_ff @(posedge clk_ring) begin
    request_r4 <= request_out;
    data_r4 <= data_out;
  end

  assign ring_out_req = request_r4;
  assign ring_out_data = data_r4;

endmodule
