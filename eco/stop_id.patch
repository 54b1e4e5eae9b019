--- a/rtl/buller_ioc.sv
+++ b/rtl/buller_ioc.sv
@@ -106,6 +106,8 @@
   logic                       generation;
   logic                       request_valid;
   logic                       request_notice;
+  logic                       request_notice_old;
+  logic                       number_changed;
   logic [5:0]                 request_entry;
   logic                       request_take;
   logic                       request_write;
@@ -222,6 +224,8 @@
     .read_data       (read_data),
     .request_valid   (request_valid),
     .request_notice  (request_notice),
+    .request_notice_old (request_notice_old),
+    .number_changed  (number_changed),
     .request_entry   (request_entry),
     .request_take    (request_take),
     .request_write   (request_write),
@@ -299,6 +303,8 @@
     .generation            (generation),
     .request_valid         (request_valid),
     .request_notice        (request_notice),
+    .request_notice_old    (request_notice_old),
+    .number_changed        (number_changed),
     .request_entry         (request_entry),
     .request_take          (request_take),
     .request_write         (request_write),
--- a/rtl/ring_stop.sv
+++ b/rtl/ring_stop.sv
@@ -41,6 +41,8 @@
   // Request injection
   input  logic         request_valid,
   input  logic         request_notice,
+  input  logic         request_notice_old,
+  output logic         number_changed,
   input  logic [5:0]   request_entry,
   output logic         request_take,
   input  logic         request_write,
@@ -115,6 +117,19 @@
   logic       read_use_r2;
   logic       request_ours_r2;
   logic       data_ours_r2;
+  logic       request_stale_r1;
+  logic       data_stale_r1;
+  logic       request_stale_r2;
+  logic       data_stale_r2;
+
+  logic        quiet_last;
+  logic        quiet_start;
+  logic        quiet_cut;
+  logic        ready;
+  logic        named;
+  logic [5:0]  stop_number;
+  logic [5:0]  stop_old;
+  logic [17:0] stop_cut;
 
   logic [7:0] limit;
 
@@ -134,11 +149,71 @@
 
   logic       inject_request_r3;
   logic       notice_r3;
+  logic       notice_old_r3;
   logic [5:0] request_entry_r3;
   logic       inject_data_r3;
   logic [5:0] send_entry_r3;
   logic       send_half_r3;
 
+  // Keep the stop numbers in use
+  // The strap may change at any time while rst_ring_n is low, and a fall reaches the sequencer only a few cycles
+  // later, so the stop takes the strap once, in the first cycle of the quiet period, when it has been stable
+  // since the release. Through a ring reset and the quiet period after it, the stop still treats as its own the
+  // number of its last ready period, whose flits and home records may still be out, and the numbers of the last
+  // three quiet periods that a ring reset cut short. A flit or mark of a cut period's number comes back within a
+  // circuit of 64 cycles, and three further cuts take at least 78 cycles. After a cold reset, which empties the
+  // ring, the stop claims no number until it takes one.
+  assign quiet_start = quiet & ~quiet_last;
+  assign quiet_cut = ring_reset & quiet_last;
+  assign ready = ~ring_reset & ~quiet;
+
+  always_ff @(posedge clk_ring) begin
+    quiet_last <= quiet;
+  end
+
+  always_ff @(posedge clk_ring) begin
+    if (cold) begin
+      named <= 1'b0;
+    end
+    else if (quiet_start) begin
+      named <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk_ring) begin
+    if (cold | quiet_start) begin
+      stop_number <= stop_id;
+    end
+  end
+
+  always_ff @(posedge clk_ring) begin
+    if (cold | (quiet_start & ~named)) begin
+      stop_old <= stop_id;
+    end
+    else if (ready) begin
+      stop_old <= stop_number;
+    end
+  end
+
+  always_ff @(posedge clk_ring) begin
+    if (cold | (quiet_start & ~named)) begin
+      stop_cut <= {3{stop_id}};
+    end
+    else if (quiet_cut) begin
+      stop_cut <= {stop_cut[11:0], stop_number};
+    end
+    else if (ready) begin
+      stop_cut <= {3{stop_number}};
+    end
+  end
+
+  assign number_changed = (stop_old != stop_number);
+
+  function automatic logic ours(input logic [5:0] number);
+    ours = named & ((number == stop_number) | (number == stop_old) | (number == stop_cut[5:0]) |
+                    (number == stop_cut[11:6]) | (number == stop_cut[17:12]));
+  endfunction
+
   // Stage R1, input registers at the west edge
   always_ff @(posedge clk_ring) begin
     request_r1 <= ring_in_req;
@@ -146,13 +221,17 @@
   end
 
   // Decode destinations and own marks at R1
-  assign own_request_r1 = request_r1.valid & (request_r1.origin == stop_id);
+  assign own_request_r1 = request_r1.valid & ours(request_r1.origin);
   assign snoop_r1 = request_r1.valid & ~own_request_r1 & (request_r1.opcode != 3'd0) & (request_r1.opcode <= 3'd5);
-  assign own_data_r1 = ((data_r1.kind == KIND_READ) | (data_r1.kind == KIND_WRITE)) & (data_r1.stop == stop_id);
-  assign read_use_r1 = (data_r1.kind == KIND_READ) & (data_r1.stop == stop_id) & (data_r1.gen == generation) & ~quiet & ~ring_reset & arrive_wanted;
+  assign own_data_r1 = ((data_r1.kind == KIND_READ) | (data_r1.kind == KIND_WRITE)) & ours(data_r1.stop);
+  assign read_use_r1 = (data_r1.kind == KIND_READ) & (data_r1.stop == stop_number) & (data_r1.gen == generation) & ~quiet & ~ring_reset & arrive_wanted;
+
+  assign request_ours_r1 = request_r1.req_mark & ours(request_r1.req_marker);
+  assign data_ours_r1 = request_r1.data_mark & ours(request_r1.data_marker);
 
-  assign request_ours_r1 = request_r1.req_mark & (request_r1.req_marker == stop_id);
-  assign data_ours_r1 = request_r1.data_mark & (request_r1.data_marker == stop_id);
+  // A mark of an earlier number is never the reservation that the stop holds now, so it is always cleared
+  assign request_stale_r1 = request_r1.req_marker != stop_number;
+  assign data_stale_r1 = request_r1.data_marker != stop_number;
 
   assign snoop_line = request_r1.line;
   assign arrive_entry = data_r1.entry;
@@ -168,6 +247,8 @@
     read_use_r2 <= read_use_r1;
     request_ours_r2 <= request_ours_r1;
     data_ours_r2 <= data_ours_r1;
+    request_stale_r2 <= request_stale_r1;
+    data_stale_r2 <= data_stale_r1;
   end
 
   assign passing_valid = request_r2.valid;
@@ -195,7 +276,7 @@
   assign request_take = request_valid & request_empty & (~request_r2.req_mark | request_ours_r2);
   assign request_starving = request_wait > {1'b0, limit};
   assign request_reserve = request_starving & ~request_held & ~request_r2.req_mark & ~request_empty;
-  assign request_release = request_ours_r2 & (~request_held | request_empty);
+  assign request_release = request_ours_r2 & (~request_held | request_empty | request_stale_r2);
 
   always_ff @(posedge clk_ring) begin
     if (ring_reset | ~request_valid | request_take) begin
@@ -213,7 +294,7 @@
     else if (request_reserve) begin
       request_held <= 1'b1;
     end
-    else if (request_ours_r2 & request_empty) begin
+    else if (request_ours_r2 & ~request_stale_r2 & request_empty) begin
       request_held <= 1'b0;
     end
   end
@@ -223,7 +304,7 @@
   assign send_take = send_valid & data_empty & (~request_r2.data_mark | data_ours_r2);
   assign data_starving = data_wait > {1'b0, limit};
   assign data_reserve = data_starving & ~data_held & ~request_r2.data_mark & ~data_empty;
-  assign data_release = data_ours_r2 & (~data_held | data_empty);
+  assign data_release = data_ours_r2 & (~data_held | data_empty | data_stale_r2);
 
   always_ff @(posedge clk_ring) begin
     if (ring_reset | ~send_valid | send_take) begin
@@ -241,7 +322,7 @@
     else if (data_reserve) begin
       data_held <= 1'b1;
     end
-    else if (data_ours_r2 & data_empty) begin
+    else if (data_ours_r2 & ~data_stale_r2 & data_empty) begin
       data_held <= 1'b0;
     end
   end
@@ -255,10 +336,10 @@
     request_next.req_mark = request_reserve | (request_r2.req_mark & ~request_release);
     request_next.data_mark = data_reserve | (request_r2.data_mark & ~data_release);
     if (request_reserve) begin
-      request_next.req_marker = stop_id;
+      request_next.req_marker = stop_number;
     end
     if (data_reserve) begin
-      request_next.data_marker = stop_id;
+      request_next.data_marker = stop_number;
     end
   end
 
@@ -277,6 +358,7 @@
     data_r3 <= data_next;
     inject_request_r3 <= request_take & ~ring_reset;
     notice_r3 <= request_notice;
+    notice_old_r3 <= request_notice_old;
     request_entry_r3 <= request_entry;
     inject_data_r3 <= send_take & ~ring_reset;
     send_entry_r3 <= send_entry;
@@ -289,7 +371,7 @@
     if (inject_request_r3) begin
       request_out.valid = 1'b1;
       request_out.opcode = notice_r3 ? OPCODE_NOTICE : (request_write ? OPCODE_IO_WRITE : OPCODE_IO_READ);
-      request_out.origin = stop_id;
+      request_out.origin = (notice_r3 & notice_old_r3) ? stop_old : stop_number;
       request_out.entry = notice_r3 ? 6'd0 : request_entry_r3;
       request_out.gen = generation;
       request_out.line = notice_r3 ? 46'd0 : request_line;
@@ -309,7 +391,7 @@
     data_out = data_r3;
     if (inject_data_r3) begin
       data_out.kind = KIND_WRITE;
-      data_out.stop = stop_id;
+      data_out.stop = stop_number;
       data_out.entry = send_entry_r3;
       data_out.gen = generation;
       data_out.half = send_half_r3;
--- a/rtl/txn_tracker.sv
+++ b/rtl/txn_tracker.sv
@@ -50,6 +50,8 @@
   output logic                       generation,
   output logic                       request_valid,
   output logic                       request_notice,
+  output logic                       request_notice_old,
+  input  logic                       number_changed,
   output logic [5:0]                 request_entry,
   input  logic                       request_take,
   output logic                       request_write,
@@ -196,6 +198,7 @@
   // Request builder
   logic               ring_reset_last;
   logic               notice_pending;
+  logic               notice_old_pending;
   logic               request_pending;
   logic [5:0]         request_last;
   logic [63:0]        request_vector;
@@ -478,6 +481,16 @@
     end
   end
 
+  // Send a second notice with the earlier number when the stop number changed in the reset
+  always_ff @(posedge clk_ring) begin
+    if (ring_reset) begin
+      notice_old_pending <= 1'b1;
+    end
+    else if (request_take & request_notice_old) begin
+      notice_old_pending <= 1'b0;
+    end
+  end
+
   // Pick the next request to build, leaving out the pending one
   always_comb begin
     request_vector = {{PAD{1'b0}}, request_ready};
@@ -507,8 +520,9 @@
     end
   end
 
-  assign request_notice = notice_pending;
-  assign request_valid = notice_pending | (request_pending & inject_enable & ~quiet);
+  assign request_notice = notice_pending | (notice_old_pending & number_changed);
+  assign request_notice_old = ~notice_pending & notice_old_pending & number_changed;
+  assign request_valid = request_notice | (request_pending & inject_enable & ~quiet);
 
   // Read the request payload in the cycle the slot is taken
   assign request_read = request_take & ~request_notice;
