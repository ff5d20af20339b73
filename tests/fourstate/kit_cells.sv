// the RTL names the kit's LVT cells, whose simulation models exist only as RVT; these pass through to them

module DFFASRHQNx1_ASAP7_75t_L (
  output QN,
  input  D,
  input  RESETN,
  input  SETN,
  input  CLK
);

  DFFASRHQNx1_ASAP7_75t_R u_cell (.QN(QN), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));

endmodule

module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule
