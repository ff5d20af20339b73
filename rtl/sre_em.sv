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

  logic         cell_clk;
  logic         row_clk;
  logic         total_clk;
  logic         upper_half;
  logic         cells_valid;
  logic         rows_valid;
  logic         busy;
  logic         clear;
  logic [383:0] half_post;
  logic [191:0] half_bins;
  logic [319:0] probability;
  logic [191:0] both;
  logic [191:0] cell_bins;
  logic [319:0] cell_probability;
  logic [191:0] pair_both;
  logic [1535:0] pair_sums;
  logic [511:0] pair_members;
  logic [9:0]   halves;
  logic [255:0] count_slots;
  logic [319:0] sum_slots;

  // The front holds a beat for the cycle after em_valid and sends the next one two cycles later
  // at the earliest, so the lower half of the cells is taken with em_valid and the upper half in
  // the next cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      upper_half <= 1'b0;
      cells_valid <= 1'b0;
      rows_valid <= 1'b0;
    end else begin
      upper_half <= em_valid;
      cells_valid <= em_valid | upper_half;
      rows_valid <= cells_valid;
    end
  end

  assign busy = em_valid | upper_half | cells_valid | rows_valid;

  // The accumulators clear a cycle after reset or em_clear, from a local register that drives their
  // wide fan-out. Rows reach them two cycles after a beat at the earliest, so even a clear in the
  // cycle of the first beat comes first.
  always_ff @(posedge clk) begin
    clear <= reset | em_clear;
  end

  // clock gates, open in reset so that the synchronous resets get through
  sre_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (reset | em_valid | upper_half),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  sre_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (reset | cells_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  sre_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (clear | rows_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  // half of the beat
  assign half_post = upper_half ? em_post[767:384] : em_post[383:0];
  assign half_bins = upper_half ? em_bins[383:192] : em_bins[191:0];

  // probabilities
  for (genvar i = 0; i < 64; i++) begin : lookup
    sre_em_prob u_prob (
      .posterior   (half_post[6*i +: 6]),
      .probability (probability[5*i +: 5])
    );
  end

  // the sum of each pair of cells is formed once, ahead of the trees that select it
  for (genvar k = 0; k < 32; k++) begin : pair_add
    assign both[6*k +: 6] = probability[10*k +: 5] + probability[10*k+5 +: 5];
  end

  always_ff @(posedge cell_clk) begin
    cell_bins <= half_bins;
    cell_probability <= probability;
    pair_both <= both;
  end

  // pair selection
  for (genvar k = 0; k < 32; k++) begin : pair
    sre_em_pair u_pair (
      .cell_bins        (cell_bins[6*k +: 6]),
      .cell_probability (cell_probability[10*k +: 10]),
      .both             (pair_both[6*k +: 6]),
      .sums             (pair_sums[48*k +: 48]),
      .members          (pair_members[16*k +: 16])
    );
  end

  // statistics trees, one for each subset of bin bits
  for (genvar t = 0; t < 8; t++) begin : subset
    logic [191:0] sum_rows;
    logic [19:0]  sum_total;
    logic [19:0]  sum_carry;

    for (genvar k = 0; k < 32; k++) begin : row
      assign sum_rows[6*k +: 6] = pair_sums[48*k + 6*t +: 6];
    end

    sre_em_tree #(
      .ROWS      (32),
      .ROW_WIDTH (6),
      .WIDTH     (20),
      .BREAK     (4)
    ) u_sum_tree (
      .row_clk     (row_clk),
      .total_clk   (total_clk),
      .clear       (clear),
      .rows        (sum_rows),
      .total_sum   (sum_total),
      .total_carry (sum_carry)
    );

    assign sum_slots[40*t +: 40] = {sum_carry, sum_total};

    // every cell is in subset 0, which is counted by halves
    if (t > 0) begin : counted
      logic [63:0] count_rows;
      logic [15:0] count_total;
      logic [15:0] count_carry;

      for (genvar k = 0; k < 32; k++) begin : row
        assign count_rows[2*k +: 2] = pair_members[16*k + 2*t +: 2];
      end

      sre_em_tree #(
        .ROWS      (64),
        .ROW_WIDTH (1),
        .WIDTH     (16),
        .BREAK     (5)
      ) u_count_tree (
        .row_clk     (row_clk),
        .total_clk   (total_clk),
        .clear       (clear),
        .rows        (count_rows),
        .total_sum   (count_total),
        .total_carry (count_carry)
      );

      assign count_slots[32*t +: 32] = {count_carry, count_total};
    end
  end

  // half-beat count; the total gate is the enable
  always_ff @(posedge total_clk) begin
    if (clear) begin
      halves <= '0;
    end else begin
      halves <= halves + 10'd1;
    end
  end

  assign count_slots[31:0] = {16'd0, halves, 6'd0};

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

  // the front never sends beats in consecutive cycles
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(em_valid && upper_half));
    end
  end

endmodule
