module sre_reset (
  input  logic clk,
  input  logic reset_pin_n,
  output logic handshake_enable,
  output logic reset
);

  logic reset_first;

  // asynchronous assertion, release on the clock
  sre_sync u_sync (
    .clk     (clk),
    .reset_n (reset_pin_n),
    .d       (1'b1),
    .q       (handshake_enable)
  );

  // resampled so that assertion and release are both timed
  always_ff @(posedge clk) begin
    reset_first <= ~handshake_enable;
    reset <= reset_first;
  end

endmodule
