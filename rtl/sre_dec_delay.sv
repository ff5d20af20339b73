module sre_dec_delay #(
  parameter int WIDTH = 3,
  parameter int DEPTH = 33
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    stage[0] <= data_in;
    for (int index = 1; index < DEPTH; index++)
      stage[index] <= stage[index-1];
  end

  assign data_out = stage[DEPTH-1];

endmodule
