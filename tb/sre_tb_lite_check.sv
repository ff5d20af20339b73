module sre_tb_lite_check (
  input logic        clk,
  input logic        reset_n,
  input logic        awvalid,
  input logic        awready,
  input logic        wvalid,
  input logic        wready,
  input logic [1:0]  bresp,
  input logic        bvalid,
  input logic        bready,
  input logic        arvalid,
  input logic        arready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp,
  input logic        rvalid,
  input logic        rready
);

  int errors = 0;
  bit armed = 0;
  bit write_open = 0;
  bit read_open = 0;
  bit response_stalled = 0;
  bit read_stalled = 0;
  logic [1:0] held_bresp = '0;
  logic [33:0] held_read = '0;

  task automatic fail(input string message);
    errors++;
    $display("error %0t: AXI4-Lite %s", $realtime, message);
  endtask

  // an accepted transaction is abandoned by the reset
  always @(negedge reset_n) begin
    armed = 1'b1;
    write_open = 1'b0;
    read_open = 1'b0;
    response_stalled = 1'b0;
    read_stalled = 1'b0;
  end

  always @(posedge clk) begin
    if (armed && reset_n) begin

      // responses hold until taken
      if (response_stalled && !(bvalid && bresp == held_bresp))
        fail("BVALID or BRESP changed before BREADY");
      if (read_stalled && !(rvalid && {rresp, rdata} == held_read))
        fail("RVALID, RRESP or RDATA changed before RREADY");

      // responses only for open transactions
      if (bvalid && !write_open)
        fail("BVALID without an accepted write");
      if (rvalid && !read_open)
        fail("RVALID without an accepted read");
      if (bvalid && bresp != 2'b00 && bresp != 2'b10)
        fail($sformatf("BRESP %0d is neither OKAY nor SLVERR", bresp));
      if (rvalid && rresp != 2'b00 && rresp != 2'b10)
        fail($sformatf("RRESP %0d is neither OKAY nor SLVERR", rresp));
      if (rvalid && rresp == 2'b10 && rdata != 0)
        fail($sformatf("read answered SLVERR with data 0x%08h", rdata));
      if (bvalid && bready)
        write_open = 1'b0;
      if (rvalid && rready)
        read_open = 1'b0;

      // one transaction at a time, a write taken with both halves
      if ((awvalid && awready) || (wvalid && wready) || (arvalid && arready)) begin
        if (write_open || read_open)
          fail("request taken before the open transaction was answered");
      end
      if (awvalid && awready && !(wvalid && wready))
        fail("write address taken without its data");
      if (wvalid && wready && !(awvalid && awready))
        fail("write data taken without its address");
      if (awvalid && awready && arvalid && arready)
        fail("write and read taken in one cycle");
      if (awvalid && awready)
        write_open = 1'b1;
      if (arvalid && arready)
        read_open = 1'b1;

      response_stalled = bvalid && !bready;
      held_bresp = bresp;
      read_stalled = rvalid && !rready;
      held_read = {rresp, rdata};
    end
  end

endmodule
