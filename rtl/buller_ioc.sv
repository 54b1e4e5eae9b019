// Buller-IOC ring stop

module buller_ioc #(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic         ring_clk,
  input  logic [95:0]  ring_in_req,
  input  logic [303:0] ring_in_data,
  output logic [95:0]  ring_out_req,
  output logic [303:0] ring_out_data,
  input  logic         io_req_valid,
  input  logic [95:0]  io_req_cmd,
  input  logic [511:0] io_req_data,
  input  logic [63:0]  io_req_be,
  output logic         io_req_ready,
  output logic         io_rsp_valid,
  output logic [511:0] io_rsp_data,
  output logic [15:0]  io_rsp_tag,
  output logic [3:0]   io_rsp_status,
  input  logic         io_rsp_ready,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         phase_io,
  output logic         phase_cfg,
  input  logic         rst_ring_n,
  input  logic         rst_io_n,
  input  logic         rst_cfg_n,
  input  logic [5:0]   stop_id,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks, resets and phase
  logic                       clk_ring;
  logic                       clk_io;
  logic                       clk_cfg;
  logic                       ring_reset;
  logic                       io_reset;
  logic                       io_reset_next;
  logic                       cfg_reset;
  logic                       cfg_reset_next;
  logic                       cold;
  logic [1:0]                 phase;
  logic                       quiet;
  logic                       quiet_next;

  // Registers
  logic                       inject_enable;
  logic [7:0]                 starve_limit;
  logic [7:0]                 retry_delay;
  logic [6:0]                 live_count;
  logic [31:0]                reads;
  logic [31:0]                writes;
  logic [31:0]                retries;
  logic [31:0]                snoops;

  // Hub commands
  logic [5:0]                 free_entry;
  logic                       command_valid;
  logic [5:0]                 command_entry;
  logic [45:0]                command_line;
  logic                       command_write;
  logic [15:0]                command_tag;
  logic [15:0]                command_attr;

  // Snoop and combined response
  logic [45:0]                snoop_line;
  logic [TRACKER_ENTRIES-1:0] snoop_match;
  logic [TRACKER_ENTRIES-1:0] entry_live;
  logic [TRACKER_ENTRIES-1:0] entry_owned;
  logic                       passing_valid;
  logic [2:0]                 passing_opcode;
  logic [5:0]                 passing_entry;
  logic                       passing_gen;
  logic                       passing_ack;
  logic                       passing_retry;
  logic                       passing_hit;
  logic                       snoop_candidate;
  logic                       own_request;
  logic                       merged_valid;
  logic                       merged_retry;
  logic                       merged_hit;
  logic                       response_valid;
  logic [5:0]                 response_entry;
  logic                       response_ack;
  logic                       response_retry;

  // Read data
  logic [5:0]                 arrive_entry;
  logic                       arrive_half;
  logic                       arrive_wanted;
  logic                       read_data_valid;
  logic [5:0]                 read_data_entry;
  logic                       read_data_half;
  logic [255:0]               read_data;

  // Injection
  logic                       generation;
  logic                       request_valid;
  logic                       request_notice;
  logic [5:0]                 request_entry;
  logic                       request_take;
  logic                       request_write;
  logic [45:0]                request_line;
  logic [15:0]                request_attr;
  logic                       send_valid;
  logic [5:0]                 send_entry;
  logic                       send_half;
  logic                       send_take;
  logic [255:0]               send_data;
  logic [31:0]                send_enables;

  // Completion
  logic                       completion_valid;
  logic [5:0]                 completion_entry;
  logic [3:0]                 completion_status;
  logic [15:0]                completion_tag;
  logic                       completion_read;
  logic [5:0]                 completion_read_entry;
  logic                       completion_advance;
  logic                       hub_take;
  logic [5:0]                 hub_entry;
  logic                       taken;
  logic [5:0]                 taken_entry;
  logic                       taken_write;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  clock_reset u_clock_reset (
    .ring_clk       (ring_clk),
    .scan_en        (scan_en),
    .rst_ring_n     (rst_ring_n),
    .rst_io_n       (rst_io_n),
    .rst_cfg_n      (rst_cfg_n),
    .clk_ring       (clk_ring),
    .clk_io         (clk_io),
    .clk_cfg        (clk_cfg),
    .ring_reset     (ring_reset),
    .io_reset       (io_reset),
    .io_reset_next  (io_reset_next),
    .cfg_reset      (cfg_reset),
    .cfg_reset_next (cfg_reset_next),
    .cold           (cold),
    .phase          (phase),
    .phase_io       (phase_io),
    .phase_cfg      (phase_cfg),
    .quiet          (quiet),
    .quiet_next     (quiet_next)
  );

  reg_port u_reg_port (
    .cfg_clk        (clk_cfg),
    .cfg_reset      (cfg_reset),
    .cfg_reset_next (cfg_reset_next),
    .hold           (quiet),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .stop_id        (stop_id),
    .live_entries   (live_count),
    .generation     (generation),
    .reads          (reads),
    .writes         (writes),
    .retries        (retries),
    .snoops         (snoops),
    .inject_enable  (inject_enable),
    .starve_limit   (starve_limit),
    .retry_delay    (retry_delay)
  );

  ring_stop u_ring_stop (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .cold            (cold),
    .quiet           (quiet),
    .stop_id         (stop_id),
    .generation      (generation),
    .starve_limit    (starve_limit),
    .ring_in_req     (ring_in_req),
    .ring_in_data    (ring_in_data),
    .ring_out_req    (ring_out_req),
    .ring_out_data   (ring_out_data),
    .snoop_line      (snoop_line),
    .passing_valid   (passing_valid),
    .passing_opcode  (passing_opcode),
    .passing_entry   (passing_entry),
    .passing_gen     (passing_gen),
    .passing_ack     (passing_ack),
    .passing_retry   (passing_retry),
    .passing_hit     (passing_hit),
    .snoop_candidate (snoop_candidate),
    .own_request     (own_request),
    .merged_valid    (merged_valid),
    .merged_retry    (merged_retry),
    .merged_hit      (merged_hit),
    .arrive_entry    (arrive_entry),
    .arrive_half     (arrive_half),
    .arrive_wanted   (arrive_wanted),
    .read_data_valid (read_data_valid),
    .read_data_entry (read_data_entry),
    .read_data_half  (read_data_half),
    .read_data       (read_data),
    .request_valid   (request_valid),
    .request_notice  (request_notice),
    .request_entry   (request_entry),
    .request_take    (request_take),
    .request_write   (request_write),
    .request_line    (request_line),
    .request_attr    (request_attr),
    .send_valid      (send_valid),
    .send_entry      (send_entry),
    .send_half       (send_half),
    .send_take       (send_take),
    .send_data       (send_data),
    .send_enables    (send_enables)
  );

  req_ingress u_ingress (
    .clk_io        (clk_io),
    .clk_ring      (clk_ring),
    .io_reset      (io_reset),
    .io_req_valid  (io_req_valid),
    .io_req_cmd    (io_req_cmd),
    .io_req_data   (io_req_data),
    .io_req_be     (io_req_be),
    .io_req_ready  (io_req_ready),
    .free_entry    (free_entry),
    .command_valid (command_valid),
    .command_entry (command_entry),
    .command_line  (command_line),
    .command_write (command_write),
    .command_tag   (command_tag),
    .command_attr  (command_attr),
    .send_take     (send_take),
    .send_entry    (send_entry),
    .send_half     (send_half),
    .send_data     (send_data),
    .send_enables  (send_enables)
  );

  txn_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk_ring              (clk_ring),
    .clk_io                (clk_io),
    .ring_reset            (ring_reset),
    .io_reset              (io_reset),
    .io_reset_next         (io_reset_next),
    .quiet                 (quiet),
    .quiet_next            (quiet_next),
    .cold                  (cold),
    .io_edge               (phase[0]),
    .inject_enable         (inject_enable),
    .retry_delay           (retry_delay),
    .io_req_valid          (io_req_valid),
    .io_req_ready          (io_req_ready),
    .free_entry            (free_entry),
    .command_valid         (command_valid),
    .command_entry         (command_entry),
    .command_line          (command_line),
    .command_write         (command_write),
    .command_tag           (command_tag),
    .command_attr          (command_attr),
    .snoop_line            (snoop_line),
    .snoop_match           (snoop_match),
    .entry_live            (entry_live),
    .entry_owned           (entry_owned),
    .response_valid        (response_valid),
    .response_entry        (response_entry),
    .response_ack          (response_ack),
    .response_retry        (response_retry),
    .arrive_entry          (arrive_entry),
    .arrive_half           (arrive_half),
    .arrive_wanted         (arrive_wanted),
    .read_data_valid       (read_data_valid),
    .read_data_entry       (read_data_entry),
    .read_data_half        (read_data_half),
    .generation            (generation),
    .request_valid         (request_valid),
    .request_notice        (request_notice),
    .request_entry         (request_entry),
    .request_take          (request_take),
    .request_write         (request_write),
    .request_line          (request_line),
    .request_attr          (request_attr),
    .send_valid            (send_valid),
    .send_entry            (send_entry),
    .send_half             (send_half),
    .send_take             (send_take),
    .completion_valid      (completion_valid),
    .completion_entry      (completion_entry),
    .completion_status     (completion_status),
    .completion_tag        (completion_tag),
    .completion_read       (completion_read),
    .completion_read_entry (completion_read_entry),
    .completion_advance    (completion_advance),
    .hub_take              (hub_take),
    .hub_entry             (hub_entry),
    .taken                 (taken),
    .taken_entry           (taken_entry),
    .taken_write           (taken_write),
    .live_count            (live_count),
    .reads                 (reads),
    .writes                (writes),
    .retries               (retries)
  );

  snoop_responder #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_responder (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .quiet           (quiet),
    .generation      (generation),
    .passing_valid   (passing_valid),
    .passing_opcode  (passing_opcode),
    .passing_entry   (passing_entry),
    .passing_gen     (passing_gen),
    .passing_ack     (passing_ack),
    .passing_retry   (passing_retry),
    .passing_hit     (passing_hit),
    .snoop_candidate (snoop_candidate),
    .own_request     (own_request),
    .snoop_match     (snoop_match),
    .entry_live      (entry_live),
    .entry_owned     (entry_owned),
    .merged_valid    (merged_valid),
    .merged_retry    (merged_retry),
    .merged_hit      (merged_hit),
    .response_valid  (response_valid),
    .response_entry  (response_entry),
    .response_ack    (response_ack),
    .response_retry  (response_retry),
    .snoops          (snoops)
  );

  read_return u_read_return (
    .clk_ring           (clk_ring),
    .clk_io             (clk_io),
    .io_reset           (io_reset),
    .io_reset_next      (io_reset_next),
    .write_valid        (read_data_valid),
    .write_entry        (read_data_entry),
    .write_half         (read_data_half),
    .write_data         (read_data),
    .read_valid         (completion_read),
    .read_entry         (completion_read_entry),
    .completion_valid   (completion_valid),
    .completion_entry   (completion_entry),
    .completion_status  (completion_status),
    .completion_tag     (completion_tag),
    .completion_advance (completion_advance),
    .io_rsp_valid       (io_rsp_valid),
    .io_rsp_data        (io_rsp_data),
    .io_rsp_tag         (io_rsp_tag),
    .io_rsp_status      (io_rsp_status),
    .io_rsp_ready       (io_rsp_ready),
    .hub_take           (hub_take),
    .hub_entry          (hub_entry),
    .taken              (taken),
    .taken_entry        (taken_entry),
    .taken_write        (taken_write)
  );

endmodule
