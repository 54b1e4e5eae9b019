// Ring around the stop under test

package buller_ioc_ring_pkg;

  import buller_ioc_model_pkg::*;

  // Eight stops of four cycles each, this stop included
  localparam int RING_STOPS = 8;
  localparam int RING_CIRCUIT = 32;
  localparam int OUTSIDE_CYCLES = RING_CIRCUIT - 4;

  // Stop numbers on the bench's ring
  localparam bit [5:0] AGENT_NEAR_ID = 6'd17;
  localparam bit [5:0] HOME_ID = 6'd20;
  localparam bit [5:0] AGENT_FAR_ID = 6'd22;
  localparam bit [5:0] UPSTREAM_ID = 6'd23;

  function automatic bit [511:0] random_line_data();
    bit [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Flit queue of one stop on one channel, with slot reservation
  class slot_injector;
    bit [5:0] stop_id = '0;
    bit data_channel = 0;
    int starve_limit = 16;
    request_flit_t requests [$];
    data_flit_t datas [$];
    bit holding = 0;
    longint head_since = 0;
    int max_wait = 0;
    bit filled = 0;
    request_flit_t last_request;
    data_flit_t last_data;

    function new(bit [5:0] stop_id, bit data_channel);
      this.stop_id = stop_id;
      this.data_channel = data_channel;
    endfunction

    function int size();
      return data_channel ? datas.size() : requests.size();
    endfunction

    function void push_request(request_flit_t flit, longint cycle);
      if (requests.size() == 0) head_since = cycle;
      requests.push_back(flit);
    endfunction

    function void push_data(data_flit_t flit, longint cycle);
      if (datas.size() == 0) head_since = cycle;
      datas.push_back(flit);
    endfunction

    function void set_mark(inout request_flit_t slot, input bit mark, input bit [5:0] marker);
      if (data_channel) begin
        slot.data_mark = mark;
        slot.data_marker = marker;
      end else begin
        slot.req_mark = mark;
        slot.req_marker = marker;
      end
    endfunction

    function void fill(inout request_flit_t slot, inout data_flit_t data_slot, input longint cycle);
      int waited;
      waited = int'(cycle - head_since);
      if (waited > max_wait) max_wait = waited;
      if (data_channel) begin
        data_slot = datas.pop_front();
        last_data = data_slot;
      end else begin
        request_flit_t flit;
        flit = requests.pop_front();
        flit.req_mark = slot.req_mark;
        flit.req_marker = slot.req_marker;
        flit.data_mark = slot.data_mark;
        flit.data_marker = slot.data_marker;
        slot = flit;
        last_request = flit;
      end
      head_since = cycle;
      filled = 1;
    endfunction

    // Act on one slot after the stop's own sinks
    function void act(inout request_flit_t slot, inout data_flit_t data_slot, input longint cycle);
      bit mark;
      bit [5:0] marker;
      bit occupied;
      filled = 0;
      mark = data_channel ? slot.data_mark : slot.req_mark;
      marker = data_channel ? slot.data_marker : slot.req_marker;
      occupied = data_channel ? (data_slot.kind != KIND_EMPTY) : slot.valid;
      if (mark && marker == stop_id) begin
        if (!holding) begin
          set_mark(slot, 0, 0);
          mark = 0;
        end else if (!occupied) begin
          set_mark(slot, 0, 0);
          holding = 0;
          if (size() > 0) fill(slot, data_slot, cycle);
          return;
        end
      end
      if (!mark && !occupied && size() > 0) begin
        fill(slot, data_slot, cycle);
      end else if (!mark && occupied && size() > 0 && !holding && cycle - head_since > starve_limit) begin
        set_mark(slot, 1, stop_id);
        holding = 1;
      end
    endfunction

    function void drop_queued_to(bit [5:0] stop);
      data_flit_t keep [$];
      foreach (datas[i]) begin
        if (!(datas[i].kind == KIND_READ && datas[i].stop == stop)) keep.push_back(datas[i]);
      end
      datas = keep;
    endfunction
  endclass

  // A stop of the ring outside the stop under test
  class ring_station;
    bit [5:0] stop_id = '0;
    slot_injector request_injector;
    slot_injector data_injector;
    int wait_bound = 16 + RING_STOPS + 2 * RING_CIRCUIT;
    reference_model model;

    function new(bit [5:0] stop_id, reference_model model);
      this.stop_id = stop_id;
      this.model = model;
      request_injector = new(stop_id, 0);
      data_injector = new(stop_id, 1);
    endfunction

    virtual function void act(inout request_flit_t slot, inout data_flit_t data_slot, input longint cycle);
    endfunction

    virtual function bit idle();
      return request_injector.size() == 0 && data_injector.size() == 0;
    endfunction

    virtual function string outstanding();
      return "";
    endfunction

    function void check_waits(string name);
      if (request_injector.max_wait > wait_bound) begin
        model.error($sformatf("%s waited %0d cycles to inject a request, bound %0d", name, request_injector.max_wait,
                              wait_bound));
      end
      if (data_injector.max_wait > wait_bound) begin
        model.error($sformatf("%s waited %0d cycles to inject data, bound %0d", name, data_injector.max_wait, wait_bound));
      end
    endfunction
  endclass

  // Home record of one ordered request
  class home_record;
    bit [5:0]   requester = '0;
    bit [5:0]   entry = '0;
    bit         gen = 0;
    bit [2:0]   opcode = '0;
    bit [45:0]  line = '0;
    int         handle = -1;
    longint     send_cycle = 0;
    bit         queued = 0;
    bit [1:0]   sent = '0;
    bit [1:0]   halves = '0;
    bit [511:0] data = '0;
    bit [63:0]  be = '0;
    bit [511:0] snapshot = '0;

    function bit is_read();
      return opcode == OP_IO_READ || opcode == OP_CORE_READ || opcode == OP_CORE_RFO;
    endfunction
  endclass

  // Memory home of every line outside the no-home region
  class memory_home extends ring_station;
    bit [5:0] subject_id = '0;
    int latency = 40;
    home_record records [$];
    longint blocked_until [bit [45:0]];
    int retry_once_modulo = 0;
    bit retried_once [bit [45:0]];
    int orders = 0;
    int retries_set = 0;
    int commits = 0;
    int half_writes_dropped = 0;
    bit [45:0] dropped_lines [$];
    bit [511:0] dropped_contents [$];

    function new(bit [5:0] stop_id, reference_model model, bit [5:0] subject_id);
      super.new(stop_id, model);
      this.subject_id = subject_id;
    endfunction

    function int find_line(bit [45:0] line);
      foreach (records[i]) if (records[i].line == line) return i;
      return -1;
    endfunction

    function bit busy(bit [45:0] line, longint cycle);
      if (blocked_until.exists(line) && blocked_until[line] > cycle) return 1;

      // Answer the first request to every chosen line as if the line were busy
      if (retry_once_modulo > 0 && line % retry_once_modulo == 7 && !retried_once.exists(line)) begin
        retried_once[line] = 1;
        return 1;
      end
      return find_line(line) >= 0;
    endfunction

    // Hold a line busy as if another requester owned it
    function void block_line(bit [45:0] line, longint until_cycle);
      blocked_until[line] = until_cycle;
    endfunction

    function void remove(int index);
      records.delete(index);
    endfunction

    virtual function void act(inout request_flit_t slot, inout data_flit_t data_slot, input longint cycle);
      // Take write data by requester, entry and generation, and pass any other data flit on
      if (data_slot.kind == KIND_WRITE) begin
        int index;
        index = -1;
        foreach (records[i]) begin
          if (!records[i].is_read() && records[i].requester == data_slot.stop && records[i].entry == data_slot.entry &&
              records[i].gen == data_slot.gen) begin
            index = i;
            break;
          end
        end
        if (index >= 0) begin
          home_record record;
          record = records[index];
          if (record.halves[data_slot.half]) begin
            model.error($sformatf("home got write half %0d twice from stop %0d entry %0d", data_slot.half,
                                  data_slot.stop, data_slot.entry));
          end
          record.halves[data_slot.half] = 1;
          record.data[256*data_slot.half +: 256] = data_slot.data;
          record.be[32*data_slot.half +: 32] = data_slot.be;
          if (record.halves == 2'b11) begin
            model.memory.commit(record.line, record.data, record.be);
            if (record.requester == subject_id) model.home_committed(record.handle, record.data, record.be);
            commits++;
            remove(index);
          end
          data_slot = '0;
        end
      end

      // Order requests, and drop records on a stop reset notice
      if (slot.valid && slot.opcode >= OP_IO_READ && slot.opcode <= OP_WRITEBACK && line_has_home(slot.line)) begin
        if (slot.retry) begin
        end else if (busy(slot.line, cycle)) begin
          slot.retry = 1;
          retries_set++;
        end else begin
          home_record record;
          record = new();
          record.requester = slot.origin;
          record.entry = slot.entry;
          record.gen = slot.gen;
          record.opcode = slot.opcode;
          record.line = slot.line;
          record.send_cycle = cycle + latency;
          if (slot.origin == subject_id) begin
            record.handle = model.home_ordered(slot.entry, slot.gen, slot.opcode, slot.line, cycle);
          end
          record.snapshot = model.memory.read(slot.line);
          records.push_back(record);
          slot.home_ack = 1;
          orders++;
        end
      end else if (slot.valid && slot.opcode == OP_NOTICE) begin
        home_record keep [$];
        // Keep the contents of every line whose write had only one half, to check later that it never changes
        foreach (records[i]) begin
          if (records[i].requester == slot.origin && !records[i].is_read() && ^records[i].halves) begin
            half_writes_dropped++;
            dropped_lines.push_back(records[i].line);
            dropped_contents.push_back(model.memory.read(records[i].line));
          end
        end
        foreach (records[i]) if (records[i].requester != slot.origin) keep.push_back(records[i]);
        records = keep;
        data_injector.drop_queued_to(slot.origin);
      end

      // Queue read data once the memory latency has passed
      foreach (records[i]) begin
        if (records[i].is_read() && !records[i].queued && cycle >= records[i].send_cycle) begin
          bit first;
          bit [511:0] contents;
          contents = model.memory.read(records[i].line);
          if (contents != records[i].snapshot) begin
            model.error($sformatf("home line %012h changed while busy", records[i].line));
          end
          first = $urandom_range(1);
          for (int k = 0; k < 2; k++) begin
            data_flit_t flit;
            bit half;
            half = k[0] ^ first;
            flit.kind = KIND_READ;
            flit.stop = records[i].requester;
            flit.entry = records[i].entry;
            flit.gen = records[i].gen;
            flit.half = half;
            flit.be = '1;
            flit.data = contents[256*half +: 256];
            data_injector.push_data(flit, cycle);
          end
          records[i].queued = 1;
        end
      end

      // Inject read data, and free the line with its second half
      data_injector.act(slot, data_slot, cycle);
      if (data_injector.filled) begin
        data_flit_t flit;
        flit = data_injector.last_data;
        foreach (records[i]) begin
          if (records[i].is_read() && records[i].requester == flit.stop && records[i].entry == flit.entry &&
              records[i].gen == flit.gen) begin
            records[i].sent[flit.half] = 1;
            if (records[i].requester == subject_id) model.home_sent(records[i].handle, flit.half);
            if (records[i].sent == 2'b11) remove(i);
            break;
          end
        end
      end
    endfunction

    function int records_of(bit [5:0] stop);
      int count;
      foreach (records[i]) if (records[i].requester == stop) count++;
      return count;
    endfunction

    function int records_of_gen(bit [5:0] stop, bit gen);
      int count;
      foreach (records[i]) if (records[i].requester == stop && records[i].gen == gen) count++;
      return count;
    endfunction

    // Lines whose write lost a half to a notice must still hold their old contents
    function int torn_lines();
      int count;
      foreach (dropped_lines[i]) if (model.memory.read(dropped_lines[i]) != dropped_contents[i]) count++;
      return count;
    endfunction

    virtual function bit idle();
      return records.size() == 0 && data_injector.size() == 0;
    endfunction

    virtual function string outstanding();
      string text;
      text = "";
      foreach (records[i]) begin
        text = {text, $sformatf(" [stop %0d entry %0d op %0d line %012h halves %b sent %b]", records[i].requester,
                                records[i].entry, records[i].opcode, records[i].line, records[i].halves, records[i].sent)};
      end
      return text;
    endfunction
  endclass

  // Request of a caching agent or of the upstream I/O stop
  class ring_request;
    bit         active = 0;
    bit [2:0]   opcode = '0;
    bit [45:0]  line = '0;
    int         state = 0;
    longint     until_cycle = 0;
    bit [1:0]   halves = '0;
    bit         owned = 0;
    bit [511:0] data = '0;
    bit [63:0]  be = '0;
  endclass

  localparam int REQUEST_QUEUED = 1;
  localparam int REQUEST_IN_FLIGHT = 2;
  localparam int REQUEST_RETRY_WAIT = 3;
  localparam int REQUEST_WAIT_DATA = 4;
  localparam int REQUEST_HOLD = 5;
  localparam int REQUEST_SEND_DATA = 6;

  // Requester with its own snoop responses
  class requester_stop extends ring_station;
    ring_request entries [];
    int hold_min = 20;
    int hold_max = 60;
    int retry_wait_min = 6;
    int retry_wait_max = 24;
    bit respond_to_snoops = 1;
    int issued = 0;

    function new(bit [5:0] stop_id, reference_model model, int size);
      super.new(stop_id, model);
      entries = new[size];
      foreach (entries[i]) entries[i] = new();
    endfunction

    function int on_line(bit [45:0] line);
      int count;
      foreach (entries[i]) if (entries[i].active && entries[i].line == line) count++;
      return count;
    endfunction

    function int free_entries();
      int count;
      foreach (entries[i]) if (!entries[i].active) count++;
      return count;
    endfunction

    function request_flit_t build(int index);
      request_flit_t flit;
      flit = '0;
      flit.valid = 1;
      flit.opcode = entries[index].opcode;
      flit.origin = stop_id;
      flit.entry = index;
      flit.line = entries[index].line;
      flit.attr = 16'(index * 97 + 5);
      return flit;
    endfunction

    function int issue(bit [2:0] opcode, bit [45:0] line, longint cycle);
      foreach (entries[i]) begin
        if (!entries[i].active) begin
          entries[i].active = 1;
          entries[i].opcode = opcode;
          entries[i].line = line;
          entries[i].state = REQUEST_QUEUED;
          entries[i].halves = 0;
          entries[i].owned = 0;
          if (opcode == OP_WRITEBACK || opcode == OP_IO_WRITE) begin
            entries[i].data = random_line_data();
            entries[i].be = ($urandom_range(3) == 0) ? {$urandom, $urandom} : '1;
          end
          request_injector.push_request(build(i), cycle);
          issued++;
          return i;
        end
      end
      return -1;
    endfunction

    function void finish(int index);
      entries[index].active = 0;
      entries[index].state = 0;
      entries[index].owned = 0;
    endfunction

    function void queue_write_data(int index, longint cycle);
      for (int half = 0; half < 2; half++) begin
        data_flit_t flit;
        flit.kind = KIND_WRITE;
        flit.stop = stop_id;
        flit.entry = index;
        flit.gen = 0;
        flit.half = half;
        flit.be = entries[index].be[32*half +: 32];
        flit.data = entries[index].data[256*half +: 256];
        data_injector.push_data(flit, cycle);
      end
      entries[index].state = REQUEST_SEND_DATA;
    endfunction

    // Own request back with its combined response
    virtual function void returned(int index, request_flit_t flit, longint cycle);
      ring_request entry;
      entry = entries[index];
      if (flit.retry) begin
        entry.state = REQUEST_RETRY_WAIT;
        entry.until_cycle = cycle + $urandom_range(retry_wait_max, retry_wait_min);
      end else if (flit.home_ack) begin
        entry.owned = 1;
        if (entry.opcode == OP_WRITEBACK || entry.opcode == OP_IO_WRITE) queue_write_data(index, cycle);
        else entry.state = REQUEST_WAIT_DATA;
      end else begin
        finish(index);
      end
    endfunction

    virtual function void data_done(int index, longint cycle);
      entries[index].state = REQUEST_HOLD;
      entries[index].until_cycle = cycle + $urandom_range(hold_max, hold_min);
    endfunction

    virtual function void hold_ended(int index, longint cycle);
      finish(index);
    endfunction

    virtual function void act(inout request_flit_t slot, inout data_flit_t data_slot, input longint cycle);
      // Sink own flits
      if (slot.valid && slot.origin == stop_id) begin
        int index;
        index = slot.entry;
        if (index < entries.size() && entries[index].active && entries[index].state == REQUEST_IN_FLIGHT &&
            entries[index].opcode == slot.opcode) begin
          returned(index, slot, cycle);
        end
        slot.valid = 0;
        slot.home_ack = 0;
        slot.retry = 0;
        slot.hit = 0;
      end
      if (data_slot.kind == KIND_READ && data_slot.stop == stop_id) begin
        int index;
        index = data_slot.entry;
        if (index < entries.size() && entries[index].active && entries[index].state == REQUEST_WAIT_DATA) begin
          entries[index].halves[data_slot.half] = 1;
          if (entries[index].halves == 2'b11) data_done(index, cycle);
        end
        data_slot = '0;
      end
      if (data_slot.kind == KIND_WRITE && data_slot.stop == stop_id) begin
        data_slot = '0;
      end

      // Answer snoops on own lines
      if (respond_to_snoops && slot.valid && slot.origin != stop_id && slot.opcode >= OP_IO_READ &&
          slot.opcode <= OP_WRITEBACK) begin
        foreach (entries[i]) begin
          if (entries[i].active && entries[i].line == slot.line) begin
            slot.hit = 1;
            if (entries[i].owned && !slot.home_ack) begin
              slot.retry = 1;
            end
          end
        end
      end

      // Move requests along
      foreach (entries[i]) begin
        if (!entries[i].active) continue;
        if (entries[i].state == REQUEST_RETRY_WAIT && cycle >= entries[i].until_cycle) begin
          entries[i].state = REQUEST_QUEUED;
          request_injector.push_request(build(i), cycle);
        end else if (entries[i].state == REQUEST_HOLD && cycle >= entries[i].until_cycle) begin
          hold_ended(i, cycle);
        end
      end

      // Inject
      request_injector.act(slot, data_slot, cycle);
      if (request_injector.filled && request_injector.last_request.opcode >= OP_IO_READ &&
          request_injector.last_request.opcode <= OP_WRITEBACK) begin
        entries[request_injector.last_request.entry].state = REQUEST_IN_FLIGHT;
      end
      data_injector.act(slot, data_slot, cycle);
      if (data_injector.filled && data_injector.last_data.stop == stop_id && data_injector.last_data.kind == KIND_WRITE &&
          data_injector.last_data.entry < entries.size()) begin
        int index;
        index = data_injector.last_data.entry;
        entries[index].halves[data_injector.last_data.half] = 1;
        if (entries[index].halves == 2'b11) finish(index);
      end
    endfunction

    virtual function bit idle();
      foreach (entries[i]) if (entries[i].active) return 0;
      return request_injector.size() == 0 && data_injector.size() == 0;
    endfunction

    virtual function string outstanding();
      string text;
      text = "";
      foreach (entries[i]) begin
        if (entries[i].active) begin
          text = {text, $sformatf(" [entry %0d op %0d line %012h state %0d]", i, entries[i].opcode, entries[i].line,
                                  entries[i].state)};
        end
      end
      return text;
    endfunction
  endclass

  // Caching agent with core reads, reads for ownership and writebacks
  class caching_agent extends requester_stop;
    int writeback_percent = 50;
    bit flood = 0;
    bit [45:0] flood_line = {NO_HOME_REGION, 40'hF0_0000_0000};

    // Flood the ring with core reads to lines that no home serves
    virtual function void act(inout request_flit_t slot, inout data_flit_t data_slot, input longint cycle);
      if (flood && request_injector.size() < 2) begin
        if (issue(OP_CORE_READ, flood_line, cycle) >= 0) flood_line++;
      end
      super.act(slot, data_slot, cycle);
    endfunction

    virtual function bit idle();
      return !flood && super.idle();
    endfunction

    function new(bit [5:0] stop_id, reference_model model);
      super.new(stop_id, model, 16);
    endfunction

    // Write an owned line back now and then
    virtual function void hold_ended(int index, longint cycle);
      bit [2:0] opcode;
      bit [45:0] line;
      opcode = entries[index].opcode;
      line = entries[index].line;
      finish(index);
      if (opcode == OP_CORE_RFO && $urandom_range(99) < writeback_percent) void'(issue(OP_WRITEBACK, line, cycle));
    endfunction
  endclass

  // Upstream I/O stop, able to inject on every free slot
  class upstream_stop extends requester_stop;
    int rate_percent = 0;
    int write_percent = 50;
    int no_home_percent = 40;
    int stray_percent = 0;
    bit [5:0] subject_id = '0;
    bit subject_gen = 0;
    bit [45:0] next_line = {6'h21, 40'h0};
    int strays = 0;
    int shared_percent = 0;
    bit [45:0] shared_base = '0;
    int shared_lines = 1;
    bit data_flood = 0;

    function new(bit [5:0] stop_id, reference_model model, bit [5:0] subject_id);
      super.new(stop_id, model, 63);
      this.subject_id = subject_id;
      respond_to_snoops = 0;
      retry_wait_min = 8;
      retry_wait_max = 8;
      hold_min = 0;
      hold_max = 0;
    endfunction

    function int on_shared();
      int count;
      foreach (entries[i]) begin
        if (entries[i].active && entries[i].line >= shared_base && entries[i].line < shared_base + shared_lines) count++;
      end
      return count;
    endfunction

    virtual function void act(inout request_flit_t slot, inout data_flit_t data_slot, input longint cycle);
      // Keep the request queue full at the chosen rate
      if (rate_percent > 0 && request_injector.size() < 2 && $urandom_range(99) < rate_percent) begin
        bit [45:0] line;
        bit [2:0] opcode;
        // Keep one request at a time on the shared lines, so that this stop is never held off for ever
        line = shared_base + $urandom_range(shared_lines - 1);
        if ($urandom_range(99) < shared_percent && on_shared() == 0) begin
          opcode = ($urandom_range(99) < write_percent) ? OP_IO_WRITE : OP_IO_READ;
        end else if ($urandom_range(99) < no_home_percent) begin
          line = {NO_HOME_REGION, 40'(next_line[39:0])};
          opcode = OP_IO_READ;
        end else begin
          line = next_line;
          opcode = ($urandom_range(99) < write_percent) ? OP_IO_WRITE : OP_IO_READ;
        end
        next_line++;
        void'(issue(opcode, line, cycle));
      end

      // Add stray flits that the stop under test must drop
      if (stray_percent > 0 && data_injector.size() < 2 && $urandom_range(999) < stray_percent) begin
        data_flit_t flit;
        flit.kind = ($urandom_range(1) == 0) ? KIND_WRITE : KIND_READ;
        flit.stop = subject_id;
        flit.entry = $urandom_range(47);
        flit.gen = $urandom_range(1);

        // Read data of the current generation only for an entry that holds a write, so cannot be waiting for it
        if (flit.kind == KIND_READ) begin
          int entry;
          entry = model.gen_known ? model.pick_write_entry() : -1;
          if (entry >= 0 && $urandom_range(1) == 0) begin
            flit.entry = entry;
            flit.gen = subject_gen;
          end else begin
            flit.gen = !subject_gen;
          end
        end
        flit.half = $urandom_range(1);
        flit.be = {$urandom};
        flit.data = {8{$urandom}};
        data_injector.push_data(flit, cycle);
        strays++;
      end
      // Fill every free data slot with own write data that no home takes, so that it comes back here and is sunk
      if (data_flood && data_injector.size() < 2) begin
        data_flit_t flit;
        flit.kind = KIND_WRITE;
        flit.stop = stop_id;
        flit.entry = 63;
        flit.gen = 1;
        flit.half = 0;
        flit.be = $urandom;
        flit.data = {8{$urandom}};
        data_injector.push_data(flit, cycle);
      end
      if (stray_percent > 0 && request_injector.size() < 2 && $urandom_range(999) < stray_percent) begin
        request_flit_t flit;
        flit = '0;
        flit.valid = 1;
        flit.opcode = ($urandom_range(1) == 0) ? 3'd0 : 3'd7;
        flit.origin = stop_id;
        flit.entry = 63;
        flit.line = {$urandom, $urandom};
        flit.attr = $urandom;
        request_injector.push_request(flit, cycle);
        strays++;
      end
      super.act(slot, data_slot, cycle);
    endfunction
  endclass

  // The 28 cycles of ring between ring_out and ring_in
  class ring_outside;
    request_flit_t request_slots [OUTSIDE_CYCLES];
    data_flit_t data_slots [OUTSIDE_CYCLES];
    ring_station stations [RING_STOPS];

    function new();
      foreach (request_slots[i]) begin
        request_slots[i] = '0;
        data_slots[i] = '0;
      end
    endfunction

    // Fill every slot with what the other stops' registers might hold at power-up
    function void scramble(bit [5:0] subject);
      foreach (request_slots[i]) begin
        request_flit_t r;
        data_flit_t d;
        r = {$urandom, $urandom, $urandom};
        d = 304'({10{$urandom}});
        r.valid = $urandom_range(3) != 0;
        r.req_mark = $urandom_range(1);
        r.data_mark = $urandom_range(1);
        if ($urandom_range(3) == 0) r.origin = subject;
        if ($urandom_range(3) == 0) r.req_marker = subject;
        if ($urandom_range(3) == 0) r.data_marker = subject;
        if ($urandom_range(3) == 0) d.stop = subject;
        d.kind = $urandom_range(3);
        request_slots[i] = r;
        data_slots[i] = d;
      end
    endfunction

    function bit is_empty();
      foreach (request_slots[i]) begin
        if (request_slots[i].valid || request_slots[i].req_mark || request_slots[i].data_mark) return 0;
        if (data_slots[i].kind != KIND_EMPTY) return 0;
      end
      return 1;
    endfunction

    // Give ring_in for this cycle, then take ring_out into the ring
    // While cold_clear is set every other stop is in its cold reset and empties the slot that it sends on
    function void step(request_flit_t out_request, data_flit_t out_data, longint cycle, output request_flit_t in_request,
                       output data_flit_t in_data, input bit stations_run = 1, input bit cold_clear = 0);
      in_request = request_slots[OUTSIDE_CYCLES-1];
      in_data = data_slots[OUTSIDE_CYCLES-1];
      for (int i = OUTSIDE_CYCLES - 1; i > 0; i--) begin
        request_slots[i] = request_slots[i-1];
        data_slots[i] = data_slots[i-1];
      end
      request_slots[0] = out_request;
      data_slots[0] = out_data;
      for (int stop = 1; stop < RING_STOPS; stop++) begin
        if (cold_clear) begin
          request_slots[4*(stop-1)] = '0;
          data_slots[4*(stop-1)] = '0;
        end else if (stations_run && stations[stop] != null) begin
          request_flit_t slot;
          data_flit_t data_slot;
          slot = request_slots[4*(stop-1)];
          data_slot = data_slots[4*(stop-1)];
          stations[stop].act(slot, data_slot, cycle);
          request_slots[4*(stop-1)] = slot;
          data_slots[4*(stop-1)] = data_slot;
        end
      end
    endfunction

    // Reservations of one stop outside the stop under test
    function void count_marks(bit [5:0] stop, output int request_marks, output int data_marks);
      request_marks = 0;
      data_marks = 0;
      foreach (request_slots[i]) begin
        if (request_slots[i].req_mark && request_slots[i].req_marker == stop) request_marks++;
        if (request_slots[i].data_mark && request_slots[i].data_marker == stop) data_marks++;
      end
    endfunction

    function bit empty_of(bit [5:0] stop);
      foreach (request_slots[i]) begin
        if (request_slots[i].valid && request_slots[i].origin == stop) return 0;
        if (data_slots[i].kind != KIND_EMPTY && data_slots[i].stop == stop) return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
