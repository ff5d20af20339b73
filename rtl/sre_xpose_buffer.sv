module sre_xpose_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         row_valid,
  input  logic [1:0]   row_index,
  input  logic         row_from_words,
  input  logic [767:0] row_cells,
  input  logic [383:0] row_even,
  input  logic [383:0] row_odd,
  input  logic         column_valid,
  input  logic [1:0]   column_index,
  output logic [383:0] word_even,
  output logic [383:0] word_odd,
  output logic [767:0] beat_cells
);

  // Each row is four blocks of 32 values. A load writes beat k into row k, with its cells 4j + c in
  // block c. An unload writes word rho into row rho, with lanes 32c to 32c + 31 of the two banks in
  // block c. Reading block c of every row then gives word c or beat c.
  logic [3:0]   row_clk;
  logic         column_clk;
  logic [767:0] row_next;
  logic [767:0] column;

  // row input
  always_comb begin
    if (row_from_words) begin
      row_next = {row_odd, row_even};
    end else begin
      for (int block = 0; block < 4; block++) begin
        for (int j = 0; j < 32; j++) begin
          row_next[192*block + 6*j +: 6] = row_cells[6*(4*j + block) +: 6];
        end
      end
    end
  end

  // rows
  for (genvar row = 0; row < 4; row++) begin : g_row
    logic [767:0] data;

    sre_clock_gate u_gate (
      .clk        (clk),
      .enable     ((row_valid & (row_index == row)) | reset),
      .test_enable(scan_en),
      .gated_clk  (row_clk[row])
    );

    always_ff @(posedge row_clk[row]) begin
      data <= row_next;
    end
  end

  // column register
  sre_clock_gate u_column_gate (
    .clk        (clk),
    .enable     (column_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column <= {g_row[3].data[192*column_index +: 192],
               g_row[2].data[192*column_index +: 192],
               g_row[1].data[192*column_index +: 192],
               g_row[0].data[192*column_index +: 192]};
  end

  // word and beat views
  assign word_even = column[383:0];
  assign word_odd  = column[767:384];

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      beat_cells[6*i +: 6] = column[192*(i % 4) + 6*(i / 4) +: 6];
    end
  end

endmodule
