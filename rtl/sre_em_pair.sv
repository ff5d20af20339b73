module sre_em_pair (
  input  logic [5:0]  cell_bins,
  input  logic [9:0]  cell_probability,
  input  logic [5:0]  both,
  output logic [47:0] sums,
  output logic [15:0] members
);

  logic [2:0] first_bin;
  logic [2:0] second_bin;
  logic [4:0] first_probability;
  logic [4:0] second_probability;

  assign first_bin = cell_bins[2:0];
  assign second_bin = cell_bins[5:3];
  assign first_probability = cell_probability[4:0];
  assign second_probability = cell_probability[9:5];

  // tree t takes the cells whose bin holds every bit of t, and the pair's sum when both
  for (genvar t = 0; t < 8; t++) begin : tree
    logic first_member;
    logic second_member;

    assign first_member = (first_bin & 3'(t)) == 3'(t);
    assign second_member = (second_bin & 3'(t)) == 3'(t);

    always_comb begin
      case ({second_member, first_member})
        2'b01:   sums[6*t +: 6] = {1'b0, first_probability};
        2'b10:   sums[6*t +: 6] = {1'b0, second_probability};
        2'b11:   sums[6*t +: 6] = both;
        default: sums[6*t +: 6] = '0;
      endcase
    end

    assign members[2*t +: 2] = {second_member, first_member};
  end

endmodule
