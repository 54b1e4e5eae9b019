// Buller-IOC top-level testbench

module buller_ioc_tb;

  import buller_ioc_model_pkg::*;
  import buller_ioc_ring_pkg::*;

  // Run settings
  real period_ns = 0.941176;
  string test_name = "basic";
  int seed = 1;
  bit [5:0] stop_number = 6'd5;

  // Design ports
  logic         ring_clk = 1'b0;
  logic [95:0]  ring_in_req = '0;
  logic [303:0] ring_in_data = '0;
  logic [95:0]  ring_out_req;
  logic [303:0] ring_out_data;
  logic         io_req_valid = 1'b0;
  logic [95:0]  io_req_cmd = '0;
  logic [511:0] io_req_data = '0;
  logic [63:0]  io_req_be = '0;
  logic         io_req_ready;
  logic         io_rsp_valid;
  logic [511:0] io_rsp_data;
  logic [15:0]  io_rsp_tag;
  logic [3:0]   io_rsp_status;
  logic         io_rsp_ready = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         phase_io;
  logic         phase_cfg;
  logic         rst_ring_n = 1'b0;
  logic         rst_io_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic [5:0]   stop_id = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  buller_ioc dut (
    .ring_clk      (ring_clk),
    .ring_in_req   (ring_in_req),
    .ring_in_data  (ring_in_data),
    .ring_out_req  (ring_out_req),
    .ring_out_data (ring_out_data),
    .io_req_valid  (io_req_valid),
    .io_req_cmd    (io_req_cmd),
    .io_req_data   (io_req_data),
    .io_req_be     (io_req_be),
    .io_req_ready  (io_req_ready),
    .io_rsp_valid  (io_rsp_valid),
    .io_rsp_data   (io_rsp_data),
    .io_rsp_tag    (io_rsp_tag),
    .io_rsp_status (io_rsp_status),
    .io_rsp_ready  (io_rsp_ready),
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
    .stop_id       (stop_id),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench components
  reference_model model;
  ring_outside ring;
  memory_home home;
  caching_agent agent_near;
  caching_agent agent_far;
  upstream_stop upstream;

  // Allowance for the stop's own pipeline ahead of an injection
  localparam int PIPELINE_ALLOWANCE = 10;

  // Cycles from a retried request on ring_in, past RETRY_DELAY, to the first slot on ring_out that it can take:
  // 3 to R3, 1 into the entry, and 2 from R2 to R4
  localparam int RETRY_ALLOWANCE = 6;

  // Cycles for a CTRL write to reach the ring domain
  localparam int CTRL_SETTLE = 24;

  longint cycle = 0;
  event cycle_done;
  bit judging = 1'b0;
  bit agents_enabled = 1'b0;
  int agent_percent = 0;

  // Outputs as sampled in this cycle and the one before
  request_flit_t out_request = '0;
  data_flit_t out_data = '0;
  bit ready_now = 0;
  bit ready_prev = 0;
  bit rsp_valid_now = 0;
  bit rsp_valid_prev = 0;
  bit [511:0] rsp_data_now = '0;
  bit [511:0] rsp_data_prev = '0;
  bit [15:0] rsp_tag_now = '0;
  bit [15:0] rsp_tag_prev = '0;
  bit [3:0] rsp_status_now = '0;
  bit [3:0] rsp_status_prev = '0;
  bit cfg_ack_now = 0;
  bit cfg_ack_prev = 0;
  bit [31:0] cfg_rdata_now = '0;
  bit [31:0] cfg_rdata_prev = '0;
  bit phase_io_now = 0;
  bit phase_io_prev = 0;
  bit phase_cfg_now = 0;
  bit phase_cfg_prev = 0;

  // Slots driven on ring_in in the last eight cycles
  request_flit_t in_request_history [8];
  data_flit_t in_data_history [8];

  // Divider phase as seen on phase_io and phase_cfg
  localparam int PHASE_UNKNOWN = 0;
  localparam int PHASE_RUNNING = 1;
  localparam int PHASE_STOPPED = 2;
  int phase_state = PHASE_UNKNOWN;
  int phase_value = 0;
  int low_run = 0;
  longint stop_cycle = -1;
  longint restart_cycle = -1;
  int restarts = 0;

  // Ring reset sequence
  bit ring_sequence = 1'b1;
  bit ring_pin_low = 1'b1;
  longint ring_assert_cycle = 0;
  longint ring_release_cycle = -1;
  bit ring_dropped = 1'b1;
  longint leave_reset_cycle = -1;
  longint previous_leave_reset = -1;
  longint quiet_end_cycle = -1;
  bit notice_seen = 1'b0;
  bit gen_flip_uncertain = 1'b1;
  bit sequence_left_reset = 1'b0;
  int reads_slack = 0;
  int writes_slack = 0;
  longint snoop_count_from = 0;

  // I/O and register resets
  bit io_pin_low = 1'b1;
  longint io_assert_cycle = 0;
  longint io_release_cycle = -1;
  bit io_dropped = 1'b1;
  bit cfg_pin_low = 1'b1;
  longint cfg_assert_cycle = 0;
  longint cfg_release_cycle = -1;
  longint cold_since = 0;
  longint cold_end_cycle = -1;
  bit cold = 1'b1;

  // Hub
  typedef struct {
    hub_command_t command;
    bit [511:0]   data;
    bit [63:0]    be;
    int           paired_tag;
    int           gap;
  } hub_item_t;

  hub_item_t hub_queue [$];
  bit hub_presenting = 1'b0;
  bit hub_enabled = 1'b1;
  bit hub_phase = 1'b1;
  bit hub_edge = 1'b0;
  int hub_realigns = 0;
  int hub_ready_percent = 100;
  int hub_take_tokens = -1;
  bit hub_rsp_ready_drive = 1'b0;
  bit tag_taken [int];
  int next_tag = 0;
  longint accept_cycles [$];
  longint complete_cycles [$];
  longint last_accept_cycle = -1;
  longint last_progress_cycle = 0;
  logic hub_io_enable = 1'b0;
  logic hub_gate = 1'b0;
  wire hub_io_clk = ring_clk & hub_gate;

  // Register master
  typedef struct {
    bit        write;
    bit [15:0] addr;
    bit [31:0] wdata;
    int        id;
  } cfg_op_t;

  cfg_op_t cfg_queue [$];
  cfg_op_t cfg_current;
  bit cfg_busy = 1'b0;
  int cfg_request_cycles = 0;
  int cfg_wait_cycles = 0;
  bit cfg_timeout_flagged = 1'b0;
  int cfg_quiet_op = -1;
  longint cfg_present_cycle = 0;
  bit [31:0] cfg_result [int];
  int cfg_next_id = 0;
  int master_phase = 0;
  bit master_edge = 1'b0;
  int master_realigns = 0;
  logic master_cfg_enable = 1'b0;
  logic master_gate = 1'b0;
  wire master_cfg_clk = ring_clk & master_gate;

  // Retry waits
  int retry_reinjections = 0;
  int retry_wait_min = -1;
  int retry_longest_wait = -1;
  int retry_longest_bound = 0;
  int retry_slots_taken_max = 0;

  // Cold reset as the other stops' synchronizers see it
  bit [3:0] cold_seen = '0;
  bit stale_flagged = 1'b0;

  // Injection waits of the stop under test
  longint last_request_injection = 0;
  longint last_data_injection = 0;
  int max_request_wait = 0;
  int max_data_wait = 0;
  bit request_wait_flagged = 1'b0;
  bit data_wait_flagged = 1'b0;

  // Coverage of the checks
  int cover_must_hit = 0;
  int cover_must_retry = 0;
  int cover_hit_after_ack = 0;
  int cover_passing = 0;
  int cover_marks = 0;
  int cover_reserved_fills = 0;
  int cover_reserved_request_fills = 0;
  int cover_reserved_data_fills = 0;
  int cover_same_edge = 0;
  int cover_foreign_request_marks = 0;
  int cover_foreign_data_marks = 0;

  bit sva_enable = 1'b0;
  bit sva_io_enable = 1'b0;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5ns) ring_clk = ~ring_clk;
    end
  end

  // Gate the bench's own divided clocks as a clock gate would
  always @(negedge ring_clk) begin
    hub_gate <= hub_io_enable;
    master_gate <= master_cfg_enable;
  end

  // Cycle loop
  initial begin
    for (int i = 0; i < 8; i++) begin
      in_request_history[i] = '0;
      in_data_history[i] = '0;
    end
    wait (model != null);
    forever begin
      @(posedge ring_clk);
      #(period_ns * 0.25ns);
      cycle++;
      model.cycle = cycle;
      step();
      ->cycle_done;
    end
  end

  function automatic void error(string message);
    model.error(message);
  endfunction

  // Optional port trace for debugging a run
  longint trace_from = -1;
  longint trace_to = -1;

  function automatic void trace();
    request_flit_t r;
    data_flit_t d;
    r = ring_out_req;
    d = ring_out_data;
    $display("trace %0d ph %0b%0b req %0b/%0b %012h rsp %0b/%0b tag %04h ack %0b | in %s | out %s | in %s | out %s",
             cycle, phase_io, phase_cfg, io_req_valid, io_req_ready, io_req_cmd[45:0], io_rsp_valid, io_rsp_ready, io_rsp_tag,
             cfg_ack, describe_request(ring_in_req),
             describe_request(r), describe_data(ring_in_data), describe_data(d));
  endfunction

  function automatic string describe_request(request_flit_t r);
    string text;
    text = r.valid ? $sformatf("op%0d o%0d e%0d g%0d %012h %0b%0b%0b", r.opcode, r.origin, r.entry, r.gen, r.line,
                               r.home_ack, r.retry, r.hit) : "-";
    if (r.req_mark) text = {text, $sformatf(" rm%0d", r.req_marker)};
    if (r.data_mark) text = {text, $sformatf(" dm%0d", r.data_marker)};
    return text;
  endfunction

  function automatic string describe_data(data_flit_t d);
    return (d.kind == KIND_EMPTY) ? "-" : $sformatf("k%0d s%0d e%0d g%0d h%0d", d.kind, d.stop, d.entry, d.gen, d.half);
  endfunction

  // One ring_clk cycle of the bench
  function automatic void step();
    if (cycle >= trace_from && cycle <= trace_to) trace();
    sample_outputs();
    track_reset_pins();
    track_phase();
    if (judging) check_unknowns();
    step_hub();
    if (judging) apply_io_drop();
    step_cfg();
    step_ring();
    if (judging) check_port_levels();
    if (judging) check_injection_waits();
    if (cycle % 64 == 0) model.prune_lines(cycle);
    upstream.subject_gen = model.gen;
  endfunction

  function automatic void sample_outputs();
    ready_prev = ready_now;
    rsp_valid_prev = rsp_valid_now;
    rsp_data_prev = rsp_data_now;
    rsp_tag_prev = rsp_tag_now;
    rsp_status_prev = rsp_status_now;
    cfg_ack_prev = cfg_ack_now;
    cfg_rdata_prev = cfg_rdata_now;
    phase_io_prev = phase_io_now;
    phase_cfg_prev = phase_cfg_now;
    out_request = ring_out_req;
    out_data = ring_out_data;
    ready_now = io_req_ready;
    rsp_valid_now = io_rsp_valid;
    rsp_data_now = io_rsp_data;
    rsp_tag_now = io_rsp_tag;
    rsp_status_now = io_rsp_status;
    cfg_ack_now = cfg_ack;
    cfg_rdata_now = cfg_rdata;
    phase_io_now = phase_io;
    phase_cfg_now = phase_cfg;
  endfunction

  function automatic void check_unknowns();
    if ($isunknown({io_req_ready, io_rsp_valid, cfg_ack, phase_io, phase_cfg, ring_out_req[95], ring_out_req[13],
                    ring_out_req[6], ring_out_data[303:302]})) begin
      error("control output unknown after reset");
    end
    if (ring_out_req[95] === 1'b1 && $isunknown(ring_out_req)) error("request flit with unknown bits");
    if (ring_out_data[303:302] !== 2'b00 && $isunknown(ring_out_data)) error("data flit with unknown bits");
    if (io_rsp_valid === 1'b1 && $isunknown({io_rsp_tag, io_rsp_status})) error("completion with unknown tag or status");
    if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) error("register read data unknown");
  endfunction

  // Reset pins as the tests drive them
  function automatic void track_reset_pins();
    bit now_cold;
    now_cold = !rst_ring_n && !rst_io_n && !rst_cfg_n;
    if (now_cold && !cold) cold_since = cycle;
    cold = now_cold;

    // Drop what a reset takes away once the synchronizers have passed it
    if (ring_sequence && !ring_dropped && cycle >= ring_assert_cycle + 8) begin
      model.drop_live(1, ring_assert_cycle);
      model.binding.delete();
      model.set_ctrl(CTRL_RESET, cycle);
      ring_dropped = 1;
    end
  endfunction

  // Drop at the first io_clk edge where the I/O reset shows at the port
  function automatic void apply_io_drop();
    bit seen;
    if (io_dropped || ring_sequence) return;
    seen = phase_io_prev && cycle > io_assert_cycle && !ready_now && !rsp_valid_now && model.live_count_min() < ENTRIES;
    if (seen || cycle >= io_assert_cycle + 8) begin
      model.drop_live(0, cycle);
      io_dropped = 1;
    end
  endfunction

  // Divider phase checks and the reset sequence timing
  function automatic void track_phase();
    case (phase_state)
      PHASE_UNKNOWN: begin
        if (!phase_io_now && !phase_cfg_now) low_run++;
        else low_run = 0;
        if (cold_end_cycle >= 0 && low_run >= 6) begin
          phase_state = PHASE_STOPPED;
          stop_cycle = cycle - low_run;
          if (stop_cycle < cold_end_cycle + HOLD_CYCLES) begin
            error($sformatf("dividers stopped %0d cycles after the cold reset ended", stop_cycle - cold_end_cycle));
          end
        end
      end
      PHASE_STOPPED: begin
        if (phase_cfg_now) error("phase_cfg high while the dividers are stopped");
        if (phase_io_now) begin
          phase_state = PHASE_RUNNING;
          phase_value = 1;
          restart_cycle = cycle - 1;
          restarts++;
          if (ring_pin_low) error("dividers restarted while rst_ring_n is low");
          if (restart_cycle > ((ring_release_cycle > stop_cycle) ? ring_release_cycle : stop_cycle) + 6) begin
            error($sformatf("dividers restarted %0d cycles after the release", restart_cycle - ring_release_cycle));
          end
          leave_reset_cycle = restart_cycle + RESTART_CYCLES;
          quiet_end_cycle = restart_cycle + RESTART_CYCLES + QUIET_CYCLES;
          notice_seen = 0;
        end
      end
      PHASE_RUNNING: begin
        int next;
        next = (phase_value + 1) % 4;
        // Stop, or an early stop inside the hold of a ring reset
        if (!phase_io_now && !phase_cfg_now && (next == 1 || (next == 3 && ring_sequence && leave_reset_cycle < 0))) begin
          if (next != 1) begin
            error($sformatf("dividers stopped after a phase %0d cycle, with no cfg_clk edge to end it", phase_value));
          end
          phase_state = PHASE_STOPPED;
          stop_cycle = cycle - 1;
          if (!ring_sequence || leave_reset_cycle >= 0) begin
            error("dividers stopped outside a ring reset");
          end else if (stop_cycle < ring_assert_cycle + HOLD_CYCLES + 2 || stop_cycle > ring_assert_cycle + HOLD_CYCLES + 8) begin
            error($sformatf("dividers stopped %0d cycles after the ring reset asserted", stop_cycle - ring_assert_cycle));
          end
        end else begin
          phase_value = next;
          if (phase_io_now != phase_value[0] || phase_cfg_now != (phase_value == 3)) begin
            error($sformatf("phase outputs %0b%0b out of sequence at phase %0d", phase_io_now, phase_cfg_now, phase_value));
            phase_value = phase_cfg_now ? 3 : (phase_io_now ? 1 : 0);
          end
        end
      end
      default: ;
    endcase

    // Leave reset and end the quiet period
    if (ring_sequence && leave_reset_cycle >= 0 && cycle == leave_reset_cycle) begin
      sequence_left_reset = 1;
      if (!judging) begin
        judging = 1;
        sva_enable = 1;
        model.note($sformatf("dividers restarted at cycle %0d, domains out of reset", restart_cycle));
      end
    end
    if (ring_sequence && quiet_end_cycle >= 0 && cycle == quiet_end_cycle) begin
      ring_sequence = 0;
      if (!notice_seen) error("no stop reset notice during the quiet period");
    end
  endfunction

  // Hub and its own io_clk
  function automatic void step_hub();
    bit force_ready;
    hub_edge = hub_phase;
    hub_phase = !hub_phase;
    if (phase_state == PHASE_RUNNING && phase_io_now != hub_phase) begin
      hub_phase = phase_io_now;
      hub_realigns++;
    end
    hub_io_enable = hub_phase;
    if (!judging || !hub_edge) return;

    // Handshakes at the io_clk edge that began this cycle
    if (hub_presenting && io_req_valid && ready_prev) begin
      hub_item_t item;
      item = hub_queue.pop_front();
      void'(model.accept(item.command, item.data, item.be, cycle));
      accept_cycles.push_back(cycle);
      last_accept_cycle = cycle;
      last_progress_cycle = cycle;
      hub_presenting = 0;
    end
    if (rsp_valid_prev && hub_rsp_ready_drive) begin
      bit counted;
      counted = model.by_tag.exists(rsp_tag_prev) && !model.by_tag[rsp_tag_prev].dropped;
      model.complete(rsp_tag_prev, rsp_status_prev, rsp_data_prev, cycle);
      tag_taken[int'(rsp_tag_prev)] = 1;
      if (hub_take_tokens > 0) hub_take_tokens--;
      complete_cycles.push_back(cycle);
      last_progress_cycle = cycle;
      if (counted && ring_sequence && !ring_dropped) begin
        if (rsp_status_prev[STATUS_WRITE]) writes_slack++;
        else reads_slack++;
      end
    end

    // Next command and response ready
    force_ready = 0;
    if (!hub_presenting && hub_enabled && hub_queue.size() > 0) begin
      if (hub_queue[0].gap > 0) begin
        hub_queue[0].gap--;
      end else if (hub_queue[0].paired_tag >= 0 && !tag_taken.exists(hub_queue[0].paired_tag)) begin
        if (rsp_valid_now && int'(rsp_tag_now) == hub_queue[0].paired_tag && ready_now) begin
          hub_presenting = 1;
          force_ready = 1;
          cover_same_edge++;
        end
      end else begin
        hub_presenting = 1;
      end
    end
    if (hub_presenting) begin
      io_req_valid = 1;
      io_req_cmd = hub_queue[0].command;
      io_req_data = hub_queue[0].data;
      io_req_be = hub_queue[0].be;
    end else begin
      io_req_valid = 0;
      io_req_cmd = {$urandom, $urandom, $urandom};
    end
    if (force_ready) begin
      hub_rsp_ready_drive = 1;
    end else if (rsp_valid_now && tag_held(int'(rsp_tag_now))) begin
      hub_rsp_ready_drive = 0;
    end else if (hub_take_tokens >= 0) begin
      hub_rsp_ready_drive = rsp_valid_now && hub_take_tokens > 0;
    end else begin
      hub_rsp_ready_drive = ($urandom_range(99) < hub_ready_percent);
    end
    io_rsp_ready = hub_rsp_ready_drive;
  endfunction

  function automatic bit tag_held(int tag);
    foreach (hub_queue[i]) if (hub_queue[i].paired_tag == tag) return 1;
    return 0;
  endfunction

  // Register master and its own cfg_clk
  function automatic void step_cfg();
    master_edge = (master_phase == 3);
    master_phase = (master_phase + 1) % 4;
    if (phase_state == PHASE_RUNNING && phase_cfg_now && master_phase != 3) begin
      master_phase = 3;
      master_realigns++;
    end
    master_cfg_enable = (master_phase == 3);
    if (!judging) return;

    // A register write takes effect with its acknowledge
    if (cfg_busy && cfg_ack_now && !cfg_ack_prev && cfg_current.write && cfg_current.addr[15:2] == ADDR_CTRL[15:2]) begin
      model.set_ctrl(cfg_current.wdata, cycle);
    end
    if (!master_edge) return;

    // Acknowledge at the cfg_clk edge that began this cycle
    if (cfg_ack_prev) begin
      if (!cfg_busy) begin
        error("cfg_ack with no register request");
      end else begin
        if (cfg_request_cycles < 2) error("cfg_ack in the first cycle of a request");
        if (cfg_current.write && cfg_rdata_prev != 0) error($sformatf("cfg_rdata %08h for a write", cfg_rdata_prev));
        cfg_result[cfg_current.id] = cfg_rdata_prev;
        cfg_busy = 0;
      end
      if (cfg_ack_now) error("cfg_ack in two cycles in a row");
    end

    // Present the next request at once
    if (!cfg_busy && cfg_queue.size() > 0) begin
      cfg_current = cfg_queue.pop_front();
      cfg_busy = 1;
      cfg_request_cycles = 0;
      cfg_wait_cycles = 0;
      cfg_timeout_flagged = 0;
      cfg_present_cycle = cycle;
    end
    if (cfg_busy) begin
      cfg_request_cycles++;
      cfg_req = 1;
      cfg_write = cfg_current.write;
      cfg_addr = cfg_current.addr;
      cfg_wdata = cfg_current.wdata;

      // Count the wait only while the register domain is out of reset and the stop is not quiet
      if (ring_sequence || cfg_pin_low || cycle <= cfg_release_cycle + 40) cfg_wait_cycles = 0;
      else cfg_wait_cycles++;
      if (cfg_wait_cycles > 12 && !cfg_timeout_flagged) begin
        error($sformatf("register request to %04h not acknowledged after %0d cfg_clk cycles", cfg_current.addr,
                        cfg_wait_cycles));
        cfg_timeout_flagged = 1;
      end
    end else begin
      cfg_req = 0;
      cfg_write = $urandom_range(1);
      cfg_addr = $urandom;
      cfg_wdata = $urandom;
    end
  endfunction

  // Ring around the stop
  function automatic void step_ring();
    request_flit_t in_request;
    data_flit_t in_data;
    request_flit_t entering;
    data_flit_t entering_data;
    int request_marks;
    int data_marks;

    if (judging && cycle >= 4) begin
      check_slot(in_request_history[(cycle-4) % 8], in_data_history[(cycle-4) % 8], cycle - 4);
    end

    // Power-up contents of the block's own slots go round the ring like the other stops'
    entering = out_request;
    entering_data = out_data;
    if (cold && cycle >= cold_since + 6 && (out_request.valid || out_request.req_mark || out_request.data_mark ||
                                             out_data.kind != KIND_EMPTY)) begin
      error("slot not emptied during a cold reset");
    end

    // Other stops empty their slots during the cold reset, and act only once it has ended
    cold_seen = {cold_seen[2:0], cold};
    ring.step(entering, entering_data, cycle, in_request, in_data, cold_end_cycle >= 0 && !cold_seen[3], cold_seen[3]);

    // Nothing is injected between the cold reset and the notice, so every slot must be empty
    if (!judging && cold_end_cycle >= 0 && cycle >= cold_end_cycle + 8 && !stale_flagged) begin
      if (out_request.valid || out_request.req_mark || out_request.data_mark || out_data.kind != KIND_EMPTY ||
          in_request.valid || in_request.req_mark || in_request.data_mark || in_data.kind != KIND_EMPTY ||
          !ring.is_empty()) begin
        error($sformatf("ring not empty after the cold reset: out %s %s, in %s %s",
                        describe_request(out_request), describe_data(out_data), describe_request(in_request),
                        describe_data(in_data)));
        stale_flagged = 1;
      end
    end

    in_request_history[cycle % 8] = in_request;
    in_data_history[cycle % 8] = in_data;
    ring_in_req = in_request;
    ring_in_data = in_data;

    // Own flits arriving
    if (judging && !ring_sequence) begin
      if (in_request.valid && in_request.origin == stop_number) model.request_returned(in_request, cycle);
      if (in_data.kind == KIND_READ && in_data.stop == stop_number) model.data_arrived(in_data, cycle);
    end
    // At most one reservation on each channel
    if (judging && cycle > ring_assert_cycle + 48) begin
      ring.count_marks(stop_number, request_marks, data_marks);
      for (int k = 0; k < 4; k++) begin
        request_flit_t resident;
        resident = in_request_history[(cycle - k) % 8];
        if (resident.req_mark && resident.req_marker == stop_number) request_marks++;
        if (resident.data_mark && resident.data_marker == stop_number) data_marks++;
      end
      if (request_marks > 1) error($sformatf("%0d request slot reservations of this stop on the ring", request_marks));
      if (data_marks > 1) error($sformatf("%0d data slot reservations of this stop on the ring", data_marks));
    end
  endfunction

  // The reset register changes at the third edge after rst_ring_n falls, and decisions already in R2 and R3
  // still reach ring_out in the next cycles
  function automatic bit in_ring_reset(longint at_cycle);
    return ring_sequence && at_cycle >= ring_assert_cycle + 7 && (leave_reset_cycle < 0 || at_cycle < leave_reset_cycle);
  endfunction

  // Slot that entered in cycle t and leaves now
  function automatic void check_slot(request_flit_t in_request, data_flit_t in_data, longint t);
    bit request_passing;
    bit data_passing;
    bit data_sunk;
    if (cold && cycle >= cold_since + 6) return;
    request_passing = in_request.valid && in_request.origin != stop_number;
    data_sunk = (in_data.kind == KIND_READ || in_data.kind == KIND_WRITE) && in_data.stop == stop_number;
    data_passing = in_data.kind != KIND_EMPTY && !data_sunk;

    // Request channel
    if (request_passing) begin
      check_passing_request(in_request, out_request, t);
    end else if (out_request.valid) begin
      if (out_request.origin != stop_number) begin
        error($sformatf("request flit of stop %0d appeared in a free slot", out_request.origin));
      end else begin
        own_request_out(out_request);
      end
    end

    // Data channel
    if (data_passing) begin
      if (out_data != in_data) begin
        error($sformatf("data flit of kind %0d for stop %0d changed while passing", in_data.kind, in_data.stop));
      end
    end else if (out_data.kind != KIND_EMPTY) begin
      if (out_data.kind == KIND_WRITE && out_data.stop == stop_number) begin
        own_data_out(out_data);
      end else if (data_sunk && out_data == in_data) begin
        error($sformatf("data flit of kind %0d for this stop was not sunk", in_data.kind));
      end else begin
        error($sformatf("data flit of kind %0d for stop %0d appeared in a free slot", out_data.kind, out_data.stop));
      end
    end

    // Reservations
    check_mark("request", in_request.req_mark, in_request.req_marker, out_request.req_mark, out_request.req_marker,
               !request_passing && out_request.valid, out_request.valid, !request_passing);
    check_mark("data", in_request.data_mark, in_request.data_marker, out_request.data_mark, out_request.data_marker,
               !data_passing && out_data.kind != KIND_EMPTY, out_data.kind != KIND_EMPTY, !data_passing);

    // Free request slot left empty
    // A slot marked with this stop's own number may leave empty, because the stop may hold no reservation for it.
    check_retry_waits(!request_passing && !in_request.req_mark && !out_request.valid);
  endfunction

  // Retry deadline
  function automatic bit retry_deadline_applies(command_record record);
    return record.state == CMD_RETRY_WAIT && !record.dropped_by_ring && model.inject_enable &&
           record.return_cycle >= model.inject_enable_cycle + CTRL_SETTLE;
  endfunction

  function automatic longint retry_first_slot(command_record record);
    return record.return_cycle + record.return_retry_delay_max + RETRY_ALLOWANCE;
  endfunction

  function automatic int retry_bound(command_record record);
    return record.return_retry_delay_max + RETRY_ALLOWANCE +
           ENTRIES * (record.retry_starve_max + RING_STOPS + 2 * RING_CIRCUIT);
  endfunction

  function automatic string retry_terms(command_record record);
    return $sformatf("RETRY_DELAY %0d + %0d + %0d x (STARVE_LIMIT %0d + %0d + 2 x %0d)", record.return_retry_delay_max,
                     RETRY_ALLOWANCE, ENTRIES, record.retry_starve_max, RING_STOPS, RING_CIRCUIT);
  endfunction

  // Judge every waiting retried request against the slot that leaves now
  function automatic void check_retry_waits(bit slot_left_free);
    int limit;
    if (ring_sequence) return;
    limit = model.starve_limit_in_force(cycle);
    foreach (model.active[i]) begin
      command_record record;
      record = model.active[i];
      if (!retry_deadline_applies(record)) continue;
      if (limit > record.retry_starve_max) record.retry_starve_max = limit;
      if (cycle < retry_first_slot(record)) continue;
      if (slot_left_free && !record.retry_slot_reported) begin
        error($sformatf("retry deadline: %s returned retried in cycle %0d and may go from cycle %0d, but the free request slot of cycle %0d left empty (RETRY_DELAY %0d)",
                        record.describe(), record.return_cycle, retry_first_slot(record), cycle,
                        record.return_retry_delay_max));
        record.retry_slot_reported = 1;
      end
      if (cycle - record.return_cycle >= retry_bound(record) && !record.retry_bound_reported) begin
        error($sformatf("retry deadline: %s returned retried in cycle %0d and not injected again within its bound of %0d cycles (%s)",
                        record.describe(), record.return_cycle, retry_bound(record), retry_terms(record)));
        record.retry_bound_reported = 1;
      end
    end
  endfunction

  // Measure a retried request's wait when it is injected again
  function automatic void check_retry_deadline(request_flit_t flit);
    command_record record;
    int waited;
    int bound;
    if (!model.binding.exists(int'(flit.entry))) return;
    record = model.commands[model.binding[int'(flit.entry)]];
    if (record.state != CMD_RETRY_WAIT || record.gen != flit.gen) return;
    if (!retry_deadline_applies(record)) return;
    if (model.starve_limit_in_force(cycle) > record.retry_starve_max) record.retry_starve_max = model.starve_limit_in_force(cycle);
    waited = int'(cycle - record.return_cycle);
    bound = retry_bound(record);
    retry_reinjections++;
    if (retry_wait_min < 0 || waited < retry_wait_min) retry_wait_min = waited;
    if (waited > retry_longest_wait) begin
      retry_longest_wait = waited;
      retry_longest_bound = bound;
    end
    if (cycle > retry_first_slot(record) && int'(cycle - retry_first_slot(record)) > retry_slots_taken_max) begin
      retry_slots_taken_max = int'(cycle - retry_first_slot(record));
    end
    if (waited > bound && !record.retry_bound_reported) begin
      error($sformatf("retry deadline: %s injected again %0d cycles after it returned retried in cycle %0d, bound %0d cycles (%s)",
                      record.describe(), waited, record.return_cycle, bound, retry_terms(record)));
      record.retry_bound_reported = 1;
    end
  endfunction

  // Report the longest retry wait
  function automatic void report_retry_waits();
    if (retry_reinjections == 0) begin
      $display("retry wait: no retried request injected again");
    end else begin
      $display("checks: %0d retried requests injected again %0d to %0d cycles after their return, up to %0d cycles after the first slot they could take",
               retry_reinjections, retry_wait_min, retry_longest_wait, retry_slots_taken_max);
      $display("retry wait: longest %0d cycles, bound %0d cycles", retry_longest_wait, retry_longest_bound);
    end
  endfunction

  function automatic void check_passing_request(request_flit_t in_request, request_flit_t out, longint t);
    bit must_hit;
    bit may_hit;
    bit must_retry;
    bit may_retry;
    cover_passing++;
    if (!out.valid) begin
      error($sformatf("request flit of stop %0d was dropped", in_request.origin));
      return;
    end
    if (out[95:17] != in_request[95:17] || out.home_ack != in_request.home_ack) begin
      error($sformatf("request flit of stop %0d entry %0d changed while passing: %024h to %024h", in_request.origin,
                      in_request.entry, in_request, out));
      return;
    end
    if (in_request.opcode < OP_IO_READ || in_request.opcode > OP_WRITEBACK) begin
      if (out.hit != in_request.hit || out.retry != in_request.retry) begin
        error($sformatf("flit with opcode %0d got hit or retry", in_request.opcode));
      end
      return;
    end
    if ((in_request.hit && !out.hit) || (in_request.retry && !out.retry)) begin
      error("hit or retry cleared by this stop");
    end
    model.snoop_expectation(in_request.line, t, must_hit, may_hit, must_retry, may_retry);
    if (t >= snoop_count_from && must_hit) model.snoops_min++;
    if (may_hit) model.snoops_max++;
    if (!in_request.hit) begin
      if (must_hit && !out.hit) begin
        error($sformatf("no hit on a flit of stop %0d for line %012h held by a live entry, arrived %0d:%s",
                        in_request.origin, in_request.line, t, model.line_history(in_request.line)));
      end
      if (!may_hit && out.hit) begin
        error($sformatf("hit on a flit of stop %0d for line %012h with no live entry, arrived %0d:%s", in_request.origin,
                        in_request.line, t, model.line_history(in_request.line)));
      end
    end
    if (must_hit) cover_must_hit++;
    if (must_hit && in_request.home_ack) cover_hit_after_ack++;
    if (in_request.home_ack) begin
      if (out.retry != in_request.retry) error("retry set on a flit that the home had already ordered");
    end else if (!in_request.retry) begin
      if (must_retry && !out.retry) begin
        error($sformatf("no retry on a flit of stop %0d for line %012h held by an owned entry, arrived %0d:%s",
                        in_request.origin, in_request.line, t, model.line_history(in_request.line)));
      end
      if (!may_retry && out.retry) begin
        error($sformatf("retry on a flit of stop %0d for line %012h with no owned entry, arrived %0d:%s",
                        in_request.origin, in_request.line, t, model.line_history(in_request.line)));
      end
      if (must_retry) cover_must_retry++;
    end
  endfunction

  function automatic void check_mark(string channel, bit in_mark, bit [5:0] in_marker, bit out_mark, bit [5:0] out_marker,
                                     bit filled, bit out_occupied, bit arrived_free);
    if (in_mark && in_marker != stop_number) begin
      if (arrived_free && channel == "request") cover_foreign_request_marks++;
      if (arrived_free && channel == "data") cover_foreign_data_marks++;
      if (!out_mark || out_marker != in_marker) error($sformatf("%s slot reservation of stop %0d changed", channel, in_marker));
      if (filled) error($sformatf("filled a %s slot reserved by stop %0d", channel, in_marker));
    end else if (in_mark) begin
      if (in_ring_reset(cycle)) begin
        if (out_mark) error($sformatf("own %s slot reservation kept through a ring reset", channel));
      end else if (out_mark && out_marker != stop_number) begin
        error($sformatf("own %s slot reservation replaced by stop %0d", channel, out_marker));
      end else if (arrived_free && out_mark && !out_occupied) begin
        error($sformatf("own reserved %s slot left empty and still marked", channel));
      end
      if (filled && !(out_mark && out_marker == stop_number)) begin
        cover_reserved_fills++;
        if (channel == "request") cover_reserved_request_fills++;
        else cover_reserved_data_fills++;
      end
    end else if (out_mark) begin
      if (out_marker != stop_number) begin
        error($sformatf("%s slot reservation of stop %0d added by this stop", channel, out_marker));
      end else if (!out_occupied) begin
        error($sformatf("empty %s slot reserved", channel));
      end else if (in_ring_reset(cycle)) begin
        error($sformatf("%s slot reserved during a ring reset", channel));
      end else begin
        cover_marks++;
      end
    end
  endfunction

  function automatic void own_request_out(request_flit_t flit);
    if (flit.opcode == OP_NOTICE) begin
      // Take the notice of a sequence that a new assertion cut short inside the synchronizer delay
      if (ring_sequence && leave_reset_cycle < 0 && previous_leave_reset >= 0 && cycle >= previous_leave_reset &&
          cycle <= ring_assert_cycle + 8) begin
        model.gen = flit.gen;
        model.gen_known = 1;
        last_request_injection = cycle;
        return;
      end
      if (!ring_sequence || leave_reset_cycle < 0 || cycle < leave_reset_cycle) begin
        error("stop reset notice outside the quiet period");
      end
      if (notice_seen) error("second stop reset notice after one ring reset");
      if (flit.entry != 0 || flit.line != 0 || flit.attr != 0 || flit.home_ack || flit.retry || flit.hit) begin
        error($sformatf("stop reset notice with fields %024h", flit));
      end
      if (model.gen_known && !gen_flip_uncertain && flit.gen == model.gen) error("generation did not flip at the ring reset");
      model.gen = flit.gen;
      model.gen_known = 1;
      gen_flip_uncertain = 0;
      notice_seen = 1;
      last_request_injection = cycle;
      return;
    end
    if (in_ring_reset(cycle) || (ring_sequence && leave_reset_cycle >= 0 && cycle >= leave_reset_cycle)) begin
      error($sformatf("request injected during a ring reset or the quiet period (opcode %0d)", flit.opcode));
      return;
    end
    check_retry_deadline(flit);
    model.request_injected(flit, cycle);
    last_request_injection = cycle;
    request_wait_flagged = 0;
  endfunction

  function automatic void own_data_out(data_flit_t flit);
    if (in_ring_reset(cycle) || (ring_sequence && leave_reset_cycle >= 0)) begin
      error("write data injected during a ring reset or the quiet period");
      return;
    end
    model.data_injected(flit, cycle);
    last_data_injection = cycle;
    data_wait_flagged = 0;
  endfunction

  // Levels of the hub and register outputs
  function automatic void check_port_levels();
    bit io_edge;
    bit cfg_edge;
    bit ring_low;
    bit io_low;
    bit cfg_low;
    io_edge = phase_io_prev;
    cfg_edge = phase_cfg_prev;

    // Outputs of the divided domains move only on their edges
    if (!io_edge && (ready_now != ready_prev || rsp_valid_now != rsp_valid_prev ||
                     (rsp_valid_now && {rsp_tag_now, rsp_status_now} != {rsp_tag_prev, rsp_status_prev}))) begin
      error("hub port output changed between io_clk edges");
    end
    if (!cfg_edge && (cfg_ack_now != cfg_ack_prev || (cfg_ack_now && cfg_rdata_now != cfg_rdata_prev))) begin
      error("register port output changed between cfg_clk edges");
    end

    // Reset registers change 3 ring_clk edges after rst_ring_n, 3 to 4 after rst_io_n and 3 to 6 after rst_cfg_n,
    // and the outputs follow at their domain's next edge
    ring_low = ring_sequence && cycle >= ring_assert_cycle + 6;
    io_low = io_pin_low && cycle >= io_assert_cycle + 5;
    cfg_low = (ring_sequence && cycle >= ring_assert_cycle + 8) || (cfg_pin_low && cycle >= cfg_assert_cycle + 6);
    if ((ring_low || io_low) && ready_now) error("io_req_ready high during a reset or the quiet period");
    if ((ring_low || io_low) && rsp_valid_now) error("io_rsp_valid high during a reset or the quiet period");
    if (cfg_low && cfg_ack_now) error("cfg_ack high during a reset or the quiet period");
    if (!ring_sequence && io_dropped && ready_now && model.live_count_min() >= ENTRIES) error("io_req_ready high with every entry live");

    // The hub port is open whenever an entry is free
    if (io_edge && !ring_sequence && !io_pin_low && cycle >= io_release_cycle + 8 && !model.any_draining(cycle) &&
        model.live_count_max(cycle) < ENTRIES && !ready_now) begin
      model.error_once("io_req_ready low with an entry free",
                       $sformatf("io_req_ready low with %0d entries live", model.live_count_max(cycle)));
    end

    // Both ports open in the first cycle after the quiet period
    if (quiet_end_cycle >= 0 && cycle == quiet_end_cycle) begin
      if (!ready_now && !io_pin_low) error("io_req_ready low in the first cycle after the quiet period");
      cfg_quiet_op = (cfg_busy && cfg_present_cycle <= cycle - 4 && !cfg_pin_low) ? cfg_current.id : -1;
    end
    if (quiet_end_cycle >= 0 && cycle == quiet_end_cycle + 8 && cfg_quiet_op >= 0 && !cfg_result.exists(cfg_quiet_op)) begin
      error("pending register request not acknowledged in the first two cfg_clk cycles after the quiet period");
    end
  endfunction

  // Injection waits against the bound of the reservation rules
  function automatic void check_injection_waits();
    longint earliest_request;
    longint earliest_data;
    int bound;
    longint waited;
    bit each_flit;
    earliest_request = NEVER;
    earliest_data = NEVER;
    bound = model.wait_bound(RING_STOPS, RING_CIRCUIT, cycle) + PIPELINE_ALLOWANCE;

    // With no stop flooding the ring, every flit of this stop must go within the bound, not just one of them
    each_flit = upstream.rate_percent == 0 && !agent_far.flood;
    if (ring_sequence) begin
      if (leave_reset_cycle >= 0 && cycle >= leave_reset_cycle && !notice_seen) earliest_request = leave_reset_cycle;
    end else begin
      foreach (model.active[i]) begin
        command_record record;
        longint start;
        record = model.active[i];
        if (!(record.live() || (record.dropped && !record.dropped_by_ring))) continue;
        start = NEVER;
        if (record.state == CMD_ACCEPTED && model.inject_enable && model.older_freed(record, cycle)) begin
          // Take the start once, before the line's history is pruned
          if (record.eligible_cycle < 0) record.eligible_cycle = model.older_freed_cycle(record);
          start = record.eligible_cycle;
          if (model.inject_enable_cycle > start) start = model.inject_enable_cycle;
          if (start < earliest_request) earliest_request = start;
        end else if (record.state == CMD_RETRY_WAIT && model.inject_enable) begin
          start = record.return_cycle + record.return_retry_delay;
          if (start < earliest_request) earliest_request = start;
        end else if (record.state == CMD_ORDERED && record.write) begin
          start = record.return_cycle;
          if (start < earliest_data) earliest_data = start;
        end
        // Entries are served in turn, so none waits behind more than 47 injections of others
        if (start != NEVER && cycle >= start + PIPELINE_ALLOWANCE) begin
          longint behind;
          behind = 0;
          if (record.state == CMD_ORDERED) begin
            if (record.data_turn_mark < 0) record.data_turn_mark = model.data_injections;
            behind = model.data_injections - record.data_turn_mark;
          end else begin
            if (record.request_turn_mark < 0) record.request_turn_mark = model.request_injections;
            behind = model.request_injections - record.request_turn_mark;
          end
          if (behind > ENTRIES - 1 && !record.turn_reported) begin
            model.error_once("entry passed over by more than 47 injections of others",
                             $sformatf("%s waited behind %0d injections of other entries in state %s", record.describe(),
                                       behind, record.state.name()));
            record.turn_reported = 1;
          end
        end
        if (each_flit && start != NEVER && cycle - start > bound && !record.wait_reported) begin
          model.error_once("flit of one entry waited past the bound on a free ring",
                           $sformatf("%s waited %0d cycles in state %s to be injected, bound %0d", record.describe(),
                                     cycle - start, record.state.name(), bound));
          record.wait_reported = 1;
        end
      end
    end
    if (earliest_request != NEVER) begin
      waited = cycle - ((last_request_injection > earliest_request) ? last_request_injection : earliest_request);
      if (waited > max_request_wait) max_request_wait = int'(waited);
      if (waited > bound && !request_wait_flagged) begin
        error($sformatf("request waited %0d cycles to be injected, bound %0d, waiting since %0d", waited, bound,
                        earliest_request));
        model.dump_live(cycle);
        request_wait_flagged = 1;
      end
    end
    if (earliest_data != NEVER) begin
      waited = cycle - ((last_data_injection > earliest_data) ? last_data_injection : earliest_data);
      if (waited > max_data_wait) max_data_wait = int'(waited);
      if (waited > bound && !data_wait_flagged) begin
        error($sformatf("write data waited %0d cycles to be injected, bound %0d, waiting since %0d", waited, bound,
                        earliest_data));
        model.dump_live(cycle);
        data_wait_flagged = 1;
      end
    end
  endfunction

  // Caching agents aim at lines that the hub has in flight
  function automatic void agent_request();
    bit [45:0] line;
    int live [$];
    caching_agent agent;
    bit [2:0] opcode;
    // Spare a line whose command has been retried a few times, so that the agents cannot hold it off for ever
    foreach (model.active[i]) begin
      if (model.active[i].live() && line_has_home(model.active[i].line) && model.active[i].injections < 3) live.push_back(i);
    end
    if (live.size() == 0) return;
    line = model.active[live[$urandom_range(live.size() - 1)]].line;
    if (agent_near.on_line(line) + agent_far.on_line(line) >= 1) return;
    agent = ($urandom_range(1) == 0) ? agent_near : agent_far;
    case ($urandom_range(2))
      0: opcode = OP_CORE_READ;
      1: opcode = OP_CORE_RFO;
      default: opcode = OP_WRITEBACK;
    endcase
    void'(agent.issue(opcode, line, cycle));
  endfunction

  always @(cycle_done) begin
    if (agents_enabled && judging && !ring_sequence && $urandom_range(999) < agent_percent) agent_request();
  end

  // Test building blocks
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic bit [511:0] random_data();
    return random_line_data();
  endfunction

  function automatic bit [63:0] random_be();
    case ($urandom_range(5))
      0: return '1;
      1: return {$urandom, $urandom};
      2: return {32'h0, $urandom};
      3: return {$urandom, 32'h0};
      4: return 64'h1 << $urandom_range(63);
      default: return '1;
    endcase
  endfunction

  function automatic int hub_push(bit write, bit [45:0] line, bit [511:0] data = '0, bit [63:0] be = '1,
                                  int paired_tag = -1, int gap = 0);
    hub_item_t item;
    item.command.reserved = $urandom;
    item.command.attr = $urandom;
    item.command.tag = 16'(next_tag);
    item.command.write = write;
    item.command.line = line;
    item.data = write ? data : random_data();
    item.be = write ? be : {$urandom, $urandom};
    item.paired_tag = paired_tag;
    item.gap = gap;
    hub_queue.push_back(item);
    next_tag++;
    if (next_tag > 65535) error("hub ran out of unique tags");
    return next_tag - 1;
  endfunction

  function automatic int hub_read(bit [45:0] line, int gap = 0);
    return hub_push(0, line, '0, '0, -1, gap);
  endfunction

  function automatic int hub_write(bit [45:0] line, int gap = 0);
    return hub_push(1, line, random_data(), random_be(), -1, gap);
  endfunction

  task automatic wait_hub_idle(int timeout, string what);
    longint start;
    start = cycle;
    while (hub_queue.size() > 0 || hub_presenting || model.by_tag.size() > 0) begin
      if (cycle - start > timeout) begin
        error($sformatf("%s: hub still busy after %0d cycles (%0d queued, %0d live)", what, timeout, hub_queue.size(),
                        model.by_tag.size()));
        model.dump_live(cycle);
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_accepted(int timeout);
    longint start;
    start = cycle;
    while (hub_queue.size() > 0 || hub_presenting) begin
      if (cycle - start > timeout) begin
        error($sformatf("hub commands not accepted after %0d cycles", timeout));
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic cfg_access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    cfg_op_t op;
    longint start;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.id = cfg_next_id++;
    cfg_queue.push_back(op);
    start = cycle;
    while (!cfg_result.exists(op.id)) begin
      if (cycle - start > 4000) begin
        error($sformatf("register access to %04h never completed", addr));
        rdata = '0;
        return;
      end
      @(cycle_done);
    end
    rdata = cfg_result[op.id];
    cfg_result.delete(op.id);
  endtask

  task automatic cfg_read(bit [15:0] addr, output bit [31:0] rdata);
    cfg_access(0, addr, '0, rdata);
  endtask

  task automatic cfg_write_register(bit [15:0] addr, bit [31:0] wdata);
    bit [31:0] unused;
    cfg_access(1, addr, wdata, unused);
  endtask

  task automatic expect_register(bit [15:0] addr, bit [31:0] expected, string name);
    bit [31:0] value;
    cfg_read(addr, value);
    if (value !== expected) error($sformatf("register %s at %04h reads %08h, expected %08h", name, addr, value, expected));
  endtask

  task automatic expect_status(int live);
    bit [31:0] value;
    bit [31:0] expected;
    cfg_read(ADDR_STATUS, value);
    expected = '0;
    expected[6:0] = live;
    expected[8] = model.gen;
    if (value !== expected) error($sformatf("STATUS reads %08h, expected %08h", value, expected));
  endtask

  // Send read data of the current generation to every entry while none is waiting for read data
  task automatic stray_reads_to_all(string what);
    foreach (model.active[i]) begin
      if (model.active[i].live() && !model.active[i].write &&
          (model.active[i].state == CMD_IN_FLIGHT || model.active[i].state == CMD_ORDERED)) begin
        error($sformatf("%s: %s waits for read data, so no stray read data is sent", what, model.active[i].describe()));
        return;
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int half = 0; half < 2; half++) begin
        data_flit_t flit;
        flit.kind = KIND_READ;
        flit.stop = stop_number;
        flit.entry = entry;
        flit.gen = model.gen;
        flit.half = half;
        flit.be = '1;
        flit.data = {8{$urandom}};
        upstream.data_injector.push_data(flit, cycle);
        upstream.strays++;
      end
    end
    while (upstream.data_injector.size() > 0) @(cycle_done);
    wait_cycles(12);
  endtask

  function automatic int live_in_state(command_state_t state);
    int count;
    foreach (model.active[i]) if (model.active[i].live() && model.active[i].state == state) count++;
    return count;
  endfunction

  // Wait until every command that the I/O reset dropped has finished on the ring
  task automatic wait_dropped_done(int timeout);
    longint start;
    bit pending;
    start = cycle;
    do begin
      pending = 0;
      foreach (model.active[i]) begin
        if (model.active[i].dropped && !model.active[i].dropped_by_ring && model.active[i].state != CMD_RING_DONE) pending = 1;
      end
      if (pending) @(cycle_done);
    end while (pending && cycle - start < timeout);
    if (pending) error($sformatf("commands dropped by the I/O reset still on the ring after %0d cycles", timeout));
  endtask

  // Counters against the model once traffic has stopped
  task automatic expect_counters();
    bit [31:0] value;
    cfg_read(ADDR_READS, value);
    if (int'(value) > model.reads_done || int'(value) < model.reads_done - reads_slack) begin
      error($sformatf("READS is %0d, expected %0d", value, model.reads_done));
    end
    cfg_read(ADDR_WRITES, value);
    if (int'(value) > model.writes_done || int'(value) < model.writes_done - writes_slack) begin
      error($sformatf("WRITES is %0d, expected %0d", value, model.writes_done));
    end
    cfg_read(ADDR_RETRIES, value);
    if (int'(value) != model.retries) error($sformatf("RETRIES is %0d, expected %0d", value, model.retries));
    cfg_read(ADDR_SNOOPS, value);
    if (int'(value) < model.snoops_min || int'(value) > model.snoops_max) begin
      error($sformatf("SNOOPS is %0d, expected %0d to %0d", value, model.snoops_min, model.snoops_max));
    end
    model.note($sformatf("counters: reads %0d writes %0d retries %0d snoops %0d..%0d", model.reads_done,
                         model.writes_done, model.retries, model.snoops_min, model.snoops_max));
  endtask

  // Resets at a random point inside a cycle
  task automatic mid_cycle();
    #(period_ns * $urandom_range(600) / 1000.0 * 1ns);
  endtask

  task automatic assert_ring_reset();
    mid_cycle();
    rst_ring_n = 0;
    if (ring_sequence && !sequence_left_reset) gen_flip_uncertain = 1;
    if (ring_sequence && sequence_left_reset && !notice_seen) gen_flip_uncertain = 1;
    ring_sequence = 1;
    ring_pin_low = 1;
    ring_assert_cycle = cycle;
    ring_dropped = 0;
    previous_leave_reset = leave_reset_cycle;
    leave_reset_cycle = -1;
    quiet_end_cycle = -1;
    sequence_left_reset = 0;
    notice_seen = 0;
    reads_slack = 0;
    writes_slack = 0;
    snoop_count_from = cycle + 4;
    model.reads_done = 0;
    model.writes_done = 0;
    model.retries = 0;
    model.snoops_min = 0;
    model.snoops_max = 0;
    foreach (model.active[i]) begin
      if (model.active[i].live()) begin
        model.active[i].last_live_min = cycle - 1;
        model.active[i].last_live_max = cycle + 6;
      end
    end
    model.note("rst_ring_n asserted");
  endtask

  task automatic release_ring_reset();
    mid_cycle();
    rst_ring_n = 1;
    ring_pin_low = 0;
    ring_release_cycle = cycle;
    model.note("rst_ring_n released");
  endtask

  // Pulses shorter than two ring_clk cycles may be missed, and the random points inside a cycle take up to one
  task automatic ring_reset_pulse(int length);
    if (length < 3) length = 3;
    assert_ring_reset();
    wait_cycles(length);
    release_ring_reset();
  endtask

  task automatic wait_quiet_end(int timeout = 1200);
    longint start;
    start = cycle;
    while (ring_sequence) begin
      if (cycle - start > timeout) begin
        error("ring reset sequence did not end");
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic io_reset_pulse(int length);
    if (length < 3) length = 3;
    mid_cycle();
    rst_io_n = 0;
    io_pin_low = 1;
    io_assert_cycle = cycle;
    io_dropped = 0;
    model.io_reset_asserted();
    model.note("rst_io_n asserted");
    wait_cycles(length);
    mid_cycle();
    rst_io_n = 1;
    io_pin_low = 0;
    io_release_cycle = cycle;
    model.io_reset_released(cycle);
    model.note("rst_io_n released");
  endtask

  task automatic cfg_reset_pulse(int length);
    if (length < 5) length = 5;
    mid_cycle();
    rst_cfg_n = 0;
    cfg_pin_low = 1;
    cfg_assert_cycle = cycle;
    model.set_ctrl(CTRL_RESET, cycle);
    model.note("rst_cfg_n asserted");
    wait_cycles(length);
    mid_cycle();
    rst_cfg_n = 1;
    cfg_pin_low = 0;
    cfg_release_cycle = cycle;
    model.note("rst_cfg_n released");
  endtask

  // Cold reset at power-up
  task automatic power_up();
    int io_highs;
    int io_lows;

    // Let the dividers run through the cold reset
    wait_cycles(12);
    io_highs = 0;
    io_lows = 0;
    repeat (28) begin
      @(cycle_done);
      if (phase_io_now) io_highs++;
      else io_lows++;
    end
    if (io_highs == 0 || io_lows == 0) error("dividers not running during the cold reset");

    // End the cold reset, then hold rst_ring_n until the dividers have stopped
    mid_cycle();
    rst_io_n = 1;
    io_pin_low = 0;
    io_release_cycle = cycle;
    cold_end_cycle = cycle;
    mid_cycle();
    rst_cfg_n = 1;
    cfg_pin_low = 0;
    cfg_release_cycle = cycle;
    wait_cycles(40);
    if (phase_state != PHASE_STOPPED) error("dividers still running 40 cycles after the cold reset ended");
    mid_cycle();
    rst_ring_n = 1;
    ring_pin_low = 0;
    ring_release_cycle = cycle;
    wait_quiet_end();
    model.note($sformatf("power-up done, generation %0b", model.gen));
  endtask

  // Let the agents and the upstream stop finish their own traffic
  task automatic drain_ring(int timeout);
    longint start;
    agents_enabled = 0;
    upstream.rate_percent = 0;
    upstream.stray_percent = 0;
    start = cycle;
    while (!(home.idle() && agent_near.idle() && agent_far.idle() && upstream.idle() && ring.empty_of(stop_number))) begin
      if (cycle - start > timeout) begin
        error($sformatf("ring not idle after %0d cycles: home%s near%s far%s upstream%s", timeout, home.outstanding(),
                        agent_near.outstanding(), agent_far.outstanding(), upstream.outstanding()));
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic finish_run();
    wait_hub_idle(6000, "end of run");
    drain_ring(6000);
    wait_cycles(40);
    if (home.records_of(stop_number) != 0) error("home still holds records of this stop");
    if (!ring_sequence) expect_counters();
    model.final_check();
    home.check_waits("home");
    agent_near.check_waits("near agent");
    agent_far.check_waits("far agent");
    upstream.check_waits("upstream stop");
    $display("checks: %0d passing requests, %0d certain hits (%0d after home_ack), %0d certain retries",
             cover_passing, cover_must_hit, cover_hit_after_ack, cover_must_retry);
    $display("checks: %0d reservations made, %0d reserved slots filled, %0d/%0d free slots reserved by others, %0d same-edge frees, %0d stray flits",
             cover_marks, cover_reserved_fills, cover_foreign_request_marks, cover_foreign_data_marks, cover_same_edge,
             upstream.strays);
    $display("checks: %0d commands in %0d cycles, longest injection wait %0d (request) %0d (data), hub realigned %0d, master %0d",
             model.commands.size(), cycle, max_request_wait, max_data_wait, hub_realigns, master_realigns);
    $display("ring: home ordered %0d, retried %0d, committed %0d; upstream issued %0d, waits %0d/%0d", home.orders,
             home.retries_set, home.commits, upstream.issued, upstream.request_injector.max_wait,
             upstream.data_injector.max_wait);
    report_retry_waits();
    model.report_repeats();
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog on every run
  initial begin
    int limit;
    limit = 60000;
    void'($value$plusargs("cycles=%d", limit));
    wait (model != null);
    forever begin
      @(cycle_done);
      if (cycle > limit) begin
        error($sformatf("watchdog: run passed %0d cycles", limit));
        $display("BENCH FAIL");
        $finish;
      end
      if (judging && !ring_sequence && (model.by_tag.size() > 0 || hub_queue.size() > 0) &&
          cycle - last_progress_cycle > 4000) begin
        error("watchdog: no command accepted or completed for 4000 cycles");
        model.dump_live(cycle);
        $display("  home%s\n  near agent%s\n  far agent%s\n  upstream%s", home.outstanding(), agent_near.outstanding(),
                 agent_far.outstanding(), upstream.outstanding());
        report_retry_waits();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Concurrent checks on the bench's own divided clocks
  always @(cycle_done) begin
    sva_io_enable = sva_enable && !ring_sequence && !io_pin_low && cycle > io_release_cycle + 8;
  end

  completion_held : assert property (@(posedge hub_io_clk) disable iff (!sva_io_enable)
    (io_rsp_valid && !io_rsp_ready) |=> (io_rsp_valid && $stable(io_rsp_tag) && $stable(io_rsp_status)));

  read_data_held : assert property (@(posedge hub_io_clk) disable iff (!sva_io_enable)
    (io_rsp_valid && !io_rsp_ready && !io_rsp_status[0] && !io_rsp_status[2]) |=> $stable(io_rsp_data));

  phase_nested : assert property (@(posedge ring_clk) disable iff (!sva_enable) phase_cfg |-> phase_io);

  io_outputs_on_edges : assert property (@(posedge ring_clk) disable iff (!sva_enable)
    !phase_io |=> ($stable(io_req_ready) && $stable(io_rsp_valid)));

  cfg_outputs_on_edges : assert property (@(posedge ring_clk) disable iff (!sva_enable)
    !phase_cfg |=> $stable(cfg_ack));

  single_acknowledge : assert property (@(posedge master_cfg_clk) disable iff (!sva_enable || ring_sequence)
    cfg_ack |=> !cfg_ack);


  // Stop number of each run
  function automatic void choose_stop();
    case (test_name)
      "cfg_reset": stop_number = 6'd0;
      "workload": stop_number = 6'd63;
      "fairness": stop_number = 6'd24;
      "random": begin
        stop_number = 6'($urandom_range(63));
        while (stop_number == AGENT_NEAR_ID || stop_number == HOME_ID || stop_number == AGENT_FAR_ID ||
               stop_number == UPSTREAM_ID) begin
          stop_number = 6'($urandom_range(63));
        end
      end
      default: stop_number = 6'd5;
    endcase
  endfunction

  function automatic bit [45:0] region_line(bit [5:0] region, int index);
    return {region, 40'(index)};
  endfunction

  // Registers after reset and a few single commands
  task automatic test_basic();
    bit [45:0] line;
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_STOP, {26'b0, stop_number}, "STOP");
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL");
    expect_status(0);
    expect_counters();

    model.note("single read and write");
    line = region_line(6'h01, 'h100);
    void'(hub_read(line));
    wait_hub_idle(400, "single read");
    void'(hub_write(line + 1));
    wait_hub_idle(400, "single write");
    void'(hub_read(line + 1));
    wait_hub_idle(400, "read after write");
    expect_status(0);

    model.note("memory latency 1, read data ahead of the ordered request");
    home.latency = 1;
    for (int i = 0; i < 16; i++) void'(hub_read(line + 200 + i));
    wait_hub_idle(1000, "short latency");
    home.latency = 40;

    model.note("burst of mixed commands with completion backpressure");
    hub_ready_percent = 60;
    for (int i = 0; i < 60; i++) begin
      if ($urandom_range(1)) void'(hub_write(line + 16 + i));
      else void'(hub_read(line + 16 + i));
    end
    wait_hub_idle(3000, "burst");
    hub_ready_percent = 100;
    for (int i = 0; i < 60; i++) void'(hub_read(line + 16 + i));
    wait_hub_idle(3000, "read back");
    expect_status(0);
    expect_counters();
  endtask

  // Core requests and writebacks on lines in flight
  task automatic test_snoop();
    bit [45:0] base;
    base = region_line(6'h02, 0);
    home.latency = 40;
    agent_near.hold_min = 20;
    agent_near.hold_max = 80;
    agent_far.hold_min = 20;
    agent_far.hold_max = 80;
    agents_enabled = 1;
    agent_percent = 120;
    for (int round = 0; round < 3; round++) begin
      model.note($sformatf("snoop round %0d", round));
      for (int i = 0; i < 200; i++) begin
        bit [45:0] line;
        line = base + $urandom_range(47);
        if ($urandom_range(2) == 0) void'(hub_write(line, $urandom_range(3)));
        else void'(hub_read(line, $urandom_range(3)));
      end
      wait_hub_idle(8000, "snoop round");
    end
    agents_enabled = 0;
    if (cover_must_retry < 3) error($sformatf("only %0d snoops met an owned entry before home_ack", cover_must_retry));
    if (cover_hit_after_ack < 3) error($sformatf("only %0d snoops met a live entry after home_ack", cover_hit_after_ack));
  endtask

  // Two and three commands to one line
  task automatic test_same_line();
    bit [45:0] line;
    int first;
    line = region_line(6'h03, 0);

    model.note("write then read");
    for (int i = 0; i < 8; i++) begin
      void'(hub_write(line + i));
      void'(hub_read(line + i));
    end
    wait_hub_idle(1500, "write then read");

    model.note("three commands to one line");
    for (int i = 0; i < 8; i++) begin
      void'(hub_write(line + 16 + i));
      void'(hub_write(line + 16 + i));
      void'(hub_read(line + 16 + i));
      void'(hub_read(line + 32 + i));
      void'(hub_write(line + 32 + i));
      void'(hub_read(line + 32 + i));
    end
    wait_hub_idle(3000, "three commands");

    model.note("a run of twenty commands to one line");
    for (int i = 0; i < 20; i++) begin
      if (i % 3 == 1) void'(hub_read(line + 48));
      else void'(hub_write(line + 48));
    end
    wait_hub_idle(4000, "one line run");

    model.note("entry freed on the edge that accepts the next command");
    for (int i = 0; i < 12; i++) begin
      bit [45:0] target;
      target = line + 64 + (i % 3);
      first = (i % 2) ? hub_read(target) : hub_write(target);
      void'(hub_push(i % 3 == 0, target, random_data(), random_be(), first));
      wait_hub_idle(1500, "same edge");
    end
    hub_ready_percent = 50;
    for (int i = 0; i < 10; i++) begin
      first = hub_write(line + 80 + i);
      void'(hub_push(0, line + 80 + i, '0, '0, first));
      void'(hub_read(line + 80 + i));
    end
    wait_hub_idle(4000, "same edge under backpressure");
    hub_ready_percent = 100;
    if (cover_same_edge < 12) error($sformatf("only %0d frees on an accepting edge", cover_same_edge));
    expect_counters();
  endtask

  // Retries from the home and from a caching agent
  task automatic test_retry();
    bit [45:0] line;
    line = region_line(6'h04, 0);

    model.note("home busy, RETRY_DELAY 8");
    for (int i = 0; i < 6; i++) home.block_line(line + i, cycle + 150 + 20 * i);
    for (int i = 0; i < 6; i++) begin
      void'(hub_read(line + i));
      void'(hub_write(line + 8 + i));
      home.block_line(line + 8 + i, cycle + 200);
    end
    wait_hub_idle(3000, "home busy");

    model.note("RETRY_DELAY 40 and 0");
    cfg_write_register(ADDR_CTRL, 32'h0028_1001);
    for (int i = 0; i < 4; i++) begin
      home.block_line(line + 16 + i, cycle + 300);
      void'(hub_read(line + 16 + i));
    end
    wait_hub_idle(3000, "long retry delay");
    cfg_write_register(ADDR_CTRL, 32'h0000_1001);
    for (int i = 0; i < 4; i++) begin
      home.block_line(line + 24 + i, cycle + 200);
      void'(hub_write(line + 24 + i));
    end
    wait_hub_idle(3000, "no retry delay");

    model.note("RETRY_DELAY 200 and 255");
    cfg_write_register(ADDR_CTRL, 32'h00C8_1001);
    for (int i = 0; i < 3; i++) begin
      home.block_line(line + 28 + i, cycle + 100);
      void'(hub_read(line + 28 + i));
    end
    wait_hub_idle(3000, "RETRY_DELAY 200");
    cfg_write_register(ADDR_CTRL, 32'h00FF_1001);
    home.block_line(line + 31, cycle + 100);
    void'(hub_write(line + 31));
    wait_hub_idle(3000, "RETRY_DELAY 255");

    model.note("every entry retried, RETRY_DELAY 40");
    cfg_write_register(ADDR_CTRL, 32'h0028_1001);
    for (int i = 0; i < ENTRIES; i++) begin
      home.block_line(line + 64 + i, cycle + 400);
      if (i % 2) void'(hub_write(line + 64 + i));
      else void'(hub_read(line + 64 + i));
    end
    wait_hub_idle(4000, "every entry retried");
    cfg_write_register(ADDR_CTRL, CTRL_RESET);

    model.note("lines owned by caching agents");
    agent_near.hold_min = 200;
    agent_near.hold_max = 200;
    agent_near.writeback_percent = 100;
    agent_far.hold_min = 200;
    agent_far.hold_max = 200;
    for (int i = 0; i < 4; i++) void'(agent_near.issue(OP_CORE_RFO, line + 32 + i, cycle));
    for (int i = 0; i < 4; i++) void'(agent_far.issue(OP_CORE_RFO, line + 40 + i, cycle));
    wait_cycles(120);
    for (int i = 0; i < 4; i++) begin
      void'(hub_read(line + 32 + i));
      void'(hub_write(line + 40 + i));
    end
    wait_hub_idle(4000, "owned lines");
    drain_ring(2000);
    expect_counters();
    if (model.retries < 20) error($sformatf("only %0d retries", model.retries));
  endtask

  // Every entry live
  task automatic test_full();
    bit [45:0] line;
    line = region_line(6'h05, 0);

    model.note("INJECT_EN 0 with sixty commands offered");
    cfg_write_register(ADDR_CTRL, CTRL_RESET & ~32'h1);
    for (int i = 0; i < 60; i++) begin
      if (i % 7 == 3) void'(hub_write(line + i - 1));
      else if (i % 2) void'(hub_write(line + i));
      else void'(hub_read(line + i));
    end
    wait_cycles(400);
    if (model.live_count_min() != ENTRIES) error($sformatf("%0d commands accepted, expected %0d", model.live_count_min(), ENTRIES));
    if (ready_now) error("io_req_ready high with a full tracker");
    expect_status(ENTRIES);

    // No entry has sent its request, so none may take read data
    model.note("read data for every entry before any request is injected");
    stray_reads_to_all("requests held");
    cfg_write_register(ADDR_CTRL, CTRL_RESET);
    wait_hub_idle(6000, "full tracker");

    model.note("full tracker drained one completion at a time");
    hub_take_tokens = 0;
    for (int i = 0; i < 56; i++) begin
      if (i % 2) void'(hub_write(line + 64 + i));
      else void'(hub_read(line + 64 + i));
    end
    wait_cycles(600);
    if (model.live_count_min() != ENTRIES) error($sformatf("%0d commands live, expected %0d", model.live_count_min(), ENTRIES));

    // Every read holds both halves, so repeated halves must be dropped
    model.note("read data again for every entry while completions are held");
    stray_reads_to_all("completions held");
    for (int i = 0; i < 10; i++) begin
      hub_take_tokens = 1;
      wait_cycles(40);
    end
    hub_take_tokens = -1;
    wait_hub_idle(4000, "drain");
    expect_status(0);
    expect_counters();
  endtask

  // Upstream stop injecting on every free slot
  task automatic fairness_phase(bit [31:0] ctrl, int count, bit [45:0] base, int rate = 100);
    int starts;
    cfg_write_register(ADDR_CTRL, ctrl);
    starts = cover_marks;
    upstream.rate_percent = rate;
    wait_cycles(100);
    for (int i = 0; i < count; i++) begin
      if (i % 2) void'(hub_write(base + i));
      else void'(hub_read(base + i));
    end
    wait_hub_idle(12000, "fairness");
    upstream.rate_percent = 0;
    if (rate == 100 && model.starve_limit <= 16 && cover_marks == starts) begin
      error("no slot reserved while the upstream stop filled every slot");
    end
    model.note($sformatf("STARVE_LIMIT %0d: longest waits %0d (request) %0d (data), upstream %0d/%0d",
                         model.starve_limit, max_request_wait, max_data_wait, upstream.request_injector.max_wait,
                         upstream.data_injector.max_wait));
  endtask

  task automatic test_fairness();
    upstream.write_percent = 70;
    upstream.no_home_percent = 30;
    fairness_phase(CTRL_RESET, 400, region_line(6'h06, 0));
    fairness_phase(32'h0008_0001, 200, region_line(6'h06, 'h1000));
    fairness_phase(32'h0008_3C01, 200, region_line(6'h06, 'h2000));
    fairness_phase(32'h0008_FF01, 16, region_line(6'h06, 'h2800));

    // Starve the upstream stop too, so that its reservations reach this stop
    model.note("far agent flooding the request channel, upstream STARVE_LIMIT 1");
    agent_far.flood = 1;
    agent_far.respond_to_snoops = 0;
    upstream.request_injector.starve_limit = 1;
    upstream.data_injector.starve_limit = 1;
    fairness_phase(CTRL_RESET, 300, region_line(6'h06, 'h3000));
    model.note($sformatf("reserved free slots so far %0d/%0d", cover_foreign_request_marks, cover_foreign_data_marks));

    // Throttle the upstream stop, so that it waits while this stop's own flits pass it and reserves them
    model.note("upstream stop at 30 percent, STARVE_LIMIT 1");
    fairness_phase(CTRL_RESET, 300, region_line(6'h06, 'h4000), 30);
    model.note($sformatf("reserved free slots so far %0d/%0d", cover_foreign_request_marks, cover_foreign_data_marks));
    agent_far.flood = 0;
    upstream.request_injector.starve_limit = 16;
    upstream.data_injector.starve_limit = 16;
    cfg_write_register(ADDR_CTRL, CTRL_RESET);
    if (cover_foreign_request_marks == 0 || cover_foreign_data_marks == 0) begin
      error("no request or no data slot reserved by another stop reached this stop empty");
    end
  endtask

  // Every slot of both channels full for longer than the largest STARVE_LIMIT
  task automatic test_starve_reserve();
    int request_fills;
    int data_fills;
    upstream.no_home_percent = 100;
    cfg_write_register(ADDR_CTRL, 32'h0008_FF01);
    upstream.rate_percent = 100;
    upstream.data_flood = 1;
    wait_cycles(100);
    request_fills = cover_reserved_request_fills;
    data_fills = cover_reserved_data_fills;

    // Send one command at a time, because a stop refills the slots of its own returning flits and would wait no more
    for (int i = 0; i < 4; i++) begin
      if (i % 2) void'(hub_read(region_line(6'h0D, i)));
      else void'(hub_write(region_line(6'h0D, i)));
      wait_hub_idle(2000, "starve_reserve");
    end
    upstream.rate_percent = 0;
    upstream.data_flood = 0;
    model.note($sformatf("STARVE_LIMIT 255: longest waits %0d (request) %0d (data), reserved slots filled %0d/%0d",
                         max_request_wait, max_data_wait, cover_reserved_request_fills - request_fills,
                         cover_reserved_data_fills - data_fills));

    // The bound itself is checked on every cycle, so only the wait past the limit and the fills remain
    if (max_request_wait < 256 || max_data_wait < 256) begin
      error($sformatf("longest waits %0d (request) and %0d (data), at least 256 needed to pass STARVE_LIMIT 255",
                      max_request_wait, max_data_wait));
    end
    if (cover_reserved_request_fills == request_fills || cover_reserved_data_fills == data_fills) begin
      error("no reserved request slot or no reserved data slot filled after the wait");
    end
    cfg_write_register(ADDR_CTRL, CTRL_RESET);
  endtask

  // Ring resets in mid-traffic
  task automatic ring_reset_in_traffic(bit [45:0] base, int pulse);
    longint first_accept;
    cfg_op_t pending;
    for (int i = 0; i < 120; i++) begin
      if (i % 4 == 3) void'(hub_write(base + i));
      else void'(hub_read(base + i));
    end
    wait_cycles(140 + $urandom_range(40));

    // Keep a register read pending through the reset and the quiet period
    pending.write = 0;
    pending.addr = ADDR_ID;
    pending.wdata = 0;
    pending.id = cfg_next_id++;
    cfg_queue.push_back(pending);
    assert_ring_reset();

    // Queue the first read once the port has closed, so that it waits for the end of the quiet period
    wait_cycles(10);
    if (hub_presenting) hub_queue = hub_queue[0:0];
    else hub_queue.delete();
    void'(hub_read(base + 500));
    wait_cycles(pulse);
    release_ring_reset();
    wait_quiet_end();
    wait_cycles(4);
    first_accept = -1;
    foreach (accept_cycles[i]) begin
      if (accept_cycles[i] >= quiet_end_cycle - QUIET_CYCLES) begin
        first_accept = accept_cycles[i];
        break;
      end
    end
    if (first_accept != quiet_end_cycle + 2) begin
      error($sformatf("first command after the ring reset accepted at cycle %0d, port open at %0d", first_accept,
                      quiet_end_cycle));
    end
    wait_hub_idle(3000, "after ring reset");
    if (!cfg_result.exists(pending.id)) error("register read pending through the ring reset never completed");
    else if (cfg_result[pending.id] != ID_VALUE) error($sformatf("ID read through the ring reset gave %08h", cfg_result[pending.id]));
    cfg_result.delete(pending.id);
  endtask

  task automatic test_ring_reset();
    int close_latencies [2] = '{90, 40};
    home.latency = 60;
    agents_enabled = 1;
    agent_percent = 20;
    upstream.rate_percent = 20;
    cfg_write_register(ADDR_CTRL, 32'h0010_2001);

    model.note("ring reset with reads in flight");
    ring_reset_in_traffic(region_line(6'h07, 0), 3 + $urandom_range(30));
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL after ring reset");
    expect_counters();

    model.note("second ring reset during the quiet period");
    for (int i = 0; i < 80; i++) void'(hub_read(region_line(6'h07, 'h1000 + i)));
    wait_cycles(100);
    ring_reset_pulse(2);
    wait_cycles(200);
    ring_reset_pulse(12);
    wait_quiet_end();
    wait_hub_idle(3000, "two ring resets");

    model.note("new assertion before the dividers restart");
    for (int i = 0; i < 60; i++) void'(hub_write(region_line(6'h07, 'h2000 + i)));
    wait_cycles(90);
    ring_reset_pulse(3);
    wait_cycles(6);
    ring_reset_pulse(5);
    wait_quiet_end();
    wait_hub_idle(3000, "reset during the sequence");

    model.note("new assertion in the eight cycles after the restart");
    begin
      int restarts_before;
      restarts_before = restarts;
      ring_reset_pulse(4);
      while (restarts == restarts_before) @(cycle_done);
      wait_cycles($urandom_range(5));
      ring_reset_pulse(3);
      wait_quiet_end();
    end

    model.note("ring reset between the halves of a write");
    begin
      int dropped_before;
      longint start;
      drain_ring(2000);
      dropped_before = home.half_writes_dropped;
      upstream.data_flood = 1;
      wait_cycles(40);
      for (int i = 0; i < 4; i++) void'(hub_write(region_line(6'h07, 'h4000 + i)));
      start = cycle;
      while (!(out_data.kind == KIND_WRITE && out_data.stop == stop_number && out_data.half == 0)) begin
        if (cycle - start > 1000) begin
          error("no write data sent while the upstream stop fills the data channel");
          break;
        end
        @(cycle_done);
      end
      ring_reset_pulse(4);
      upstream.data_flood = 0;
      wait_quiet_end();
      if (home.records_of_gen(stop_number, !model.gen) != 0) error("home holds a busy line of the earlier generation after the quiet period");
      if (home.half_writes_dropped == dropped_before) error("no write had only one half at the home when the notice passed");
      if (home.torn_lines() != 0) error($sformatf("%0d lines changed after a notice dropped half a write", home.torn_lines()));
      wait_hub_idle(3000, "write cut by a ring reset");
    end

    // The generation flips twice here, so only the quiet period keeps the read's old data out. With a latency of
    // 90 the first notice reaches the home before the data leaves it, and with 40 the data comes back in the quiet period.
    foreach (close_latencies[k]) begin
      longint injections;
      longint start;
      model.note($sformatf("two ring resets 10 and 40 cycles into a read, memory latency %0d", close_latencies[k]));
      home.latency = close_latencies[k];
      injections = model.request_injections;
      void'(hub_read(region_line(6'h07, 'h5000 + k)));
      start = cycle;
      while (model.request_injections == injections && cycle - start < 1000) @(cycle_done);
      start = cycle;
      while (cycle < start + 10) @(cycle_done);
      ring_reset_pulse(3);
      while (cycle < start + 40) @(cycle_done);
      ring_reset_pulse(3);
      wait_quiet_end();
      home.latency = 60;
      for (int i = 0; i < 4; i++) void'(hub_read(region_line(6'h07, 'h5000 + k)));
      wait_hub_idle(3000, "read after two close ring resets");
    end
    agents_enabled = 1;
    upstream.rate_percent = 20;

    model.note("lines read back after the resets");
    for (int i = 0; i < 120; i++) void'(hub_read(region_line(6'h07, i)));
    for (int i = 0; i < 60; i++) void'(hub_read(region_line(6'h07, 'h2000 + i)));
    wait_hub_idle(3000, "read back");
    ring_reset_in_traffic(region_line(6'h07, 'h3000), 40);
    expect_counters();
    expect_status(0);
  endtask

  // I/O reset alone in mid-traffic
  task automatic test_io_reset();
    bit [45:0] base;
    base = region_line(6'h08, 0);
    home.latency = 40;
    agents_enabled = 1;
    agent_percent = 20;

    model.note("I/O reset with commands in flight");
    hub_ready_percent = 70;
    for (int i = 0; i < 200; i++) begin
      bit [45:0] line;
      line = base + $urandom_range(63);
      if ($urandom_range(1)) void'(hub_write(line));
      else void'(hub_read(line));
    end
    wait_cycles(150 + $urandom_range(50));
    io_reset_pulse(2 + $urandom_range(18));
    wait_cycles(20);
    if (cycle - last_accept_cycle > 12 && hub_queue.size() > 0) error("no command accepted after the I/O reset");
    wait_hub_idle(6000, "after I/O reset");

    model.note("I/O reset with completions held back");
    hub_ready_percent = 0;
    for (int i = 0; i < 40; i++) begin
      if (i % 2) void'(hub_write(base + 100 + i));
      else void'(hub_read(base + 100 + i));
    end
    wait_cycles(300);
    io_reset_pulse(6);
    hub_ready_percent = 100;
    void'(hub_read(base + 100));
    wait_hub_idle(3000, "second I/O reset");
    wait_cycles(200);

    model.note("short I/O resets with completions waiting");
    for (int round = 0; round < 4; round++) begin
      hub_ready_percent = 0;
      for (int i = 0; i < 12; i++) begin
        if (i % 2) void'(hub_write(base + 200 + 12 * round + i));
        else void'(hub_read(base + 200 + 12 * round + i));
      end
      wait_cycles(250);
      io_reset_pulse(3 + round % 3);
      hub_ready_percent = 100;
      wait_hub_idle(3000, "short I/O reset");
      wait_cycles(200);
    end

    model.note("I/O reset with every entry waiting to retry");
    cfg_write_register(ADDR_CTRL, 32'h00C8_1001);
    for (int i = 0; i < ENTRIES; i++) begin
      home.block_line(base + 300 + i, cycle + 700);
      if (i % 2) void'(hub_write(base + 300 + i));
      else void'(hub_read(base + 300 + i));
    end
    wait_accepted(400);
    begin
      longint start;
      start = cycle;
      while (live_in_state(CMD_RETRY_WAIT) < ENTRIES && cycle - start < 400) @(cycle_done);
      if (live_in_state(CMD_RETRY_WAIT) < ENTRIES) error($sformatf("only %0d entries waiting to retry", live_in_state(CMD_RETRY_WAIT)));
    end
    io_reset_pulse(4);
    wait_hub_idle(3000, "I/O reset while waiting to retry");
    wait_dropped_done(3000);
    cfg_write_register(ADDR_CTRL, CTRL_RESET);
    wait_cycles(200);

    model.note("lines read back");
    for (int i = 0; i < 64; i++) void'(hub_read(base + i));
    for (int i = 0; i < 40; i++) void'(hub_read(base + 100 + i));
    for (int i = 0; i < 48; i++) void'(hub_read(base + 200 + i));
    wait_hub_idle(3000, "read back");
    expect_counters();
  endtask

  // Register map and a register reset in mid-traffic
  task automatic test_cfg_reset();
    bit [15:0] unmapped [6] = '{16'h0020, 16'h0024, 16'h0100, 16'h4000, 16'h8010, 16'hFFFC};
    model.note("register map");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_STOP, {26'b0, stop_number}, "STOP");
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL");
    cfg_write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, CTRL_MASK, "CTRL all ones");
    cfg_write_register(ADDR_CTRL, 32'h5A20_0A01);
    expect_register(ADDR_CTRL, 32'h0020_0A01, "CTRL");
    expect_register(ADDR_CTRL | 16'h3, 32'h0020_0A01, "CTRL with low address bits");
    expect_register(16'h0001, ID_VALUE, "ID with low address bits");
    cfg_write_register(ADDR_ID, 32'h1234_5678);
    cfg_write_register(ADDR_STOP, 32'hFFFF_FFFF);
    cfg_write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    cfg_write_register(ADDR_READS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_STOP, {26'b0, stop_number}, "STOP after a write");
    expect_status(0);
    foreach (unmapped[i]) begin
      cfg_write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, "unmapped");
    end
    expect_counters();

    model.note("register reset with traffic and a request pending");
    for (int i = 0; i < 200; i++) begin
      if (i % 3 == 0) void'(hub_write(region_line(6'h09, i)));
      else void'(hub_read(region_line(6'h09, i)));
    end
    wait_cycles(100);
    begin
      cfg_op_t op;
      op.write = 0;
      op.addr = ADDR_CTRL;
      op.wdata = 0;
      op.id = cfg_next_id++;
      cfg_queue.push_back(op);
      wait_cycles(2);
      cfg_reset_pulse(2 + $urandom_range(10));
      while (!cfg_result.exists(op.id)) @(cycle_done);
      if (cfg_result[op.id] != CTRL_RESET && cfg_result[op.id] != 32'h0020_0A01) begin
        error($sformatf("CTRL read across the register reset gave %08h", cfg_result[op.id]));
      end
    end
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL after register reset");
    cfg_reset_pulse(1);
    expect_register(ADDR_ID, ID_VALUE, "ID right after register reset");
    wait_hub_idle(4000, "register reset");
    expect_counters();
    expect_status(0);
  endtask

  // Lines with no home
  task automatic test_no_home();
    model.note("reads and writes with no home");
    for (int i = 0; i < 40; i++) begin
      bit [45:0] line;
      line = (i % 3 == 0) ? region_line(6'h0A, i) : region_line(NO_HOME_REGION, i);
      if (i % 2) void'(hub_write(line));
      else void'(hub_read(line));
    end
    wait_hub_idle(3000, "no home");
    model.note("one line with no home, three commands");
    for (int i = 0; i < 4; i++) begin
      void'(hub_write(region_line(NO_HOME_REGION, 'h100 + i)));
      void'(hub_read(region_line(NO_HOME_REGION, 'h100 + i)));
      void'(hub_write(region_line(NO_HOME_REGION, 'h100 + i)));
    end
    wait_hub_idle(3000, "no home line");
    expect_counters();
  endtask

  // Sustained streams at one command per io_clk cycle
  function automatic real window_rate(longint times [$], int skip, int window_io_cycles);
    longint start;
    int count;
    if (times.size() <= skip) return 0.0;
    start = times[skip];
    foreach (times[i]) if (times[i] >= start && times[i] < start + 2 * window_io_cycles) count++;
    return 64.0 * count / (2.0 * window_io_cycles * period_ns);
  endfunction

  task automatic workload_stream(string name, int kind, bit [45:0] base, int count);
    longint accepted [$];
    longint completed [$];
    int first_accept;
    int first_complete;
    real accept_rate;
    real complete_rate;
    real figure;
    first_accept = accept_cycles.size();
    first_complete = complete_cycles.size();
    for (int i = 0; i < count; i++) begin
      bit write;
      write = (kind == 1) || (kind == 2 && i % 2 == 1);
      if (write) void'(hub_push(1, base + i, random_data(), '1));
      else void'(hub_read(base + i));
    end
    wait_hub_idle(count * 4 + 2000, name);
    for (int i = first_accept; i < accept_cycles.size(); i++) accepted.push_back(accept_cycles[i]);
    for (int i = first_complete; i < complete_cycles.size(); i++) completed.push_back(complete_cycles[i]);
    completed.sort();
    accept_rate = window_rate(accepted, count / 8, count * 5 / 8);
    complete_rate = window_rate(completed, count / 8, count * 5 / 8);
    figure = (accept_rate < complete_rate) ? accept_rate : complete_rate;
    $display("FIGURE %s_gbps %0.2f", name, figure);
    model.note($sformatf("%s stream: accepted %0.2f GB/s, completed %0.2f GB/s", name, accept_rate, complete_rate));
    if (figure < 33.99) error($sformatf("%s stream reached %0.2f GB/s, line rate 34.0", name, figure));
  endtask

  task automatic test_workload();
    longint start;
    home.latency = 40;
    start = cycle;
    workload_stream("write", 1, region_line(6'h0B, 0), 1600);
    workload_stream("read", 0, region_line(6'h0B, 'h10000), 1600);
    workload_stream("mixed", 2, region_line(6'h0B, 'h20000), 1600);
    $display("FIGURE cycles %0d", cycle - start);

    // One line in sixteen is retried once at the home
    home.retry_once_modulo = 16;
    workload_stream("retried", 2, region_line(6'h0B, 'h30000), 1600);
    home.retry_once_modulo = 0;
    expect_counters();
  endtask

  // Random mix of everything
  task automatic test_random();
    int pool;
    bit [45:0] base;
    base = region_line(6'h0C, 0);
    home.latency = $urandom_range(60);
    agents_enabled = 1;
    agent_percent = $urandom_range(100);
    upstream.stray_percent = 8;
    upstream.respond_to_snoops = 1;
    upstream.shared_base = base;
    upstream.shared_percent = $urandom_range(20);
    model.note($sformatf("home latency %0d, agents %0d per mille, upstream on shared lines %0d%%", home.latency,
                         agent_percent, upstream.shared_percent));
    for (int phase = 0; phase < 4; phase++) begin
      bit [31:0] ctrl;
      pool = 4 << $urandom_range(6);
      upstream.shared_lines = pool;
      upstream.rate_percent = ($urandom_range(2) == 0) ? 100 : $urandom_range(40);
      hub_ready_percent = 40 + $urandom_range(60);
      ctrl = {8'h0, 8'($urandom_range(24)), 8'($urandom_range(40)), 8'h01};
      cfg_write_register(ADDR_CTRL, ctrl);
      model.note($sformatf("phase %0d: pool %0d lines, upstream %0d%%, ready %0d%%, CTRL %08h", phase, pool,
                           upstream.rate_percent, hub_ready_percent, ctrl));
      // Fewer commands while the upstream stop takes every free slot
      for (int i = 0; i < ((upstream.rate_percent == 100) ? 100 : 300); i++) begin
        bit [45:0] line;
        line = ($urandom_range(15) == 0) ? region_line(NO_HOME_REGION, $urandom_range(pool)) : base + $urandom_range(pool);
        if ($urandom_range(1)) void'(hub_write(line, $urandom_range(1) ? 0 : $urandom_range(4)));
        else void'(hub_read(line, $urandom_range(1) ? 0 : $urandom_range(4)));
      end
      if (phase == 1) begin
        wait_cycles(100 + $urandom_range(200));
        io_reset_pulse(1 + $urandom_range(20));
      end
      if (phase == 2) begin
        wait_cycles(100 + $urandom_range(200));
        cfg_reset_pulse(1 + $urandom_range(20));
      end
      if (phase == 3 && $urandom_range(1)) begin
        wait_cycles(100 + $urandom_range(200));
        ring_reset_pulse(1 + $urandom_range(20));
        wait_quiet_end();
      end
      wait_hub_idle(20000, "random phase");
    end
    hub_ready_percent = 100;
    upstream.rate_percent = 0;
  endtask

  task automatic run_test();
    case (test_name)
      // The sign-off command takes twelve runs at most, so the no-home cases share the basic run
      "basic": begin
        test_basic();
        test_no_home();
      end
      "snoop": test_snoop();
      "same_line": test_same_line();
      "retry": test_retry();
      "full": test_full();
      "fairness": test_fairness();
      "starve_reserve": test_starve_reserve();
      "ring_reset": test_ring_reset();
      "io_reset": test_io_reset();
      "cfg_reset": test_cfg_reset();
      "no_home": test_no_home();
      "workload": test_workload();
      "random": test_random();
      default: error($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    choose_stop();
    stop_id = stop_number;
    model = new();
    ring = new();
    home = new(HOME_ID, model, stop_number);
    agent_near = new(AGENT_NEAR_ID, model);
    agent_far = new(AGENT_FAR_ID, model);
    upstream = new(UPSTREAM_ID, model, stop_number);
    ring.stations[1] = agent_near;
    ring.stations[4] = home;
    ring.stations[6] = agent_far;
    ring.stations[7] = upstream;
    ring.scramble(stop_number);
    $display("test %s, seed %0d, stop %0d, ring_clk %0.6f ns", test_name, seed, stop_number, period_ns);
    power_up();
    run_test();
    finish_run();
  end

endmodule
