module sre_dec_lane (
  input  logic        clk,
  input  logic        staging_clk,
  input  logic        record_clk,
  input  logic        final_clk,
  input  logic        reset,

  // record of the row group to come, from the check-message memory
  input  logic [13:0] staging_record,
  input  logic        record_load,

  // old message
  input  logic        fresh,
  input  logic [1:0]  offset,
  input  logic [4:0]  old_position,
  input  logic [2:0]  old_sign_select,
  input  logic [7:0]  sign_words,

  // posterior from the forward shifter
  input  logic [5:0]  posterior,

  // check-node update
  input  logic        check_valid,
  input  logic        check_first,
  input  logic        check_last,
  input  logic [4:0]  check_position,
  input  logic        flags_clear,

  // new message and posterior
  input  logic [4:0]  update_position,
  input  logic [2:0]  new_sign_select,
  input  logic [7:0]  fifo_words,
  input  logic        fifo_select,
  input  logic        update_valid,

  output logic [3:0]  magnitude_low,
  output logic        sign_odd,
  output logic        sign_even,
  output logic [13:0] record,
  output logic [5:0]  posterior_new,
  output logic        parity_failed,
  output logic        changed
);

  // record fields: sp, idx, min2, min1
  typedef struct packed {
    logic       sign_product;
    logic [4:0] index;
    logic [3:0] second;
    logic [3:0] first;
  } record_t;

  localparam record_t RECORD_START = '{sign_product: 1'b0, index: 5'd0, second: 4'd15, first: 4'd15};
  localparam logic [5:0] CHECK_LIMIT = 6'd12;

  record_t staging;
  record_t old_record;
  record_t running;
  record_t running_next;
  record_t final_record;

  logic       old_second;
  logic [3:0] old_minimum;
  logic [3:0] old_magnitude;
  logic       old_sign;
  logic [3:0] old_message_magnitude;
  logic       old_message_sign;

  logic signed [6:0] q_value;
  logic [5:0] q_magnitude;
  logic       q_sign;
  logic       hard_decision;

  logic [3:0] clipped;
  record_t    base;
  logic       parity;
  logic       parity_next;

  logic       new_second;
  logic       fifo_choice;
  logic [3:0] new_minimum;
  logic [3:0] new_magnitude;
  logic signed [4:0] message_term;
  logic       message_q_sign;

  logic [2:0] delayed;
  logic [5:0] late_magnitude;
  logic signed [7:0] late_sum;
  logic [5:0] clipped_sum;
  logic [5:0] saturated;
  logic       decision_new;

  // next record, each register on a clock gated by its load
  always_ff @(posedge staging_clk) begin
    staging <= staging_record;
  end

  always_ff @(posedge record_clk) begin
    old_record <= staging;
  end

  // The column's choice of min2 is made a cycle ahead, against the record that the column will use. A row
  // group's first column meets its record as that record is loaded.
  always_ff @(posedge clk) begin
    if (record_load)
      old_second <= staging.index == 5'd0;
    else
      old_second <= old_position == old_record.index;
  end

  // old message, zero in the first iteration of a fresh start
  always_comb begin
    old_minimum = old_second ? old_record.second : old_record.first;
    old_magnitude = (old_minimum > 4'(offset)) ? old_minimum - 4'(offset) : 4'd0;
    old_sign = sign_words[old_sign_select] ^ old_record.sign_product;
  end

  always_ff @(posedge clk) begin
    old_message_magnitude <= fresh ? 4'd0 : old_magnitude;
    old_message_sign <= fresh ? 1'b0 : old_sign;
  end

  // variable-to-check message
  always_comb begin
    if (old_message_sign)
      q_value = 7'(signed'(posterior)) + 7'(old_message_magnitude);
    else
      q_value = 7'(signed'(posterior)) - 7'(old_message_magnitude);
  end

  always_ff @(posedge clk) begin
    q_sign <= q_value[6];
    q_magnitude <= q_value[6] ? 6'(-q_value) : 6'(q_value);
    hard_decision <= posterior[5];
  end

  assign magnitude_low = q_magnitude[3:0];
  assign sign_odd = q_sign;

  // check-node update
  always_comb begin
    clipped = (q_magnitude > CHECK_LIMIT) ? CHECK_LIMIT[3:0] : q_magnitude[3:0];
    base = check_first ? RECORD_START : running;
    running_next = base;
    if (clipped < base.first) begin
      running_next.second = base.first;
      running_next.first = clipped;
      running_next.index = check_position;
    end
    else if (clipped < base.second) begin
      running_next.second = clipped;
    end
    running_next.sign_product = base.sign_product ^ q_sign;
    parity_next = (check_first ? 1'b0 : parity) ^ hard_decision;
  end

  // A row group's columns follow each other without a gap and its first column starts afresh, so the
  // running record needs no load enable. The pair's first sign is one cycle old when the second is written.
  always_ff @(posedge clk) begin
    running <= running_next;
    parity <= parity_next;
    sign_even <= q_sign;
  end

  always_ff @(posedge final_clk) begin
    final_record <= running_next;
  end

  assign record = final_record;

  // new message, its choice of min2 also made a cycle ahead
  always_ff @(posedge clk) begin
    if (check_valid && check_last)
      new_second <= running_next.index == 5'd0;
    else
      new_second <= update_position == final_record.index;
    fifo_choice <= fifo_select;
  end

  always_comb begin
    new_minimum = new_second ? final_record.second : final_record.first;
    new_magnitude = (new_minimum > 4'(offset)) ? new_minimum - 4'(offset) : 4'd0;
  end

  // R_new relative to the sign of Q, whose sign product with the other columns is sp
  always_ff @(posedge clk) begin
    message_term <= final_record.sign_product ? -5'(new_magnitude) : 5'(new_magnitude);
    message_q_sign <= sign_words[new_sign_select];
  end

  // |Q| bits 5 and 4 and hd(P) wait beside the lane while bits 3 to 0 go through the FIFO
  sre_dec_delay #(
    .WIDTH (3),
    .DEPTH (33)
  ) u_delay (
    .clk      (clk),
    .data_in  ({q_magnitude[5:4], hard_decision}),
    .data_out (delayed)
  );

  // New posterior from the unsaturated Q, as sgn(Q) (|Q| + (-1)^sp |R_new|). The sum is at least -15, so
  // only its upper end is clipped before the sign is applied.
  always_comb begin
    late_magnitude = {delayed[2:1], fifo_choice ? fifo_words[7:4] : fifo_words[3:0]};
    late_sum = signed'({2'b00, late_magnitude}) + 8'(message_term);
    clipped_sum = (late_sum > 8'sd31) ? 6'd31 : late_sum[5:0];
    saturated = message_q_sign ? -clipped_sum : clipped_sum;
    decision_new = late_sum != 8'sd0 && (message_q_sign ^ late_sum[7]);
  end

  always_ff @(posedge clk) begin
    posterior_new <= saturated;
  end

  // convergence flags of the iteration
  always_ff @(posedge clk) begin
    if (reset || flags_clear) begin
      parity_failed <= 1'b0;
      changed <= 1'b0;
    end
    else begin
      if (check_valid && check_last && parity_next)
        parity_failed <= 1'b1;
      if (update_valid && decision_new != delayed[0])
        changed <= 1'b1;
    end
  end

endmodule
