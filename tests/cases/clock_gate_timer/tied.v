// Clock gate with its enable tied high

module gated (
  input  clk,
  input  test_enable,
  input  d,
  output q
);

  wire one;
  wire gated_clk;
  wire first;

  TIEHIx1_ASAP7_75t_R u_tie (.H(one));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(one), .SE(test_enable), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(gated_clk), .D(d), .QN(first));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(gated_clk), .D(first), .QN(q));

endmodule
