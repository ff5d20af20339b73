module sre (clk_core,
    s_axil_aclk,
    rst_core_n,
    s_axil_aresetn,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input s_axil_aclk;
 input rst_core_n;
 input s_axil_aresetn;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clock;
 wire gated_clock;
 wire test_enable;
 wire chain0_in;
 wire a0_n;
 wire a1_n;
 wire a2_n;
 wire a0;
 wire b0_n;
 wire b1_n;
 wire b2_n;

 // both chains shift: chain 0 has three flip-flops and returns the complement, chain 1 has three and inverts too
 BUFx2_ASAP7_75t_L clock_buffer (.A(clk_core),
    .Y(clock));
 TIELOx1_ASAP7_75t_L tie (.L(test_enable));
 ICGx1_ASAP7_75t_L gate (.CLK(clock),
    .ENA(test_enable),
    .SE(scan_en),
    .GCLK(gated_clock));
 BUFx2_ASAP7_75t_SL in_buffer (.A(scan_in[0]),
    .Y(chain0_in));
 INVx1_ASAP7_75t_L invert (.A(a0_n),
    .Y(a0));
 SDFHx1_ASAP7_75t_L a0_reg (.CLK(clock),
    .D(b2_n),
    .SE(scan_en),
    .SI(chain0_in),
    .QN(a0_n));
 SDFHx1_ASAP7_75t_L a1_reg (.CLK(clock),
    .D(a0),
    .SE(scan_en),
    .SI(a0_n),
    .QN(a1_n));
 SDFHx2_ASAP7_75t_SL a2_reg (.CLK(clock),
    .D(a1_n),
    .SE(scan_en),
    .SI(a1_n),
    .QN(a2_n));
 SDFHx1_ASAP7_75t_L b0_reg (.CLK(clock),
    .D(a2_n),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0_n));
 SDFHx1_ASAP7_75t_L b1_reg (.CLK(gated_clock),
    .D(b0_n),
    .SE(scan_en),
    .SI(b0_n),
    .QN(b1_n));
 SDFHx1_ASAP7_75t_L b2_reg (.CLK(clock),
    .D(b1_n),
    .SE(scan_en),
    .SI(b1_n),
    .QN(b2_n));
 assign scan_out[0] = a2_n;
 assign scan_out[1] = b2_n;
endmodule
