module sre_dec_shift #(
  parameter bit REVERSE = 1'b0
) (
  input  logic         clk,
  input  logic [127:0] word_in,
  input  logic [5:0]   amount,
  output logic [127:0] word_out
);

  logic [127:0] coarse;
  logic [2:0]   fine_amount;

  // lane l takes element l + amount (forward) or l - amount (reverse), modulo 64, in both bit-planes
  function automatic logic [63:0] rotate(input logic [63:0] plane, input logic [5:0] distance);
    logic [127:0] doubled;
    logic [127:0] shifted;
    doubled = {plane, plane};
    shifted = REVERSE ? doubled << distance : doubled >> distance;
    rotate = REVERSE ? shifted[127:64] : shifted[63:0];
  endfunction

  // multiples of eight lanes
  always_ff @(posedge clk) begin
    coarse[63:0] <= rotate(word_in[63:0], {amount[5:3], 3'b000});
    coarse[127:64] <= rotate(word_in[127:64], {amount[5:3], 3'b000});
    fine_amount <= amount[2:0];
  end

  // the rest
  always_ff @(posedge clk) begin
    word_out[63:0] <= rotate(coarse[63:0], {3'b000, fine_amount});
    word_out[127:64] <= rotate(coarse[127:64], {3'b000, fine_amount});
  end

endmodule
