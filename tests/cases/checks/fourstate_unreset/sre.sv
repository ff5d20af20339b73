// a stand-in for the block whose ready and interrupt registers have no reset, so they stay unknown
module sre (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,

  input  logic [127:0] s_axis_rd_tdata,
  input  logic         s_axis_rd_tvalid,
  input  logic         s_axis_rd_tlast,
  input  logic [7:0]   s_axis_rd_tuser,
  output logic         s_axis_rd_tready,

  output logic [127:0] m_axis_cd_tdata,
  output logic         m_axis_cd_tvalid,
  output logic         m_axis_cd_tlast,
  output logic [7:0]   m_axis_cd_tuser,
  input  logic         m_axis_cd_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic ready;
  logic pending;

  always_ff @(posedge clk_core)
    ready <= ready;

  always_ff @(posedge s_axil_aclk)
    pending <= pending | s_axil_wvalid;

  assign s_axis_rd_tready = ready;
  assign irq = pending;
  assign m_axis_cd_tdata = '0;
  assign m_axis_cd_tvalid = 1'b0;
  assign m_axis_cd_tlast = 1'b0;
  assign m_axis_cd_tuser = '0;
  assign s_axil_awready = 1'b0;
  assign s_axil_wready = 1'b0;
  assign s_axil_bresp = '0;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_arready = 1'b0;
  assign s_axil_rdata = '0;
  assign s_axil_rresp = '0;
  assign s_axil_rvalid = 1'b0;
  assign scan_out = '0;

endmodule
