// Buller-IOC reference model

package buller_ioc_model_pkg;

  // Tracker and reset sequence
  localparam int ENTRIES = 48;
  localparam int QUIET_CYCLES = 512;
  localparam int HOLD_CYCLES = 16;
  localparam int RESTART_CYCLES = 8;

  // Registers
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_STOP = 16'h0004;
  localparam bit [15:0] ADDR_CTRL = 16'h0008;
  localparam bit [15:0] ADDR_STATUS = 16'h000C;
  localparam bit [15:0] ADDR_READS = 16'h0010;
  localparam bit [15:0] ADDR_WRITES = 16'h0014;
  localparam bit [15:0] ADDR_RETRIES = 16'h0018;
  localparam bit [15:0] ADDR_SNOOPS = 16'h001C;
  localparam bit [31:0] ID_VALUE = 32'h00B1_0C01;
  localparam bit [31:0] CTRL_RESET = 32'h0008_1001;
  localparam bit [31:0] CTRL_MASK = 32'h00FF_FF01;

  // Request opcodes
  localparam bit [2:0] OP_IO_READ = 3'd1;
  localparam bit [2:0] OP_IO_WRITE = 3'd2;
  localparam bit [2:0] OP_CORE_READ = 3'd3;
  localparam bit [2:0] OP_CORE_RFO = 3'd4;
  localparam bit [2:0] OP_WRITEBACK = 3'd5;
  localparam bit [2:0] OP_NOTICE = 3'd6;

  // Data flit kinds
  localparam bit [1:0] KIND_EMPTY = 2'd0;
  localparam bit [1:0] KIND_READ = 2'd1;
  localparam bit [1:0] KIND_WRITE = 2'd2;

  // Completion status
  localparam int STATUS_WRITE = 0;
  localparam int STATUS_RETRIED = 1;
  localparam int STATUS_NO_HOME = 2;

  typedef struct packed {
    bit        valid;
    bit [2:0]  opcode;
    bit [5:0]  origin;
    bit [5:0]  entry;
    bit        gen;
    bit [45:0] line;
    bit [15:0] attr;
    bit        home_ack;
    bit        retry;
    bit        hit;
    bit        req_mark;
    bit [5:0]  req_marker;
    bit        data_mark;
    bit [5:0]  data_marker;
  } request_flit_t;

  typedef struct packed {
    bit [1:0]   kind;
    bit [5:0]   stop;
    bit [5:0]   entry;
    bit         gen;
    bit         half;
    bit [31:0]  be;
    bit [255:0] data;
  } data_flit_t;

  typedef struct packed {
    bit [16:0] reserved;
    bit [15:0] attr;
    bit [15:0] tag;
    bit        write;
    bit [45:0] line;
  } hub_command_t;

  // Lines with this top field have no home on the bench's ring
  localparam bit [5:0] NO_HOME_REGION = 6'h3F;

  function automatic bit line_has_home(bit [45:0] line);
    return line[45:40] != NO_HOME_REGION;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value ^ 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Give every line distinct contents before its first write
  function automatic bit [511:0] initial_contents(bit [45:0] line);
    bit [511:0] result;
    for (int word = 0; word < 8; word++) begin
      result[64*word +: 64] = mix64({line, 18'(word)});
    end
    return result;
  endfunction

  function automatic bit [511:0] merge_bytes(bit [511:0] old_data, bit [511:0] new_data, bit [63:0] be);
    bit [511:0] result;
    result = old_data;
    for (int i = 0; i < 64; i++) begin
      if (be[i]) begin
        result[8*i +: 8] = new_data[8*i +: 8];
      end
    end
    return result;
  endfunction

  // Memory behind the home
  class line_memory;
    bit [511:0] lines [bit [45:0]];

    function bit [511:0] read(bit [45:0] line);
      if (lines.exists(line)) begin
        return lines[line];
      end
      return initial_contents(line);
    endfunction

    function void commit(bit [45:0] line, bit [511:0] data, bit [63:0] be);
      lines[line] = merge_bytes(read(line), data, be);
    endfunction
  endclass

  // Command states on the ring
  typedef enum int {
    CMD_ACCEPTED,
    CMD_IN_FLIGHT,
    CMD_RETRY_WAIT,
    CMD_ORDERED,
    CMD_RING_DONE
  } command_state_t;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // One accepted hub command
  class command_record;
    int         id = 0;
    bit [15:0]  tag = '0;
    bit [45:0]  line = '0;
    bit         write = 0;
    bit [15:0]  attr = '0;
    bit [511:0] data = '0;
    bit [63:0]  be = '0;
    longint     accept_cycle = 0;

    command_state_t state = CMD_ACCEPTED;
    bit         bound = 0;
    int         entry = -1;
    bit         gen = 0;
    longint     eligible_cycle = -1;
    bit         wait_reported = 0;
    longint     request_turn_mark = -1;
    longint     data_turn_mark = -1;
    bit         turn_reported = 0;
    longint     inject_cycle = -1;
    longint     return_cycle = -1;
    int         return_retry_delay = 0;
    int         return_retry_delay_max = 0;
    int         retry_starve_max = 0;
    bit         retry_slot_reported = 0;
    bit         retry_bound_reported = 0;
    longint     owned_cycle = -1;
    longint     ring_done_cycle = -1;
    bit         retried = 0;
    bit         no_home = 0;
    int         injections = 0;

    bit         ordered_at_home = 0;
    bit [511:0] expected_data = '0;
    bit [1:0]   halves_in = '0;
    bit [1:0]   halves_out = '0;
    bit [1:0]   halves_sent = '0;
    bit         committed = 0;

    bit         completed = 0;
    longint     free_cycle = -1;
    bit         dropped = 0;
    bit         dropped_by_ring = 0;
    longint     drop_cycle = -1;
    longint     last_live_min = NEVER;
    longint     last_live_max = NEVER;

    function string describe();
      return $sformatf("tag %04h %s line %012h", tag, write ? "write" : "read", line);
    endfunction

    function bit live();
      return !completed && !dropped;
    endfunction

    // The entry may still hold a tracker slot
    function bit occupies(longint cycle);
      if (completed) return 0;
      if (!dropped) return 1;
      return cycle <= last_live_max;
    endfunction
  endclass

  // Transaction-level model of the stop as seen from its ports
  class reference_model;
    line_memory memory;

    command_record commands [$];
    command_record active [$];
    command_record by_tag [bit [15:0]];
    command_record dropped_tags [bit [15:0]];
    int line_commands [bit [45:0]] [$];
    int binding [int];
    int key_history [int];

    // Registers that the model follows
    bit [31:0] ctrl = CTRL_RESET;
    longint ctrl_cycle = 0;
    bit inject_enable = 1;
    longint inject_enable_cycle = 0;
    int retry_delay = 8;
    int retry_delay_before = 8;
    int starve_limit = 16;
    int starve_limit_before = 16;

    // Own injections on each channel, for the turn of each entry
    longint request_injections = 0;
    longint data_injections = 0;

    // Counters since the last ring reset
    int reads_done = 0;
    int writes_done = 0;
    int retries = 0;
    int snoops_min = 0;
    int snoops_max = 0;

    // Generation, learned from the first notice
    bit gen_known = 0;
    bit gen = 0;

    // Errors
    int errors = 0;
    int error_limit = 40;
    longint cycle = 0;

    function new();
      memory = new();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_limit) begin
        $display("BENCH ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    // Report a repeated fault once and count the rest
    int repeats [string];

    function void error_once(string key, string message);
      if (repeats.exists(key)) begin
        repeats[key]++;
        errors++;
        return;
      end
      repeats[key] = 0;
      error({message, " (further cases counted)"});
    endfunction

    function void report_repeats();
      foreach (repeats[key]) begin
        if (repeats[key] > 0) $display("BENCH ERROR %0d more cases of: %s", repeats[key], key);
      end
    endfunction

    function string line_history(bit [45:0] line);
      int ids [$];
      string text;
      text = "";
      if (!line_commands.exists(line)) return " (no commands on the line)";
      ids = line_commands[line];
      foreach (ids[i]) begin
        command_record record;
        record = commands[ids[i]];
        text = {text, $sformatf(" [%s accepted %0d owned %0d freed %0d live %0d..%0d]", record.describe(),
                                record.accept_cycle, record.owned_cycle, record.free_cycle, record.last_live_min,
                                record.last_live_max)};
      end
      return text;
    endfunction

    function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    // Control register as written
    function void set_ctrl(bit [31:0] value, longint at_cycle);
      ctrl = value & CTRL_MASK;
      ctrl_cycle = at_cycle;
      if (inject_enable != ctrl[0]) begin
        inject_enable_cycle = at_cycle;
      end
      inject_enable = ctrl[0];
      starve_limit_before = starve_limit;
      starve_limit = (ctrl[15:8] == 0) ? 1 : int'(ctrl[15:8]);
      retry_delay_before = retry_delay;
      retry_delay = int'(ctrl[23:16]);
    endfunction

    // A register write reaches the ring domain a few cycles after its acknowledge
    function int settled_retry_delay(longint at_cycle);
      if (at_cycle - ctrl_cycle < 24 && retry_delay_before < retry_delay) return retry_delay_before;
      return retry_delay;
    endfunction

    function void dump_live(longint at_cycle);
      $display("  INJECT_EN %0b since cycle %0d, RETRY_DELAY %0d, STARVE_LIMIT %0d", inject_enable, inject_enable_cycle,
               retry_delay, starve_limit);
      foreach (active[i]) begin
        command_record record;
        record = active[i];
        if (record.occupies(at_cycle)) begin
          $display("  %s accepted %0d state %s entry %0d injections %0d returned %0d halves in %b out %b%s%s",
                   record.describe(), record.accept_cycle, record.state.name(), record.entry, record.injections,
                   record.return_cycle, record.halves_in, record.halves_out, record.dropped ? " dropped" : "",
                   older_freed(record, at_cycle) ? $sformatf(" older freed by %0d", older_freed_cycle(record)) :
                   " behind an older command");
        end
      end
    endfunction

    // A flit that began to wait under the old STARVE_LIMIT keeps the old bound
    function int starve_limit_in_force(longint at_cycle);
      int limit;
      limit = starve_limit;
      if (at_cycle - ctrl_cycle < 400 && starve_limit_before > limit) limit = starve_limit_before;
      return limit;
    endfunction

    function int wait_bound(int stops, int circuit, longint at_cycle);
      return starve_limit_in_force(at_cycle) + stops + 2 * circuit;
    endfunction

    // Accept a command at an io_clk edge
    function command_record accept(hub_command_t command, bit [511:0] data, bit [63:0] be, longint at_cycle);
      command_record record;
      record = new();
      record.id = commands.size();
      record.tag = command.tag;
      record.line = command.line;
      record.write = command.write;
      record.attr = command.attr;
      record.data = data;
      record.be = be;
      record.accept_cycle = at_cycle;
      if (by_tag.exists(command.tag)) begin
        error($sformatf("hub reused live tag %04h", command.tag));
      end
      commands.push_back(record);
      active.push_back(record);
      by_tag[command.tag] = record;
      line_commands[command.line].push_back(record.id);
      return record;
    endfunction

    function int live_count_max(longint at_cycle);
      int count;
      foreach (active[i]) begin
        if (active[i].occupies(at_cycle)) count++;
      end
      return count;
    endfunction

    function int live_count_min();
      int count;
      foreach (active[i]) begin
        if (active[i].live()) count++;
      end
      return count;
    endfunction

    function bit any_draining(longint at_cycle);
      foreach (active[i]) begin
        if (active[i].dropped && !active[i].completed && at_cycle <= active[i].last_live_max) return 1;
      end
      return 0;
    endfunction

    // Keep only commands that are live or may still hold an entry
    function void prune_active(longint at_cycle);
      command_record keep [$];
      foreach (active[i]) begin
        command_record record;
        record = active[i];
        if (record.completed) continue;
        if (record.dropped && record.dropped_by_ring && at_cycle > record.last_live_max) continue;
        if (record.dropped && record.state == CMD_RING_DONE && at_cycle > record.last_live_max) continue;
        keep.push_back(record);
      end
      active = keep;
    endfunction

    // True when every older command on the line is certainly freed
    function bit older_freed(command_record record, longint at_cycle);
      int ids [$];
      ids = line_commands[record.line];
      foreach (ids[i]) begin
        command_record other;
        other = commands[ids[i]];
        if (other.id >= record.id) continue;
        if (other.completed && other.free_cycle <= at_cycle) continue;
        if (other.dropped && other.ring_done_cycle >= 0 && other.ring_done_cycle <= at_cycle) continue;
        if (other.dropped && other.dropped_by_ring) continue;
        return 0;
      end
      return 1;
    endfunction

    function longint older_freed_cycle(command_record record);
      int ids [$];
      longint latest;
      latest = record.accept_cycle;
      ids = line_commands[record.line];
      foreach (ids[i]) begin
        command_record other;
        other = commands[ids[i]];
        if (other.id >= record.id) continue;
        if (other.completed && other.free_cycle > latest) latest = other.free_cycle;

        // An entry that the I/O reset dropped is freed at a time of the block's own choosing
        if (other.dropped && !other.completed && other.last_live_max > latest) latest = other.last_live_max;
      end
      return latest;
    endfunction

    // Completion taken by the hub
    function void complete(bit [15:0] tag, bit [3:0] status, bit [511:0] data, longint at_cycle);
      int ids [$];
      command_record record;
      bit [3:0] expected;
      if (!by_tag.exists(tag)) begin
        if (dropped_tags.exists(tag)) begin
          record = dropped_tags[tag];
          error($sformatf("completion for %s accepted at cycle %0d, which the %s reset at cycle %0d dropped",
                          record.describe(), record.accept_cycle, record.dropped_by_ring ? "ring" : "I/O",
                          record.drop_cycle));
          dropped_tags.delete(tag);
        end else begin
          error($sformatf("completion for tag %04h, which is not live", tag));
        end
        return;
      end
      record = by_tag[tag];
      if (record.dropped) begin
        error($sformatf("completion for %s, which a reset dropped at cycle %0d", record.describe(), record.drop_cycle));
        by_tag.delete(tag);
        return;
      end
      ids = line_commands[record.line];
      foreach (ids[i]) begin
        command_record other;
        other = commands[ids[i]];
        if (other.id < record.id && other.live()) begin
          error($sformatf("completion for %s ahead of older %s", record.describe(), other.describe()));
        end
      end
      if (record.state != CMD_RING_DONE) begin
        error($sformatf("completion for %s before its ring work ended (state %s)", record.describe(), record.state.name()));
      end
      expected = 4'b0;
      expected[STATUS_WRITE] = record.write;
      expected[STATUS_RETRIED] = record.retried;
      expected[STATUS_NO_HOME] = record.no_home;
      if (status != expected) begin
        error($sformatf("completion for %s has status %04b, expected %04b", record.describe(), status, expected));
      end
      if (!record.write && !record.no_home && data != record.expected_data) begin
        error($sformatf("completion for %s has read data %0h, expected %0h", record.describe(), data, record.expected_data));
      end
      record.completed = 1;
      record.free_cycle = at_cycle;
      if (record.last_live_min > at_cycle - 1) record.last_live_min = at_cycle - 1;
      if (record.last_live_max > at_cycle - 1) record.last_live_max = at_cycle - 1;
      by_tag.delete(tag);
      if (record.write) writes_done++;
      else reads_done++;
    endfunction

    // Drop every live command when a reset takes effect
    function void drop_live(bit by_ring, longint at_cycle);
      foreach (active[i]) begin
        command_record record;
        record = active[i];
        if (!record.live()) continue;
        record.dropped = 1;
        record.dropped_by_ring = by_ring;
        record.drop_cycle = at_cycle;
        by_tag.delete(record.tag);
        dropped_tags[record.tag] = record;
        if (by_ring) begin
          record.last_live_min = at_cycle - 1;
          record.last_live_max = at_cycle + 6;
        end else begin
          drain_window(record);
        end
      end
    endfunction

    // An entry dropped by the I/O reset is freed some time after its ring work ends and the reset is released
    localparam int DRAIN_MARGIN = 160;
    longint io_release_cycle = NEVER;

    function void drain_window(command_record record);
      longint start;
      if (record.ring_done_cycle < 0) begin
        record.last_live_min = NEVER;
        record.last_live_max = NEVER;
        return;
      end
      start = (record.ring_done_cycle > record.drop_cycle) ? record.ring_done_cycle : record.drop_cycle - 8;
      record.last_live_min = start;
      record.last_live_max = (io_release_cycle == NEVER) ? NEVER :
                             ((start > io_release_cycle) ? start : io_release_cycle) + DRAIN_MARGIN;
    endfunction

    function void io_reset_released(longint at_cycle);
      io_release_cycle = at_cycle;
      foreach (active[i]) begin
        if (active[i].dropped && !active[i].dropped_by_ring && !active[i].completed) drain_window(active[i]);
      end
    endfunction

    function void io_reset_asserted();
      io_release_cycle = NEVER;
    endfunction

    function void ring_done(command_record record, longint at_cycle);
      record.state = CMD_RING_DONE;
      record.ring_done_cycle = at_cycle;
      if (record.dropped && !record.dropped_by_ring) drain_window(record);
    endfunction

    // Request flit that this stop injected
    function void request_injected(request_flit_t flit, longint at_cycle);
      int ids [$];
      command_record record;
      int found;
      if (flit.home_ack || flit.retry || flit.hit) begin
        error($sformatf("own request injected with home_ack %0b retry %0b hit %0b", flit.home_ack, flit.retry, flit.hit));
      end
      if (flit.opcode != OP_IO_READ && flit.opcode != OP_IO_WRITE) begin
        error($sformatf("own request with opcode %0d", flit.opcode));
        return;
      end
      if (gen_known && flit.gen != gen) begin
        error($sformatf("own request with generation %0b, current %0b", flit.gen, gen));
      end
      if (flit.entry >= ENTRIES) begin
        error($sformatf("own request from entry %0d", flit.entry));
      end
      if (!inject_enable && at_cycle > inject_enable_cycle + 8) begin
        error("own request injected while INJECT_EN is 0");
      end
      found = -1;
      if (binding.exists(int'(flit.entry))) begin
        record = commands[binding[int'(flit.entry)]];
        if (record.state == CMD_RETRY_WAIT && record.gen == flit.gen) begin
          found = record.id;
          if (at_cycle - record.return_cycle < record.return_retry_delay) begin
            error($sformatf("%s injected again %0d cycles after its retry, RETRY_DELAY %0d", record.describe(),
                            at_cycle - record.return_cycle, record.return_retry_delay));
          end
        end else if (record.occupies(at_cycle) && !(record.dropped && record.state == CMD_RING_DONE)) begin
          error($sformatf("entry %0d injected a request while it holds %s in state %s", flit.entry, record.describe(),
                          record.state.name()));
          return;
        end
      end
      if (found < 0) begin
        ids = line_commands[flit.line];
        foreach (ids[i]) begin
          command_record candidate;
          candidate = commands[ids[i]];
          if (!candidate.bound && (candidate.live() || (candidate.dropped && !candidate.dropped_by_ring))) begin
            found = candidate.id;
            break;
          end
        end
        if (found < 0) begin
          error($sformatf("own request for line %012h from entry %0d matches no accepted command", flit.line, flit.entry));
          return;
        end
        record = commands[found];
        foreach (active[i]) begin
          if (active[i].bound && active[i].entry == int'(flit.entry) && active[i].id != found &&
              active[i].occupies(at_cycle) && !(active[i].dropped && active[i].state == CMD_RING_DONE) &&
              !(active[i].dropped_by_ring)) begin
            error($sformatf("entry %0d reused for %s while it still holds %s", flit.entry, record.describe(),
                            active[i].describe()));
          end
        end
        if (!older_freed(record, at_cycle)) begin
          error($sformatf("request of %s injected before an older command on its line was freed", record.describe()));
        end
        record.bound = 1;
        record.entry = flit.entry;
        record.gen = flit.gen;
        binding[int'(flit.entry)] = found;
        key_history[{flit.gen, flit.entry}] = found;
      end
      if (flit.opcode != (record.write ? OP_IO_WRITE : OP_IO_READ)) begin
        error($sformatf("request of %s has opcode %0d", record.describe(), flit.opcode));
      end
      if (flit.line != record.line || flit.attr != record.attr) begin
        error($sformatf("request of %s carries line %012h attr %04h", record.describe(), flit.line, flit.attr));
      end
      record.state = CMD_IN_FLIGHT;
      record.inject_cycle = at_cycle;
      record.injections++;
      record.request_turn_mark = -1;
      request_injections++;
    endfunction

    // Own request flit back on ring_in with its combined response
    function void request_returned(request_flit_t flit, longint at_cycle);
      command_record record;
      if (!binding.exists(int'(flit.entry))) begin
        error($sformatf("own request of entry %0d returned with no request in flight", flit.entry));
        return;
      end
      record = commands[binding[int'(flit.entry)]];
      if (record.state != CMD_IN_FLIGHT || record.gen != flit.gen) begin
        error($sformatf("own request of entry %0d returned while %s is in state %s", flit.entry, record.describe(),
                        record.state.name()));
        return;
      end
      record.return_cycle = at_cycle;
      if (flit.retry) begin
        record.retried = 1;
        record.state = CMD_RETRY_WAIT;
        record.return_retry_delay = settled_retry_delay(at_cycle);
        record.return_retry_delay_max = retry_delay;
        if (at_cycle - ctrl_cycle < 24 && retry_delay_before > retry_delay) record.return_retry_delay_max = retry_delay_before;
        record.retry_starve_max = starve_limit_in_force(at_cycle);
        record.retry_slot_reported = 0;
        record.retry_bound_reported = 0;
        retries++;
      end else if (flit.home_ack) begin
        record.state = CMD_ORDERED;
        record.owned_cycle = at_cycle;
        if (!record.write && record.halves_in == 2'b11) ring_done(record, at_cycle);
      end else begin
        record.no_home = 1;
        ring_done(record, at_cycle);
      end
    endfunction

    // Write data that this stop injected
    function void data_injected(data_flit_t flit, longint at_cycle);
      command_record record;
      bit [255:0] expected_data;
      bit [31:0] expected_be;
      if (flit.kind != KIND_WRITE) begin
        error($sformatf("own data flit of kind %0d", flit.kind));
        return;
      end
      if (!key_history.exists({flit.gen, flit.entry})) begin
        error($sformatf("write data from entry %0d generation %0b with no write", flit.entry, flit.gen));
        return;
      end
      record = commands[key_history[{flit.gen, flit.entry}]];
      if (!record.write || record.state != CMD_ORDERED) begin
        error($sformatf("write data half %0d from entry %0d while %s is in state %s", flit.half, flit.entry,
                        record.describe(), record.state.name()));
        return;
      end
      if (record.halves_out[flit.half]) begin
        error($sformatf("write half %0d of %s injected twice", flit.half, record.describe()));
      end
      if (flit.half && !record.halves_out[0]) begin
        error($sformatf("write half 1 of %s injected before half 0", record.describe()));
      end
      expected_data = record.data[256*flit.half +: 256];
      expected_be = record.be[32*flit.half +: 32];
      if (flit.be != expected_be) begin
        error($sformatf("write half %0d of %s has be %08h, expected %08h", flit.half, record.describe(), flit.be, expected_be));
      end
      for (int i = 0; i < 32; i++) begin
        if (expected_be[i] && flit.data[8*i +: 8] != expected_data[8*i +: 8]) begin
          error($sformatf("write half %0d of %s has byte %0d %02h, expected %02h", flit.half, record.describe(), i,
                          flit.data[8*i +: 8], expected_data[8*i +: 8]));
          break;
        end
      end
      record.halves_out[flit.half] = 1;
      record.data_turn_mark = -1;
      data_injections++;
      if (record.halves_out == 2'b11) ring_done(record, at_cycle);
    endfunction

    // Read data that arrived for this stop
    function void data_arrived(data_flit_t flit, longint at_cycle);
      command_record record;
      if (!gen_known || flit.gen != gen || !binding.exists(int'(flit.entry))) return;
      record = commands[binding[int'(flit.entry)]];

      // With a short memory latency the data can overtake the ordered request on its way back
      if (record.write || record.gen != flit.gen) return;
      if (record.state != CMD_ORDERED && !(record.state == CMD_IN_FLIGHT && record.ordered_at_home)) return;
      if (record.halves_in[flit.half]) begin
        error($sformatf("read half %0d of %s arrived twice", flit.half, record.describe()));
      end
      record.halves_in[flit.half] = 1;
      if (record.halves_in == 2'b11 && record.state == CMD_ORDERED) ring_done(record, at_cycle);
    endfunction

    // An entry that holds a write on the ring can never be waiting for read data
    function int pick_write_entry();
      int entries [$];
      foreach (active[i]) begin
        if (active[i].write && active[i].live() && active[i].bound &&
            (active[i].state == CMD_IN_FLIGHT || active[i].state == CMD_ORDERED)) begin
          entries.push_back(active[i].entry);
        end
      end
      if (entries.size() == 0) return -1;
      return entries[$urandom_range(entries.size() - 1)];
    endfunction

    // Home callbacks
    function int home_ordered(bit [5:0] entry, bit flit_gen, bit [2:0] opcode, bit [45:0] line, longint at_cycle);
      command_record record;
      if (!key_history.exists({flit_gen, entry})) begin
        error($sformatf("home ordered entry %0d generation %0b of this stop with no command", entry, flit_gen));
        return -1;
      end
      record = commands[key_history[{flit_gen, entry}]];
      if (record.line != line) begin
        error($sformatf("home ordered line %012h for entry %0d, which holds %s", line, entry, record.describe()));
        return -1;
      end
      if (record.ordered_at_home && record.state != CMD_IN_FLIGHT) begin
        error($sformatf("home ordered %s twice", record.describe()));
      end
      record.ordered_at_home = 1;
      if (!record.write) record.expected_data = memory.read(line);
      return record.id;
    endfunction

    function void home_committed(int handle, bit [511:0] data, bit [63:0] be);
      command_record record;
      if (handle < 0) return;
      record = commands[handle];
      if (be != record.be) begin
        error($sformatf("home committed %s with be %016h, expected %016h", record.describe(), be, record.be));
      end
      if ((data & expand_be(be)) != (record.data & expand_be(be))) begin
        error($sformatf("home committed %s with data that differs from the command", record.describe()));
      end
      record.committed = 1;
    endfunction

    function void home_sent(int handle, bit half);
      if (handle < 0) return;
      commands[handle].halves_sent[half] = 1;
    endfunction

    static function bit [511:0] expand_be(bit [63:0] be);
      bit [511:0] mask;
      for (int i = 0; i < 64; i++) mask[8*i +: 8] = {8{be[i]}};
      return mask;
    endfunction

    // Expected snoop response for a flit on ring_in in cycle t
    function void snoop_expectation(bit [45:0] line, longint t, output bit must_hit, output bit may_hit,
                                    output bit must_retry, output bit may_retry);
      int ids [$];
      must_hit = 0;
      may_hit = 0;
      must_retry = 0;
      may_retry = 0;
      if (!line_commands.exists(line)) return;
      ids = line_commands[line];
      foreach (ids[i]) begin
        command_record record;
        record = commands[ids[i]];
        if (record.accept_cycle <= t - 2 && record.last_live_min >= t + 2) must_hit = 1;
        if (record.accept_cycle <= t + 2 && record.last_live_max >= t - 2) may_hit = 1;
        if (record.owned_cycle >= 0) begin
          if (record.owned_cycle <= t - 2 && record.last_live_min >= t + 2) must_retry = 1;
          if (record.owned_cycle <= t + 2 && record.last_live_max >= t - 2) may_retry = 1;
        end
      end
    endfunction

    // Forget commands that no longer matter to the snoop rules
    function void prune_lines(longint at_cycle);
      int ids [$];
      int keep [$];
      bit [45:0] line;
      prune_active(at_cycle);
      if (line_commands.first(line)) begin
        do begin
          keep.delete();
          ids = line_commands[line];
          foreach (ids[i]) begin
            command_record record;
            record = commands[ids[i]];
            if (record.completed || record.dropped) begin
              if (record.last_live_max < at_cycle - 64 && (!record.dropped || record.state == CMD_RING_DONE ||
                  record.dropped_by_ring)) continue;
            end
            keep.push_back(ids[i]);
          end
          line_commands[line] = keep;
        end while (line_commands.next(line));
      end
    endfunction

    // Final accounting of every command
    function void final_check();
      int missing;
      foreach (commands[i]) begin
        command_record record;
        record = commands[i];
        if (record.live()) begin
          missing++;
          if (missing <= 8) error($sformatf("%s accepted at cycle %0d never completed (state %s)", record.describe(),
                                            record.accept_cycle, record.state.name()));
        end
        if (record.dropped && !record.dropped_by_ring && line_has_home(record.line)) begin
          if (record.write && !record.committed) begin
            error($sformatf("%s dropped by the I/O reset never reached memory", record.describe()));
          end
          if (!record.write && record.halves_sent != 2'b11) begin
            error($sformatf("%s dropped by the I/O reset never fetched its line", record.describe()));
          end
        end
      end
      if (missing > 0) error($sformatf("%0d commands without a completion", missing));
    endfunction
  endclass

endpackage
