diff -ru a/tb/buller_ioc_model.sv b/tb/buller_ioc_model.sv
--- a/tb/buller_ioc_model.sv
+++ b/tb/buller_ioc_model.sv
@@ -17,10 +17,14 @@
   localparam bit [15:0] ADDR_WRITES = 16'h0014;
   localparam bit [15:0] ADDR_RETRIES = 16'h0018;
   localparam bit [15:0] ADDR_SNOOPS = 16'h001C;
-  localparam bit [31:0] ID_VALUE = 32'h00B1_0C01;
+  localparam bit [15:0] ADDR_HUB_STALLS = 16'h0020;
+  localparam bit [31:0] ID_VALUE = 32'h00B1_0C02;
   localparam bit [31:0] CTRL_RESET = 32'h0008_1001;
   localparam bit [31:0] CTRL_MASK = 32'h00FF_FF01;
 
+  // HUB_STALLS lags the hub port by this many ring_clk cycles
+  localparam int HUB_STALLS_LAG = 2;
+
   // Request opcodes
   localparam bit [2:0] OP_IO_READ = 3'd1;
   localparam bit [2:0] OP_IO_WRITE = 3'd2;
@@ -233,6 +237,14 @@
     int snoops_min = 0;
     int snoops_max = 0;
 
+    // Stalled hub cycles since the last ring reset, as the bench sees them at the ports, modulo 2^32,
+    // and the count as it stood at each of the last cycles
+    localparam int STALL_HISTORY = 16;
+    bit [31:0] hub_stalls = 0;
+    bit [31:0] hub_stalls_history [STALL_HISTORY];
+    longint hub_stalls_history_cycle [STALL_HISTORY];
+    int hub_stalls_reads = 0;
+
     // Generation, learned from the first notice
     bit gen_known = 0;
     bit gen = 0;
@@ -244,6 +256,7 @@
 
     function new();
       memory = new();
+      foreach (hub_stalls_history_cycle[i]) hub_stalls_history_cycle[i] = -1;
     endfunction
 
     function void error(string message);
@@ -292,6 +305,42 @@
       $display("cycle %0d: %s", cycle, message);
     endfunction
 
+    // A stalled hub cycle ended at the io_clk edge of this cycle
+    function void hub_stall_ended();
+      hub_stalls = hub_stalls + 32'd1;
+    endfunction
+
+    // The ring reset clears the count
+    function void clear_hub_stalls();
+      hub_stalls = 0;
+    endfunction
+
+    // The count of stalled cycles that ended at or before the edge of this cycle
+    function void record_hub_stalls(longint at_cycle);
+      hub_stalls_history[at_cycle % STALL_HISTORY] = hub_stalls;
+      hub_stalls_history_cycle[at_cycle % STALL_HISTORY] = at_cycle;
+    endfunction
+
+    function bit [31:0] hub_stalls_at(longint at_cycle);
+      if (at_cycle < 0 || hub_stalls_history_cycle[at_cycle % STALL_HISTORY] != at_cycle) begin
+        error($sformatf("no stall count kept for cycle %0d", at_cycle));
+        return 0;
+      end
+      return hub_stalls_history[at_cycle % STALL_HISTORY];
+    endfunction
+
+    // A read whose acknowledge cycle begins at edge E returns the stalled cycles that ended at or before E - 2
+    function void check_hub_stalls(bit [31:0] value, longint ack_cycle);
+      bit [31:0] expected;
+      expected = hub_stalls_at(ack_cycle - HUB_STALLS_LAG);
+      hub_stalls_reads++;
+      if (value != expected) begin
+        error($sformatf("HUB_STALLS read acknowledged at cycle %0d is %0d, expected %0d (stalled hub cycles ended by cycle %0d; %0d by cycle %0d, %0d by cycle %0d)",
+                        ack_cycle, value, expected, ack_cycle - HUB_STALLS_LAG, hub_stalls_at(ack_cycle - 4),
+                        ack_cycle - 4, hub_stalls_at(ack_cycle), ack_cycle));
+      end
+    endfunction
+
     // Control register as written
     function void set_ctrl(bit [31:0] value, longint at_cycle);
       ctrl = value & CTRL_MASK;
diff -ru a/tb/buller_ioc_tb.sv b/tb/buller_ioc_tb.sv
--- a/tb/buller_ioc_tb.sv
+++ b/tb/buller_ioc_tb.sv
@@ -10,6 +10,7 @@
   string test_name = "basic";
   int seed = 1;
   bit [5:0] stop_number = 6'd5;
+  bit hub_stalls_run = 1'b0;
 
   // Design ports
   logic         ring_clk = 1'b0;
@@ -250,6 +251,22 @@
   int cover_foreign_request_marks = 0;
   int cover_foreign_data_marks = 0;
 
+  // Stalled hub cycles. The bench takes io_req_valid at each io_clk edge, and times the I/O domain's reset register
+  // from the reset pins and the phase outputs as the specification states (section Resets), since it may not look
+  // inside the design.
+  bit valid_at_edge = 1'b0;
+  bit io_pin_at_edge [8];
+  bit ring_holds_io = 1'b1;
+  bit io_domain_reset = 1'b1;
+  bit last_io_cycle_stalled = 1'b0;
+  longint last_stall_edge = -1;
+  bit record_stall_ends = 1'b0;
+  longint stall_ends [$];
+  longint stall_read_acks [$];
+  longint stalls_ack_cycle [int];
+  int cover_stall_at_io_assert = 0;
+  int cover_held_at_io_release = 0;
+
   bit sva_enable = 1'b0;
   bit sva_io_enable = 1'b0;
 
@@ -322,6 +339,7 @@
     sample_outputs();
     track_reset_pins();
     track_phase();
+    track_hub_stalls();
     if (judging) check_unknowns();
     step_hub();
     if (judging) apply_io_drop();
@@ -354,6 +372,10 @@
     cfg_rdata_now = cfg_rdata;
     phase_io_now = phase_io;
     phase_cfg_now = phase_cfg;
+
+    // The hub's command and rst_io_n as they stood at the edge that began this cycle
+    valid_at_edge = (io_req_valid === 1'b1);
+    io_pin_at_edge[cycle % 8] = (rst_io_n === 1'b1);
   endfunction
 
   function automatic void check_unknowns();
@@ -394,6 +416,40 @@
     end
   endfunction
 
+  // Count the stalled hub cycles at each io_clk edge of the block, as seen on phase_io
+  // A cycle is stalled when io_req_valid is high at the edge that ends it, io_req_ready is low in it, and the I/O
+  // domain's reset register is low throughout it. That register changes only at io_clk edges: at the first one at or
+  // after the third ring_clk edge after a rst_io_n edge (two synchronizer registers), at the first one at or after
+  // the third edge after rst_ring_n falls, and at the edge where the domains leave the ring reset.
+  function automatic void track_hub_stalls();
+    bit stalled;
+    bit reset_before;
+    if (phase_io_prev) begin
+      stalled = !io_domain_reset && valid_at_edge && !ready_prev;
+      if (stalled) begin
+        model.hub_stall_ended();
+        last_stall_edge = cycle;
+      end
+      if (record_stall_ends && last_io_cycle_stalled && !stalled) stall_ends.push_back(last_stall_edge);
+      last_io_cycle_stalled = stalled;
+
+      // The reset register as it stands from this edge
+      reset_before = io_domain_reset;
+      if (ring_sequence && cycle >= ring_assert_cycle + 3 && (leave_reset_cycle < 0 || cycle < leave_reset_cycle)) begin
+        ring_holds_io = 1;
+      end else if (ring_sequence && leave_reset_cycle >= 0 && cycle >= leave_reset_cycle) begin
+        ring_holds_io = 0;
+      end
+      io_domain_reset = ring_holds_io || (cycle >= 2 && !io_pin_at_edge[(cycle - 2) % 8]);
+      if (!reset_before && io_domain_reset && stalled) cover_stall_at_io_assert++;
+      if (judging && reset_before && !io_domain_reset && valid_at_edge && !ready_prev) cover_held_at_io_release++;
+    end
+
+    // The ring reset clears the count, and nothing is counted until the domains leave reset
+    if (ring_sequence && leave_reset_cycle >= 0 && cycle == leave_reset_cycle) model.clear_hub_stalls();
+    model.record_hub_stalls(cycle);
+  endfunction
+
   // Divider phase checks and the reset sequence timing
   function automatic void track_phase();
     case (phase_state)
@@ -557,6 +613,14 @@
     if (cfg_busy && cfg_ack_now && !cfg_ack_prev && cfg_current.write && cfg_current.addr[15:2] == ADDR_CTRL[15:2]) begin
       model.set_ctrl(cfg_current.wdata, cycle);
     end
+
+    // Every HUB_STALLS read is checked exactly, against the count that stood two cycles before its acknowledge
+    if (cfg_busy && cfg_ack_now && !cfg_ack_prev && !cfg_current.write &&
+        cfg_current.addr[15:2] == ADDR_HUB_STALLS[15:2]) begin
+      model.check_hub_stalls(cfg_rdata_now, cycle);
+      stalls_ack_cycle[cfg_current.id] = cycle;
+      if (record_stall_ends) stall_read_acks.push_back(cycle);
+    end
     if (!master_edge) return;
 
     // Acknowledge at the cfg_clk edge that began this cycle
@@ -1272,8 +1336,11 @@
     if (int'(value) < model.snoops_min || int'(value) > model.snoops_max) begin
       error($sformatf("SNOOPS is %0d, expected %0d to %0d", value, model.snoops_min, model.snoops_max));
     end
-    model.note($sformatf("counters: reads %0d writes %0d retries %0d snoops %0d..%0d", model.reads_done,
-                         model.writes_done, model.retries, model.snoops_min, model.snoops_max));
+
+    // Checked at its acknowledge
+    cfg_read(ADDR_HUB_STALLS, value);
+    model.note($sformatf("counters: reads %0d writes %0d retries %0d snoops %0d..%0d hub stalls %0d", model.reads_done,
+                         model.writes_done, model.retries, model.snoops_min, model.snoops_max, value));
   endtask
 
   // Resets at a random point inside a cycle
@@ -1342,6 +1409,12 @@
 
   task automatic io_reset_pulse(int length);
     if (length < 3) length = 3;
+    assert_io_reset();
+    wait_cycles(length);
+    release_io_reset();
+  endtask
+
+  task automatic assert_io_reset();
     mid_cycle();
     rst_io_n = 0;
     io_pin_low = 1;
@@ -1349,7 +1422,9 @@
     io_dropped = 0;
     model.io_reset_asserted();
     model.note("rst_io_n asserted");
-    wait_cycles(length);
+  endtask
+
+  task automatic release_io_reset();
     mid_cycle();
     rst_io_n = 1;
     io_pin_low = 0;
@@ -1449,6 +1524,8 @@
              home.retries_set, home.commits, upstream.issued, upstream.request_injector.max_wait,
              upstream.data_injector.max_wait);
     report_retry_waits();
+    $display("checks: %0d HUB_STALLS reads checked exactly, %0d stalled hub cycles since the last ring reset",
+             model.hub_stalls_reads, model.hub_stalls);
     model.report_repeats();
     if (model.errors == 0) begin
       $display("BENCH PASS");
@@ -2069,7 +2146,8 @@
 
   // Register map and a register reset in mid-traffic
   task automatic test_cfg_reset();
-    bit [15:0] unmapped [6] = '{16'h0020, 16'h0024, 16'h0100, 16'h4000, 16'h8010, 16'hFFFC};
+    bit [15:0] unmapped [6] = '{16'h0028, 16'h0024, 16'h0100, 16'h4000, 16'h8010, 16'hFFFC};
+    bit [31:0] value;
     model.note("register map");
     expect_register(ADDR_ID, ID_VALUE, "ID");
     expect_register(ADDR_STOP, {26'b0, stop_number}, "STOP");
@@ -2084,6 +2162,9 @@
     cfg_write_register(ADDR_STOP, 32'hFFFF_FFFF);
     cfg_write_register(ADDR_STATUS, 32'hFFFF_FFFF);
     cfg_write_register(ADDR_READS, 32'hFFFF_FFFF);
+    cfg_write_register(ADDR_HUB_STALLS, 32'hFFFF_FFFF);
+    cfg_read(ADDR_HUB_STALLS, value);
+    cfg_read(ADDR_HUB_STALLS | 16'h3, value);
     expect_register(ADDR_ID, ID_VALUE, "ID after a write");
     expect_register(ADDR_STOP, {26'b0, stop_number}, "STOP after a write");
     expect_status(0);
@@ -2245,6 +2326,241 @@
     upstream.rate_percent = 0;
   endtask
 
+  // Stalled hub cycles (release 1.2)
+  // Every HUB_STALLS read is checked exactly at its acknowledge (step_cfg), so these helpers only place the reads.
+  function automatic int queue_stalls_read();
+    cfg_op_t op;
+    op.write = 0;
+    op.addr = ADDR_HUB_STALLS;
+    op.wdata = 0;
+    op.id = cfg_next_id++;
+    cfg_queue.push_back(op);
+    return op.id;
+  endfunction
+
+  task automatic wait_stalls_read(int id, output bit [31:0] value, output longint ack_cycle);
+    longint start;
+    start = cycle;
+    while (!cfg_result.exists(id)) begin
+      if (cycle - start > 4000) begin
+        error("HUB_STALLS read never completed");
+        value = 0;
+        ack_cycle = -1;
+        return;
+      end
+      @(cycle_done);
+    end
+    value = cfg_result[id];
+    cfg_result.delete(id);
+    ack_cycle = stalls_ack_cycle.exists(id) ? stalls_ack_cycle[id] : -1;
+  endtask
+
+  task automatic read_stalls(output bit [31:0] value);
+    longint unused;
+    wait_stalls_read(queue_stalls_read(), value, unused);
+  endtask
+
+  // The master's next cfg_clk edge, which is the block's once the master has aligned on phase_cfg
+  function automatic longint next_cfg_edge();
+    return cycle + 1 + ((3 - master_phase + 4) % 4);
+  endfunction
+
+  task automatic wait_full_and_holding(int timeout, string what);
+    longint start;
+    start = cycle;
+    while (!(model.live_count_min() == ENTRIES && hub_presenting && !ready_now)) begin
+      if (cycle - start > timeout) begin
+        error($sformatf("%s: tracker not full with the hub holding a command after %0d cycles (%0d live)", what,
+                        timeout, model.live_count_min()));
+        return;
+      end
+      @(cycle_done);
+    end
+  endtask
+
+  task automatic test_hub_stalls();
+    bit [45:0] base;
+    bit [31:0] value;
+    bit [31:0] earlier;
+    longint ack_cycle;
+    longint leave_edge;
+    int pending;
+    int offsets [int];
+    int asserts_before;
+    int releases_before;
+    base = region_line(6'h0E, 0);
+    home.latency = 40;
+
+    model.note("hub stalls: full tracker with INJECT_EN 0, so no entry frees");
+    read_stalls(earlier);
+    cfg_write_register(ADDR_CTRL, CTRL_RESET & ~32'h1);
+    hub_take_tokens = 0;
+    for (int i = 0; i < ENTRIES + 24; i++) begin
+      if (i % 3 == 1) void'(hub_write(base + i));
+      else void'(hub_read(base + i));
+    end
+    wait_full_and_holding(600, "INJECT_EN 0");
+    for (int i = 0; i < 4; i++) begin
+      wait_cycles(37 + 2 * i);
+      read_stalls(value);
+      if (value <= earlier) error($sformatf("HUB_STALLS did not rise while the hub waited on a full tracker (%0d, then %0d)",
+                                           earlier, value));
+      earlier = value;
+    end
+
+    // With the count above zero, the addresses beside HUB_STALLS and those that differ from it in one high bit read 0
+    expect_register(16'h0024, 32'h0, "unmapped beside HUB_STALLS");
+    expect_register(16'h0028, 32'h0, "unmapped beside HUB_STALLS");
+    expect_register(16'h00A0, 32'h0, "unmapped, HUB_STALLS with bit 7");
+    expect_register(16'h8020, 32'h0, "unmapped, HUB_STALLS with bit 15");
+    cfg_read(ADDR_HUB_STALLS | 16'h2, value);
+
+    // Each completion taken frees one entry, the held command is accepted, and the stall starts again.
+    // Reads at successive acknowledges run across each end, at eight different offsets.
+    model.note("hub stalls: reads at successive acknowledges as a stall ends");
+    cfg_write_register(ADDR_CTRL, CTRL_RESET);
+    begin
+      longint start;
+      start = cycle;
+      while (live_in_state(CMD_RING_DONE) < ENTRIES && cycle - start < 2000) @(cycle_done);
+      if (live_in_state(CMD_RING_DONE) < ENTRIES) error($sformatf("only %0d entries done on the ring", live_in_state(CMD_RING_DONE)));
+    end
+    record_stall_ends = 1;
+    stall_ends.delete();
+    stall_read_acks.delete();
+    for (int k = 0; k < 8; k++) begin
+      int ids [$];
+      for (int r = 0; r < 6; r++) ids.push_back(queue_stalls_read());
+      wait_cycles(12 + k);
+      hub_take_tokens = 1;
+      foreach (ids[r]) wait_stalls_read(ids[r], value, ack_cycle);
+      if (hub_take_tokens != 0) error("no completion taken while the reads ran");
+      wait_full_and_holding(200, "stall end");
+    end
+    record_stall_ends = 0;
+    foreach (stall_ends[i]) begin
+      foreach (stall_read_acks[j]) begin
+        if (stall_ends[i] - stall_read_acks[j] >= -8 && stall_ends[i] - stall_read_acks[j] <= 8) begin
+          offsets[int'(stall_ends[i] - stall_read_acks[j])] = 1;
+        end
+      end
+    end
+    begin
+      string text;
+      text = "";
+      foreach (offsets[o]) text = {text, $sformatf(" %0d", o)};
+      model.note($sformatf("hub stalls: %0d stall ends, last stalled cycle ended at these cycles from a read's acknowledge:%s",
+                           stall_ends.size(), text));
+    end
+    if (!offsets.exists(-2) || !offsets.exists(0)) begin
+      error("no read acknowledged two cycles after a stall's last cycle ended and none as it ended");
+    end
+
+    // The counters keep their values and go on counting
+    model.note("hub stalls: register reset alone while the hub waits");
+    read_stalls(earlier);
+    pending = queue_stalls_read();
+    wait_cycles(2);
+    cfg_reset_pulse(5 + $urandom_range(8));
+    wait_stalls_read(pending, value, ack_cycle);
+    model.note($sformatf("hub stalls: read pending through the register reset acknowledged at cycle %0d, %0d cycles after rst_cfg_n rose, value %0d",
+                         ack_cycle, ack_cycle - cfg_release_cycle, value));
+    if (value <= earlier) error($sformatf("HUB_STALLS did not go on counting through a register reset (%0d, then %0d)",
+                                         earlier, value));
+    read_stalls(value);
+
+    // Completions trickle, so the hub keeps a full tracker busy, then are held so that it is full at the reset
+    model.note("hub stalls: I/O reset alone in mid-traffic, tracker full and the hub holding a command");
+    agents_enabled = 1;
+    agent_percent = 20;
+    upstream.rate_percent = 20;
+    hub_take_tokens = -1;
+    hub_ready_percent = 30;
+    for (int i = 0; i < 40; i++) begin
+      if (i % 2) void'(hub_write(base + 100 + i));
+      else void'(hub_read(base + 100 + i));
+    end
+    wait_cycles(150);
+    hub_take_tokens = 0;
+    hub_ready_percent = 100;
+    wait_cycles(8);
+    wait_full_and_holding(1000, "I/O reset");
+    asserts_before = cover_stall_at_io_assert;
+    releases_before = cover_held_at_io_release;
+    assert_io_reset();
+    void'(queue_stalls_read());
+    void'(queue_stalls_read());
+    wait_cycles(12 + $urandom_range(8));
+
+    // Release when the next cfg_clk edge ends this cycle: the domain then leaves reset at the io_clk edge two cycles
+    // later, and a read presented now is acknowledged from the first cfg_clk edge at or after that
+    while (cfg_busy || cfg_queue.size() > 0 || next_cfg_edge() != cycle + 1) @(cycle_done);
+    pending = queue_stalls_read();
+    release_io_reset();
+    leave_edge = io_release_cycle + 3;
+    wait_stalls_read(pending, value, ack_cycle);
+    model.note($sformatf("hub stalls: read presented as the I/O reset ended acknowledged at cycle %0d, the domain left reset at %0d, value %0d",
+                         ack_cycle, leave_edge, value));
+    hub_take_tokens = -1;
+    for (int r = 0; r < 4; r++) void'(queue_stalls_read());
+    wait_hub_idle(4000, "after the I/O reset");
+    wait_dropped_done(3000);
+    if (cover_stall_at_io_assert == asserts_before) error("no stalled cycle ended at the edge where the I/O reset applied");
+    if (cover_held_at_io_release == releases_before) error("the hub held no command at the edge where the I/O reset ended");
+    read_stalls(value);
+
+    // The quiet period gives exactly 256 stalled cycles, and the command is accepted in the first cycle after it
+    model.note("hub stalls: ring reset with the hub holding a command");
+    agents_enabled = 0;
+    upstream.rate_percent = 0;
+    cfg_write_register(ADDR_CTRL, CTRL_RESET & ~32'h1);
+    hub_take_tokens = 0;
+    for (int i = 0; i < ENTRIES + 4; i++) void'(hub_read(base + 200 + i));
+    wait_full_and_holding(600, "ring reset");
+    hub_queue = hub_queue[0:0];
+    releases_before = cover_held_at_io_release;
+    pending = queue_stalls_read();
+    assert_ring_reset();
+    wait_cycles(3 + $urandom_range(20));
+    release_ring_reset();
+    wait_quiet_end();
+    wait_stalls_read(pending, value, ack_cycle);
+    model.note($sformatf("hub stalls: read pending through the ring reset acknowledged at cycle %0d, %0d cycles after the quiet period, value %0d",
+                         ack_cycle, ack_cycle - quiet_end_cycle, value));
+    if (value != 256) error($sformatf("HUB_STALLS after a quiet period with the hub holding a command is %0d, expected 256", value));
+    if (last_accept_cycle != quiet_end_cycle + 2) begin
+      error($sformatf("held command accepted at cycle %0d, first cycle after the quiet period %0d", last_accept_cycle,
+                      quiet_end_cycle));
+    end
+    if (cover_held_at_io_release == releases_before) error("the hub held no command at the edge where the ring reset ended");
+    hub_take_tokens = -1;
+    wait_hub_idle(3000, "after the ring reset");
+    read_stalls(value);
+
+    // Carry the count past 8192 with reads every 550 cycles. One completion is taken about every 3,400 cycles, because
+    // the watchdog stops a run that neither accepts nor completes a command for 4,000 cycles.
+    model.note("hub stalls: count carried past 8192, the hub held on a full tracker");
+    cfg_write_register(ADDR_CTRL, CTRL_RESET);
+    hub_take_tokens = 0;
+    for (int i = 0; i < ENTRIES + 5; i++) void'(hub_read(base + 300 + i));
+    wait_full_and_holding(600, "long stall");
+    for (int k = 0; k < 5; k++) begin
+      for (int r = 0; r < 6; r++) begin
+        wait_cycles(550);
+        read_stalls(value);
+      end
+      hub_take_tokens = 1;
+      wait_full_and_holding(200, "long stall");
+    end
+    read_stalls(value);
+    model.note($sformatf("hub stalls: %0d stalled cycles after the long stall", value));
+    if (value < 32'd8192) error($sformatf("HUB_STALLS reached only %0d in the long stall, below 8192", value));
+    hub_take_tokens = -1;
+    wait_hub_idle(3000, "after the long stall");
+    model.note($sformatf("hub stalls: %0d stalled cycles ended at the edge of an I/O reset, %0d commands held at a release",
+                         cover_stall_at_io_assert, cover_held_at_io_release));
+  endtask
+
   task automatic run_test();
     case (test_name)
       // The sign-off command takes twelve runs at most, so the no-home cases share the basic run
@@ -2266,6 +2582,9 @@
       "random": test_random();
       default: error($sformatf("unknown test %s", test_name));
     endcase
+
+    // The sign-off command takes twelve runs at most, so the stall scenarios follow the run that names them
+    if (hub_stalls_run) test_hub_stalls();
   endtask
 
   // Run
@@ -2274,6 +2593,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("trace_from=%d", trace_from));
     void'($value$plusargs("trace_to=%d", trace_to));
+    hub_stalls_run = $test$plusargs("hub_stalls");
     void'($urandom(seed));
     choose_stop();
     stop_id = stop_number;
