module sre_llr_map (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [383:0] bin_cells,
  input  logic [39:0]  llr_table,
  output logic [639:0] llr
);

  logic gated_clk;
  logic [639:0] llr_next;

  sre_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // table lookup
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      llr_next[5*i +: 5] = llr_table[5*bin_cells[3*i +: 3] +: 5];
    end
  end

  always_ff @(posedge gated_clk) begin
    llr <= llr_next;
  end

endmodule
