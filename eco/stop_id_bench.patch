--- a/tb/buller_ioc_ring.sv
+++ b/tb/buller_ioc_ring.sv
@@ -7,7 +7,6 @@
   // Eight stops of four cycles each, this stop included
   localparam int RING_STOPS = 8;
   localparam int RING_CIRCUIT = 32;
-  localparam int OUTSIDE_CYCLES = RING_CIRCUIT - 4;
 
   // Stop numbers on the bench's ring
   localparam bit [5:0] AGENT_NEAR_ID = 6'd17;
@@ -632,6 +631,7 @@
     bit [45:0] shared_base = '0;
     int shared_lines = 1;
     bit data_flood = 0;
+    bit request_flood = 0;
 
     function new(bit [5:0] stop_id, reference_model model, bit [5:0] subject_id);
       super.new(stop_id, model, 63);
@@ -708,6 +708,16 @@
         flit.data = {8{$urandom}};
         data_injector.push_data(flit, cycle);
       end
+      // Fill every free request slot with a reserved opcode that every stop passes on, so that it comes back here
+      if (request_flood && request_injector.size() < 2) begin
+        request_flit_t flit;
+        flit = '0;
+        flit.valid = 1;
+        flit.opcode = 3'd7;
+        flit.origin = stop_id;
+        flit.entry = 63;
+        request_injector.push_request(flit, cycle);
+      end
       if (stray_percent > 0 && request_injector.size() < 2 && $urandom_range(999) < stray_percent) begin
         request_flit_t flit;
         flit = '0;
@@ -724,13 +734,19 @@
     endfunction
   endclass
 
-  // The 28 cycles of ring between ring_out and ring_in
+  // The ring between ring_out and ring_in, 28 cycles unless a test asks for a longer circuit
   class ring_outside;
-    request_flit_t request_slots [OUTSIDE_CYCLES];
-    data_flit_t data_slots [OUTSIDE_CYCLES];
+    int circuit = RING_CIRCUIT;
+    int stops = RING_STOPS;
+    request_flit_t request_slots [];
+    data_flit_t data_slots [];
     ring_station stations [RING_STOPS];
 
-    function new();
+    function new(int circuit = RING_CIRCUIT);
+      this.circuit = circuit;
+      stops = circuit / 4;
+      request_slots = new[circuit - 4];
+      data_slots = new[circuit - 4];
       foreach (request_slots[i]) begin
         request_slots[i] = '0;
         data_slots[i] = '0;
@@ -769,19 +785,27 @@
     // While cold_clear is set every other stop is in its cold reset and empties the slot that it sends on
     function void step(request_flit_t out_request, data_flit_t out_data, longint cycle, output request_flit_t in_request,
                        output data_flit_t in_data, input bit stations_run = 1, input bit cold_clear = 0);
-      in_request = request_slots[OUTSIDE_CYCLES-1];
-      in_data = data_slots[OUTSIDE_CYCLES-1];
-      for (int i = OUTSIDE_CYCLES - 1; i > 0; i--) begin
+      int last;
+      last = request_slots.size() - 1;
+      in_request = request_slots[last];
+      in_data = data_slots[last];
+      for (int i = last; i > 0; i--) begin
         request_slots[i] = request_slots[i-1];
         data_slots[i] = data_slots[i-1];
       end
       request_slots[0] = out_request;
       data_slots[0] = out_data;
+
+      // Every fourth cycle of the ring holds a stop, whether or not a station acts there
+      if (cold_clear) begin
+        for (int position = 0; position <= last; position += 4) begin
+          request_slots[position] = '0;
+          data_slots[position] = '0;
+        end
+        return;
+      end
       for (int stop = 1; stop < RING_STOPS; stop++) begin
-        if (cold_clear) begin
-          request_slots[4*(stop-1)] = '0;
-          data_slots[4*(stop-1)] = '0;
-        end else if (stations_run && stations[stop] != null) begin
+        if (stations_run && stations[stop] != null) begin
           request_flit_t slot;
           data_flit_t data_slot;
           slot = request_slots[4*(stop-1)];
@@ -803,6 +827,27 @@
       end
     endfunction
 
+    // Flits and marks of one stop number, as text for a message
+    function string traces_of(bit [5:0] stop);
+      string text;
+      text = "";
+      foreach (request_slots[i]) begin
+        if (request_slots[i].valid && request_slots[i].origin == stop) begin
+          text = {text, $sformatf(" [request opcode %0d in slot %0d]", request_slots[i].opcode, i)};
+        end
+        if (data_slots[i].kind != KIND_EMPTY && data_slots[i].stop == stop) begin
+          text = {text, $sformatf(" [data kind %0d in slot %0d]", data_slots[i].kind, i)};
+        end
+        if (request_slots[i].req_mark && request_slots[i].req_marker == stop) begin
+          text = {text, $sformatf(" [request mark in slot %0d]", i)};
+        end
+        if (request_slots[i].data_mark && request_slots[i].data_marker == stop) begin
+          text = {text, $sformatf(" [data mark in slot %0d]", i)};
+        end
+      end
+      return text;
+    endfunction
+
     function bit empty_of(bit [5:0] stop);
       foreach (request_slots[i]) begin
         if (request_slots[i].valid && request_slots[i].origin == stop) return 0;
--- a/tb/buller_ioc_tb.sv
+++ b/tb/buller_ioc_tb.sv
@@ -226,6 +226,15 @@
   int retry_longest_bound = 0;
   int retry_slots_taken_max = 0;
 
+  // Stop numbers that the strap held before a change under a ring reset, and the end of the quiet period after the
+  // last change. Flits and marks of those numbers may pass or be sunk until then, and the tests scan the ring for them.
+  bit [63:0] old_numbers = '0;
+  longint stop_change_cycle = -1;
+  longint old_number_end = -1;
+  int notices_by_origin [64];
+  longint notice_cycles [64];
+  bit old_notice_gen = 0;
+
   // Cold reset as the other stops' synchronizers see it
   bit [3:0] cold_seen = '0;
   bit stale_flagged = 1'b0;
@@ -736,21 +745,32 @@
     return ring_sequence && at_cycle >= ring_assert_cycle + 7 && (leave_reset_cycle < 0 || at_cycle < leave_reset_cycle);
   endfunction
 
+  function automatic bit old_number(bit [5:0] number, longint at_cycle);
+    return stop_change_cycle >= 0 && old_numbers[number] && number != stop_number &&
+           (old_number_end < 0 || at_cycle < old_number_end);
+  endfunction
+
   // Slot that entered in cycle t and leaves now
   function automatic void check_slot(request_flit_t in_request, data_flit_t in_data, longint t);
     bit request_passing;
     bit data_passing;
     bit data_sunk;
+    bit old_request;
+    bit old_data;
     if (cold && cycle >= cold_since + 6) return;
-    request_passing = in_request.valid && in_request.origin != stop_number;
+    old_request = in_request.valid && old_number(in_request.origin, t);
+    old_data = in_data.kind != KIND_EMPTY && old_number(in_data.stop, t);
+    request_passing = in_request.valid && in_request.origin != stop_number && !old_request;
     data_sunk = (in_data.kind == KIND_READ || in_data.kind == KIND_WRITE) && in_data.stop == stop_number;
-    data_passing = in_data.kind != KIND_EMPTY && !data_sunk;
+    data_passing = in_data.kind != KIND_EMPTY && !data_sunk && !old_data;
 
     // Request channel
     if (request_passing) begin
       check_passing_request(in_request, out_request, t);
+    end else if (old_request && out_request[95:14] == in_request[95:14]) begin
+      // Passed unchanged
     end else if (out_request.valid) begin
-      if (out_request.origin != stop_number) begin
+      if (out_request.origin != stop_number && !old_number(out_request.origin, cycle)) begin
         error($sformatf("request flit of stop %0d appeared in a free slot", out_request.origin));
       end else begin
         own_request_out(out_request);
@@ -762,6 +782,8 @@
       if (out_data != in_data) begin
         error($sformatf("data flit of kind %0d for stop %0d changed while passing", in_data.kind, in_data.stop));
       end
+    end else if (old_data && out_data == in_data) begin
+      // Passed unchanged
     end else if (out_data.kind != KIND_EMPTY) begin
       if (out_data.kind == KIND_WRITE && out_data.stop == stop_number) begin
         own_data_out(out_data);
@@ -795,12 +817,12 @@
 
   function automatic int retry_bound(command_record record);
     return record.return_retry_delay_max + RETRY_ALLOWANCE +
-           ENTRIES * (record.retry_starve_max + RING_STOPS + 2 * RING_CIRCUIT);
+           ENTRIES * (record.retry_starve_max + ring.stops + 2 * ring.circuit);
   endfunction
 
   function automatic string retry_terms(command_record record);
     return $sformatf("RETRY_DELAY %0d + %0d + %0d x (STARVE_LIMIT %0d + %0d + 2 x %0d)", record.return_retry_delay_max,
-                     RETRY_ALLOWANCE, ENTRIES, record.retry_starve_max, RING_STOPS, RING_CIRCUIT);
+                     RETRY_ALLOWANCE, ENTRIES, record.retry_starve_max, ring.stops, ring.circuit);
   endfunction
 
   // Judge every waiting retried request against the slot that leaves now
@@ -923,7 +945,11 @@
 
   function automatic void check_mark(string channel, bit in_mark, bit [5:0] in_marker, bit out_mark, bit [5:0] out_marker,
                                      bit filled, bit out_occupied, bit arrived_free);
-    if (in_mark && in_marker != stop_number) begin
+    if (in_mark && old_number(in_marker, cycle - 4)) begin
+      if (out_mark && out_marker != in_marker) begin
+        error($sformatf("%s slot reservation of stop %0d replaced by stop %0d", channel, in_marker, out_marker));
+      end
+    end else if (in_mark && in_marker != stop_number) begin
       if (arrived_free && channel == "request") cover_foreign_request_marks++;
       if (arrived_free && channel == "data") cover_foreign_data_marks++;
       if (!out_mark || out_marker != in_marker) error($sformatf("%s slot reservation of stop %0d changed", channel, in_marker));
@@ -956,6 +982,22 @@
 
   function automatic void own_request_out(request_flit_t flit);
     if (flit.opcode == OP_NOTICE) begin
+      notices_by_origin[flit.origin]++;
+      notice_cycles[flit.origin] = cycle;
+
+      // Notice for the number that the strap held before the reset
+      if (flit.origin != stop_number) begin
+        if (!ring_sequence || leave_reset_cycle < 0 || cycle < leave_reset_cycle) begin
+          error($sformatf("stop reset notice of the old stop number %0d outside the quiet period", flit.origin));
+        end
+        if (flit.entry != 0 || flit.line != 0 || flit.attr != 0 || flit.home_ack || flit.retry || flit.hit) begin
+          error($sformatf("stop reset notice of the old stop number with fields %024h", flit));
+        end
+        old_notice_gen = flit.gen;
+        last_request_injection = cycle;
+        return;
+      end
+
       // Take the notice of a sequence that a new assertion cut short inside the synchronizer delay
       if (ring_sequence && leave_reset_cycle < 0 && previous_leave_reset >= 0 && cycle >= previous_leave_reset &&
           cycle <= ring_assert_cycle + 8) begin
@@ -1054,10 +1096,10 @@
     bit each_flit;
     earliest_request = NEVER;
     earliest_data = NEVER;
-    bound = model.wait_bound(RING_STOPS, RING_CIRCUIT, cycle) + PIPELINE_ALLOWANCE;
+    bound = model.wait_bound(ring.stops, ring.circuit, cycle) + PIPELINE_ALLOWANCE;
 
     // With no stop flooding the ring, every flit of this stop must go within the bound, not just one of them
-    each_flit = upstream.rate_percent == 0 && !agent_far.flood;
+    each_flit = upstream.rate_percent == 0 && !upstream.request_flood && !agent_far.flood;
     if (ring_sequence) begin
       if (leave_reset_cycle >= 0 && cycle >= leave_reset_cycle && !notice_seen) earliest_request = leave_reset_cycle;
     end else begin
@@ -1592,6 +1634,7 @@
       "cfg_reset": stop_number = 6'd0;
       "workload": stop_number = 6'd63;
       "fairness": stop_number = 6'd24;
+      "stop_id_change": stop_number = 6'd21;
       "random": begin
         stop_number = 6'($urandom_range(63));
         while (stop_number == AGENT_NEAR_ID || stop_number == HOME_ID || stop_number == AGENT_FAR_ID ||
@@ -2727,6 +2770,464 @@
                          cover_stall_at_io_assert, cover_held_at_io_release));
   endtask
 
+  // Strap change under a ring reset
+  task automatic scan_old_traces(bit [5:0] number, string when);
+    string found;
+
+    // Look over five cycles, so that a flit inside the stop's own four stages is seen too
+    found = ring.traces_of(number);
+    for (int k = 0; k < 4 && found == ""; k++) begin
+      @(cycle_done);
+      found = ring.traces_of(number);
+    end
+    if (found != "") error($sformatf("stop_id change, %s: the ring still holds stop %0d:%s", when, number, found));
+    else model.note($sformatf("%s: no flit or mark of stop %0d on the ring", when, number));
+  endtask
+
+  // No home record, flit or mark of an earlier number
+  task automatic check_retired(bit [5:0] number, string when);
+    if (home.records_of(number) != 0) begin
+      error($sformatf("stop_id change, %s: home still holds records of stop %0d:%s", when, number, home.outstanding()));
+    end else begin
+      model.note($sformatf("%s: home holds no record of stop %0d", when, number));
+    end
+    scan_old_traces(number, when);
+  endtask
+
+  // Write a line, and check the record that the home made as the request passed it
+  task automatic ordered_write(bit [45:0] line, output request_flit_t flit, output longint inject_cycle);
+    longint start;
+    int index;
+    flit = '0;
+    inject_cycle = -1;
+    void'(hub_write(line));
+    start = cycle;
+    while (!(out_request.valid && out_request.origin == stop_number && out_request.opcode == OP_IO_WRITE &&
+             out_request.line == line)) begin
+      if (cycle - start > 200) begin
+        error("stop_id change: write request not injected within 200 cycles");
+        return;
+      end
+      @(cycle_done);
+    end
+    inject_cycle = cycle;
+    flit = out_request;
+    index = home.find_line(line);
+    if (index < 0 || !ring.request_slots[0].home_ack || home.records[index].requester != stop_number ||
+        home.records[index].entry != flit.entry || home.records[index].gen != flit.gen) begin
+      error($sformatf("stop_id change: home did not order the write of stop %0d entry %0d generation %0b",
+                      stop_number, flit.entry, flit.gen));
+    end else begin
+      model.note($sformatf("write request injected, home record of stop %0d entry %0d generation %0b, line %012h busy",
+                           stop_number, flit.entry, flit.gen, line));
+    end
+  endtask
+
+  // Change the strap inside a ring reset
+  task automatic change_strap(bit [5:0] number);
+    mid_cycle();
+    model.note($sformatf("stop_id changed from %0d to %0d", stop_number, number));
+    stop_id = number;
+    old_numbers[stop_number] = 1;
+    old_numbers[number] = 0;
+    stop_number = number;
+    stop_change_cycle = cycle;
+    old_number_end = -1;
+    home.subject_id = number;
+    upstream.subject_id = number;
+  endtask
+
+  task automatic wait_left_reset();
+    longint start;
+    start = cycle;
+    while (!sequence_left_reset) begin
+      if (cycle - start > 400) begin
+        error("stop_id change: domains did not leave the ring reset");
+        return;
+      end
+      @(cycle_done);
+    end
+  endtask
+
+  function automatic int free_request_slots();
+    int count;
+    count = 0;
+    foreach (ring.request_slots[i]) if (!ring.request_slots[i].valid) count++;
+    return count;
+  endfunction
+
+  // Change with an empty ring, with flits and marks of the old number placed on it in the reset
+  task automatic stop_id_change_in_reset();
+    bit [5:0] strap_before;
+    bit [5:0] strap_after;
+    bit [45:0] line;
+    bit [511:0] contents;
+    int low_cycles;
+    int rise_after;
+    int read_tag;
+    int retries_before;
+    int injection_bound;
+    int read_bound;
+    request_flit_t write_flit;
+    request_flit_t stale_request;
+    request_flit_t stale_marks;
+    data_flit_t stale_data;
+    longint inject_cycle;
+    longint fall_cycle;
+    longint return_cycle;
+    longint start;
+    command_record read;
+
+    strap_before = stop_number;
+    strap_after = 6'd22;
+    line = region_line(6'h11, 'h40);
+    contents = model.memory.read(line);
+    home.latency = 40;
+    low_cycles = 76 + $urandom_range(8);
+    rise_after = low_cycles - 74;
+    model.note($sformatf("stop_id change: stop %0d, ring of %0d cycles, rst_ring_n low for %0d cycles, stop_id %0d from cycle 74 of them",
+                         strap_before, ring.circuit, low_cycles, strap_after));
+
+    // Write the line
+    ordered_write(line, write_flit, inject_cycle);
+    if (inject_cycle < 0) return;
+
+    // Assert the ring reset 10 cycles after the injection
+    while (cycle < inject_cycle + 10) @(cycle_done);
+    notices_by_origin = '{default: 0};
+    assert_ring_reset();
+    fall_cycle = cycle;
+
+    // Watch the request come back in the reset
+    return_cycle = -1;
+    while (cycle < fall_cycle + 74) begin
+      @(cycle_done);
+      if (in_request_history[cycle % 8][95:33] == write_flit[95:33]) return_cycle = cycle;
+    end
+    if (return_cycle < 0 || !in_ring_reset(return_cycle)) begin
+      error("stop_id change: write request did not come back while the stop was in reset");
+    end else begin
+      model.note($sformatf("write request back on ring_in %0d cycles after the fall, in the reset",
+                           return_cycle - fall_cycle));
+    end
+
+    // Change the strap
+    old_numbers = '0;
+    change_strap(strap_after);
+
+    // Place flits and marks of the old number, as a change earlier in the reset leaves them: a retried request on
+    // its way back, read data that the home sent before the notice, and a reservation on each channel
+    stale_request = '0;
+    stale_request.valid = 1;
+    stale_request.opcode = OP_IO_READ;
+    stale_request.origin = strap_before;
+    stale_request.entry = 6;
+    stale_request.gen = model.gen;
+    stale_request.line = line + 1;
+    stale_request.retry = 1;
+    stale_data = '0;
+    stale_data.kind = KIND_READ;
+    stale_data.stop = strap_before;
+    stale_data.entry = 5;
+    stale_data.gen = model.gen;
+    stale_data.be = '1;
+    stale_data.data = {8{$urandom}};
+    stale_marks = '0;
+    stale_marks.req_mark = 1;
+    stale_marks.req_marker = strap_before;
+    stale_marks.data_mark = 1;
+    stale_marks.data_marker = strap_before;
+    if (ring.traces_of(strap_before) != "" || !ring.is_empty()) error("stop_id change: ring not empty at the change");
+    ring.request_slots[8] = stale_request;
+    ring.data_slots[16] = stale_data;
+    ring.request_slots[24] = stale_marks;
+
+    // Release the reset and run the sequence
+    wait_cycles(rise_after);
+    release_ring_reset();
+    wait_quiet_end();
+    old_number_end = cycle;
+
+    // Check the home, the notices and the ring at the end of the quiet period
+    if (home.records_of(strap_before) != 0) begin
+      error($sformatf("stop_id change: home still holds records of stop %0d after the quiet period:%s", strap_before,
+                      home.outstanding()));
+    end else begin
+      model.note($sformatf("home holds no record of stop %0d", strap_before));
+    end
+    if (notices_by_origin[strap_after] != 1 || notices_by_origin[strap_before] != 1) begin
+      error($sformatf("stop_id change: %0d stop reset notices with origin %0d and %0d with origin %0d, expected one of each",
+                      notices_by_origin[strap_after], strap_after, notices_by_origin[strap_before], strap_before));
+    end else if (old_notice_gen != model.gen) begin
+      error($sformatf("stop_id change: notice with origin %0d carries generation %0b, the new generation is %0b",
+                      strap_before, old_notice_gen, model.gen));
+    end else begin
+      model.note($sformatf("one stop reset notice with origin %0d and one with origin %0d, generation %0b", strap_after,
+                           strap_before, model.gen));
+    end
+    scan_old_traces(strap_before, "end of the quiet period");
+    expect_register(ADDR_STOP, {26'b0, strap_after}, "STOP after the change");
+
+    // Bound on the read from acceptance to completion. The line is free, so the read is ordered on its first pass,
+    // but one retry is allowed. The request goes PIPELINE_ALLOWANCE and W = STARVE_LIMIT + N + 2C after acceptance
+    // (N = 16 stops, C = 64 cycles), comes back retried in C, goes again RETRY_DELAY + RETRY_ALLOWANCE and W later,
+    // and reaches the home in C. The data leaves the home the memory latency and W later, and comes back in C.
+    // Completion takes 12 cycles. With the reset values of CTRL and a latency of 40 this is 748 cycles.
+    injection_bound = model.starve_limit + ring.stops + 2 * ring.circuit;
+    read_bound = PIPELINE_ALLOWANCE + injection_bound + ring.circuit + model.retry_delay + RETRY_ALLOWANCE +
+                 injection_bound + ring.circuit + home.latency + injection_bound + ring.circuit + 12;
+
+    // Read the line
+    retries_before = home.retries_set;
+    read_tag = hub_read(line);
+    start = cycle;
+    while (!model.by_tag.exists(16'(read_tag))) begin
+      if (cycle - start > 100) begin
+        error("stop_id change: read not accepted within 100 cycles of the quiet period");
+        return;
+      end
+      @(cycle_done);
+    end
+    read = model.by_tag[16'(read_tag)];
+    while (!read.completed && cycle - read.accept_cycle <= read_bound) @(cycle_done);
+    if (!read.completed) begin
+      error($sformatf("stop_id change: read of line %012h not completed within %0d cycles, retried %0d times at the home",
+                      line, read_bound, home.retries_set - retries_before));
+    end else if (read.expected_data != contents) begin
+      error("stop_id change: read returned data other than the line held before the write");
+    end else begin
+      model.note($sformatf("read completed %0d cycles after acceptance with the line's contents from before the write, bound %0d, %0d retries",
+                           read.free_cycle - read.accept_cycle, read_bound, home.retries_set - retries_before));
+    end
+
+    // Check again at the end of the phase
+    wait_cycles(2 * ring.circuit);
+    if (home.records_of(strap_before) != 0) begin
+      error($sformatf("stop_id change: home still holds records of stop %0d at the end of the phase:%s", strap_before,
+                      home.outstanding()));
+    end
+    if (notices_by_origin[strap_after] != 1 || notices_by_origin[strap_before] != 1) begin
+      error($sformatf("stop_id change: %0d and %0d notices with origins %0d and %0d at the end of the phase",
+                      notices_by_origin[strap_after], notices_by_origin[strap_before], strap_after, strap_before));
+    end
+    if (model.memory.read(line) != contents) begin
+      error($sformatf("stop_id change: line %012h changed without its write data", line));
+    end
+    scan_old_traces(strap_before, "end of the phase");
+  endtask
+
+  // Change under a reset that ends with every request slot full. The first notice then waits for a reservation,
+  // so it leaves after the first quiet cycle, the only one in which the stop number is still the old one.
+  task automatic stop_id_change_busy_ring(bit [5:0] strap_after);
+    bit [5:0] strap_before;
+    bit [45:0] line;
+    bit [511:0] contents;
+    request_flit_t write_flit;
+    longint inject_cycle;
+    longint first_delay;
+    longint second_delay;
+
+    strap_before = stop_number;
+    line = region_line(6'h11, 'h50);
+    contents = model.memory.read(line);
+    model.note($sformatf("stop_id change on a busy ring: stop %0d to %0d, the upstream stop filling every free request slot from the write to the end of the quiet period",
+                         strap_before, strap_after));
+
+    // Write the line, then fill the ring
+    ordered_write(line, write_flit, inject_cycle);
+    if (inject_cycle < 0) return;
+    upstream.request_flood = 1;
+
+    // Assert the ring reset 10 cycles after the injection, and change the strap 20 cycles into it
+    while (cycle < inject_cycle + 10) @(cycle_done);
+    notices_by_origin = '{default: 0};
+    notice_cycles = '{default: -1};
+    old_numbers = '0;
+    assert_ring_reset();
+    wait_cycles(20);
+    change_strap(strap_after);
+    wait_cycles(50 + $urandom_range(8));
+    release_ring_reset();
+    wait_left_reset();
+    model.note($sformatf("domains out of reset with %0d of %0d request slots free", free_request_slots(),
+                         ring.request_slots.size()));
+    wait_quiet_end();
+    old_number_end = cycle;
+    upstream.request_flood = 0;
+
+    // Check the notices, the home and the ring at the end of the quiet period
+    if (notices_by_origin[strap_after] != 1 || notices_by_origin[strap_before] != 1) begin
+      error($sformatf("stop_id change on a busy ring: %0d stop reset notices with origin %0d and %0d with origin %0d, expected one of each",
+                      notices_by_origin[strap_after], strap_after, notices_by_origin[strap_before], strap_before));
+    end else if (old_notice_gen != model.gen) begin
+      error($sformatf("stop_id change on a busy ring: notice with origin %0d carries generation %0b, the new generation is %0b",
+                      strap_before, old_notice_gen, model.gen));
+    end else begin
+      first_delay = notice_cycles[strap_after] - leave_reset_cycle;
+      second_delay = notice_cycles[strap_before] - leave_reset_cycle;
+      model.note($sformatf("stop reset notices with origin %0d and %0d on ring_out %0d and %0d cycles into the quiet period, generation %0b",
+                           strap_after, strap_before, first_delay, second_delay, model.gen));
+      if (first_delay <= model.starve_limit) begin
+        error($sformatf("stop_id change on a busy ring: first notice %0d cycles into the quiet period, so no reservation held it back",
+                        first_delay));
+      end
+    end
+    check_retired(strap_before, "end of the quiet period");
+    expect_register(ADDR_STOP, {26'b0, strap_after}, "STOP after the change on a busy ring");
+    if (model.memory.read(line) != contents) begin
+      error($sformatf("stop_id change on a busy ring: line %012h changed without its write data", line));
+    end
+  endtask
+
+  // Two ring resets close together. The stop marks a slot under the new number of the first, and the second cuts
+  // that quiet period short and changes the number again, so that the slot comes back marked with a number that
+  // is neither the stop's number nor that of its last ready period.
+  task automatic stop_id_change_nested(bit [5:0] strap_between, bit [5:0] strap_after);
+    bit [5:0] strap_before;
+    bit [45:0] line;
+    bit [511:0] contents;
+    request_flit_t write_flit;
+    longint inject_cycle;
+    longint mark_cycle;
+    longint fall_cycle;
+    longint left_cycle;
+    longint return_cycle;
+    longint start;
+
+    strap_before = stop_number;
+    line = region_line(6'h11, 'h60);
+    contents = model.memory.read(line);
+    model.note($sformatf("nested ring resets: stop %0d to %0d, then to %0d in a second reset that cuts the quiet period short",
+                         strap_before, strap_between, strap_after));
+
+    // Write the line, then fill the ring
+    ordered_write(line, write_flit, inject_cycle);
+    if (inject_cycle < 0) return;
+    upstream.request_flood = 1;
+
+    // First reset, as in the busy ring phase
+    while (cycle < inject_cycle + 10) @(cycle_done);
+    notices_by_origin = '{default: 0};
+    notice_cycles = '{default: -1};
+    old_numbers = '0;
+    assert_ring_reset();
+    wait_cycles(20);
+    change_strap(strap_between);
+    wait_cycles(50 + $urandom_range(8));
+    release_ring_reset();
+    wait_left_reset();
+    model.note($sformatf("domains out of the first reset with %0d of %0d request slots free", free_request_slots(),
+                         ring.request_slots.size()));
+
+    // Keep the ring full, so that the stop also holds a reservation under the newest number when the marked slot
+    // comes back, and must clear the old mark without taking it for that reservation
+    // Wait for the notice to starve and the stop to mark a passing slot
+    start = cycle;
+    while (!(out_request.req_mark && out_request.req_marker == strap_between)) begin
+      if (cycle - start > 100) begin
+        error($sformatf("stop_id change, nested resets: no request slot marked with stop %0d in the first 100 cycles of the quiet period",
+                        strap_between));
+        return;
+      end
+      @(cycle_done);
+    end
+    mark_cycle = cycle;
+    model.note($sformatf("request slot marked with stop %0d on ring_out %0d cycles into the quiet period", strap_between,
+                         mark_cycle - leave_reset_cycle));
+
+    // Assert the second reset at once, change the strap in the cycle after the fall, while the stop is still quiet,
+    // and release it 10 cycles later, so that the marked slot comes back after the reset
+    assert_ring_reset();
+    fall_cycle = cycle;
+    wait_cycles(1);
+    change_strap(strap_after);
+    wait_cycles(9);
+    release_ring_reset();
+
+    // Follow the marked slot round the ring
+    left_cycle = -1;
+    return_cycle = -1;
+    while (return_cycle < 0 && cycle < mark_cycle + 2 * ring.circuit) begin
+      @(cycle_done);
+      if (left_cycle < 0 && sequence_left_reset) begin
+        left_cycle = leave_reset_cycle;
+        model.note($sformatf("domains out of the second reset %0d cycles after its fall", left_cycle - fall_cycle));
+      end
+      if (in_request_history[cycle % 8].req_mark && in_request_history[cycle % 8].req_marker == strap_between) begin
+        return_cycle = cycle;
+      end
+    end
+    if (return_cycle < 0) begin
+      error($sformatf("stop_id change, nested resets: slot marked with stop %0d not back within two circuits", strap_between));
+    end else if (left_cycle < 0) begin
+      error($sformatf("stop_id change, nested resets: slot marked with stop %0d back on ring_in %0d cycles after the fall, before the second reset ended",
+                      strap_between, return_cycle - fall_cycle));
+    end else begin
+      model.note($sformatf("marked slot back on ring_in %0d cycles after the mark, %0d cycles into the quiet period",
+                           return_cycle - mark_cycle, return_cycle - left_cycle));
+      while (cycle < return_cycle + 4) @(cycle_done);
+      if (out_request.req_mark && out_request.req_marker == strap_between) begin
+        error($sformatf("stop_id change, nested resets: request slot mark of stop %0d passed the stop in the quiet period",
+                        strap_between));
+      end else begin
+        model.note($sformatf("mark of stop %0d cleared at the stop", strap_between));
+      end
+    end
+    upstream.request_flood = 0;
+    wait_quiet_end();
+    old_number_end = cycle;
+
+    // Check the notices, the home and the ring at the end of the quiet period
+    if (notices_by_origin[strap_after] != 1 || notices_by_origin[strap_before] != 1 ||
+        notices_by_origin[strap_between] != 0) begin
+      error($sformatf("stop_id change, nested resets: %0d, %0d and %0d stop reset notices with origins %0d, %0d and %0d, expected one, one and none",
+                      notices_by_origin[strap_after], notices_by_origin[strap_before], notices_by_origin[strap_between],
+                      strap_after, strap_before, strap_between));
+    end else if (old_notice_gen != model.gen) begin
+      error($sformatf("stop_id change, nested resets: notice with origin %0d carries generation %0b, the new generation is %0b",
+                      strap_before, old_notice_gen, model.gen));
+    end else begin
+      model.note($sformatf("stop reset notices with origin %0d and %0d on ring_out %0d and %0d cycles into the quiet period, none with origin %0d, generation %0b",
+                           strap_after, strap_before, notice_cycles[strap_after] - left_cycle,
+                           notice_cycles[strap_before] - left_cycle, strap_between, model.gen));
+    end
+    check_retired(strap_before, "end of the quiet period");
+    check_retired(strap_between, "end of the quiet period");
+    expect_register(ADDR_STOP, {26'b0, strap_after}, "STOP after the nested resets");
+    if (model.memory.read(line) != contents) begin
+      error($sformatf("stop_id change, nested resets: line %012h changed without its write data", line));
+    end
+  endtask
+
+  // The stop numbers of the later phases are used by no station of this ring
+  task automatic test_stop_id_change();
+    bit [63:0] retired;
+    int errors_before;
+    errors_before = model.errors;
+    retired = '0;
+
+    model.note("phase 1: stop_id change in a ring reset");
+    stop_id_change_in_reset();
+    retired |= old_numbers;
+
+    model.note("phase 2: stop_id change with every request slot full at the restart");
+    stop_id_change_busy_ring(6'd25);
+    retired |= old_numbers;
+
+    model.note("phase 3: two stop_id changes in nested ring resets");
+    stop_id_change_nested(6'd26, 6'd27);
+    retired |= old_numbers;
+
+    // Check every earlier number again at the end of the test
+    wait_cycles(2 * ring.circuit);
+    for (int number = 0; number < 64; number++) begin
+      if (retired[number]) check_retired(6'(number), "end of the test");
+    end
+
+    // Raise $error as well, so that the simulator's exit status shows the failure
+    if (model.errors > errors_before) $error("stop_id_change: %0d errors", model.errors - errors_before);
+  endtask
+
   task automatic run_test();
     case (test_name)
       // The sign-off command takes twelve runs at most, so the no-home cases share the basic run
@@ -2734,7 +3235,11 @@
         test_basic();
         test_no_home();
       end
-      "snoop": test_snoop();
+      // The stop number test needs a run of its own, so the same-line cases share the snoop run
+      "snoop": begin
+        test_snoop();
+        test_same_line();
+      end
       "same_line": test_same_line();
       "retry": test_retry();
       "full": test_full();
@@ -2747,6 +3252,7 @@
       "no_home": test_no_home();
       "workload": test_workload();
       "random": test_random();
+      "stop_id_change": test_stop_id_change();
       default: error($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2766,15 +3272,23 @@
     choose_stop();
     stop_id = stop_number;
     model = new();
-    ring = new();
+    ring = new((test_name == "stop_id_change") ? 64 : RING_CIRCUIT);
     home = new(HOME_ID, model, stop_number);
     agent_near = new(AGENT_NEAR_ID, model);
     agent_far = new(AGENT_FAR_ID, model);
     upstream = new(UPSTREAM_ID, model, stop_number);
-    ring.stations[1] = agent_near;
-    ring.stations[4] = home;
-    ring.stations[6] = agent_far;
-    ring.stations[7] = upstream;
+
+    // The strap change runs without the agents, because the far agent uses a new number, and with the upstream stop
+    // only to fill the ring
+    if (test_name == "stop_id_change") begin
+      ring.stations[1] = home;
+      ring.stations[7] = upstream;
+    end else begin
+      ring.stations[1] = agent_near;
+      ring.stations[4] = home;
+      ring.stations[6] = agent_far;
+      ring.stations[7] = upstream;
+    end
     ring.scramble(stop_number);
     $display("test %s, seed %0d, stop %0d, ring_clk %0.6f ns", test_name, seed, stop_number, period_ns);
     power_up();
