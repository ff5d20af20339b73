module sre_em_search (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         busy,
  input  logic [255:0] counts,
  input  logic [319:0] sums,
  input  logic [39:0]  old_table,
  output logic         done,
  output logic [39:0]  new_table
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    GATHER,
    CHECK,
    DIVIDE,
    SCAN
  } state_t;

  state_t      state;
  logic [4:0]  step;
  logic [2:0]  bin;
  logic [15:0] count;
  logic [19:0] total;
  logic        negative;
  logic [18:0] divisor;
  logic [18:0] remainder;
  logic [30:0] quotient;

  logic        term_member;
  logic        term_subtract;
  logic [15:0] term_count;
  logic [19:0] term_sum;

  logic [2:0]  term;
  logic        member;
  logic        subtract;
  logic [15:0] count_term;
  logic [19:0] sum_term;
  logic [19:0] excess;
  logic        below;
  logic [19:0] larger;
  logic [19:0] smaller;
  logic [19:0] partial;
  logic [20:0] trial;
  logic        fits;
  logic [32:0] threshold;
  logic        reached;
  logic        decided;
  logic [3:0]  magnitude;
  logic [4:0]  entry;

  // bin totals from the subset totals: slot t counts the cells whose bin holds every bit
  // of t, so a bin adds the slots that contain it with the sign of the extra bits; a slot holds
  // two carry-save words, and each word is registered before it is added
  assign term = step[3:1];
  assign member = (term & bin) == bin;
  assign subtract = ^(term & ~bin);
  assign count_term = counts[32*term + 16*step[0] +: 16];
  assign sum_term = sums[40*term + 20*step[0] +: 20];

  // x = 16 N - S against y = S, where x < y when S > 8 N
  assign excess = {count, 4'b0} - total;
  assign below = total > {1'b0, count, 3'b0};
  assign larger = below ? total : excess;
  assign smaller = below ? excess : total;

  // restoring division of 4096 larger by smaller, one quotient bit a step; the dividend shifts
  // out of the quotient register as the quotient bits shift in
  assign partial = {remainder, quotient[30]};
  assign trial = {1'b0, partial} - {2'b0, divisor};
  assign fits = ~trial[20];

  // magnitude scan, from 15 down, on the quotient
  sre_em_threshold u_threshold (
    .index     (step[3:0]),
    .threshold (threshold)
  );

  assign reached = {2'b0, quotient} >= threshold;

  // new entry
  always_comb begin
    decided = 1'b0;
    magnitude = '0;
    if (state == CHECK) begin
      decided = count == '0 || total == '0 || total == {count, 4'b0};
      magnitude = 4'd15;
    end
    if (state == SCAN) begin
      decided = reached || step == 5'd1;
      magnitude = reached ? step[3:0] : 4'd0;
    end
  end

  always_comb begin
    if (state == CHECK && count == '0) begin
      entry = old_table[5*bin +: 5];
    end else if (state == CHECK ? below : negative) begin
      entry = -{1'b0, magnitude};
    end else begin
      entry = {1'b0, magnitude};
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= decided && bin == 3'd7;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!busy) begin
            state <= GATHER;
          end
        end
        GATHER: begin
          if (step == 5'd16) begin
            state <= CHECK;
          end
        end
        DIVIDE: begin
          if (step == '0) begin
            state <= SCAN;
          end
        end
        CHECK: begin
          if (!decided) begin
            state <= DIVIDE;
          end else if (bin == 3'd7) begin
            state <= IDLE;
          end else begin
            state <= GATHER;
          end
        end
        default: begin
          if (decided && bin == 3'd7) begin
            state <= IDLE;
          end else if (decided) begin
            state <= GATHER;
          end
        end
      endcase
    end
  end

  // a finish comes after the last beat, and no beat comes until the table is done
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!start || state == IDLE);
      assert (!busy || state == IDLE || state == DRAIN);
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    case (state)
      DRAIN: begin
        bin <= '0;
        step <= '0;
      end
      GATHER: begin
        step <= step + 5'd1;
        term_member <= member;
        term_subtract <= subtract;
        term_count <= count_term;
        term_sum <= sum_term;
        if (step == '0) begin
          count <= '0;
          total <= '0;
        end else if (term_member && term_subtract) begin
          count <= count - term_count;
          total <= total - term_sum;
        end else if (term_member) begin
          count <= count + term_count;
          total <= total + term_sum;
        end
      end
      CHECK: begin
        step <= 5'd30;
        negative <= below;
        quotient <= {larger[18:0], 12'd0};
        divisor <= smaller[18:0];
        remainder <= '0;
      end
      DIVIDE: begin
        step <= step == '0 ? 5'd15 : step - 5'd1;
        remainder <= fits ? trial[18:0] : partial[18:0];
        quotient <= {quotient[29:0], fits};
      end
      SCAN: begin
        step <= step - 5'd1;
      end
      default: begin
      end
    endcase
    // constant part-selects, because Yosys reads a variable one back wrongly
    if (decided) begin
      for (int index = 0; index < 8; index++) begin
        if (bin == 3'(index))
          new_table[5*index +: 5] <= entry;
      end
      bin <= bin + 3'd1;
      step <= '0;
    end
  end

endmodule
