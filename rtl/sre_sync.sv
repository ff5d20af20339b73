module sre_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic first_n;
  logic first;
  logic second_n;

  // the cell stores the complement of D and presets it while RESETN is low, so both
  // stages hold 0 in reset and the inverters restore the true value
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (d),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  assign first = ~first_n;

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (second_n)
  );

  assign q = ~second_n;

endmodule
