// Unknown values on control outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam realtime PERIOD = 0.94ns;

  // Cycles count ring_clk rising edges from power-up, with all three resets
  // low from time zero. The cold reset clears valid, kind and both marks at R4
  // on the fourth edge (two synchronizer stages, the cold register, R4). The
  // cold reset holds the dividers running, so the I/O and register outputs are
  // reset with their clocks running; they are judged from the 23rd edge, and the
  // phase outputs, which keep toggling through the cold reset, only for X.
  localparam int PASS_KNOWN = 4;
  localparam int DOMAIN_KNOWN = 23;
  localparam int COLD_CYCLES = 32;
  localparam int READY_TIMEOUT = 1200;
  localparam int TRAFFIC_TIMEOUT = 400;

  // Rest of the ring: a delay line that stands for the other stops, which
  // also empty every slot during the common cold reset
  localparam int RING_DELAY = 4;

  logic         ring_clk;
  logic [95:0]  ring_in_req;
  logic [303:0] ring_in_data;
  logic [95:0]  ring_out_req;
  logic [303:0] ring_out_data;
  logic         io_req_valid;
  logic [95:0]  io_req_cmd;
  logic [511:0] io_req_data;
  logic [63:0]  io_req_be;
  logic         io_req_ready;
  logic         io_rsp_valid;
  logic [511:0] io_rsp_data;
  logic [15:0]  io_rsp_tag;
  logic [3:0]   io_rsp_status;
  logic         io_rsp_ready;
  logic         cfg_req;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         phase_io;
  logic         phase_cfg;
  logic         rst_ring_n;
  logic         rst_io_n;
  logic         rst_cfg_n;
  logic [5:0]   stop_id;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  buller_ioc dut (.*);

  int   cycle;
  int   completions;
  int   violations;
  logic cold_reset;

  logic [95:0]  ring_req_line [RING_DELAY];
  logic [303:0] ring_data_line [RING_DELAY];

  // Watched outputs
  localparam int WATCHED = 10;
  string names [WATCHED] = '{"ring_out_req[95]", "ring_out_req[13]", "ring_out_req[6]", "ring_out_data[303:302]",
                             "phase_io", "phase_cfg", "io_req_ready", "io_rsp_valid", "cfg_ack", "io_rsp_status"};
  int    known_from [WATCHED] = '{PASS_KNOWN, PASS_KNOWN, PASS_KNOWN, PASS_KNOWN, DOMAIN_KNOWN, DOMAIN_KNOWN,
                                  DOMAIN_KNOWN, DOMAIN_KNOWN, DOMAIN_KNOWN, -1};
  int    last_unknown [WATCHED];
  int    unknown_late [WATCHED];
  int    reset_late [WATCHED];

  initial begin
    ring_clk = 1'b0;
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
  end

  // Pass the slots round the rest of the ring
  always @(posedge ring_clk) begin
    ring_req_line[0] <= ring_out_req;
    ring_data_line[0] <= ring_out_data;
    if (cold_reset && cycle >= PASS_KNOWN - 1) begin
      ring_req_line[0][95] <= 1'b0;
      ring_req_line[0][13] <= 1'b0;
      ring_req_line[0][6] <= 1'b0;
      ring_data_line[0][303:302] <= 2'd0;
    end
    for (int stage = 1; stage < RING_DELAY; stage++) begin
      ring_req_line[stage] <= ring_req_line[stage - 1];
      ring_data_line[stage] <= ring_data_line[stage - 1];
    end
  end

  assign ring_in_req = ring_req_line[RING_DELAY - 1];
  assign ring_in_data = ring_data_line[RING_DELAY - 1];

  // Sample the watched outputs in the middle of each cycle
  function automatic logic [1:0] watched_value(int index);
    case (index)
      0: return {1'b0, ring_out_req[95]};
      1: return {1'b0, ring_out_req[13]};
      2: return {1'b0, ring_out_req[6]};
      3: return ring_out_data[303:302];
      4: return {1'b0, phase_io};
      5: return {1'b0, phase_cfg};
      6: return {1'b0, io_req_ready};
      7: return {1'b0, io_rsp_valid};
      8: return {1'b0, cfg_ack};
      default: return {1'b0, $isunknown(io_rsp_status)};
    endcase
  endfunction

  always @(negedge ring_clk) begin
    // io_rsp_status has no reset, as it is qualified by io_rsp_valid, so it is
    // watched from the first completion offered after the reset
    if (known_from[9] < 0 && !cold_reset && io_rsp_valid === 1'b1) begin
      known_from[9] = cycle;
      $display("xprop: cycle %0d, first completion offered, io_rsp_status watched from here", cycle);
    end
    for (int index = 0; index < WATCHED; index++) begin
      logic [1:0] value;
      value = watched_value(index);
      if (index < 9 && index != 4 && index != 5 && cold_reset && cycle >= known_from[index] && !$isunknown(value) && value != 2'b00) begin
        reset_late[index]++;
        violations++;
        if (reset_late[index] <= 3) begin
          $display("xprop: cycle %0d, %s is %b in the cold reset, low from cycle %0d on", cycle, names[index],
                   value, known_from[index]);
        end
      end
      if ($isunknown(value) || (index == 9 && value[0])) begin
        last_unknown[index] = cycle;
        if (known_from[index] >= 0 && cycle >= known_from[index]) begin
          unknown_late[index]++;
          violations++;
          if (unknown_late[index] <= 3) begin
            $display("xprop: cycle %0d, %s is unknown, known from cycle %0d on", cycle, names[index],
                     known_from[index]);
          end
        end
      end
    end
    if (!cold_reset && phase_io === 1'b1 && io_rsp_valid === 1'b1 && io_rsp_ready === 1'b1) begin
      completions++;
      $display("xprop: cycle %0d, completion taken, tag %h, status %b", cycle, io_rsp_tag, io_rsp_status);
    end
    if (cycle % 100 == 0) begin
      $display("xprop: cycle %0d, %0d unknown samples so far", cycle, violations);
    end
  end

  // Issue a command and hold it until the io_clk edge that accepts it
  task automatic hub_command(logic write, logic [15:0] tag, logic [45:0] line);
    io_req_cmd = '0;
    io_req_cmd[45:0] = line;
    io_req_cmd[46] = write;
    io_req_cmd[62:47] = tag;
    io_req_data = {16{32'hC0DE_0000 | 32'(tag)}};
    io_req_be = '1;
    io_req_valid = 1'b1;
    for (int wait_cycles = 0; !(phase_io === 1'b1 && io_req_ready === 1'b1); wait_cycles++) begin
      if (wait_cycles > TRAFFIC_TIMEOUT) begin
        $error("xprop: command %h not accepted in %0d cycles", tag, TRAFFIC_TIMEOUT);
        io_req_valid = 1'b0;
        return;
      end
      @(negedge ring_clk);
    end
    $display("xprop: cycle %0d, command %s tag %h accepted", cycle, write ? "write" : "read", tag);
    @(negedge ring_clk);
    io_req_valid = 1'b0;
  endtask

  // Pull one reset low for a number of ring_clk cycles from the middle of a
  // phase 2 cycle, so that a two-cycle register reset pulse ends between two
  // cfg_clk edges and only a held request takes it
  task automatic pulse_reset(string name, int cycles);
    while (phase_cfg !== 1'b1) @(negedge ring_clk);
    repeat (3) @(negedge ring_clk);
    $display("xprop: cycle %0d, %s low for %0d cycles", cycle, name, cycles);
    case (name)
      "rst_ring_n": rst_ring_n = 1'b0;
      "rst_io_n": rst_io_n = 1'b0;
      default: rst_cfg_n = 1'b0;
    endcase
    repeat (cycles) @(negedge ring_clk);
    rst_ring_n = 1'b1;
    rst_io_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  // Make a register request and hold it until the cfg_clk edge that acknowledges it
  task automatic register_access(logic write, logic [15:0] address, logic [31:0] write_data,
                                 output logic [31:0] read_data);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write_data;
    read_data = 'x;
    for (int wait_cycles = 0; !(phase_cfg === 1'b1 && cfg_ack === 1'b1); wait_cycles++) begin
      if (wait_cycles > TRAFFIC_TIMEOUT) begin
        $error("xprop: register request %h not acknowledged in %0d cycles", address, TRAFFIC_TIMEOUT);
        cfg_req = 1'b0;
        return;
      end
      @(negedge ring_clk);
    end
    read_data = cfg_rdata;
    $display("xprop: cycle %0d, register %s %h acknowledged, read data %h", cycle, write ? "write" : "read",
             address, read_data);
    @(negedge ring_clk);
    cfg_req = 1'b0;
  endtask

  initial begin
    logic [31:0] read_data;
    logic [31:0] expected_id;
    int          failed;

    // Take the ID of the design's release, release 1.1's unless told
    expected_id = 32'h00B1_0C01;
    void'($value$plusargs("id=%h", expected_id));

    // Power up in a cold reset with idle inputs
    cycle = 0;
    completions = 0;
    violations = 0;
    for (int index = 0; index < WATCHED; index++) begin
      last_unknown[index] = -1;
      unknown_late[index] = 0;
      reset_late[index] = 0;
    end
    cold_reset = 1'b1;
    rst_ring_n = 1'b0;
    rst_io_n = 1'b0;
    rst_cfg_n = 1'b0;
    io_req_valid = 1'b0;
    io_req_cmd = '0;
    io_req_data = '0;
    io_req_be = '0;
    io_rsp_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    stop_id = 6'd5;
    scan_en = 1'b0;
    scan_in = '0;
    $display("xprop: cold reset from power-up for %0d cycles", COLD_CYCLES);

    // Release the three resets together
    wait (cycle == COLD_CYCLES);
    @(negedge ring_clk);
    rst_ring_n = 1'b1;
    rst_io_n = 1'b1;
    rst_cfg_n = 1'b1;
    cold_reset = 1'b0;
    $display("xprop: cycle %0d, resets released", cycle);

    // Wait out the quiet period
    for (int wait_cycles = 0; io_req_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles > READY_TIMEOUT) begin
        $error("xprop: io_req_ready not high %0d cycles after the release", READY_TIMEOUT);
        break;
      end
      @(negedge ring_clk);
    end
    if (io_req_ready === 1'b1) begin
      $display("xprop: cycle %0d, io_req_ready high", cycle);
    end

    // Access the registers
    register_access(1'b1, 16'h0008, 32'h0008_1001, read_data);
    register_access(1'b0, 16'h0000, 32'h0, read_data);
    if (read_data !== expected_id) begin
      $error("xprop: ID reads %h, expected %h", read_data, expected_id);
    end
    register_access(1'b0, 16'h000C, 32'h0, read_data);

    // Issue a write and a read; on this ring no home answers, so both complete
    // with the error status
    hub_command(1'b1, 16'h00A1, 46'h123);
    hub_command(1'b0, 16'h00B2, 46'h456);
    for (int wait_cycles = 0; completions < 2 && wait_cycles < TRAFFIC_TIMEOUT; wait_cycles++) begin
      @(negedge ring_clk);
    end
    if (completions < 2) begin
      $error("xprop: %0d of 2 commands completed", completions);
    end
    repeat (50) @(negedge ring_clk);

    // Reset each domain alone, the register domain with a pulse of the
    // shortest length allowed, and access the registers after each
    pulse_reset("rst_io_n", 8);
    register_access(1'b0, 16'h000C, 32'h0, read_data);
    pulse_reset("rst_cfg_n", 2);
    register_access(1'b0, 16'h0008, 32'h0, read_data);
    if (read_data !== 32'h0008_1001) begin
      $error("xprop: CTRL reads %h after the register reset, expected 00081001", read_data);
    end
    pulse_reset("rst_ring_n", 8);
    repeat (2) @(negedge ring_clk);
    for (int wait_cycles = 0; io_req_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles > READY_TIMEOUT) begin
        $error("xprop: io_req_ready not high %0d cycles after the ring reset", READY_TIMEOUT);
        break;
      end
      @(negedge ring_clk);
    end
    register_access(1'b0, 16'h0000, 32'h0, read_data);
    if (read_data !== expected_id) begin
      $error("xprop: ID reads %h after the ring reset, expected %h", read_data, expected_id);
    end
    repeat (50) @(negedge ring_clk);

    // Judge every watched output
    failed = 0;
    $display("known from  last unknown  unknown after  high in reset  result  output");
    for (int index = 0; index < WATCHED; index++) begin
      string result;
      result = (unknown_late[index] == 0 && reset_late[index] == 0 && known_from[index] >= 0) ? "pass" : "FAIL";
      if (result != "pass") begin
        failed++;
      end
      $display("%10d  %12d  %13d  %13d  %6s  %s", known_from[index], last_unknown[index], unknown_late[index],
               reset_late[index], result, names[index]);
    end
    if (failed > 0) begin
      $error("xprop: %0d of %0d control outputs FAIL", failed, WATCHED);
    end
    else begin
      $display("xprop: PASS, no control output unknown after reset, %0d cycles, %0d completions", cycle,
               completions);
    end
    $finish;
  end

endmodule
