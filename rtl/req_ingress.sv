// Request ingress and write data buffer

module req_ingress (
  input  logic         clk_io,
  input  logic         clk_ring,
  input  logic         io_reset,

  // Hub command
  input  logic         io_req_valid,
  input  logic [95:0]  io_req_cmd,
  input  logic [511:0] io_req_data,
  input  logic [63:0]  io_req_be,
  input  logic         io_req_ready,
  input  logic [5:0]   free_entry,

  // Registered command to the tracker
  output logic         command_valid,
  output logic [5:0]   command_entry,
  output logic [45:0]  command_line,
  output logic         command_write,
  output logic [15:0]  command_tag,
  output logic [15:0]  command_attr,

  // Write data read for a data flit
  input  logic         send_take,
  input  logic [5:0]   send_entry,
  input  logic         send_half,
  output logic [255:0] send_data,
  output logic [31:0]  send_enables
);

  logic [511:0] line_data;
  logic [63:0]  line_enables;
  logic [63:0]  slice_data [8];
  logic [63:0]  mask_data;
  logic         read_half;

  // Register the command in the cycle it is accepted
  always_ff @(posedge clk_io) begin
    if (io_reset) begin
      command_valid <= 1'b0;
    end
    else begin
      command_valid <= io_req_valid & io_req_ready;
    end
  end

  always_ff @(posedge clk_io) begin
    command_entry <= free_entry;
    command_line <= io_req_cmd[45:0];
    command_write <= io_req_cmd[46];
    command_tag <= io_req_cmd[62:47];
    command_attr <= io_req_cmd[78:63];
    line_data <= io_req_data;
    line_enables <= io_req_be;
  end

  // Write the whole line on io_clk, read half a line on ring_clk
  for (genvar slice = 0; slice < 8; slice++) begin : g_wdb_data
    ram_2clk_64x64 u_ram (
      .write_clk     (clk_io),
      .write_enable  (command_valid),
      .write_address (command_entry),
      .write_data    (line_data[slice*64 +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk_ring),
      .read_enable   (send_take & (send_half == 1'(slice / 4))),
      .read_address  (send_entry),
      .read_data     (slice_data[slice])
    );
  end

  ram_2clk_64x64 u_wdb_mask (
    .write_clk     (clk_io),
    .write_enable  (command_valid),
    .write_address (command_entry),
    .write_data    (line_enables),
    .write_mask    ({64{1'b1}}),
    .read_clk      (clk_ring),
    .read_enable   (send_take),
    .read_address  (send_entry),
    .read_data     (mask_data)
  );

  // Select the half that was read
  always_ff @(posedge clk_ring) begin
    if (send_take) begin
      read_half <= send_half;
    end
  end

  assign send_data = read_half ? {slice_data[7], slice_data[6], slice_data[5], slice_data[4]} : {slice_data[3], slice_data[2], slice_data[1], slice_data[0]};
  assign send_enables = read_half ? mask_data[63:32] : mask_data[31:0];

endmodule
