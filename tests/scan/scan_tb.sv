// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  // Shift at 200 MHz
  localparam realtime PERIOD = 5.0ns;

  // Patterns, each a stream into every chain
  localparam int WALK_BITS = 48;
  localparam int ALTERNATE_BITS = 32;
  localparam int RANDOM_BITS = 64;
  localparam int PATTERN_BITS = 2 * WALK_BITS + ALTERNATE_BITS + RANDOM_BITS;
  localparam int CYCLES = LONGEST + PATTERN_BITS;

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

  logic stream [CHAINS][PATTERN_BITS];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   polarity [CHAINS];
  int   failed_chains;

  initial begin
    ring_clk = 1'b0;
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Build each chain's stream: a walking one and a walking zero at a place
  // that differs from chain to chain, alternating bits, and pseudo-random bits
  task automatic build_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      int          bit_index;
      bit_index = 0;
      for (int i = 0; i < WALK_BITS; i++) begin
        stream[chain][bit_index++] = (i == 8 + chain);
      end
      for (int i = 0; i < WALK_BITS; i++) begin
        stream[chain][bit_index++] = (i != 8 + chain);
      end
      for (int i = 0; i < ALTERNATE_BITS; i++) begin
        stream[chain][bit_index++] = i[0];
      end
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int i = 0; i < RANDOM_BITS; i++) begin
        stream[chain][bit_index++] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  // Compare one sampled output bit with the bit that entered the chain its
  // length earlier, inverted where the chain holds an odd number of inversions
  task automatic check_bit(int chain, int cycle, logic sampled);
    int   index;
    logic expected;
    index = cycle - CHAIN_LENGTH[chain];
    if (index < 0 || index >= PATTERN_BITS) begin
      return;
    end
    if (polarity[chain] < 0 && !$isunknown(sampled)) begin
      polarity[chain] = int'(sampled ^ stream[chain][index]);
    end
    expected = stream[chain][index] ^ (polarity[chain] == 1);
    compared[chain]++;
    if (sampled !== expected || polarity[chain] < 0) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3) begin
        $display("  chain %0d: after %0d shifts scan_out is %b, expected %b (bit %0d of the stream)",
                 chain, cycle, sampled, expected, index);
      end
    end
  endtask

  initial begin
    ring_in_req = '0;
    ring_in_data = '0;
    io_req_valid = 1'b0;
    io_req_cmd = '0;
    io_req_data = '0;
    io_req_be = '0;
    io_rsp_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    rst_ring_n = 1'b0;
    rst_io_n = 1'b0;
    rst_cfg_n = 1'b0;
    stop_id = 6'd1;
    scan_en = 1'b1;
    scan_in = '0;

    // Take the polarity from the trace of the netlist where it is complete
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      polarity[chain] = CHAIN_PARITY[chain];
    end
    build_streams();
    $display("Scan shift: %0d chains, %0d to %0d flip-flops, %0d pattern bits, %0d cycles",
             CHAINS, CHAIN_LENGTH.min()[0], LONGEST, PATTERN_BITS, CYCLES);

    // Shift: drive each chain's next bit after an edge and sample after the next
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < PATTERN_BITS) ? stream[chain][cycle] : 1'b0;
      end
      @(posedge ring_clk);
      #(PERIOD / 5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_bit(chain, cycle + 1, scan_out[chain]);
      end
      if ((cycle + 1) % 100 == 0 || cycle + 1 == CYCLES) begin
        $display("Scan shift: %0d of %0d cycles, %0d mismatches so far", cycle + 1, CYCLES, mismatches.sum());
      end
    end

    // Judge each chain
    failed_chains = 0;
    $display("chain  length  polarity  compared  mismatches  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      result = (mismatches[chain] == 0 && compared[chain] == PATTERN_BITS) ? "pass" : "FAIL";
      $display("%5d  %6d  %8s  %8d  %10d  %s", chain, CHAIN_LENGTH[chain],
               polarity[chain] == 1 ? "inverted" : polarity[chain] == 0 ? "direct" : "unknown",
               compared[chain], mismatches[chain], result);
      if (result != "pass") begin
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $error("Scan shift: %0d of %0d chains FAIL", failed_chains, CHAINS);
    end
    else begin
      $display("Scan shift: PASS, all %0d chains shift %0d pattern bits at their exact length", CHAINS, PATTERN_BITS);
    end
    $finish;
  end

endmodule
