diff -ru a/tb/buller_ioc_model.sv b/tb/buller_ioc_model.sv
--- a/tb/buller_ioc_model.sv
+++ b/tb/buller_ioc_model.sv
@@ -18,10 +18,19 @@
   localparam bit [15:0] ADDR_RETRIES = 16'h0018;
   localparam bit [15:0] ADDR_SNOOPS = 16'h001C;
   localparam bit [15:0] ADDR_HUB_STALLS = 16'h0020;
-  localparam bit [31:0] ID_VALUE = 32'h00B1_0C02;
+  localparam bit [31:0] ID_VALUE = 32'h00B1_0C03;
   localparam bit [31:0] CTRL_RESET = 32'h0008_1001;
   localparam bit [31:0] CTRL_MASK = 32'h00FF_FF01;
 
+  // Registers of a reset synchronizer
+  localparam int SYNC_STAGES = 2;
+
+  // Register reset as the probe sees it
+  // Only the sweep's make targets bind tb/buller_ioc_probe.sv, because the sign-off bench may not look inside the
+  // design. Without it both stay at their initial values.
+  bit cfg_reset_probe_bound = 1'b0;
+  logic cfg_reset_probe;
+
   // HUB_STALLS lags the hub port by this many ring_clk cycles
   localparam int HUB_STALLS_LAG = 2;
 
@@ -219,6 +228,7 @@
     // Registers that the model follows
     bit [31:0] ctrl = CTRL_RESET;
     longint ctrl_cycle = 0;
+    longint ctrl_reset_cycle = -1;
     bit inject_enable = 1;
     longint inject_enable_cycle = 0;
     int retry_delay = 8;
@@ -355,6 +365,37 @@
       retry_delay = int'(ctrl[23:16]);
     endfunction
 
+    // Register reset
+    // The synchronizer output is low for low_cycles cycles from cycle low_start, whose divider phase is low_phase.
+    // cfg_reset rises at the cfg_clk edge that ends the first phase 3 cycle from low_start, which for a run with no
+    // phase 3 cycle is the edge after the run. It falls at the first cfg_clk edge whose phase 3 cycle has the output
+    // high, one cfg_clk cycle after it rose at the earliest. Edges are given as the cycles that they begin.
+    function void register_reset(longint low_start, int low_phase, int low_cycles, output longint rise,
+                                 output longint fall);
+      longint high_start;
+      int high_phase;
+      rise = -1;
+      fall = -1;
+      if (low_cycles < 1) return;
+      rise = low_start + (3 - low_phase) + 1;
+      high_start = low_start + low_cycles;
+      high_phase = (low_phase + low_cycles) % 4;
+      fall = high_start + (3 - high_phase) + 1;
+      if (fall < rise + 4) fall = rise + 4;
+
+      // CTRL takes its reset value at the first cfg_clk edge that samples the reset
+      ctrl_reset_cycle = rise + 4;
+    endfunction
+
+    // A run with a phase 3 cycle is taken by release 1.4's logic too
+    function bit register_reset_sampled(int low_phase, int low_cycles);
+      return low_cycles > 3 - low_phase;
+    endfunction
+
+    function void step_register_reset(longint at_cycle);
+      if (at_cycle == ctrl_reset_cycle) set_ctrl(CTRL_RESET, at_cycle);
+    endfunction
+
     // A register write reaches the ring domain a few cycles after its acknowledge
     function int settled_retry_delay(longint at_cycle);
       if (at_cycle - ctrl_cycle < 24 && retry_delay_before < retry_delay) return retry_delay_before;
diff -ru a/tb/buller_ioc_probe.sv b/tb/buller_ioc_probe.sv
--- a/tb/buller_ioc_probe.sv
+++ b/tb/buller_ioc_probe.sv
@@ -0,0 +1,17 @@
+// Register reset probe
+
+module buller_ioc_probe (
+  input logic cfg_reset
+);
+
+  import buller_ioc_model_pkg::*;
+
+  initial cfg_reset_probe_bound = 1'b1;
+
+  always @(cfg_reset) cfg_reset_probe = cfg_reset;
+
+endmodule
+
+bind clock_reset buller_ioc_probe u_probe (
+  .cfg_reset (cfg_reset)
+);
diff -ru a/tb/buller_ioc_tb.sv b/tb/buller_ioc_tb.sv
--- a/tb/buller_ioc_tb.sv
+++ b/tb/buller_ioc_tb.sv
@@ -343,6 +343,7 @@
     if (judging) check_unknowns();
     step_hub();
     if (judging) apply_io_drop();
+    model.step_register_reset(cycle);
     step_cfg();
     step_ring();
     if (judging) check_port_levels();
@@ -2202,6 +2203,171 @@
     expect_status(0);
   endtask
 
+  // Register reset sweep
+  // Each case writes CTRL, then pulls rst_cfg_n low for exactly 1 to 4 ring_clk cycles from a cycle of known divider
+  // phase. The pin changes at a random point inside a cycle, and the synchronizer samples it at the end of the cycle,
+  // so a pulse of N cycles holds the synchronizer output low for exactly N cycles, two cycles after the pin falls.
+  int sweep_cases = 0;
+  int sweep_missed = 0;
+  int sweep_line = 0;
+
+  function automatic bit [31:0] sweep_ctrl(int index);
+    case (index % 4)
+      0: return 32'h0008_1000;
+      1: return 32'h0020_0A01;
+      2: return 32'h0003_0100;
+      default: return 32'h0010_4000;
+    endcase
+  endfunction
+
+  task automatic cfg_reset_sweep_case(int length, int fall_phase, string variant);
+    bit held;
+    bit [31:0] value;
+    int low_phase;
+    longint start;
+    longint fall;
+    longint low_start;
+    longint present;
+    longint rise;
+    longint release_edge;
+    longint ack_cycle;
+    longint probe_rise;
+    longint probe_fall;
+    int acks_in_reset;
+    bit pushed;
+    cfg_op_t op;
+    string phases;
+    string name;
+
+    name = $sformatf("pulse %0d phase %0d %s", length, fall_phase, variant);
+    held = (variant == "held");
+    cfg_write_register(ADDR_CTRL, sweep_ctrl(sweep_cases + sweep_cases / 4));
+
+    // Keep the hub busy through the case
+    if (variant == "traffic") begin
+      for (int i = 0; i < 20; i++) begin
+        bit [45:0] line;
+        line = region_line(6'h10, sweep_line++);
+        if ($urandom_range(2) == 0) void'(hub_write(line, $urandom_range(2)));
+        else void'(hub_read(line, $urandom_range(2)));
+      end
+    end
+
+    // Place the fall in the second divider period after a phase 3 cycle
+    do @(cycle_done); while (!phase_cfg_now);
+    start = cycle;
+    fall = start + 5 + fall_phase;
+    low_start = fall + SYNC_STAGES;
+    low_phase = (fall_phase + SYNC_STAGES) % 4;
+    model.register_reset(low_start, low_phase, length, rise, release_edge);
+    phases = "";
+    for (int i = 0; i < length; i++) phases = {phases, $sformatf(" %0d", (low_phase + i) % 4)};
+
+    // A held request is presented at the cfg_clk edge before the synchronizer goes low, and the other variants read
+    // CTRL from the edge at which the reset ends
+    op.write = held && (length + fall_phase) % 2 == 1;
+    op.addr = ADDR_CTRL;
+    op.wdata = op.write ? sweep_ctrl(sweep_cases + sweep_cases / 4 + 1) : '0;
+    op.id = cfg_next_id++;
+    present = held ? low_start - low_phase : release_edge;
+    pushed = 0;
+    ack_cycle = -1;
+    probe_rise = -1;
+    probe_fall = -1;
+    acks_in_reset = 0;
+
+    // Step through the case
+    while (!(pushed && cfg_result.exists(op.id) && cycle >= release_edge + 8)) begin
+      if (cycle - start > 400) begin
+        error($sformatf("register reset sweep, %s: request not completed after 400 cycles", name));
+        break;
+      end
+      @(cycle_done);
+
+      // Edges of cfg_reset, where the probe is bound
+      if (cfg_reset_probe_bound) begin
+        if (cfg_reset_probe === 1'b1 && probe_rise < 0) probe_rise = cycle;
+        if (cfg_reset_probe !== 1'b1 && probe_rise >= 0 && probe_fall < 0) probe_fall = cycle;
+      end
+
+      // Acknowledges at the port
+      if (cfg_ack_now && cycle >= rise && cycle < release_edge + 4) acks_in_reset++;
+      if (cfg_ack_now && pushed && ack_cycle < 0 && cycle > present) ack_cycle = cycle;
+
+      if (!pushed && cycle == present - 1) begin
+        cfg_queue.push_back(op);
+        pushed = 1;
+      end
+
+      // Drive the pin
+      if (cycle == fall) begin
+        if (phase_value != fall_phase) begin
+          error($sformatf("register reset sweep, %s: pin falls at phase %0d", name, phase_value));
+        end
+        mid_cycle();
+        rst_cfg_n = 0;
+        cfg_pin_low = 1;
+        cfg_assert_cycle = cycle;
+      end else if (cycle == fall + length) begin
+        mid_cycle();
+        rst_cfg_n = 1;
+        cfg_pin_low = 0;
+        cfg_release_cycle = cycle;
+      end
+    end
+
+    // Read CTRL after a held write, since the write lands after the reset
+    value = cfg_result.exists(op.id) ? cfg_result[op.id] : '0;
+    cfg_result.delete(op.id);
+    if (op.write) cfg_read(ADDR_CTRL, value);
+
+    // Judge the case
+    sweep_cases++;
+    if (value != model.ctrl) begin
+      sweep_missed++;
+      $display("SWEEP %s: MISSED (CTRL %08h), synchronizer low in phases%s", name, value, phases);
+      error($sformatf("register reset sweep, %s: CTRL reads %08h, expected %08h", name, value, model.ctrl));
+    end else begin
+      $display("SWEEP %s: caught, synchronizer low in phases%s, %s", name, phases,
+               model.register_reset_sampled(low_phase, length) ? "sampled by a cfg_clk edge" :
+                                                                 "held for the next cfg_clk edge");
+    end
+    if (acks_in_reset > 0) begin
+      error($sformatf("register reset sweep, %s: cfg_ack high in %0d cycles from cycle %0d to %0d, in the reset",
+                      name, acks_in_reset, rise, release_edge + 3));
+    end
+    if (ack_cycle != release_edge + 4) begin
+      error($sformatf("register reset sweep, %s: %s acknowledged at cycle %0d, expected %0d", name,
+                      held ? "held request" : "first request", ack_cycle, release_edge + 4));
+    end
+    if (cfg_reset_probe_bound && (probe_rise != rise || probe_fall != release_edge)) begin
+      error($sformatf("register reset sweep, %s: cfg_reset high from cycle %0d to %0d, expected %0d to %0d", name,
+                      probe_rise, probe_fall, rise, release_edge));
+    end
+  endtask
+
+  task automatic test_cfg_reset_sweep();
+    string variants [3] = '{"idle", "traffic", "held"};
+    if ($test$plusargs("cfg_reset_probe") && !cfg_reset_probe_bound) begin
+      error("+cfg_reset_probe given, but no probe is bound");
+    end
+    model.note(cfg_reset_probe_bound ? "register reset sweep, cfg_reset edges checked through the probe" :
+                                       "register reset sweep, cfg_reset edges seen at the ports only");
+    foreach (variants[v]) begin
+      for (int length = 1; length <= 4; length++) begin
+        for (int fall_phase = 0; fall_phase < 4; fall_phase++) cfg_reset_sweep_case(length, fall_phase, variants[v]);
+      end
+
+      // Let the traffic drain with injection enabled
+      if (variants[v] == "traffic") begin
+        cfg_write_register(ADDR_CTRL, CTRL_RESET);
+        wait_hub_idle(4000, "register reset sweep");
+      end
+    end
+    expect_register(ADDR_CTRL, model.ctrl, "CTRL after the sweep");
+    $display("SWEEP %0d cases, %0d missed", sweep_cases, sweep_missed);
+  endtask
+
   // Lines with no home
   task automatic test_no_home();
     model.note("reads and writes with no home");
@@ -2579,14 +2745,16 @@
       "ring_reset": test_ring_reset();
       "io_reset": test_io_reset();
       "cfg_reset": test_cfg_reset();
+      "cfg_reset_sweep": test_cfg_reset_sweep();
       "no_home": test_no_home();
       "workload": test_workload();
       "random": test_random();
       default: error($sformatf("unknown test %s", test_name));
     endcase
 
-    // The sign-off command takes twelve runs at most, so the stall scenarios follow the run that names them
+    // The sign-off command takes twelve runs at most, so the stall scenarios and the sweep follow the run that names them
     if (hub_stalls_run) test_hub_stalls();
+    if ($test$plusargs("cfg_reset_sweep")) test_cfg_reset_sweep();
   endtask
 
   // Run
