diff -ru a/rtl/buller_ioc.sv b/rtl/buller_ioc.sv
--- a/rtl/buller_ioc.sv
+++ b/rtl/buller_ioc.sv
@@ -58,6 +58,7 @@
   logic [31:0]                writes;
   logic [31:0]                retries;
   logic [31:0]                snoops;
+  logic                       hub_stall;
 
   // Hub commands
   logic [5:0]                 free_entry;
@@ -156,6 +157,10 @@
 
   reg_port u_reg_port (
     .cfg_clk        (clk_cfg),
+    .clk_ring       (clk_ring),
+    .ring_reset     (ring_reset),
+    .io_edge        (phase[0]),
+    .hub_stall      (hub_stall),
     .cfg_reset      (cfg_reset),
     .cfg_reset_next (cfg_reset_next),
     .hold           (quiet),
@@ -234,6 +239,7 @@
     .io_req_be     (io_req_be),
     .io_req_ready  (io_req_ready),
     .free_entry    (free_entry),
+    .hub_stall     (hub_stall),
     .command_valid (command_valid),
     .command_entry (command_entry),
     .command_line  (command_line),
diff -ru a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -2,6 +2,10 @@
 
 module reg_port (
   input  logic        cfg_clk,
+  input  logic        clk_ring,
+  input  logic        ring_reset,
+  input  logic        io_edge,
+  input  logic        hub_stall,
   input  logic        cfg_reset,
   input  logic        cfg_reset_next,
   input  logic        hold,
@@ -23,7 +27,7 @@
   output logic [7:0]  retry_delay
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h00B1_0C01;
+  localparam logic [31:0] BLOCK_ID = 32'h00B1_0C02;
 
   localparam logic [13:0] ADDR_ID      = 14'h0000;
   localparam logic [13:0] ADDR_STOP    = 14'h0001;
@@ -33,10 +37,12 @@
   localparam logic [13:0] ADDR_WRITES  = 14'h0005;
   localparam logic [13:0] ADDR_RETRIES = 14'h0006;
   localparam logic [13:0] ADDR_SNOOPS  = 14'h0007;
+  localparam logic [13:0] ADDR_HUB_STALLS = 14'h0008;
 
   logic [13:0] word_address;
   logic        accept;
   logic [31:0] read_value;
+  logic [31:0] hub_stalls;
 
   assign word_address = cfg_addr[15:2];
 
@@ -55,10 +61,22 @@
       ADDR_WRITES:  read_value = writes;
       ADDR_RETRIES: read_value = retries;
       ADDR_SNOOPS:  read_value = snoops;
+      ADDR_HUB_STALLS: read_value = hub_stalls;
       default:      read_value = 32'd0;
     endcase
   end
 
+  // Count stalled hub cycles, once in each io_clk cycle
+  // The flag is an io_clk register, so it is taken in the ring_clk cycle that follows an io_clk edge.
+  always_ff @(posedge clk_ring) begin
+    if (ring_reset) begin
+      hub_stalls <= 32'd0;
+    end
+    else if (~io_edge & hub_stall) begin
+      hub_stalls <= hub_stalls + 32'd1;
+    end
+  end
+
   // Acknowledge in the cycle after the request is sampled
   always_ff @(posedge cfg_clk) begin
     cfg_ack <= accept;
diff -ru a/rtl/req_ingress.sv b/rtl/req_ingress.sv
--- a/rtl/req_ingress.sv
+++ b/rtl/req_ingress.sv
@@ -12,6 +12,7 @@
   input  logic [63:0]  io_req_be,
   input  logic         io_req_ready,
   input  logic [5:0]   free_entry,
+  output logic         hub_stall,
 
   // Registered command to the tracker
   output logic         command_valid,
@@ -45,6 +46,17 @@
     end
   end
 
+  // Flag a cycle in which the hub waits
+  // The reset clears the flag after every cycle that ends in reset, the one that ends as the reset falls included.
+  always_ff @(posedge clk_io) begin
+    if (io_reset) begin
+      hub_stall <= 1'b0;
+    end
+    else begin
+      hub_stall <= io_req_valid & ~io_req_ready;
+    end
+  end
+
   always_ff @(posedge clk_io) begin
     command_entry <= free_entry;
     command_line <= io_req_cmd[45:0];
