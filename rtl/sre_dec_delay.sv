module sre_dec_delay #(
  parameter int WIDTH = 3,
  parameter int DEPTH = 33
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [DEPTH];

  // Every stage stores the complement of the one before, so that the kit's flip-flops, which have only an
  // inverted output, chain without an inverter between them.
  always_ff @(posedge clk) begin
    stage[0] <= ~data_in;
    for (int index = 1; index < DEPTH; index++)
      stage[index] <= ~stage[index-1];
  end

  assign data_out = (DEPTH % 2 == 1) ? ~stage[DEPTH-1] : stage[DEPTH-1];

endmodule
