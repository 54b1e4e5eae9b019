diff -ru a/tb/buller_ioc_model.sv b/tb/buller_ioc_model.sv
--- a/tb/buller_ioc_model.sv
+++ b/tb/buller_ioc_model.sv
@@ -17,7 +17,7 @@
   localparam bit [15:0] ADDR_WRITES = 16'h0014;
   localparam bit [15:0] ADDR_RETRIES = 16'h0018;
   localparam bit [15:0] ADDR_SNOOPS = 16'h001C;
-  localparam bit [31:0] ID_VALUE = 32'h00B1_0C01;
+  localparam bit [31:0] ID_VALUE = 32'h00B1_0C02;
   localparam bit [31:0] CTRL_RESET = 32'h0008_1001;
   localparam bit [31:0] CTRL_MASK = 32'h00FF_FF01;
 
