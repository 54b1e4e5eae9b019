// Read return buffer and hub response

module read_return (
  input  logic         clk_ring,
  input  logic         clk_io,
  input  logic         io_reset,
  input  logic         io_reset_next,

  // Read data from the ring, half a line per flit
  input  logic         write_valid,
  input  logic [5:0]   write_entry,
  input  logic         write_half,
  input  logic [255:0] write_data,

  // Completion from the tracker
  input  logic         read_valid,
  input  logic [5:0]   read_entry,
  input  logic         completion_valid,
  input  logic [5:0]   completion_entry,
  input  logic [3:0]   completion_status,
  input  logic [15:0]  completion_tag,
  output logic         completion_advance,

  // Hub response
  output logic         io_rsp_valid,
  output logic [511:0] io_rsp_data,
  output logic [15:0]  io_rsp_tag,
  output logic [3:0]   io_rsp_status,
  input  logic         io_rsp_ready,

  // Completion taken by the hub, at the edge and registered
  output logic         hub_take,
  output logic [5:0]   hub_entry,
  output logic         taken,
  output logic [5:0]   taken_entry,
  output logic         taken_write
);

  logic [511:0] line_data;

  // Write four macros per flit on ring_clk, read the whole line on io_clk
  for (genvar slice = 0; slice < 8; slice++) begin : g_rrb_data
    ram_2clk_64x64 u_ram (
      .write_clk     (clk_ring),
      .write_enable  (write_valid & (write_half == 1'(slice / 4))),
      .write_address (write_entry),
      .write_data    (write_data[(slice % 4)*64 +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk_io),
      .read_enable   (read_valid),
      .read_address  (read_entry),
      .read_data     (line_data[slice*64 +: 64])
    );
  end

  // Move the completion into the response registers when they are free or taken, never in an I/O reset
  assign completion_advance = completion_valid & ~io_reset & (~io_rsp_valid | io_rsp_ready);

  // Clear the response with the look-ahead reset so that it is low for the whole I/O reset
  always_ff @(posedge clk_io) begin
    if (io_reset_next) begin
      io_rsp_valid <= 1'b0;
    end
    else if (completion_advance) begin
      io_rsp_valid <= 1'b1;
    end
    else if (io_rsp_ready) begin
      io_rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_io) begin
    if (completion_advance) begin
      io_rsp_data <= line_data;
      io_rsp_tag <= completion_tag;
      io_rsp_status <= completion_status;
      hub_entry <= completion_entry;
    end
  end

  // Report the taken completion so that the ring side frees its entry
  assign hub_take = io_rsp_valid & io_rsp_ready;

  always_ff @(posedge clk_io) begin
    if (io_reset) begin
      taken <= 1'b0;
    end
    else begin
      taken <= hub_take;
    end
  end

  always_ff @(posedge clk_io) begin
    taken_entry <= hub_entry;
    taken_write <= io_rsp_status[0];
  end

endmodule
