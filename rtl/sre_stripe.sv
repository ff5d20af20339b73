module sre_stripe (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         augend_llr,
  input  logic         augend_post,
  input  logic         addend_llr,
  input  logic         addend_ext,
  input  logic         flip_enable,
  input  logic         flip_invert,
  input  logic         saturate,
  input  logic [639:0] llr,
  input  logic [639:0] extrinsic,
  input  logic [127:0] stripe,
  input  logic [767:0] post,
  output logic [767:0] result
);

  logic gated_clk;
  logic [767:0] result_next;
  logic [7:0] group_augend_llr;
  logic [7:0] group_augend_post;
  logic [7:0] group_addend_llr;
  logic [7:0] group_addend_ext;
  logic [7:0] group_flip_enable;
  logic [7:0] group_flip_invert;
  logic [7:0] group_saturate;

  sre_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // The setting is static during a sweep. Each group of 16 cells takes its own copy, so that no
  // setting net fans out to all 128 adders.
  always_ff @(posedge clk) begin
    if (reset) begin
      group_augend_llr  <= '0;
      group_augend_post <= '0;
      group_addend_llr  <= '0;
      group_addend_ext  <= '0;
      group_flip_enable <= '0;
      group_flip_invert <= '0;
      group_saturate    <= '0;
    end else begin
      group_augend_llr  <= {8{augend_llr}};
      group_augend_post <= {8{augend_post}};
      group_addend_llr  <= {8{addend_llr}};
      group_addend_ext  <= {8{addend_ext}};
      group_flip_enable <= {8{flip_enable}};
      group_flip_invert <= {8{flip_invert}};
      group_saturate    <= {8{saturate}};
    end
  end

  // a + flip(s, v), the negation folded into the carry
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      logic signed [6:0] augend;
      logic        [4:0] addend;
      logic              negate;
      logic signed [6:0] sum;

      augend = (7'(signed'(post[6*i +: 6])) & {7{group_augend_post[i / 16]}})
             | (7'(signed'(llr[5*i +: 5])) & {7{group_augend_llr[i / 16]}});
      addend = (extrinsic[5*i +: 5] & {5{group_addend_ext[i / 16]}}) | (llr[5*i +: 5] & {5{group_addend_llr[i / 16]}});
      negate = group_flip_enable[i / 16] & (stripe[i] ^ group_flip_invert[i / 16]);
      sum    = augend + (7'(signed'(addend)) ^ {7{negate}}) + 7'(negate);

      if (!group_saturate[i / 16]) begin
        result_next[6*i +: 6] = sum[5:0];
      end else if (sum > 7'sd15) begin
        result_next[6*i +: 6] = 6'sd15;
      end else if (sum < -7'sd15) begin
        result_next[6*i +: 6] = -6'sd15;
      end else begin
        result_next[6*i +: 6] = sum[5:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    result <= result_next;
  end

endmodule
