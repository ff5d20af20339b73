// a grade that falls short of its spare table: one group where the table gives two, and the group's lite spare
// flip-flop clocked from clk_core, so that the core clock has one spare flip-flop too many and the lite clock none
module sre (clk_core,
    s_axil_aclk,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input s_axil_aclk;
 input scan_en;
 input scan_in;
 output scan_out;

 wire spare_00_hi;
 wire spare_00_lo;
 wire spare_00_nand0_y;
 wire core_leaf;
 wire link;

 TIEHIx1_ASAP7_75t_L spare_00_tie_hi (.H(spare_00_hi));
 TIELOx1_ASAP7_75t_L spare_00_tie_lo (.L(spare_00_lo));
 NAND2x1_ASAP7_75t_L spare_00_nand0 (.A(spare_00_hi),
    .B(spare_00_hi),
    .Y(spare_00_nand0_y));
 BUFx4_ASAP7_75t_L clkbuf_leaf_0 (.A(clk_core),
    .Y(core_leaf));
 SDFHx1_ASAP7_75t_L spare_00_core_flop0 (.CLK(core_leaf),
    .D(spare_00_lo),
    .SE(scan_en),
    .SI(scan_in),
    .QN(link));
 SDFHx1_ASAP7_75t_L spare_00_lite_flop1 (.CLK(core_leaf),
    .D(spare_00_lo),
    .SE(scan_en),
    .SI(link),
    .QN(scan_out));
endmodule
