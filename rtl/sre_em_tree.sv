module sre_em_tree #(
  parameter int ROWS = 32,
  parameter int ROW_WIDTH = 6,
  parameter int WIDTH = 20,
  parameter int BREAK = 4
) (
  input  logic                      row_clk,
  input  logic                      total_clk,
  input  logic                      clear,
  input  logic [ROWS*ROW_WIDTH-1:0] rows,
  output logic [WIDTH-1:0]          total_sum,
  output logic [WIDTH-1:0]          total_carry
);

  // Columns are reduced bit by bit. The first BREAK stages use full adders only, and the bits left
  // are registered. In the next cycle those bits and the two accumulator words go through a Dadda
  // tree down to two bits a column, which become the accumulator. The total thus stays in
  // carry-save form, modulo 2^WIDTH, which holds it.
  localparam int MAX_HEIGHT = ROWS + 2;

  // stage plan: the height of a column at the input of a stage, or its full or half adders
  localparam int HEIGHT = 0;
  localparam int FULL = 1;
  localparam int HALF = 2;

  function automatic int target_after(int height);
    int target;
    target = 2;
    while (3 * target / 2 < height) begin
      target = 3 * target / 2;
    end
    return target;
  endfunction

  function automatic int plan(int at_stage, int column, int what);
    int height [WIDTH];
    int full [WIDTH];
    int half [WIDTH];
    int target;
    int highest;
    int left;
    for (int c = 0; c < WIDTH; c++) begin
      height[c] = c < ROW_WIDTH ? ROWS : 0;
    end
    for (int s = 0; s <= at_stage; s++) begin
      if (s == BREAK) begin
        for (int c = 0; c < WIDTH; c++) begin
          height[c] += 2;
        end
      end
      highest = 0;
      for (int c = 0; c < WIDTH; c++) begin
        highest = height[c] > highest ? height[c] : highest;
      end
      target = target_after(highest);
      for (int c = 0; c < WIDTH; c++) begin
        full[c] = 0;
        half[c] = 0;
        if (s < BREAK) begin
          full[c] = height[c] / 3;
        end else if (highest > 2) begin
          left = height[c] + (c > 0 ? full[c-1] + half[c-1] : 0);
          while (left > target) begin
            if (left - target >= 2) begin
              full[c]++;
              left -= 2;
            end else begin
              half[c]++;
              left -= 1;
            end
          end
        end
      end
      if (s < at_stage) begin
        for (int c = WIDTH - 1; c >= 0; c--) begin
          height[c] += (c > 0 ? full[c-1] + half[c-1] : 0) - 2 * full[c] - half[c];
        end
      end
    end
    return what == FULL ? full[column] : what == HALF ? half[column] : height[column];
  endfunction

  function automatic int depth();
    int stages;
    int highest;
    stages = BREAK;
    highest = 3;
    while (highest > 2) begin
      highest = 0;
      for (int c = 0; c < WIDTH; c++) begin
        highest = plan(stages, c, HEIGHT) > highest ? plan(stages, c, HEIGHT) : highest;
      end
      if (highest > 2) begin
        stages++;
      end
    end
    return stages;
  endfunction

  localparam int STAGES = depth();

  for (genvar s = 0; s <= STAGES; s++) begin : stage
    for (genvar c = 0; c < WIDTH; c++) begin : column
      localparam int BITS = plan(s, c, HEIGHT);
      localparam int FULLS = s < STAGES ? plan(s, c, FULL) : 0;
      localparam int HALVES = s < STAGES ? plan(s, c, HALF) : 0;
      localparam int REDUCED = FULLS + HALVES;

      logic [MAX_HEIGHT-1:0] bits;
      logic [MAX_HEIGHT-1:0] sums;
      logic [MAX_HEIGHT-1:0] carries;

      // column inputs: sums and passed bits of this column, carries of the one below
      if (s == 0) begin : first
        for (genvar k = 0; k < MAX_HEIGHT; k++) begin : entry
          if (k < BITS) begin : used
            assign bits[k] = rows[k*ROW_WIDTH+c];
          end else begin : unused
            assign bits[k] = 1'b0;
          end
        end
      end else begin : next
        localparam int SUMS = plan(s - 1, c, FULL) + plan(s - 1, c, HALF);
        localparam int FIRST_PASSED = 3 * plan(s - 1, c, FULL) + 2 * plan(s - 1, c, HALF);
        localparam int KEPT = plan(s - 1, c, HEIGHT) - FIRST_PASSED;
        localparam int ARRIVING = s == BREAK ? BITS - 2 : BITS;

        logic [MAX_HEIGHT-1:0] arriving;

        for (genvar k = 0; k < MAX_HEIGHT; k++) begin : entry
          if (k < SUMS) begin : sum
            assign arriving[k] = stage[s-1].column[c].sums[k];
          end else if (k < SUMS + KEPT) begin : pass
            assign arriving[k] = stage[s-1].column[c].bits[FIRST_PASSED+k-SUMS];
          end else if (k < ARRIVING) begin : carry
            assign arriving[k] = stage[s-1].column[c-1].carries[k-SUMS-KEPT];
          end else begin : unused
            assign arriving[k] = 1'b0;
          end
        end

        // the bits left after the first stages are registered, and the accumulator joins them
        if (s == BREAK && ARRIVING > 0) begin : registered
          logic [ARRIVING-1:0] kept;

          always_ff @(posedge row_clk) begin
            kept <= arriving[ARRIVING-1:0];
          end

          assign bits = MAX_HEIGHT'({total_carry[c], total_sum[c], kept});
        end else if (s == BREAK) begin : accumulator
          assign bits = MAX_HEIGHT'({total_carry[c], total_sum[c]});
        end else begin : direct
          assign bits = arriving;
        end
      end

      // adders
      for (genvar k = 0; k < MAX_HEIGHT; k++) begin : adder
        if (k < FULLS) begin : full
          logic a;
          logic b;
          logic carry_in;

          assign a = bits[3*k];
          assign b = bits[3*k+1];
          assign carry_in = bits[3*k+2];
          assign sums[k] = a ^ b ^ carry_in;
          assign carries[k] = (a & b) | (a & carry_in) | (b & carry_in);
        end else if (k < REDUCED) begin : half
          logic a;
          logic b;

          assign a = bits[3*FULLS+2*(k-FULLS)];
          assign b = bits[3*FULLS+2*(k-FULLS)+1];
          assign sums[k] = a ^ b;
          assign carries[k] = a & b;
        end else begin : none
          assign sums[k] = 1'b0;
          assign carries[k] = 1'b0;
        end
      end
    end
  end

  // accumulator; the gate opens only for a row set, a clear or reset, so it is the enable
  for (genvar c = 0; c < WIDTH; c++) begin : total
    localparam int BITS = plan(STAGES, c, HEIGHT);

    logic sum_bit;
    logic carry_bit;

    always_ff @(posedge total_clk) begin
      if (clear) begin
        sum_bit <= 1'b0;
      end else begin
        sum_bit <= stage[STAGES].column[c].bits[0];
      end
    end

    if (BITS > 1) begin : carried
      always_ff @(posedge total_clk) begin
        if (clear) begin
          carry_bit <= 1'b0;
        end else begin
          carry_bit <= stage[STAGES].column[c].bits[1];
        end
      end
    end else begin : single
      assign carry_bit = 1'b0;
    end

    assign total_sum[c] = sum_bit;
    assign total_carry[c] = carry_bit;
  end

endmodule
