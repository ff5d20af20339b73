module sre (s_axil_aclk,
    s_axil_aresetn,
    s_axil_awvalid,
    scan_en,
    s_axil_awready);
 input s_axil_aclk;
 input s_axil_aresetn;
 input s_axil_awvalid;
 input scan_en;
 output s_axil_awready;

 wire one;
 wire reset_n;
 wire first_n;
 wire first;
 wire second_n;
 wire handshake_enable;
 wire reset_first_n;
 wire awready_n;
 wire awready;
 wire taken_n;
 wire request_n;
 wire gated_clock;
 wire state_n;

 // synchronizer
 TIEHIx1_ASAP7_75t_L tie (.H(one));
 BUFx2_ASAP7_75t_L reset_buffer (.A(s_axil_aresetn),
    .Y(reset_n));
 DFFASRHQNx1_ASAP7_75t_L \u_rst_lite.u_sync.u_first  (.CLK(s_axil_aclk),
    .D(one),
    .QN(first_n),
    .RESETN(reset_n),
    .SETN(one));
 INVx1_ASAP7_75t_L \u_rst_lite.u_sync._03_  (.A(first_n),
    .Y(first));
 DFFASRHQNx1_ASAP7_75t_L \u_rst_lite.u_sync.u_second  (.CLK(s_axil_aclk),
    .D(first),
    .QN(second_n),
    .RESETN(reset_n),
    .SETN(one));
 INVx1_ASAP7_75t_L \u_rst_lite.u_sync._04_  (.A(second_n),
    .Y(handshake_enable));
 SDFHx1_ASAP7_75t_L \u_rst_lite.reset_first$_DFF_P_  (.CLK(s_axil_aclk),
    .D(second_n),
    .QN(reset_first_n),
    .SE(scan_en),
    .SI(state_n));

 // the transfer term is taken from the gated port output, so the pin's asynchronous fall reaches the request
 // register and the clock gate's enable
 AND2x2_ASAP7_75t_L \u_axil._01_  (.A(awready),
    .B(handshake_enable),
    .Y(s_axil_awready));
 NAND2x1_ASAP7_75t_L \u_axil._02_  (.A(s_axil_awready),
    .B(s_axil_awvalid),
    .Y(taken_n));
 SDFHx1_ASAP7_75t_L \u_axil.request$_DFF_P_  (.CLK(s_axil_aclk),
    .D(taken_n),
    .QN(request_n),
    .SE(scan_en),
    .SI(reset_first_n));
 ICGx1_ASAP7_75t_L \u_axil.u_gate  (.CLK(s_axil_aclk),
    .ENA(taken_n),
    .SE(scan_en),
    .GCLK(gated_clock));
 DFFHQNx1_ASAP7_75t_L \u_axil.awready$_DFF_P_  (.CLK(s_axil_aclk),
    .D(request_n),
    .QN(awready_n));
 INVx1_ASAP7_75t_L \u_axil._03_  (.A(awready_n),
    .Y(awready));
 DFFHQNx1_ASAP7_75t_L \u_axil.state$_DFF_P_  (.CLK(gated_clock),
    .D(request_n),
    .QN(state_n));
endmodule
