module sre_tb_read_source (
  input  logic         clk,
  input  logic         reset_n,
  output logic [127:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  output logic [7:0]   tuser,
  input  logic         tready
);

  realtime      skew = 0.1ns;
  int           gap_percent = 0;
  int           errors = 0;
  longint       taken = 0;
  bit           armed = 0;
  bit           took_last_cycle = 0;
  bit           withdraw = 0;
  logic [139:0] beats[$];

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = '0;
  end

  always @(negedge reset_n)
    armed = 1'b1;

  always @(posedge clk) begin
    bit took;

    took = tvalid && tready;
    if (took) begin
      if (armed && took_last_cycle) begin
        errors++;
        $display("error %0t: read stream took beats in two consecutive cycles", $realtime);
      end
      if (beats.size() > 0)
        void'(beats.pop_front());
      taken++;
    end
    took_last_cycle = took;

    // hold a presented beat until it is taken
    #(skew);
    if (withdraw) begin
      tvalid = 1'b0;
      withdraw = 1'b0;
    end
    if (!tvalid || took) begin
      if (beats.size() > 0 && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
        tdata = beats[0][127:0];
        tuser = beats[0][135:128];
        tlast = beats[0][136];
        tvalid = 1'b1;
      end
      else begin
        tvalid = 1'b0;
      end
    end
  end

  // Only while TREADY is known to be low, since a presented beat is withdrawn. The pins change at this module's
  // next clock step, because the simulator does not see pin writes made from the bench's procedures.
  task automatic clear();
    beats.delete();
    withdraw = 1'b1;
  endtask

  task automatic keep(input int count);
    while (beats.size() > count)
      void'(beats.pop_back());
    if (count == 0)
      withdraw = 1'b1;
  endtask

endmodule
