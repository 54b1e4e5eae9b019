diff -ru a/rtl/buller_ioc.sv b/rtl/buller_ioc.sv
--- a/rtl/buller_ioc.sv
+++ b/rtl/buller_ioc.sv
@@ -44,6 +44,8 @@
   logic                       io_reset_next;
   logic                       cfg_reset;
   logic                       cfg_reset_next;
+  logic                       cfg_request;
+  logic                       cfg_hold;
   logic                       cold;
   logic [1:0]                 phase;
   logic                       quiet;
@@ -147,6 +149,7 @@
     .io_reset_next  (io_reset_next),
     .cfg_reset      (cfg_reset),
     .cfg_reset_next (cfg_reset_next),
+    .cfg_request    (cfg_request),
     .cold           (cold),
     .phase          (phase),
     .phase_io       (phase_io),
@@ -155,6 +158,9 @@
     .quiet_next     (quiet_next)
   );
 
+  // Hold the register port while a register reset request waits for its cfg_clk edge
+  assign cfg_hold = quiet | cfg_request;
+
   reg_port u_reg_port (
     .cfg_clk        (clk_cfg),
     .clk_ring       (clk_ring),
@@ -163,7 +169,7 @@
     .hub_stall      (hub_stall),
     .cfg_reset      (cfg_reset),
     .cfg_reset_next (cfg_reset_next),
-    .hold           (quiet),
+    .hold           (cfg_hold),
     .cfg_req        (cfg_req),
     .cfg_write      (cfg_write),
     .cfg_addr       (cfg_addr),
diff -ru a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -23,6 +23,7 @@
   output logic       io_reset_next,
   output logic       cfg_reset,
   output logic       cfg_reset_next,
+  output logic       cfg_request,
   output logic       cold,
   output logic [1:0] phase,
   output logic       phase_io,
@@ -54,6 +55,7 @@
   logic            io_released;
   logic            cfg_released;
   logic            cold_next;
+  logic            cfg_pending;
 
   // Gate the three clocks
   clock_gate u_gate_ring (
@@ -201,8 +203,18 @@
     io_reset <= io_reset_next;
   end
 
+  // Hold a register reset request until a cfg_clk edge takes it
+  // A synchronizer-low run that ends between two cfg_clk edges would otherwise be lost. The register is
+  // cleared by the first ring_clk edge that sees cfg_reset high, since the request has then been taken. It has
+  // no reset: a cold reset sets it through the synchronizer.
+  always_ff @(posedge clk_ring) begin
+    cfg_pending <= ~cfg_released | (cfg_pending & ~cfg_reset);
+  end
+
+  assign cfg_request = cfg_pending & ~cfg_reset;
+
   always_ff @(posedge clk_cfg) begin
-    cfg_reset <= cfg_reset_next;
+    cfg_reset <= cfg_reset_next | cfg_request;
   end
 
 endmodule
diff -ru a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -27,7 +27,7 @@
   output logic [7:0]  retry_delay
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h00B1_0C02;
+  localparam logic [31:0] BLOCK_ID = 32'h00B1_0C03;
 
   localparam logic [13:0] ADDR_ID      = 14'h0000;
   localparam logic [13:0] ADDR_STOP    = 14'h0001;
