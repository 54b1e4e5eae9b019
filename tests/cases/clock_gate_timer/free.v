// Clock gate with its enable on a port

module gated (
  input  clk,
  input  enable,
  input  test_enable,
  input  d,
  output q
);

  wire gated_clk;
  wire first;

  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(gated_clk), .D(d), .QN(first));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(gated_clk), .D(first), .QN(q));

endmodule
