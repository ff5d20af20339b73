module sre_em (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         em_clear,
  input  logic         em_valid,
  input  logic [383:0] em_bins,
  input  logic [767:0] em_post,
  input  logic         em_finish,
  input  logic         em_member,
  input  logic [39:0]  em_old_table,
  output logic         em_done,
  output logic [39:0]  em_table
);

  logic         tree_clk;
  logic         total_clk;
  logic [2:0]   beat_valid;
  logic         busy;
  logic [639:0] probability;
  logic [383:0] both;
  logic [383:0] cell_bins;
  logic [639:0] cell_probability;
  logic [383:0] pair_both;
  logic [3071:0] pair_sums;
  logic [1023:0] pair_counts;
  logic [11:0]  beat_sum [8];
  logic [11:0]  beat_sum_carry [8];
  logic [7:0]   beat_count [1:7];
  logic [7:0]   beat_count_carry [1:7];
  logic [8:0]   beats;
  logic [19:0]  sums [8];
  logic [15:0]  counts [1:7];
  logic [127:0] count_slots;
  logic [159:0] sum_slots;

  // clock gates, open in reset so that the synchronous resets get through
  sre_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (reset | em_valid | beat_valid[0] | beat_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  sre_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (reset | em_clear | beat_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  // beat valid, one bit a stage
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {beat_valid[1:0], em_valid};
    end
  end

  assign busy = em_valid | (|beat_valid);

  // probabilities
  for (genvar i = 0; i < 128; i++) begin : lookup
    sre_em_prob u_prob (
      .posterior   (em_post[6*i +: 6]),
      .probability (probability[5*i +: 5])
    );
  end

  // the sum of each pair of cells is formed once, ahead of the trees that select it
  for (genvar k = 0; k < 64; k++) begin : pair_add
    assign both[6*k +: 6] = probability[10*k +: 5] + probability[10*k+5 +: 5];
  end

  always_ff @(posedge tree_clk) begin
    cell_bins <= em_bins;
    cell_probability <= probability;
    pair_both <= both;
  end

  // pair selection
  for (genvar k = 0; k < 64; k++) begin : pair
    sre_em_pair u_pair (
      .cell_bins        (cell_bins[6*k +: 6]),
      .cell_probability (cell_probability[10*k +: 10]),
      .both             (pair_both[6*k +: 6]),
      .sums             (pair_sums[48*k +: 48]),
      .counts           (pair_counts[16*k +: 16])
    );
  end

  // statistics trees, one for each subset of bin bits
  for (genvar t = 0; t < 8; t++) begin : subset
    logic [383:0] sum_rows;

    for (genvar k = 0; k < 64; k++) begin : row
      assign sum_rows[6*k +: 6] = pair_sums[48*k + 6*t +: 6];
    end

    sre_em_tree #(
      .ROWS      (64),
      .ROW_WIDTH (6),
      .WIDTH     (12),
      .BREAKS    (16'h0110)
    ) u_sum_tree (
      .clk   (tree_clk),
      .rows  (sum_rows),
      .sum   (beat_sum[t]),
      .carry (beat_sum_carry[t])
    );

    // every cell is in subset 0, which is counted by beats
    if (t > 0) begin : counted
      logic [127:0] count_rows;

      for (genvar k = 0; k < 64; k++) begin : row
        assign count_rows[2*k +: 2] = pair_counts[16*k + 2*t +: 2];
      end

      sre_em_tree #(
        .ROWS      (64),
        .ROW_WIDTH (2),
        .WIDTH     (8),
        .BREAKS    (16'h0110)
      ) u_count_tree (
        .clk   (tree_clk),
        .rows  (count_rows),
        .sum   (beat_count[t]),
        .carry (beat_count_carry[t])
      );
    end
  end

  // totals; the gate opens only for a beat, a clear or reset, so it is the enable
  always_ff @(posedge total_clk) begin
    if (reset | em_clear) begin
      beats <= '0;
      for (int t = 0; t < 8; t++) begin
        sums[t] <= '0;
      end
      for (int t = 1; t < 8; t++) begin
        counts[t] <= '0;
      end
    end else begin
      beats <= beats + 9'd1;
      for (int t = 0; t < 8; t++) begin
        sums[t] <= sums[t] + 20'(beat_sum[t]) + 20'(beat_sum_carry[t]);
      end
      for (int t = 1; t < 8; t++) begin
        counts[t] <= counts[t] + 16'(beat_count[t]) + 16'(beat_count_carry[t]);
      end
    end
  end

  assign count_slots[15:0] = {beats, 7'b0};

  for (genvar t = 1; t < 8; t++) begin : count_slot
    assign count_slots[16*t +: 16] = counts[t];
  end

  for (genvar t = 0; t < 8; t++) begin : sum_slot
    assign sum_slots[20*t +: 20] = sums[t];
  end

  // table rebuild
  sre_em_search u_search (
    .clk       (clk),
    .reset     (reset),
    .start     (em_finish),
    .busy      (busy),
    .counts    (count_slots),
    .sums      (sum_slots),
    .old_table (em_old_table),
    .done      (em_done),
    .new_table (em_table)
  );

endmodule
