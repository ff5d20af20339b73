// behavioural models of the two kit cells that the control wrappers instantiate, for this bench alone;
// sign-off builds its own from the Liberty

module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);

  logic state;
  bit   power_up = 1'b0;

  // a pin held low from time 0 has no edge, so power-up is an event too
  initial power_up = 1'b1;

  always @(posedge CLK or negedge RESETN or negedge SETN or posedge power_up) begin
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;
  end

  assign QN = ~state;

endmodule

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open;

  always_latch begin
    if (!CLK)
      open = ENA || SE;
  end

  assign GCLK = CLK && open;

endmodule
