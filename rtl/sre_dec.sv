module sre_dec (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // sequencer
  input  logic         dec_start,
  input  logic         dec_fresh,
  input  logic [7:0]   dec_iter_limit,
  input  logic [1:0]   dec_offset,
  input  logic         dec_abort,
  output logic         dec_done,
  output logic         dec_converged,
  output logic         dec_iteration,
  output logic         dec_active,

  // front store
  input  logic         post_load_valid,
  input  logic [7:0]   post_load_addr,
  input  logic [383:0] post_load_even,
  input  logic [383:0] post_load_odd,
  input  logic         post_read_valid,
  input  logic [7:0]   post_read_addr,
  output logic [383:0] post_read_even,
  output logic [383:0] post_read_odd
);

  localparam int LANES = 64;

  logic         busy;
  logic         load_pending;
  logic         read_pending;
  logic         core_clk;
  logic         post_clk;
  logic [3:0]   staging_clk;
  logic         record_clk;
  logic         final_clk;
  logic [1:0]   capture_clk;
  logic [1:0]   write_clk;
  logic [3:0]   sign_clk;
  logic [1:0]   fifo_clk;
  logic         chk_clk;

  logic [1:0]   post_ce;
  logic [1:0]   post_we;
  logic [15:0]  post_addr;
  logic [1:0]   post_write;
  logic [1:0]   post_capture;
  logic         pin_ce_even;
  logic         pin_ce_odd;
  logic [7:0]   pin_addr_even;
  logic [7:0]   pin_addr_odd;

  logic [127:0] write_even [3];
  logic [127:0] write_odd [3];
  logic [127:0] read_even [3];
  logic [127:0] read_odd [3];
  logic [127:0] capture_even [3];
  logic [127:0] capture_odd [3];

  logic         forward_odd;
  logic [5:0]   forward_amount;
  logic [5:0]   reverse_amount;
  logic [127:0] forward_in [3];
  logic [127:0] forward_out [3];
  logic [127:0] reverse_in [3];
  logic [127:0] reverse_out [3];

  logic         fresh;
  logic [1:0]   offset;
  logic [3:0]   staging_load;
  logic         record_load;
  logic [4:0]   old_position;
  logic [2:0]   old_sign_select;
  logic         check_valid;
  logic         check_first;
  logic         check_last;
  logic [4:0]   check_position;
  logic         flags_clear;
  logic [4:0]   update_position;
  logic [2:0]   new_sign_select;
  logic         fifo_select;
  logic         update_valid;

  logic [5:0]   lane_posterior [LANES];
  logic [5:0]   lane_posterior_new [LANES];
  logic [13:0]  lane_record [LANES];
  logic [63:0]  lane_parity_failed;
  logic [63:0]  lane_changed;
  logic [63:0]  lane_sign_odd;
  logic [63:0]  lane_sign_even;
  logic [255:0] lane_magnitude;

  logic         chk_ce;
  logic         chk_we;
  logic [7:0]   chk_addr;
  logic         chk_word_load;
  logic [1:0]   chk_word;
  logic [13:0]  chk_write [2][8];
  logic [127:0] chk_word_out [2];
  logic [127:0] chk_read [2];

  logic [3:0]   sign_ce;
  logic [3:0]   sign_we;
  logic [31:0]  sign_addr;
  logic [3:0]   sign_capture;
  logic [127:0] sign_read [4];
  logic [127:0] sign_word [4];

  logic [1:0]   fifo_ce;
  logic [1:0]   fifo_we;
  logic [11:0]  fifo_addr;
  logic [1:0]   fifo_capture;
  logic [255:0] fifo_read [2];
  logic [255:0] fifo_entry [2];

  // clock gates: lanes, shifters and the message memories run only in a decode, the posterior banks also
  // for the front's sweeps
  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= 1'b0;
      read_pending <= 1'b0;
    end
    else begin
      load_pending <= post_load_valid;
      read_pending <= post_read_valid;
    end
  end

  sre_clock_gate u_gate_core (
    .clk         (clk),
    .enable      (busy || reset),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  sre_clock_gate u_gate_post (
    .clk         (clk),
    .enable      (busy || post_load_valid || load_pending || post_read_valid || read_pending || reset),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  // register groups that load together are gated by their load
  for (genvar word = 0; word < 4; word++) begin : staging_gates
    sre_clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_load[word] || reset),
      .test_enable (scan_en),
      .gated_clk   (staging_clk[word])
    );
  end

  sre_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (record_load || reset),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  sre_clock_gate u_gate_final (
    .clk         (clk),
    .enable      ((check_valid && check_last) || reset),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : bank_gates
    sre_clock_gate u_gate_capture (
      .clk         (clk),
      .enable      (post_capture[bank] || reset),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[bank])
    );

    sre_clock_gate u_gate_write (
      .clk         (clk),
      .enable      (post_load_valid || post_write[bank] || reset),
      .test_enable (scan_en),
      .gated_clk   (write_clk[bank])
    );
  end

  for (genvar macro = 0; macro < 4; macro++) begin : sign_gates
    sre_clock_gate u_gate (
      .clk         (clk),
      .enable      (sign_capture[macro] || reset),
      .test_enable (scan_en),
      .gated_clk   (sign_clk[macro])
    );
  end

  for (genvar macro = 0; macro < 2; macro++) begin : fifo_gates
    sre_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_capture[macro] || reset),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk[macro])
    );
  end

  sre_clock_gate u_gate_chk (
    .clk         (clk),
    .enable      (chk_word_load || reset),
    .test_enable (scan_en),
    .gated_clk   (chk_clk)
  );

  // schedule and control
  sre_dec_ctrl u_ctrl (
    .clk                (clk),
    .datapath_clk       (core_clk),
    .reset              (reset),
    .dec_start          (dec_start),
    .dec_fresh          (dec_fresh),
    .dec_iter_limit     (dec_iter_limit),
    .dec_offset         (dec_offset),
    .dec_abort          (dec_abort),
    .dec_done           (dec_done),
    .dec_converged      (dec_converged),
    .dec_iteration      (dec_iteration),
    .dec_active         (dec_active),
    .busy               (busy),
    .post_load_valid    (post_load_valid),
    .post_load_addr     (post_load_addr),
    .post_read_valid    (post_read_valid),
    .post_ce            (post_ce),
    .post_we            (post_we),
    .post_addr          (post_addr),
    .post_write         (post_write),
    .post_capture       (post_capture),
    .forward_odd        (forward_odd),
    .forward_amount     (forward_amount),
    .reverse_amount     (reverse_amount),
    .fresh              (fresh),
    .offset             (offset),
    .staging_load       (staging_load),
    .record_load        (record_load),
    .old_position       (old_position),
    .old_sign_select    (old_sign_select),
    .check_valid        (check_valid),
    .check_first        (check_first),
    .check_last         (check_last),
    .check_position     (check_position),
    .flags_clear        (flags_clear),
    .update_position    (update_position),
    .new_sign_select    (new_sign_select),
    .fifo_select        (fifo_select),
    .update_valid       (update_valid),
    .lane_parity_failed (lane_parity_failed),
    .lane_changed       (lane_changed),
    .chk_ce             (chk_ce),
    .chk_we             (chk_we),
    .chk_addr           (chk_addr),
    .chk_word_load      (chk_word_load),
    .chk_word           (chk_word),
    .sign_ce            (sign_ce),
    .sign_we            (sign_we),
    .sign_addr          (sign_addr),
    .sign_capture       (sign_capture),
    .fifo_ce            (fifo_ce),
    .fifo_we            (fifo_we),
    .fifo_addr          (fifo_addr),
    .fifo_capture       (fifo_capture)
  );

  // Posterior macro x holds bit-planes 2x (bits 63 to 0) and 2x + 1 (bits 127 to 64) of the word's lanes.
  // The front's unload read goes straight to the pins, because its data is due two cycles later.
  assign pin_ce_even = post_ce[0] || post_read_valid;
  assign pin_ce_odd = post_ce[1] || post_read_valid;
  assign pin_addr_even = post_read_valid ? post_read_addr : post_addr[7:0];
  assign pin_addr_odd = post_read_valid ? post_read_addr : post_addr[15:8];

  function automatic logic [127:0] planes(input logic [383:0] word, input int macro);
    for (int lane = 0; lane < LANES; lane++) begin
      planes[lane] = word[6*lane + 2*macro];
      planes[64+lane] = word[6*lane + 2*macro + 1];
    end
  endfunction

  always_ff @(posedge write_clk[0]) begin
    for (int macro = 0; macro < 3; macro++)
      write_even[macro] <= post_load_valid ? planes(post_load_even, macro) : reverse_out[macro];
  end

  always_ff @(posedge write_clk[1]) begin
    for (int macro = 0; macro < 3; macro++)
      write_odd[macro] <= post_load_valid ? planes(post_load_odd, macro) : reverse_out[macro];
  end

  sre_sram_256x128 u_post_e0 (
    .clk   (post_clk),
    .ce    (pin_ce_even),
    .we    (post_we[0]),
    .addr  (pin_addr_even),
    .wdata (write_even[0]),
    .rdata (read_even[0])
  );

  sre_sram_256x128 u_post_e1 (
    .clk   (post_clk),
    .ce    (pin_ce_even),
    .we    (post_we[0]),
    .addr  (pin_addr_even),
    .wdata (write_even[1]),
    .rdata (read_even[1])
  );

  sre_sram_256x128 u_post_e2 (
    .clk   (post_clk),
    .ce    (pin_ce_even),
    .we    (post_we[0]),
    .addr  (pin_addr_even),
    .wdata (write_even[2]),
    .rdata (read_even[2])
  );

  sre_sram_256x128 u_post_o0 (
    .clk   (post_clk),
    .ce    (pin_ce_odd),
    .we    (post_we[1]),
    .addr  (pin_addr_odd),
    .wdata (write_odd[0]),
    .rdata (read_odd[0])
  );

  sre_sram_256x128 u_post_o1 (
    .clk   (post_clk),
    .ce    (pin_ce_odd),
    .we    (post_we[1]),
    .addr  (pin_addr_odd),
    .wdata (write_odd[1]),
    .rdata (read_odd[1])
  );

  sre_sram_256x128 u_post_o2 (
    .clk   (post_clk),
    .ce    (pin_ce_odd),
    .we    (post_we[1]),
    .addr  (pin_addr_odd),
    .wdata (write_odd[2]),
    .rdata (read_odd[2])
  );

  // capture, for the forward shifters and the front's unload
  always_ff @(posedge capture_clk[0]) begin
    capture_even <= read_even;
  end

  always_ff @(posedge capture_clk[1]) begin
    capture_odd <= read_odd;
  end

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        post_read_even[6*lane + 2*macro] = capture_even[macro][lane];
        post_read_even[6*lane + 2*macro + 1] = capture_even[macro][64+lane];
        post_read_odd[6*lane + 2*macro] = capture_odd[macro][lane];
        post_read_odd[6*lane + 2*macro + 1] = capture_odd[macro][64+lane];
      end
    end
  end

  // shifter slices, one under each pair of posterior macros
  always_comb begin
    for (int macro = 0; macro < 3; macro++)
      forward_in[macro] = forward_odd ? capture_odd[macro] : capture_even[macro];
  end

  sre_dec_shift #(
    .REVERSE (1'b0)
  ) u_fwd0 (
    .clk      (core_clk),
    .word_in  (forward_in[0]),
    .amount   (forward_amount),
    .word_out (forward_out[0])
  );

  sre_dec_shift #(
    .REVERSE (1'b0)
  ) u_fwd1 (
    .clk      (core_clk),
    .word_in  (forward_in[1]),
    .amount   (forward_amount),
    .word_out (forward_out[1])
  );

  sre_dec_shift #(
    .REVERSE (1'b0)
  ) u_fwd2 (
    .clk      (core_clk),
    .word_in  (forward_in[2]),
    .amount   (forward_amount),
    .word_out (forward_out[2])
  );

  sre_dec_shift #(
    .REVERSE (1'b1)
  ) u_rev0 (
    .clk      (core_clk),
    .word_in  (reverse_in[0]),
    .amount   (reverse_amount),
    .word_out (reverse_out[0])
  );

  sre_dec_shift #(
    .REVERSE (1'b1)
  ) u_rev1 (
    .clk      (core_clk),
    .word_in  (reverse_in[1]),
    .amount   (reverse_amount),
    .word_out (reverse_out[1])
  );

  sre_dec_shift #(
    .REVERSE (1'b1)
  ) u_rev2 (
    .clk      (core_clk),
    .word_in  (reverse_in[2]),
    .amount   (reverse_amount),
    .word_out (reverse_out[2])
  );

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int macro = 0; macro < 3; macro++) begin
        lane_posterior[lane][2*macro] = forward_out[macro][lane];
        lane_posterior[lane][2*macro + 1] = forward_out[macro][64+lane];
        reverse_in[macro][lane] = lane_posterior_new[lane][2*macro];
        reverse_in[macro][64+lane] = lane_posterior_new[lane][2*macro + 1];
      end
    end
  end

  // Check records: macro m, address 4 g + w holds lanes 32 m + 8 w to 32 m + 8 w + 7, 16 bits each, with
  // the top two bits spare.
  always_ff @(posedge chk_clk) begin
    for (int macro = 0; macro < 2; macro++)
      for (int slot = 0; slot < 8; slot++)
        chk_write[macro][slot] <= lane_record[32*macro + 8*chk_word + slot];
  end

  always_comb begin
    for (int macro = 0; macro < 2; macro++)
      for (int slot = 0; slot < 8; slot++)
        chk_word_out[macro][16*slot +: 16] = {2'b00, chk_write[macro][slot]};
  end

  sre_sram_256x128 u_chk0 (
    .clk   (core_clk),
    .ce    (chk_ce),
    .we    (chk_we),
    .addr  (chk_addr),
    .wdata (chk_word_out[0]),
    .rdata (chk_read[0])
  );

  sre_sram_256x128 u_chk1 (
    .clk   (core_clk),
    .ce    (chk_ce),
    .we    (chk_we),
    .addr  (chk_addr),
    .wdata (chk_word_out[1]),
    .rdata (chk_read[1])
  );

  // edge signs, bits 63 to 0 for the pair's first column and 127 to 64 for its second
  sre_sram_256x128 u_sign0 (
    .clk   (core_clk),
    .ce    (sign_ce[0]),
    .we    (sign_we[0]),
    .addr  (sign_addr[7:0]),
    .wdata ({lane_sign_odd, lane_sign_even}),
    .rdata (sign_read[0])
  );

  sre_sram_256x128 u_sign1 (
    .clk   (core_clk),
    .ce    (sign_ce[1]),
    .we    (sign_we[1]),
    .addr  (sign_addr[15:8]),
    .wdata ({lane_sign_odd, lane_sign_even}),
    .rdata (sign_read[1])
  );

  sre_sram_256x128 u_sign2 (
    .clk   (core_clk),
    .ce    (sign_ce[2]),
    .we    (sign_we[2]),
    .addr  (sign_addr[23:16]),
    .wdata ({lane_sign_odd, lane_sign_even}),
    .rdata (sign_read[2])
  );

  sre_sram_256x128 u_sign3 (
    .clk   (core_clk),
    .ce    (sign_ce[3]),
    .we    (sign_we[3]),
    .addr  (sign_addr[31:24]),
    .wdata ({lane_sign_odd, lane_sign_even}),
    .rdata (sign_read[3])
  );

  for (genvar macro = 0; macro < 4; macro++) begin : sign_captures
    logic [127:0] word;

    always_ff @(posedge sign_clk[macro]) begin
      word <= sign_read[macro];
    end

    assign sign_word[macro] = word;
  end

  // variable-to-check FIFO, lane l's |Q| bits 3 to 0 at 4 l
  sre_sram_64x256 u_fifo0 (
    .clk   (core_clk),
    .ce    (fifo_ce[0]),
    .we    (fifo_we[0]),
    .addr  (fifo_addr[5:0]),
    .wdata (lane_magnitude),
    .rdata (fifo_read[0])
  );

  sre_sram_64x256 u_fifo1 (
    .clk   (core_clk),
    .ce    (fifo_ce[1]),
    .we    (fifo_we[1]),
    .addr  (fifo_addr[11:6]),
    .wdata (lane_magnitude),
    .rdata (fifo_read[1])
  );

  for (genvar macro = 0; macro < 2; macro++) begin : fifo_captures
    logic [255:0] entry;

    always_ff @(posedge fifo_clk[macro]) begin
      entry <= fifo_read[macro];
    end

    assign fifo_entry[macro] = entry;
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    sre_dec_lane u_lane (
      .clk             (core_clk),
      .staging_clk     (staging_clk[(lane >> 3) & 3]),
      .record_clk      (record_clk),
      .final_clk       (final_clk),
      .reset           (reset),
      .staging_record  (chk_read[lane >> 5][16*(lane & 7) +: 14]),
      .record_load     (record_load),
      .fresh           (fresh),
      .offset          (offset),
      .old_position    (old_position),
      .old_sign_select (old_sign_select),
      .sign_words      ({sign_word[3][64+lane], sign_word[3][lane], sign_word[2][64+lane], sign_word[2][lane],
                         sign_word[1][64+lane], sign_word[1][lane], sign_word[0][64+lane], sign_word[0][lane]}),
      .posterior       (lane_posterior[lane]),
      .check_valid     (check_valid),
      .check_first     (check_first),
      .check_last      (check_last),
      .check_position  (check_position),
      .flags_clear     (flags_clear),
      .update_position (update_position),
      .new_sign_select (new_sign_select),
      .fifo_words      ({fifo_entry[1][4*lane +: 4], fifo_entry[0][4*lane +: 4]}),
      .fifo_select     (fifo_select),
      .update_valid    (update_valid),
      .magnitude_low   (lane_magnitude[4*lane +: 4]),
      .sign_odd        (lane_sign_odd[lane]),
      .sign_even       (lane_sign_even[lane]),
      .record          (lane_record[lane]),
      .posterior_new   (lane_posterior_new[lane]),
      .parity_failed   (lane_parity_failed[lane]),
      .changed         (lane_changed[lane])
    );
  end

endmodule
