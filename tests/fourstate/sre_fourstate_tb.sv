`timescale 1ns/1ps

module sre_fourstate_tb;

  localparam realtime CORE_PERIOD = 0.6667ns;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] JOB_TAG = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5352_4501;

  // a stepping with another revision byte gives its ID value as +id=HEX
  logic [31:0] id_value = ID_VALUE;
  initial void'($value$plusargs("id=%h", id_value));

  logic         clk_core = 1'b0;
  logic         s_axil_aclk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         s_axil_aresetn = 1'b0;

  logic [127:0] s_axis_rd_tdata = '0;
  logic         s_axis_rd_tvalid = 1'b0;
  logic         s_axis_rd_tlast = 1'b0;
  logic [7:0]   s_axis_rd_tuser = '0;
  logic         s_axis_rd_tready;

  logic [127:0] m_axis_cd_tdata;
  logic         m_axis_cd_tvalid;
  logic         m_axis_cd_tlast;
  logic [7:0]   m_axis_cd_tuser;
  logic         m_axis_cd_tready = 1'b1;

  logic [11:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  bit checking = 1'b0;
  // in a netlist each scan output is the last flip-flop of its chain, which holds data and need not be reset
  bit judge_scan_out = !$test$plusargs("netlist");
  int errors = 0;
  int unknown_count[string];
  realtime first_unknown[string];
  string first_value[string];

  sre dut (.*);

  // clocks, edge-aligned at 2:1
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  always @(posedge clk_core) s_axil_aclk <= ~s_axil_aclk;

  // every output but the corrected data
  wire [52:0] control = {s_axis_rd_tready, m_axis_cd_tvalid, m_axis_cd_tlast, m_axis_cd_tuser,
                         s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready,
                         s_axil_rdata, s_axil_rresp, s_axil_rvalid, irq};

  function automatic string value_of(string name);
    case (name)
      "m_axis_cd_tuser": return $sformatf("%b", m_axis_cd_tuser);
      "s_axil_bresp": return $sformatf("%b", s_axil_bresp);
      "s_axil_rdata": return $sformatf("%b", s_axil_rdata);
      "s_axil_rresp": return $sformatf("%b", s_axil_rresp);
      "scan_out": return $sformatf("%b", scan_out);
      default: return "x";
    endcase
  endfunction

  task automatic report_unknown();
    string names[$];
    if (^s_axis_rd_tready === 1'bx) names.push_back("s_axis_rd_tready");
    if (^m_axis_cd_tvalid === 1'bx) names.push_back("m_axis_cd_tvalid");
    if (^m_axis_cd_tlast === 1'bx) names.push_back("m_axis_cd_tlast");
    if (^m_axis_cd_tuser === 1'bx) names.push_back("m_axis_cd_tuser");
    if (^s_axil_awready === 1'bx) names.push_back("s_axil_awready");
    if (^s_axil_wready === 1'bx) names.push_back("s_axil_wready");
    if (^s_axil_bresp === 1'bx) names.push_back("s_axil_bresp");
    if (^s_axil_bvalid === 1'bx) names.push_back("s_axil_bvalid");
    if (^s_axil_arready === 1'bx) names.push_back("s_axil_arready");
    if (^s_axil_rdata === 1'bx) names.push_back("s_axil_rdata");
    if (^s_axil_rresp === 1'bx) names.push_back("s_axil_rresp");
    if (^s_axil_rvalid === 1'bx) names.push_back("s_axil_rvalid");
    if (^irq === 1'bx) names.push_back("irq");
    if (judge_scan_out && ^scan_out === 1'bx) names.push_back("scan_out");
    foreach (names[i]) begin
      if (!unknown_count.exists(names[i])) begin
        unknown_count[names[i]] = 0;
        first_unknown[names[i]] = $realtime;
        first_value[names[i]] = value_of(names[i]);
        $error("unknown %s at %t: %s", names[i], $realtime, first_value[names[i]]);
      end
      unknown_count[names[i]]++;
      errors++;
    end
  endtask

  // sampled before every edge of the core clock, so both domains are seen settled
  always @(posedge clk_core or negedge clk_core) begin
    if (checking && (^control === 1'bx || (judge_scan_out && ^scan_out === 1'bx)))
      report_unknown();
  end

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    int wait_cycles = 0;
    @(posedge s_axil_aclk);
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hf;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    do begin
      @(posedge s_axil_aclk);
      wait_cycles++;
    end while (!(s_axil_awready && s_axil_wready) && wait_cycles < 100);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    while (!s_axil_bvalid && wait_cycles < 100) begin
      @(posedge s_axil_aclk);
      wait_cycles++;
    end
    s_axil_bready <= 1'b0;
    if (wait_cycles >= 100 || s_axil_bresp !== 2'b00) begin
      errors++;
      $error("write of %h to %h: response %b after %0d cycles", data, address, s_axil_bresp, wait_cycles);
    end
  endtask

  task automatic lite_read(input logic [11:0] address, input logic [31:0] expected);
    int wait_cycles = 0;
    @(posedge s_axil_aclk);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    do begin
      @(posedge s_axil_aclk);
      wait_cycles++;
    end while (!s_axil_arready && wait_cycles < 100);
    s_axil_arvalid <= 1'b0;
    while (!s_axil_rvalid && wait_cycles < 100) begin
      @(posedge s_axil_aclk);
      wait_cycles++;
    end
    s_axil_rready <= 1'b0;
    $display("read of %h: %h at %t", address, s_axil_rdata, $realtime);
    if (wait_cycles >= 100 || s_axil_rresp !== 2'b00 || s_axil_rdata !== expected) begin
      errors++;
      $error("read of %h: %h, response %b after %0d cycles, expected %h", address, s_axil_rdata, s_axil_rresp,
             wait_cycles, expected);
    end
  endtask

  initial $timeformat(-12, 0, " ps", 0);

  // both resets at their minimum length from time 0, counted in their own clocks
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4) rst_core_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge s_axil_aclk);
    #(CORE_PERIOD / 4) s_axil_aresetn = 1'b1;
    checking = 1'b1;
  end

  // idle inputs, then one write and one read back, then idle again
  initial begin
    wait (checking);
    repeat (20) @(posedge s_axil_aclk);
    lite_write(JOB_TAG, 32'h0000_0015);
    lite_read(JOB_TAG, 32'h0000_0015);
    lite_read(ID, id_value);
  end

  initial begin
    wait (checking);
    repeat (CHECK_CYCLES) @(posedge clk_core);
    foreach (unknown_count[name])
      $display("unknown %s in %0d samples from %t", name, unknown_count[name], first_unknown[name]);
    if (errors == 0)
      $display("BENCH PASS: no unknown on a control output for %0d core cycles after both resets", CHECK_CYCLES);
    else
      $display("BENCH FAIL: %0d unknown control outputs or failed accesses", errors);
    $finish;
  end

  initial begin
    #(CORE_PERIOD * (RESET_CYCLES * 2 + CHECK_CYCLES + 100));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
