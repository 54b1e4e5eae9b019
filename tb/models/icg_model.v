// Clock gate cell for Verilator

// The latch takes an edge list, because with an always_latch and a
// non-blocking assignment Verilator shows faults that are not in the design.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg q;

  always @(edge CLK or edge ENA or edge SE) if (!CLK) q <= ENA | SE;
  assign GCLK = CLK & q;
endmodule
