module sre_em_tree #(
  parameter int          ROWS = 64,
  parameter int          ROW_WIDTH = 6,
  parameter int          WIDTH = 12,
  parameter logic [15:0] BREAKS = 16'h0110
) (
  input  logic                      clk,
  input  logic [ROWS*ROW_WIDTH-1:0] rows,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  // carry-save levels; a set bit of BREAKS registers the operands of that level, and
  // rows are kept modulo 2^WIDTH because the total fits
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int IN = rows_after(l);
    localparam int GROUPS = IN / 3;
    localparam int OUT = rows_after(l + 1);

    logic [WIDTH-1:0] operand [IN];
    logic [WIDTH-1:0] result [OUT];

    if (l == 0) begin : first
      for (genvar r = 0; r < IN; r++) begin : row
        assign operand[r] = WIDTH'(rows[r*ROW_WIDTH +: ROW_WIDTH]);
      end
    end else if (BREAKS[l]) begin : registered
      always_ff @(posedge clk) begin
        for (int r = 0; r < IN; r++) begin
          operand[r] <= level[l-1].result[r];
        end
      end
    end else begin : direct
      for (genvar r = 0; r < IN; r++) begin : row
        assign operand[r] = level[l-1].result[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = operand[3*g];
      assign b = operand[3*g+1];
      assign c = operand[3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign result[2*g] = a ^ b ^ c;
      assign result[2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : pass
      assign result[r-GROUPS] = operand[r];
    end
  end

  assign sum = level[LEVELS-1].result[0];
  assign carry = level[LEVELS-1].result[1];

endmodule
