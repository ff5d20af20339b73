module sre_tb_reset_check (
  input logic clk_core,
  input logic rst_core_n,
  input logic s_axil_aresetn,
  input logic s_axis_rd_tready,
  input logic m_axis_cd_tvalid,
  input logic s_axil_awready,
  input logic s_axil_wready,
  input logic s_axil_bvalid,
  input logic s_axil_arready,
  input logic s_axil_rvalid
);

  realtime core_period = 0.666ns;
  int      errors = 0;
  realtime core_fall = 0;
  realtime lite_fall = 0;
  bit      core_armed = 0;
  bit      lite_armed = 0;

  task automatic check_core();
    if (s_axis_rd_tready || m_axis_cd_tvalid) begin
      errors++;
      $display("error %0t: core reset pin low with s_axis_rd_tready %0d m_axis_cd_tvalid %0d", $realtime,
               s_axis_rd_tready, m_axis_cd_tvalid);
    end
  endtask

  task automatic check_lite();
    if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid) begin
      errors++;
      $display("error %0t: AXI4-Lite reset pin low with awready %0d wready %0d bvalid %0d arready %0d rvalid %0d",
               $realtime, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid);
    end
  endtask

  // outputs fall with the pin
  always @(negedge rst_core_n) begin
    core_armed = 1'b1;
    core_fall = $realtime;
    #1ps;
    if (!rst_core_n)
      check_core();
  end

  always @(negedge s_axil_aresetn) begin
    lite_armed = 1'b1;
    lite_fall = $realtime;
    #1ps;
    if (!s_axil_aresetn)
      check_lite();
  end

  always @(posedge clk_core) begin
    if (core_armed && !rst_core_n && $realtime > core_fall)
      check_core();
    if (lite_armed && !s_axil_aresetn && $realtime > lite_fall)
      check_lite();

    // The front end sees the core reset within 3 core cycles of the pin and drops its ready registers at the next
    // AXI4-Lite edge, so the values sampled from the sixth core edge on must be low.
    if (core_armed && !rst_core_n && $realtime >= core_fall + 6 * core_period
        && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      errors++;
      $display("error %0t: request ready while the core is in reset", $realtime);
    end
  end

endmodule
