module sre_tb;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] JOB_CFG = 12'h00c;
  localparam logic [11:0] DEC_CFG = 12'h010;
  localparam logic [11:0] JOB_TAG = 12'h014;
  localparam logic [11:0] RESULT = 12'h018;
  localparam logic [11:0] ITERATIONS = 12'h01c;
  localparam logic [11:0] DECODE_CYCLES = 12'h020;
  localparam logic [11:0] IRQ_STATUS = 12'h024;
  localparam logic [11:0] IRQ_ENABLE = 12'h028;
  localparam logic [11:0] DROPPED = 12'h02c;
  localparam logic [11:0] LANES = 12'h030;
  localparam logic [11:0] TABLE_A = 12'h040;
  localparam logic [11:0] TABLE_B = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h5352_4501;
  localparam logic [31:0] JOB_CFG_RESET = 32'h0000_0002;
  localparam logic [31:0] DEC_CFG_RESET = 32'h0100_0014;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int MAX_ERRORS = 30;

  // clocks and resets
  logic clk_core = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic rst_core_n;
  logic s_axil_aresetn;
  real period_ns = 0.6667;
  int half_ps = 333;
  realtime core_period = 0.666ns;
  realtime lite_period = 1.332ns;
  realtime skew = 0.111ns;

  // ports
  logic [127:0] s_axis_rd_tdata;
  logic         s_axis_rd_tvalid;
  logic         s_axis_rd_tlast;
  logic [7:0]   s_axis_rd_tuser;
  logic         s_axis_rd_tready;
  logic [127:0] m_axis_cd_tdata;
  logic         m_axis_cd_tvalid;
  logic         m_axis_cd_tlast;
  logic [7:0]   m_axis_cd_tuser;
  logic         m_axis_cd_tready;
  logic [11:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // reset pins, written through a virtual interface so that the simulator sees their edges
  sre_tb_resets resets ();
  assign rst_core_n = resets.rst_core_n;
  assign s_axil_aresetn = resets.s_axil_aresetn;

  sre dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .s_axil_aclk      (s_axil_aclk),
    .s_axil_aresetn   (s_axil_aresetn),
    .s_axis_rd_tdata  (s_axis_rd_tdata),
    .s_axis_rd_tvalid (s_axis_rd_tvalid),
    .s_axis_rd_tlast  (s_axis_rd_tlast),
    .s_axis_rd_tuser  (s_axis_rd_tuser),
    .s_axis_rd_tready (s_axis_rd_tready),
    .m_axis_cd_tdata  (m_axis_cd_tdata),
    .m_axis_cd_tvalid (m_axis_cd_tvalid),
    .m_axis_cd_tlast  (m_axis_cd_tlast),
    .m_axis_cd_tuser  (m_axis_cd_tuser),
    .m_axis_cd_tready (m_axis_cd_tready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awprot    (s_axil_awprot),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arprot    (s_axil_arprot),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .irq              (irq),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  sre_tb_lite_master u_lite (
    .clk     (s_axil_aclk),
    .reset_n (s_axil_aresetn),
    .awaddr  (s_axil_awaddr),
    .awprot  (s_axil_awprot),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arprot  (s_axil_arprot),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  sre_tb_lite_check u_lite_check (
    .clk     (s_axil_aclk),
    .reset_n (s_axil_aresetn),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  sre_tb_read_source u_source (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .tdata   (s_axis_rd_tdata),
    .tvalid  (s_axis_rd_tvalid),
    .tlast   (s_axis_rd_tlast),
    .tuser   (s_axis_rd_tuser),
    .tready  (s_axis_rd_tready)
  );

  sre_tb_cd_monitor u_monitor (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .tdata   (m_axis_cd_tdata),
    .tvalid  (m_axis_cd_tvalid),
    .tlast   (m_axis_cd_tlast),
    .tuser   (m_axis_cd_tuser),
    .tready  (m_axis_cd_tready)
  );

  sre_tb_reset_check u_reset_check (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .s_axil_aresetn   (s_axil_aresetn),
    .s_axis_rd_tready (s_axis_rd_tready),
    .m_axis_cd_tvalid (m_axis_cd_tvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rvalid    (s_axil_rvalid)
  );

  // reset releases, the reference for the edge of the first request after them
  realtime core_rise_time = 0;
  realtime lite_rise_time = 0;

  // irq seen high during a step of the set and clear sweep
  bit irq_watch = 1'b0;
  bit irq_seen = 1'b0;

  always @(posedge clk_core) begin
    if (irq_watch && irq === 1'b1)
      irq_seen = 1'b1;
  end

  // last rise of irq
  realtime irq_rise_time = 0;

  always @(posedge irq)
    irq_rise_time = $realtime;

  // beats discarded outside a frame, counted at the port
  bit      stream_frame_open = 1'b0;
  int      stream_discarded = 0;
  realtime stream_taken_time = 0;

  always @(posedge clk_core) begin
    if (s_axis_rd_tvalid === 1'b1 && s_axis_rd_tready === 1'b1) begin
      stream_taken_time = $realtime;
      if (stream_frame_open || s_axis_rd_tuser[0])
        stream_frame_open = !s_axis_rd_tlast;
      else
        stream_discarded++;
    end
  end

  // run state
  string  test_name = "workload";
  string  case_dir = "tests/cases/";
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  bit     finishing = 1'b0;

  // test case data
  logic [139:0] case_in[0:8191];
  logic [139:0] case_out[0:511];
  logic [43:0]  case_cfg[0:63];
  logic [31:0]  case_info[0:31];
  int           case_cfg_count = 0;
  int           case_stray = 0;
  string        case_name = "";
  string        short_case = "one_member";

  // register shadow, irq state and engine state as the bench knows them
  logic [31:0] shadow[0:31];
  logic [1:0]  pending = '0;
  bit          engine_busy = 1'b0;

  function automatic int total_errors();
    return errors + u_lite.errors + u_lite_check.errors + u_source.errors + u_monitor.errors + u_reset_check.errors;
  endfunction

  task automatic finish_run();
    int total;
    finishing = 1'b1;
    total = total_errors();
    $display("checked %0d corrected beats in %0d frames, %0d read-stream beats, %0d register accesses, %0d core cycles",
             u_monitor.beats, u_monitor.frames, u_source.taken, u_lite.served, cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", total, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("error %0t: %s", $realtime, message);
  endtask

  // cycle count, watchdog and error limit
  always @(posedge clk_core) begin
    cycle++;
    if (!finishing && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d core cycles", cycle));
      finish_run();
    end
    if (!finishing && total_errors() >= MAX_ERRORS) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  // procedures as class methods, which the simulator compiles once instead of at every call
  class sre_tb_steps;

    virtual sre_tb_resets pins;

    task check_value(input string what, input logic [31:0] got, input logic [31:0] want);
      if (got !== want)
        fail($sformatf("%s is 0x%08h, want 0x%08h", what, got, want));
    endtask

    // timing helpers, every action starts between clock edges
    task core_wait(input int cycles);
      repeat (cycles) @(posedge clk_core);
      #(skew);
    endtask

    task lite_wait(input int cycles);
      repeat (cycles) @(posedge s_axil_aclk);
      #(skew);
    endtask

    task pulse_resets(input int core_cycles, input int lite_cycles);
      fork
        if (core_cycles > 0) begin
          rst_core_n = 1'b0;
          #(core_cycles * core_period);
          rst_core_n = 1'b1;
          core_rise_time = $realtime;
        end
        if (lite_cycles > 0) begin
          s_axil_aresetn = 1'b0;
          #(lite_cycles * lite_period);
          s_axil_aresetn = 1'b1;
          lite_rise_time = $realtime;
        end
      join
    endtask

    // register access
    task write_response(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] response, output bit completed);
      logic [31:0] unused_data;
      logic [1:0] unused_response;
      u_lite.access(1'b1, address, data, strobe, 1'b0, '0, response, unused_data, unused_response, completed);
    endtask

    task read_response(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                 output bit completed);
      logic [1:0] unused_response;
      u_lite.access(1'b0, '0, '0, '0, 1'b1, address, unused_response, data, response, completed);
    endtask

    task write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input logic [1:0] want = OKAY);
      logic [1:0] response;
      bit completed;
      write_response(address, data, strobe, response, completed);
      if (!completed)
        fail($sformatf("write of 0x%08h to 0x%03h not completed", data, address));
      else if (response != want)
        fail($sformatf("write of 0x%08h to 0x%03h answered %0d, want %0d", data, address, response, want));
    endtask

    task write_reg(input logic [11:0] address, input logic [31:0] data, input logic [1:0] want = OKAY);
      write_strobed(address, data, 4'hf, want);
    endtask

    task read_reg(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      bit completed;
      read_response(address, data, response, completed);
      if (!completed)
        fail($sformatf("read of 0x%03h not completed", address));
      else if (response != OKAY)
        fail($sformatf("read of 0x%03h answered %0d", address, response));
    endtask

    task read_check(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask = '1);
      logic [31:0] data;
      read_reg(address, data);
      if ((data & mask) !== (want & mask))
        fail($sformatf("register 0x%03h reads 0x%08h, want 0x%08h under mask 0x%08h", address, data, want, mask));
    endtask

    task check_irq_level(input string when);
      logic want;
      want = |(pending & shadow[IRQ_ENABLE >> 2][1:0]);
      if (irq !== want)
        fail($sformatf("irq is %0d %s, want %0d", irq, when, want));
    endtask

    // register shadow
    function logic [31:0] register_mask(input logic [11:0] address);
      if (address == JOB_CFG)
        return 32'h0000_0f7f;
      if (address == DEC_CFG)
        return 32'h030f_ffff;
      if (address == JOB_TAG)
        return 32'h0000_001f;
      if (address == IRQ_ENABLE)
        return 32'h0000_0003;
      if (address >= TABLE_A && address < TABLE_B + 32)
        return 32'h0000_001f;
      return '0;
    endfunction

    function bit is_config(input logic [11:0] address);
      return address == JOB_CFG || address == DEC_CFG || address == JOB_TAG
             || (address >= TABLE_A && address < TABLE_B + 32);
    endfunction

    function logic [31:0] written_value(input logic [11:0] address, input logic [31:0] old,
                                                  input logic [31:0] data, input logic [3:0] strobe);
      logic [31:0] bytes;
      logic [31:0] merged;
      logic [4:0] entry;
      bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      merged = (old & ~bytes) | (data & bytes);
      if (address >= TABLE_A && address < TABLE_B + 32) begin
        entry = merged[4:0];
        if (entry == 5'b10000)
          entry = 5'b10001;
        return {{27{entry[4]}}, entry};
      end
      return merged & register_mask(address);
    endfunction

    function logic [31:0] register_reset(input logic [11:0] address);
      if (address == JOB_CFG)
        return JOB_CFG_RESET;
      if (address == DEC_CFG)
        return DEC_CFG_RESET;
      return '0;
    endfunction

    task shadow_reset();
      for (int i = 0; i < 32; i++)
        shadow[i] = register_reset(12'(i * 4));
      pending = '0;
      engine_busy = 1'b0;
    endtask

    // a write through the shadow, answered as the bench expects
    task shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
      bit refused;
      refused = engine_busy && is_config(address);
      write_strobed(address, data, strobe, refused ? SLVERR : OKAY);
      if (!refused && register_mask(address) != 0)
        shadow[address >> 2] = written_value(address, shadow[address >> 2], data, strobe);
      if (address == IRQ_STATUS)
        pending = pending & ~(data[1:0] & {2{strobe[0]}});
    endtask

    task shadow_check(input logic [11:0] address);
      read_check(address, shadow[address >> 2]);
    endtask

    // interrupt handling
    task wait_irq(input longint limit, output longint waited);
      longint begin_cycle;
      begin_cycle = cycle;
      while (irq !== 1'b1 && cycle - begin_cycle < limit)
        core_wait(1);
      waited = cycle - begin_cycle;
      if (irq !== 1'b1)
        fail($sformatf("no interrupt within %0d core cycles", limit));
    endtask

    // IRQ_STATUS is cleared and irq must follow within one AXI4-Lite cycle and one core cycle
    task clear_irq();
      shadow_write(IRQ_STATUS, 32'h3, 4'hf);
      lite_wait(2);
      check_irq_level("after clearing IRQ_STATUS");
      read_check(IRQ_STATUS, 32'h0);
    endtask

    // wait for the engine to go idle by polling STATUS
    task wait_idle(input int limit);
      logic [31:0] status;
      longint begin_cycle;
      begin_cycle = cycle;
      forever begin
        read_reg(STATUS, status);
        if (!status[0])
          break;
        if (cycle - begin_cycle > limit) begin
          fail($sformatf("engine still busy after %0d core cycles", limit));
          break;
        end
      end
      engine_busy = 1'b0;
    endtask

    // test case files
    function bit file_exists(input string name);
      int handle;
      handle = $fopen(name, "r");
      if (handle == 0)
        return 1'b0;
      $fclose(handle);
      return 1'b1;
    endfunction

    task load_case(input string name);
      string base;
      base = {case_dir, name};
      foreach (case_cfg[i])
        case_cfg[i] = '1;
      foreach (case_info[i])
        case_info[i] = '0;
      if (!file_exists({base, ".cfg"}) || !file_exists({base, ".in"}) || !file_exists({base, ".out"})
          || !file_exists({base, ".info"})) begin
        fail($sformatf("test case %s is missing", base));
        finish_run();
      end
      $readmemh({base, ".cfg"}, case_cfg);
      $readmemh({base, ".in"}, case_in);
      $readmemh({base, ".out"}, case_out);
      $readmemh({base, ".info"}, case_info);
      case_cfg_count = 0;
      while (case_cfg_count < 64 && case_cfg[case_cfg_count] != '1)
        case_cfg_count++;
      case_name = name;
      case_stray = 0;
      for (int i = 0, position = 0; i < case_info[0]; i++) begin
        if (position == 0 && !case_in[i][128])
          case_stray++;
        else
          position = (position + 1) % 256;
      end
      if (case_info[0] > 8192 || case_info[1] > 512 || case_info[1] % 256 != 0) begin
        fail($sformatf("test case %s has %0d input and %0d output beats", name, case_info[0], case_info[1]));
        finish_run();
      end
    endtask

    function logic [31:0] expected_table(input int index);
      logic [31:0] value;
      value = case_info[index];
      if (value[31:5] == 0)
        value = {{27{value[4]}}, value[4:0]};
      return value;
    endfunction

    // configuration registers back to reset values, then the case's writes
    task apply_case_config();
      shadow_write(JOB_CFG, JOB_CFG_RESET, 4'hf);
      shadow_write(DEC_CFG, DEC_CFG_RESET, 4'hf);
      shadow_write(JOB_TAG, 32'h0, 4'hf);
      for (int b = 0; b < 8; b++) begin
        shadow_write(TABLE_A + 12'(4 * b), 32'h0, 4'hf);
        shadow_write(TABLE_B + 12'(4 * b), 32'h0, 4'hf);
      end
      for (int i = 0; i < case_cfg_count; i++)
        shadow_write(case_cfg[i][43:32], case_cfg[i][31:0], 4'hf);
    endtask

    function longint job_limit(input int slow_factor);
      longint limit;
      limit = 4 * longint'(case_info[0]) + 2400 * longint'(case_info[3]) + 4 * longint'(case_info[1]);
      limit = limit + 1200 * (longint'(case_info[2][15:8]) + 6) + 20000;
      return limit * slow_factor;
    endfunction

    // the job's frames on the read stream, optionally with one more beat that must wait for the next job
    task push_case_input(input bit held_beat);
      for (int i = 0; i < case_info[0]; i++)
        u_source.beats.push_back(case_in[i]);
      if (held_beat)
        u_source.beats.push_back({3'b0, 1'b0, 8'b0000_0100, $urandom(), $urandom(), $urandom(), $urandom()});
    endtask

    task push_case_output();
      for (int i = 0; i < case_info[1]; i++)
        u_monitor.expected.push_back(case_out[i][136:0]);
    endtask

    // STATUS seen while polling a job
    int  seen_phase = 0;
    bit  seen_output = 1'b0;
    bit  seen_member_b = 1'b0;
    bit  seen_estimate = 1'b0;
    bit  seen_extrinsic = 1'b0;

    function bit phase_follows(input int from, input int to);
      case (from)
        1: return to == 2;
        2: return to == 3;
        3: return to inside {4, 5, 6};
        4: return to == 2;
        5: return to == 2;
        default: return 1'b0;
      endcase
    endfunction

    task check_status(input logic [31:0] status, input bit two_members);
      int phase;
      phase = int'(status[6:4]);
      if (status[31:17] != 0 || status[15:9] != 0 || status[7] != 0 || status[3:1] != 0)
        fail($sformatf("STATUS 0x%08h has reserved bits set", status));
      if (!status[0]) begin
        if (phase != 0)
          fail($sformatf("STATUS 0x%08h is idle with phase %0d", status, phase));
        return;
      end
      if (phase == 0 || phase == 7)
        fail($sformatf("STATUS 0x%08h is busy with phase %0d", status, phase));
      if (phase == 1 && seen_phase > 1)
        fail($sformatf("STATUS phase went back to ingest from %0d", seen_phase));

      // every phase lasts at least one sweep of 512 cycles, longer than the polling interval, so none is skipped
      if (phase != seen_phase && phase != 1 && !phase_follows(seen_phase, phase))
        fail($sformatf("STATUS phase went from %0d to %0d", seen_phase, phase));
      if (seen_output && phase != 6)
        fail($sformatf("STATUS phase %0d after output", phase));
      if (status[8] && !two_members)
        fail("STATUS shows member B in a one-member job");
      if (seen_member_b && !status[8])
        fail("STATUS member went back from B to A");
      if (phase == 5 && (status[8] || !two_members))
        fail($sformatf("STATUS 0x%08h in extrinsic phase", status));
      seen_phase = phase;
      seen_output = seen_output || phase == 6;
      seen_member_b = seen_member_b || status[8];
      seen_estimate = seen_estimate || phase == 4;
      seen_extrinsic = seen_extrinsic || phase == 5;
    endtask

    // state of the job in flight
    longint job_taken_before = 0;
    longint job_frames_before = 0;
    longint job_beats_before = 0;
    longint job_start_cycle = 0;
    int     job_user_index = 0;
    int     job_dropped = 0;
    bit     job_two_members = 1'b0;

    // configure and start a test case's job, whose input the caller pushes when it is deferred
    task start_case(input string name, input int gap_percent, input int ready_percent, input bit held_beat,
                              input int dropped_before, input bit defer_input = 1'b0);
      logic [31:0] status;

      load_case(name);
      $display("case %s: %0d input beats, %0d output beats, %0d iterations", name, case_info[0], case_info[1],
               case_info[3]);
      apply_case_config();
      job_two_members = shadow[JOB_CFG >> 2][0];
      shadow_write(IRQ_ENABLE, 32'h3, 4'hf);
      u_source.gap_percent = gap_percent;
      u_monitor.ready_percent = ready_percent;
      job_taken_before = u_source.taken;
      job_frames_before = u_monitor.frames;
      job_beats_before = u_monitor.beats;
      job_user_index = u_monitor.frame_users.size();
      job_dropped = dropped_before;
      push_case_output();
      if (!defer_input)
        push_case_input(held_beat);

      write_reg(CTRL, 32'h1);
      engine_busy = 1'b1;
      job_start_cycle = cycle;
      read_reg(STATUS, status);
      if (case_info[0] > 0 && !(status[0] && status[6:4] == 1 && !status[16]))
        fail($sformatf("STATUS 0x%08h right after the start, want busy in ingest", status));
      read_check(RESULT, 32'h0);
      read_check(ITERATIONS, 32'h0);
      read_check(DECODE_CYCLES, 32'h0);
      seen_phase = 1;
      seen_output = 1'b0;
      seen_member_b = 1'b0;
      seen_estimate = 1'b0;
      seen_extrinsic = 1'b0;
    endtask

    // wait for the end of the job, polling STATUS where asked, and check every result
    task finish_case(input bit poll, input bit clear, output longint job_cycles);
      longint waited;
      logic [31:0] status;
      logic [31:0] value;
      longint dropped;

      if (poll) begin
        while (irq !== 1'b1 && cycle - job_start_cycle < job_limit(4)) begin
          read_reg(STATUS, status);
          if (irq !== 1'b1)
            check_status(status, job_two_members);
          core_wait($urandom_range(20, 90));
        end
      end
      wait_irq(job_limit(4), waited);
      job_cycles = cycle - job_start_cycle;
      engine_busy = 1'b0;
      pending = 2'b01;

      // streams
      if (u_source.taken != job_taken_before + job_dropped + case_info[0])
        fail($sformatf("read stream took %0d beats, want %0d", u_source.taken - job_taken_before,
                       job_dropped + case_info[0]));
      if (u_monitor.expected.size() != 0)
        fail($sformatf("%0d corrected beats missing at the end of the job", u_monitor.expected.size()));
      u_monitor.expected.delete();
      if (u_monitor.frames - job_frames_before != case_info[1] / 256)
        fail($sformatf("%0d corrected frames, want %0d", u_monitor.frames - job_frames_before, case_info[1] / 256));

      // results
      read_check(RESULT, case_info[2]);
      read_check(ITERATIONS, case_info[3]);
      read_check(DECODE_CYCLES, case_info[4]);
      for (int b = 0; b < 8; b++) begin
        read_check(TABLE_A + 12'(4 * b), expected_table(5 + b));
        read_check(TABLE_B + 12'(4 * b), expected_table(13 + b));
        shadow[(TABLE_A >> 2) + b] = expected_table(5 + b);
        shadow[(TABLE_B >> 2) + b] = expected_table(13 + b);
      end
      read_check(STATUS, 32'h0, 32'h0001_0071);
      read_check(IRQ_STATUS, 32'h1);
      dropped = longint'(job_dropped) + case_stray;
      read_check(DROPPED, dropped > 'hffff ? 32'hffff : 32'(dropped));
      check_irq_level("at the end of the job");

      // frame flags: member order, one converged flag, the job's tag
      read_reg(RESULT, value);
      for (int f = job_user_index; f < u_monitor.frame_users.size(); f++) begin
        if (u_monitor.frame_users[f][1] != 1'(f - job_user_index))
          fail($sformatf("frame %0d carries member %0d", f - job_user_index, u_monitor.frame_users[f][1]));
        if (u_monitor.frame_users[f][2] != value[1])
          fail($sformatf("frame %0d converged flag %0d, RESULT 0x%08h", f - job_user_index,
                         u_monitor.frame_users[f][2], value));
        if (u_monitor.frame_users[f][7:3] != shadow[JOB_TAG >> 2][4:0])
          fail($sformatf("frame %0d tag %0d, JOB_TAG %0d", f - job_user_index, u_monitor.frame_users[f][7:3],
                         shadow[JOB_TAG >> 2][4:0]));
      end

      // phases seen while polling
      if (poll) begin
        if (value[15:8] != 0 && !seen_estimate)
          fail("estimation rounds made but the estimate phase was never seen");
        if (job_two_members && !value[2] && !seen_extrinsic)
          fail("member A did not converge but the extrinsic phase was never seen");
        if (case_info[1] != 0 && !seen_output)
          fail("the output phase was never seen");
      end

      if (clear)
        clear_irq();
    endtask

    task run_case(input string name, input int gap_percent, input int ready_percent, input bit poll,
                            input bit held_beat, input int dropped_before, output longint job_cycles);
      start_case(name, gap_percent, ready_percent, held_beat, dropped_before);
      finish_case(poll, 1'b1, job_cycles);
    endtask

    // the shortest case with one or two members, for jobs that a test interrupts or repeats
    function string cheapest_case(input int members);
      string names[7];
      string best;
      logic [31:0] info[0:31];
      longint cost;
      longint best_cost;
      names = '{"one_member", "second_only", "neither", "em_edges", "flip_last", "iter_limit", "workload"};
      best = members == 1 ? "one_member" : "second_only";
      best_cost = -1;
      foreach (names[i]) begin
        if (file_exists({case_dir, names[i], ".info"})) begin
          foreach (info[j])
            info[j] = '0;
          $readmemh({case_dir, names[i], ".info"}, info);
          cost = 2100 * longint'(info[3]) + 2 * longint'(info[0]);
          if (info[1] == 256 * members && (best_cost < 0 || cost < best_cost)) begin
            best = names[i];
            best_cost = cost;
          end
        end
      end
      return best;
    endfunction


    // frame faults for the error runs
    localparam int FAULT_NONE = 0;
    localparam int FAULT_EARLY_LAST = 1;
    localparam int FAULT_NO_LAST = 2;
    localparam int FAULT_MARK = 3;
    localparam int FAULT_KIND = 4;
    localparam int FAULT_BOTH = 5;

    function logic [139:0] make_beat(input int kind, input int beat, input bit first, input bit last);
      return {3'b0, last, 5'b0, 2'(kind), first, $urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    task push_frame(input int kind, input int fault, input int fault_beat);
      logic [139:0] word;
      for (int beat = 0; beat < 256; beat++) begin
        word = make_beat(kind, beat, beat == 0, beat == 255);
        if (beat == fault_beat) begin
          case (fault)
            FAULT_EARLY_LAST: word[136] = 1'b1;
            FAULT_NO_LAST: word[136] = 1'b0;
            FAULT_MARK: word[128] = 1'b1;
            FAULT_KIND: word[130:129] = 2'(kind ^ 1);
            FAULT_BOTH: begin
              word[136] = 1'b1;
              word[130:129] = 2'(kind ^ 1);
            end
            default: ;
          endcase
        end
        u_source.beats.push_back(word);
      end
    endtask

    // a frame of random beats that no job will complete
    task push_partial_frame(input int kind, input int count);
      for (int beat = 0; beat < count; beat++)
        u_source.beats.push_back(make_beat(kind, beat, beat == 0, 1'b0));
    endtask

    task push_loose_beats(input int count);
      for (int beat = 0; beat < count; beat++)
        u_source.beats.push_back(make_beat(2, 1, 1'b0, 1'b0));
    endtask

    // configuration checked at the start
    task config_error_job(input logic [31:0] job_cfg);
      longint taken;
      taken = u_source.taken;
      shadow_write(JOB_CFG, job_cfg, 4'hf);
      write_reg(CTRL, 32'h1);
      engine_busy = 1'b1;
      wait_idle(200);
      pending = 2'b11;
      read_check(RESULT, 32'h31);
      read_check(ITERATIONS, 32'h0);
      read_check(DECODE_CYCLES, 32'h0);
      read_check(DROPPED, 32'h0);
      read_check(IRQ_STATUS, 32'h3);
      lite_wait(2);
      check_irq_level($sformatf("after the configuration error of JOB_CFG 0x%03h", job_cfg));
      if (u_source.taken != taken)
        fail($sformatf("JOB_CFG 0x%03h: the read stream took beats in a job with a configuration error", job_cfg));
    endtask

    // a job that must end with an error at a known beat, the next beat still presented
    task error_job(input logic [31:0] job_cfg, input int dropped_before, input int code, input int accepted);
      longint taken;
      longint beats;
      longint waited;
      taken = u_source.taken;
      beats = u_monitor.beats;
      shadow_write(JOB_CFG, job_cfg, 4'hf);
      shadow_write(IRQ_ENABLE, 32'h3, 4'hf);
      write_reg(CTRL, 32'h1);
      engine_busy = 1'b1;
      wait_irq(4 * longint'(dropped_before + accepted) + 2000, waited);
      engine_busy = 1'b0;
      pending = 2'b11;
      core_wait(64);
      if (u_source.taken != taken + dropped_before + accepted)
        fail($sformatf("error code %0d: read stream took %0d beats, want %0d with TREADY low after the offending beat",
                       code, u_source.taken - taken, dropped_before + accepted));
      if (u_source.beats.size() == 0)
        fail("no beat left waiting after the offending beat");
      if (u_monitor.beats != beats)
        fail($sformatf("error code %0d: a job that ended in an error sent corrected beats", code));
      read_check(RESULT, 32'(1 + 16 * code));
      read_check(ITERATIONS, 32'h0);
      read_check(DECODE_CYCLES, 32'h0);
      read_check(STATUS, 32'h0, 32'h0000_0071);
      read_check(IRQ_STATUS, 32'h3);
      read_check(DROPPED, 32'(dropped_before));
      check_irq_level("after an error");
      clear_irq();
    endtask

    // abort, and the job must end within 64 cycles of the write
    task abort_job(input string when, input longint limit);
      longint waited;
      write_reg(CTRL, 32'h2);
      wait_irq(limit, waited);
      $display("abort %s ended the job in %0d core cycles", when, waited);
      engine_busy = 1'b0;
      pending = 2'b11;
      read_check(RESULT, 32'h41, 32'h0000_0071);
      read_check(IRQ_STATUS, 32'h3);
    endtask

    task wait_taken(input longint count, input longint limit);
      longint begin_cycle;
      begin_cycle = cycle;
      while (u_source.taken < count && cycle - begin_cycle < limit)
        core_wait(1);
      if (u_source.taken < count)
        fail($sformatf("read stream stopped at %0d beats, want %0d", u_source.taken, count));
    endtask

    task wait_corrected(input longint count, input longint limit);
      longint begin_cycle;
      begin_cycle = cycle;
      while (u_monitor.beats < count && cycle - begin_cycle < limit)
        core_wait(1);
      if (u_monitor.beats < count)
        fail($sformatf("corrected stream stopped at %0d beats, want %0d", u_monitor.beats, count));
    endtask

    task wait_phase(input int phase, input longint limit);
      logic [31:0] status;
      longint begin_cycle;
      begin_cycle = cycle;
      forever begin
        read_reg(STATUS, status);
        if (status[6:4] == 3'(phase))
          break;
        if (cycle - begin_cycle > limit || !status[0]) begin
          fail($sformatf("phase %0d not reached, STATUS 0x%08h", phase, status));
          break;
        end
        core_wait(16);
      end
    endtask

    // beats still to come in the frame that the stream was in when the job stopped, from the case's first beats
    task keep_frame_rest(input longint case_beats);
      int position;
      position = 0;
      for (longint i = 0; i < case_beats; i++) begin
        if (position != 0 || case_in[i][128])
          position = (position + 1) % 256;
      end
      u_source.keep(position == 0 ? 0 : 256 - position);
    endtask

    task check_reset_values();
      read_check(STATUS, 32'h0);
      read_check(JOB_CFG, JOB_CFG_RESET);
      read_check(DEC_CFG, DEC_CFG_RESET);
      read_check(JOB_TAG, 32'h0);
      read_check(RESULT, 32'h0);
      read_check(ITERATIONS, 32'h0);
      read_check(DECODE_CYCLES, 32'h0);
      read_check(IRQ_STATUS, 32'h0);
      read_check(IRQ_ENABLE, 32'h0);
      read_check(DROPPED, 32'h0);
      for (int b = 0; b < 8; b++) begin
        read_check(TABLE_A + 12'(4 * b), 32'h0);
        read_check(TABLE_B + 12'(4 * b), 32'h0);
      end
    endtask

    // the AXI4-Lite edge of a handshake, the first edge after the reset's rise counting as the first
    function int lite_edge_after(input realtime rise, input realtime taken);
      return $rtoi((taken - rise) / lite_period) + 1;
    endfunction

    // A write or read of JOB_TAG presented from inside a reset, with the rise just after an AXI4-Lite edge or one
    // core cycle later. kind 0 is the core reset, taken at most four edges after the rise, and 1 the AXI4-Lite
    // reset, taken on the sixth edge. The engine is idle.
    task first_request(input int kind, input bit write_access, input bit late_rise);
      logic [31:0] data;
      logic [31:0] tag;
      logic [1:0] response;
      bit completed;
      bit random_timing;
      int length;
      int edge_index;
      realtime rise;
      realtime taken;
      string what;

      random_timing = u_lite.random_timing;
      u_lite.random_timing = 1'b0;
      tag = 32'(5'(shadow[JOB_TAG >> 2] + $urandom_range(1, 31)));
      length = $urandom_range(10, 14);
      lite_wait(1);
      if (late_rise)
        core_wait(1);
      fork
        pulse_resets(kind == 0 ? 2 * length : 0, kind == 1 ? length : 0);
        begin
          lite_wait(3);
          u_lite.hold_in_reset = kind == 1;
          if (write_access)
            write_response(JOB_TAG, tag, 4'hf, response, completed);
          else
            read_response(JOB_TAG, data, response, completed);
          u_lite.hold_in_reset = 1'b0;
        end
      join
      u_lite.random_timing = random_timing;
      if (kind == 0) begin
        shadow_reset();
        u_source.clear();
      end

      what = write_access ? "write" : "read";
      what = {what, " presented in the ", kind == 0 ? string'("core") : string'("AXI4-Lite"), " reset, released "};
      what = {what, late_rise ? string'("mid-cycle") : string'("after an edge")};
      rise = kind == 0 ? core_rise_time : lite_rise_time;
      taken = write_access ? u_lite.write_taken_time : u_lite.read_taken_time;
      if (!completed || taken <= rise) begin
        fail($sformatf("%s: not completed after the reset", what));
        return;
      end
      edge_index = lite_edge_after(rise, taken);
      $display("%s: taken on AXI4-Lite edge %0d", what, edge_index);
      if (kind == 1 && edge_index != 6)
        fail($sformatf("%s: taken on AXI4-Lite edge %0d after the rise, want the sixth", what, edge_index));
      if (kind == 0 && edge_index > 4)
        fail($sformatf("%s: taken on AXI4-Lite edge %0d after the rise, want the fourth at most", what, edge_index));

      if (response != OKAY)
        fail($sformatf("%s: answered %0d", what, response));
      if (write_access) begin
        shadow[JOB_TAG >> 2] = tag;
      end
      else begin
        check_value(what, data, shadow[JOB_TAG >> 2]);
      end
      shadow_check(JOB_TAG);
    endtask

    // sustained workload: no gaps, no back-pressure
    task test_workload();
      longint job_cycles;
      logic [31:0] iterations;
      logic [31:0] decode_cycles;
      logic [31:0] lanes;

      watchdog_cycles = 1500000;
      run_case("workload", 0, 100, 1'b0, 1'b0, 0, job_cycles);
      read_reg(ITERATIONS, iterations);
      read_reg(DECODE_CYCLES, decode_cycles);
      read_reg(LANES, lanes);
      if (iterations == 0) begin
        fail("the workload made no iterations");
      end
      else begin
        $display("FIGURE iteration_cycles %0d", (decode_cycles + iterations / 2) / iterations);
        $display("FIGURE cycles %0d", job_cycles);
      end
      $display("FIGURE lanes %0d", lanes);
    endtask

    // test cases back to back with gaps and back-pressure on both streams
    task test_cases();
      string list;
      string names[$];
      int dropped;
      int first;
      longint job_cycles;

      watchdog_cycles = 3000000;
      list = "one_member";
      void'($value$plusargs("cases=%s", list));
      first = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list.getc(i) == ":" || list.getc(i) == ",") begin
          if (i > first)
            names.push_back(list.substr(first, i - 1));
          first = i + 1;
        end
      end
      u_lite.random_timing = 1'b1;
      dropped = 0;
      foreach (names[i]) begin
        run_case(names[i], $urandom_range(5, 40), $urandom_range(35, 90), 1'b1, 1'b1, dropped, job_cycles);
        $display("case %s done in %0d core cycles", names[i], job_cycles);
        dropped = 1;
      end
    endtask

    // A one-member job whose channel LLRs are all 0, so that it converges in its first iteration and sends a frame
    // of zeros. Its last corrected beat is held, and taken a given number of core cycles after a write of one to
    // IRQ_STATUS.done is posted. The step returns the distance from the write's handshake to the last beat,
    // whether done was kept, and whether irq, enabled for done alone, showed it before the clear.
    task done_clear_step(input int delay, output int distance, output bit kept, output bit seen);
      logic [31:0] value;
      longint begin_cycle;
      longint beats;
      realtime write_time;

      shadow_write(JOB_CFG, 32'h002, 4'hf);
      shadow_write(DEC_CFG, 32'h0, 4'hf);
      for (int i = 0; i < 256; i++) begin
        u_source.beats.push_back(make_beat(0, i, i == 0, i == 255));
        u_monitor.expected.push_back({i == 255, shadow[JOB_TAG >> 2][4:0], 1'b1, 1'b0, i == 0, 128'b0});
      end
      beats = u_monitor.beats;
      u_monitor.hold_last = 1'b1;
      write_reg(CTRL, 32'h1);
      engine_busy = 1'b1;

      // the last beat waiting
      begin_cycle = cycle;
      while (!(u_monitor.beats == beats + 255 && m_axis_cd_tvalid && m_axis_cd_tlast) && cycle - begin_cycle < 8000)
        core_wait(1);
      if (cycle - begin_cycle >= 8000)
        fail($sformatf("the last corrected beat of a one-iteration job not presented, %0d beats sent",
                       u_monitor.beats - beats));
      core_wait(2);

      irq_seen = 1'b0;
      irq_watch = 1'b1;
      fork
        begin
          core_wait(4);
          write_reg(IRQ_STATUS, 32'h1);
        end
        begin
          core_wait(delay);
          u_monitor.hold_last = 1'b0;
        end
      join
      write_time = u_lite.write_taken_time;
      wait_idle(400);
      read_reg(IRQ_STATUS, value);
      irq_watch = 1'b0;
      distance = int'((u_monitor.taken_time - write_time) / core_period);
      kept = value[0];
      seen = irq_seen;

      read_check(RESULT, 32'h0001_0007);
      if (u_monitor.expected.size() != 0)
        fail($sformatf("%0d corrected beats missing in a one-iteration job", u_monitor.expected.size()));
      u_monitor.expected.delete();
      pending = value[1:0];
      clear_irq();
    endtask

    // The clear and the irq samples both follow AXI4-Lite edges, so the ports cannot tell a set kept in the cycle
    // of the clear from a clear one core cycle later, and a bit set one core cycle before the clear may be cleared
    // unseen. A bit cleared unseen any earlier, or cleared with a later set than one that was kept, was lost.
    task check_done_clear(input int step_cycles[$], input bit step_kept[$], input bit step_seen[$]);
      int first_kept;
      int last_cleared;
      first_kept = 1000;
      last_cleared = -1000;
      foreach (step_cycles[i]) begin
        if (step_kept[i] && step_cycles[i] < first_kept)
          first_kept = step_cycles[i];
        if (!step_kept[i] && step_cycles[i] > last_cleared)
          last_cleared = step_cycles[i];
      end
      $display("IRQ_STATUS.done kept from a last beat %0d core cycles after the clearing write's handshake",
               first_kept);
      if (last_cleared >= first_kept)
        fail($sformatf("IRQ_STATUS.done cleared with a last beat %0d core cycles after the write, kept at %0d",
                       last_cleared, first_kept));
      foreach (step_cycles[i]) begin
        if (!step_kept[i] && !step_seen[i] && step_cycles[i] != first_kept - 1)
          fail($sformatf("IRQ_STATUS.done cleared unseen with a last beat %0d core cycles after the write",
                         step_cycles[i]));
      end
      for (int c = first_kept - 2; c <= first_kept; c++) begin
        if (!(c inside {step_cycles}))
          fail($sformatf("the set and clear sweep has no last beat %0d core cycles after the write", c));
      end
    endtask

    // register map
    task test_regs();
      logic [11:0] read_only[$];
      logic [11:0] unlisted[$];
      logic [11:0] writable[$];
      logic [11:0] address;
      logic [31:0] value;
      logic [31:0] data;
      logic [1:0] write_answer;
      logic [1:0] read_answer;
      bit completed;
      logic [31:0] result_before;
      longint taken;
      bit outcome[$];
      bit seen_clear;
      bit seen_set;
      int step_cycles[$];
      bit step_kept[$];
      bit step_seen[$];
      int distance;
      bit kept;
      bit seen;

      watchdog_cycles = 400000;
      u_lite.random_timing = 1'b1;
      read_only = '{ID, STATUS, RESULT, ITERATIONS, DECODE_CYCLES, DROPPED, LANES};
      unlisted = '{12'h034, 12'h038, 12'h03c, 12'h080, 12'h0fc, 12'h100, 12'h400, 12'h7fc, 12'hffc};
      writable = '{JOB_CFG, DEC_CFG, JOB_TAG, IRQ_ENABLE};
      for (int b = 0; b < 8; b++) begin
        writable.push_back(TABLE_A + 12'(4 * b));
        writable.push_back(TABLE_B + 12'(4 * b));
      end

      // reset values
      read_check(ID, ID_VALUE);
      read_check(CTRL, 32'h0);
      read_check(LANES, 32'd64);
      check_reset_values();

      // unlisted addresses answer OKAY and read 0
      foreach (unlisted[i]) begin
        read_check(unlisted[i], 32'h0);
        write_reg(unlisted[i], 32'hffff_ffff);
        read_check(unlisted[i], 32'h0);
      end

      // read-only registers ignore writes
      foreach (read_only[i]) begin
        read_reg(read_only[i], value);
        write_reg(read_only[i], 32'hffff_fffe);
        read_check(read_only[i], value);
      end
      write_reg(CTRL, 32'h0);
      read_check(CTRL, 32'h0);

      // reserved bits and byte strobes
      foreach (writable[i]) begin
        shadow_write(writable[i], 32'hffff_ffff, 4'hf);
        shadow_check(writable[i]);
        shadow_write(writable[i], 32'h0, 4'hf);
        shadow_check(writable[i]);
      end
      for (int v = 0; v < 32; v++) begin
        address = (v % 2 == 0 ? TABLE_A : TABLE_B) + 12'(4 * ((v / 2) % 8));
        shadow_write(address, {27'($urandom()), 5'(v)}, 4'hf);
        shadow_check(address);
      end
      repeat (80) begin
        address = writable[$urandom_range(writable.size() - 1)];
        shadow_write(address, $urandom(), 4'($urandom_range(15)));
        shadow_check(address);
      end
      foreach (writable[i])
        shadow_check(writable[i]);

      // configuration errors
      shadow_write(IRQ_ENABLE, 32'h0, 4'hf);
      config_error_job(32'h000);
      config_error_job(32'h013);
      config_error_job(32'h103);
      config_error_job(32'h111);

      // irq follows IRQ_STATUS and IRQ_ENABLE
      for (int e = 0; e < 4; e++) begin
        shadow_write(IRQ_ENABLE, 32'(e), 4'hf);
        lite_wait(2);
        check_irq_level($sformatf("with IRQ_ENABLE %0d", e));
      end

      // write one to clear
      shadow_write(IRQ_STATUS, 32'h0, 4'hf);
      read_check(IRQ_STATUS, 32'h3);
      shadow_write(IRQ_STATUS, 32'h3, 4'he);
      read_check(IRQ_STATUS, 32'h3);
      shadow_write(IRQ_STATUS, 32'hffff_fffe, 4'hf);
      read_check(IRQ_STATUS, 32'h1);
      lite_wait(2);
      check_irq_level("after clearing the error bit");
      shadow_write(IRQ_STATUS, 32'h1, 4'hf);
      read_check(IRQ_STATUS, 32'h0);
      lite_wait(2);
      check_irq_level("after clearing the done bit");

      // configuration writes while busy, a start while busy, beats discarded outside a frame
      shadow_write(IRQ_ENABLE, 32'h3, 4'hf);
      shadow_write(JOB_CFG, 32'h004, 4'hf);
      push_loose_beats(3);
      write_reg(CTRL, 32'h1);
      engine_busy = 1'b1;
      lite_wait(10);
      read_check(DROPPED, 32'h3);
      foreach (writable[i]) begin
        shadow_write(writable[i], $urandom(), 4'hf);
        shadow_check(writable[i]);
      end
      shadow_write(IRQ_ENABLE, 32'h3, 4'hf);
      write_reg(CTRL, 32'h1);
      read_check(STATUS, 32'h0001_0011, 32'h0001_0071);

      // start and abort together while busy, the abort wins
      write_reg(CTRL, 32'h3);
      wait_idle(200);
      pending = 2'b11;
      read_check(RESULT, 32'h41, 32'h0000_0071);
      read_check(STATUS, 32'h0001_0000, 32'h0001_0071);
      clear_irq();

      // the next accepted start clears start_ignored and DROPPED
      config_error_job(32'h000);
      read_check(STATUS, 32'h0, 32'h0001_0071);
      clear_irq();

      // start and abort together while idle, then abort while idle
      shadow_write(JOB_CFG, 32'h004, 4'hf);
      push_frame(0, FAULT_NONE, 0);
      read_reg(RESULT, result_before);
      taken = u_source.taken;
      for (int c = 3; c >= 2; c--) begin
        write_reg(CTRL, 32'(c));
        lite_wait(40);
        read_check(STATUS, 32'h0);
        read_check(RESULT, result_before);
        read_check(IRQ_STATUS, 32'h0);
        check_irq_level($sformatf("after CTRL 0x%0h while idle", c));
        if (u_source.taken != taken)
          fail($sformatf("CTRL 0x%0h while idle started a job", c));
      end
      u_source.clear();

      // read and write in the same cycle, the write first
      foreach (writable[i]) begin
        data = $urandom();
        u_lite.access(1'b1, writable[i], data, 4'hf, 1'b1, writable[i], write_answer, value, read_answer, completed);
        shadow[writable[i] >> 2] = written_value(writable[i], shadow[writable[i] >> 2], data, 4'hf);
        if (!completed || write_answer != OKAY || read_answer != OKAY)
          fail($sformatf("write and read of 0x%03h in one cycle answered %0d and %0d", writable[i], write_answer,
                         read_answer));
        check_value($sformatf("read of 0x%03h in the cycle of its write", writable[i]), value,
                    shadow[writable[i] >> 2]);
      end
      data = $urandom();
      u_lite.access(1'b1, JOB_TAG, data, 4'hf, 1'b1, DEC_CFG, write_answer, value, read_answer, completed);
      shadow[JOB_TAG >> 2] = written_value(JOB_TAG, shadow[JOB_TAG >> 2], data, 4'hf);
      check_value("DEC_CFG read in the cycle of a JOB_TAG write", value, shadow[DEC_CFG >> 2]);
      shadow_check(JOB_TAG);
      shadow_write(IRQ_ENABLE, 32'h0, 4'hf);
      config_error_job(32'h000);
      u_lite.access(1'b1, IRQ_STATUS, 32'h3, 4'hf, 1'b1, IRQ_STATUS, write_answer, value, read_answer, completed);
      pending = 2'b00;
      check_value("IRQ_STATUS read in the cycle of its clear", value, 32'h0);

      // MAX_ITER 0 is taken as 1, without estimation; the frame's data is not known, only its form
      load_case(short_case);
      apply_case_config();
      shadow_write(DEC_CFG, shadow[DEC_CFG >> 2] & 32'h0300_0000, 4'hf);
      shadow_write(IRQ_ENABLE, 32'h3, 4'hf);
      for (int i = 0; i < case_info[0]; i++)
        u_source.beats.push_back(case_in[i]);
      for (int i = 0; i < 256; i++)
        u_monitor.expected.push_back({i == 255, shadow[JOB_TAG >> 2][4:0], 1'b0, 1'b0, i == 0, 128'b0});
      u_monitor.check_data = 1'b0;
      write_reg(CTRL, 32'h1);
      engine_busy = 1'b1;
      wait_idle(int'(job_limit(2)));
      pending = 2'b01;
      u_monitor.check_data = 1'b1;
      read_check(ITERATIONS, 32'h1);
      read_check(RESULT, 32'h0001_0001, 32'h00ff_ff73);
      if (u_monitor.expected.size() != 0)
        fail($sformatf("MAX_ITER 0: %0d corrected beats missing", u_monitor.expected.size()));
      u_monitor.expected.delete();
      clear_irq();

      // Hardware sets IRQ_STATUS.done in the cycle of a write of one to it. The error beat is moved a core cycle
      // at a time across the clearing write, so that the two meet in one cycle somewhere in the sweep.
      u_lite.random_timing = 1'b0;
      shadow_write(IRQ_ENABLE, 32'h0, 4'hf);
      seen_clear = 1'b0;
      seen_set = 1'b0;
      for (int d = 0; d < 40; d++) begin
        shadow_write(JOB_CFG, 32'h004, 4'hf);
        write_reg(CTRL, 32'h1);
        engine_busy = 1'b1;
        lite_wait(2);
        fork
          write_reg(IRQ_STATUS, 32'h1);
          begin
            core_wait(d);
            push_frame(0, FAULT_EARLY_LAST, 0);
          end
        join
        wait_idle(400);
        read_reg(IRQ_STATUS, value);
        read_check(RESULT, 32'h11);
        if (!value[1])
          fail("IRQ_STATUS.error cleared by a write of one to done");
        if (value[0])
          seen_set = 1'b1;
        else if (seen_set)
          fail($sformatf("IRQ_STATUS.done cleared with the error beat %0d cycles after the write", d));
        else
          seen_clear = 1'b1;
        pending = 2'b11;
        clear_irq();
        u_source.clear();
      end
      if (!seen_clear || !seen_set)
        fail("the set and clear sweep did not cross the clearing write");

      // The same meeting at core-cycle steps: the error beat above can only be taken every other cycle, so the
      // end of a converging job is moved instead, by holding its last corrected beat.
      shadow_write(IRQ_ENABLE, 32'h1, 4'hf);
      for (int b = 0; b < 8; b++) begin
        shadow_write(TABLE_A + 12'(4 * b), 32'h0, 4'hf);
        shadow_write(TABLE_B + 12'(4 * b), 32'h0, 4'hf);
      end
      for (int delay = 0; delay < 12; delay++) begin
        done_clear_step(delay, distance, kept, seen);
        step_cycles.push_back(distance);
        step_kept.push_back(kept);
        step_seen.push_back(seen);
      end
      check_done_clear(step_cycles, step_kept, step_seen);
    endtask

    // read-stream errors and the recovery after start and after reset
    task test_errors();
      int beat;
      int leftover;
      longint job_cycles;

      watchdog_cycles = 800000;
      u_lite.random_timing = 1'b1;
      u_source.gap_percent = 10;

      // TLAST before beat 255, then a job that discards the rest of the frame
      beat = $urandom_range(0, 254);
      push_frame(0, FAULT_EARLY_LAST, beat);
      error_job(32'h004, 0, 1, beat + 1);
      leftover = 255 - beat;
      run_case(short_case, 10, 70, 1'b0, 1'b1, leftover, job_cycles);
      leftover = 1;

      // TLAST low on beat 255
      push_frame(0, FAULT_NO_LAST, 255);
      push_loose_beats(1);
      error_job(32'h004, leftover, 1, 256);
      leftover = 1;

      // kind 3, kind 1 in a one-member job, a kind already complete
      push_frame(3, FAULT_NONE, 0);
      error_job(32'h004, leftover, 2, 1);
      leftover = 255;
      push_frame(1, FAULT_NONE, 0);
      error_job(32'h004, leftover, 2, 1);
      leftover = 255;
      push_frame(0, FAULT_NONE, 0);
      push_frame(0, FAULT_NONE, 0);
      error_job(32'h102, leftover, 2, 257);
      leftover = 255;

      // first-beat mark inside a frame, kind change within a frame
      beat = $urandom_range(1, 254);
      push_frame(0, FAULT_MARK, beat);
      error_job(32'h004, leftover, 2, beat + 1);
      leftover = 255 - beat;
      beat = $urandom_range(1, 254);
      push_frame(0, FAULT_KIND, beat);
      error_job(32'h113, leftover, 2, beat + 1);
      leftover = 255 - beat;

      // one beat that breaks both rules gives code 2
      beat = $urandom_range(1, 254);
      push_frame(0, FAULT_BOTH, beat);
      error_job(32'h113, leftover, 2, beat + 1);
      leftover = 255 - beat;

      // configuration errors take no beats
      config_error_job(32'h000);
      config_error_job(32'h013);
      config_error_job(32'h103);
      config_error_job(32'h111);
      clear_irq();

      // core reset, then a job that discards the rest of the frame
      pulse_resets($urandom_range(8, 16), 0);
      shadow_reset();
      run_case(short_case, 10, 70, 1'b0, 1'b0, leftover, job_cycles);
    endtask

    // aborts while idle, in ingest, in decode and during output, and starts that meet a running job
    // a whole job taken in, then aborted when STATUS first shows the phase
    task abort_in_phase(input string name, input int phase);
      start_case(name, 0, 100, 1'b0, int'(u_source.beats.size()));
      wait_phase(phase, job_limit(2));
      abort_job($sformatf("in phase %0d", phase), 64 + 4);
      if (u_source.taken != job_taken_before + job_dropped + case_info[0])
        fail($sformatf("phase %0d: the read stream did not take the whole job", phase));
      if (u_monitor.beats != job_beats_before)
        fail($sformatf("a job aborted in phase %0d sent corrected beats", phase));
      u_monitor.expected.delete();
      read_check(STATUS, 32'h0, 32'h0001_0071);
      clear_irq();
    endtask

    // frames made by the bench, the same in every job of a sweep and in every simulator
    longint unsigned pattern_state = 64'd1;

    function logic [31:0] pattern_next();
      pattern_state = pattern_state ^ (pattern_state << 13);
      pattern_state = pattern_state ^ (pattern_state >> 7);
      pattern_state = pattern_state ^ (pattern_state << 17);
      return pattern_state[63:32];
    endfunction

    task push_pattern_frame(input int kind);
      logic [127:0] data;
      for (int beat = 0; beat < 256; beat++) begin
        for (int word = 0; word < 4; word++)
          data[32 * word +: 32] = pattern_next();
        u_source.beats.push_back({3'b0, beat == 255, 5'b0, 2'(kind), beat == 0, data});
      end
    endtask

    // A job of random frames whose tables never converge: bins 0 and 1, the only ones that one read fills, near
    // +5 and -5, the rest random. The estimator rewrites the tables, so each job writes them again.
    task sweep_job_start(input bit two_members, input int zero_llr, input int one_llr, output realtime started);
      pattern_state = 64'h9e37_79b9_7f4a_7c15;
      shadow_write(JOB_CFG, two_members ? 32'h113 : 32'h002, 4'hf);
      shadow_write(DEC_CFG, 32'h0101_0103, 4'hf);
      for (int b = 0; b < 8; b++) begin
        shadow_write(TABLE_A + 12'(4 * b), b == 0 ? 32'(zero_llr) : b == 1 ? 32'(one_llr) : pattern_next(), 4'hf);
        shadow_write(TABLE_B + 12'(4 * b), b == 0 ? 32'd5 : b == 1 ? -32'sd5 : pattern_next(), 4'hf);
      end
      shadow_write(IRQ_ENABLE, 32'h3, 4'hf);
      u_source.gap_percent = 0;
      u_monitor.ready_percent = 100;
      push_pattern_frame(0);
      if (two_members) begin
        push_pattern_frame(1);
        push_pattern_frame(2);
      end
      job_taken_before = u_source.taken;
      job_beats_before = u_monitor.beats;
      write_reg(CTRL, 32'h1);
      engine_busy = 1'b1;
      started = u_lite.write_taken_time;
    endtask

    function int cycles_after(input realtime from, input realtime to);
      return int'((to - from) / core_period);
    endfunction

    // STATUS read back to back through member B's load after the extrinsic phase, or member A's after an
    // estimate. The times are the handshakes of the last read before the load, the first and last reads in it
    // and the first read after it, in core cycles after the start's handshake.
    task watch_load(input bit member_b, input realtime started, output int times[4]);
      logic [31:0] status;
      longint begin_cycle;
      bit after_phase;
      bit in_load;
      int at;

      begin_cycle = cycle;
      after_phase = 1'b0;
      in_load = 1'b0;
      times = '{0, 0, 0, 0};
      forever begin
        read_reg(STATUS, status);
        at = cycles_after(started, u_lite.read_taken_time);
        if (!in_load && after_phase && status[6:4] == 3'd2 && status[8] == member_b) begin
          in_load = 1'b1;
          times[1] = at;
        end
        else if (!in_load) begin
          times[0] = at;
          after_phase = status[6:4] == (member_b ? 3'd5 : 3'd4);
        end
        else if (status[6:4] != 3'd2) begin
          times[3] = at;
          break;
        end
        times[2] = at;
        if (!status[0] || cycle - begin_cycle > 30000) begin
          fail($sformatf("the load of member %0d not seen, STATUS 0x%08h", member_b, status));
          break;
        end
      end
    endtask

    // A whole job. Two iterations and the output sweep follow the load on a fixed schedule, so the first
    // corrected beat shows the load's phase against the AXI4-Lite clock.
    task calibrate_member_a(input int zero_llr, input int one_llr, output int times[4], output int output_at);
      realtime started;
      longint waited;

      sweep_job_start(1'b0, zero_llr, one_llr, started);
      for (int i = 0; i < 256; i++)
        u_monitor.expected.push_back({i == 255, shadow[JOB_TAG >> 2][4:0], 1'b0, 1'b0, i == 0, 128'b0});
      u_monitor.check_data = 1'b0;
      watch_load(1'b0, started, times);
      wait_corrected(job_beats_before + 1, 20000);
      output_at = cycles_after(started, u_monitor.taken_time);
      wait_irq(5000, waited);
      engine_busy = 1'b0;
      pending = 2'b01;
      u_monitor.check_data = 1'b1;
      if (u_monitor.expected.size() != 0)
        fail($sformatf("%0d corrected beats missing in a job of random frames", u_monitor.expected.size()));
      u_monitor.expected.delete();
      read_check(RESULT, 32'h0003_0101);
      read_check(ITERATIONS, 32'd3);
      clear_irq();
    endtask

    // member B's load watched, then an abort in its decode
    task calibrate_member_b(input int zero_llr, input int one_llr, output int times[4]);
      realtime started;
      longint waited;

      sweep_job_start(1'b1, zero_llr, one_llr, started);
      watch_load(1'b1, started, times);
      write_reg(CTRL, 32'h2);
      wait_irq(64 + 4, waited);
      engine_busy = 1'b0;
      pending = 2'b11;
      read_check(RESULT, 32'h41, 32'h0000_0071);
      clear_irq();
    endtask

    // An aborted job and the next one, whose frame must be right. The abort is posted six core cycles ahead of
    // its handshake, because the master presents it on the next AXI4-Lite edge and the front end takes it two
    // edges later.
    task load_abort_step(input bit member_b, input int zero_llr, input int one_llr, input int at);
      realtime started;
      longint job_cycles;
      int taken_at;
      int ended;

      sweep_job_start(member_b, zero_llr, one_llr, started);
      while ($realtime < started + (at - 6) * core_period)
        core_wait(1);
      write_reg(CTRL, 32'h2);
      taken_at = cycles_after(started, u_lite.write_taken_time);
      wait_irq(200, job_cycles);
      ended = cycles_after(u_lite.write_taken_time, irq_rise_time);
      engine_busy = 1'b0;
      pending = 2'b11;
      if (taken_at != at)
        fail($sformatf("the abort write was taken %0d core cycles into the job, want %0d", taken_at, at));
      if (ended > 64 + 3)
        fail($sformatf("an abort %0d core cycles into the job ended it %0d core cycles after the write", taken_at,
                       ended));
      read_check(RESULT, 32'h41, 32'h0000_0071);
      read_check(ITERATIONS, member_b ? 32'd3 : 32'd1);
      read_check(STATUS, 32'h0, 32'h0000_0071);
      read_check(IRQ_STATUS, 32'h3);
      if (u_monitor.beats != job_beats_before)
        fail($sformatf("a job aborted %0d core cycles in sent corrected beats", taken_at));
      if (u_source.taken != job_taken_before + (member_b ? 768 : 256))
        fail($sformatf("a job aborted %0d core cycles in took %0d read beats", taken_at,
                       u_source.taken - job_taken_before));
      clear_irq();
      run_case("after_abort", 0, 100, 1'b0, 1'b0, 0, job_cycles);
    endtask

    task load_abort_sweep(input bit member_b, input int zero_llr, input int one_llr, input int from, input int to);
      $display("aborts in member %s's load with bins 0 and 1 at %0d and %0d, %0d to %0d core cycles after the start",
               member_b ? "B" : "A", zero_llr, one_llr, from, to);
      for (int at = from; at <= to; at += 2)
        load_abort_step(member_b, zero_llr, one_llr, at);
    endtask

    // Aborts in a load that follows another sweep. A job for every core cycle of the load would take too long,
    // so the aborts cover two 8-cycle pair steps from just before the load, and the last two steps of member A's
    // load. A write is taken only on an AXI4-Lite edge, so each sweep meets every other core cycle of a step, and
    // the other cycles come from a table whose estimate is one core cycle longer or shorter. Member A's first
    // corrected beat shows which table that is. No fixed schedule ties member B's load to an output, and
    // TABLE_A[0] at +6 moves it by one core cycle.
    task load_aborts();
      int zero_llr[6];
      int one_llr[6];
      int times[4];
      int first_times[4];
      int output_at;
      int first_output_at;
      int other;

      u_lite.random_timing = 1'b0;

      // member A's load after the estimate, one member
      zero_llr = '{5, 5, 4, 6, 5, 3};
      one_llr = '{-5, -4, -5, -5, -6, -3};
      calibrate_member_a(zero_llr[0], one_llr[0], first_times, first_output_at);
      other = 0;
      for (int i = 1; i < 6 && other == 0; i++) begin
        calibrate_member_a(zero_llr[i], one_llr[i], times, output_at);
        if ((output_at - first_output_at) % 2 != 0)
          other = i;
      end
      if (other == 0)
        fail("no table moves member A's load by an odd number of core cycles");
      load_abort_sweep(1'b0, zero_llr[0], one_llr[0], first_times[0], first_times[1] + 18);
      load_abort_sweep(1'b0, zero_llr[0], one_llr[0], first_times[2] - 18, first_times[3]);
      load_abort_sweep(1'b0, zero_llr[other], one_llr[other], times[0], times[1] + 18);
      load_abort_sweep(1'b0, zero_llr[other], one_llr[other], times[2] - 18, times[3]);

      // member B's first load after the extrinsic phase
      calibrate_member_b(5, -5, times);
      load_abort_sweep(1'b1, 5, -5, times[0], times[1] + 18);
      calibrate_member_b(6, -5, times);
      load_abort_sweep(1'b1, 6, -5, times[0], times[1] + 18);

      u_lite.random_timing = 1'b1;
    endtask

    task test_abort();
      logic [31:0] result_before;
      longint taken;
      longint beats;
      longint frames;
      longint job_cycles;
      int count;
      string name;

      watchdog_cycles = 2000000;
      u_lite.random_timing = 1'b1;
      shadow_write(IRQ_ENABLE, 32'h3, 4'hf);

      // abort, and abort with start, while idle
      shadow_write(JOB_CFG, 32'h004, 4'hf);
      push_frame(0, FAULT_NONE, 0);
      read_reg(RESULT, result_before);
      taken = u_source.taken;
      for (int c = 2; c <= 3; c++) begin
        write_reg(CTRL, 32'(c));
        lite_wait(40);
        read_check(STATUS, 32'h0);
        read_check(RESULT, result_before);
        read_check(IRQ_STATUS, 32'h0);
        check_irq_level($sformatf("after CTRL 0x%0h while idle", c));
        if (u_source.taken != taken)
          fail($sformatf("CTRL 0x%0h while idle started a job", c));
      end
      u_source.clear();

      // abort in ingest
      load_case(short_case);
      apply_case_config();
      u_source.gap_percent = 20;
      push_case_input(1'b0);
      taken = u_source.taken;
      beats = u_monitor.beats;
      write_reg(CTRL, 32'h1);
      engine_busy = 1'b1;
      count = $urandom_range(1, case_info[0] > 600 ? 600 : case_info[0] - 1);
      wait_taken(taken + count, 8 * count + 1000);
      abort_job("in ingest", 64 + 4);
      beats = u_source.taken;
      core_wait(32);
      if (u_source.taken != beats)
        fail("the read stream took beats after the abort ended the job");
      keep_frame_rest(beats - taken);
      clear_irq();

      // start while busy, abort in decode
      start_case(short_case, 0, 100, 1'b0, int'(u_source.beats.size()));
      wait_phase(3, job_limit(2));
      write_reg(CTRL, 32'h1);
      read_check(STATUS, 32'h0001_0001, 32'h0001_0001);
      abort_job("in decode", 64 + 4);
      if (u_source.taken != job_taken_before + job_dropped + case_info[0])
        fail("the read stream did not take the whole job before the decode");
      if (u_monitor.beats != job_beats_before)
        fail("a job aborted in decode sent corrected beats");
      u_monitor.expected.delete();
      read_check(STATUS, 32'h0001_0000, 32'h0001_0071);
      read_check(DROPPED, 32'(job_dropped));
      clear_irq();

      // abort during output: the frame in flight is completed and no other is sent
      name = cheapest_case(2);
      start_case(name, 0, 60, 1'b0, 0);
      read_check(STATUS, 32'h0000_0001, 32'h0001_0001);
      count = $urandom_range(1, 200);
      wait_corrected(job_beats_before + count, job_limit(4));
      write_reg(CTRL, 32'h2);
      wait_irq(3000, job_cycles);
      engine_busy = 1'b0;
      pending = 2'b11;
      core_wait(1200);
      if (u_monitor.beats - job_beats_before != 256 || u_monitor.frames - job_frames_before != 1)
        fail($sformatf("abort during output: %0d beats and %0d frames sent, want the first frame whole",
                       u_monitor.beats - job_beats_before, u_monitor.frames - job_frames_before));
      if (u_monitor.expected.size() != 256)
        fail($sformatf("abort during output: %0d expected beats left, want the second frame",
                       u_monitor.expected.size()));
      u_monitor.expected.delete();
      read_check(RESULT, 32'h41, 32'h0000_0071);
      read_check(STATUS, 32'h0, 32'h0001_0071);
      clear_irq();

      // start and abort together while busy
      load_case(short_case);
      apply_case_config();
      push_case_input(1'b0);
      taken = u_source.taken;
      write_reg(CTRL, 32'h1);
      engine_busy = 1'b1;
      wait_taken(taken + 10, 2000);
      write_reg(CTRL, 32'h3);
      wait_idle(200);
      pending = 2'b11;
      read_check(RESULT, 32'h41, 32'h0000_0071);
      beats = u_source.taken;
      core_wait(32);
      if (u_source.taken != beats)
        fail("the read stream took beats after the abort ended the job");
      keep_frame_rest(beats - taken);
      clear_irq();

      // in the initialize, estimate and extrinsic phases
      abort_in_phase(short_case, 2);
      abort_in_phase("em_edges", 4);
      abort_in_phase(cheapest_case(2), 5);

      // in loads after another sweep
      load_aborts();

      // the next job works
      run_case(short_case, 0, 80, 1'b0, 1'b0, int'(u_source.beats.size()), job_cycles);
    endtask

    // core reset alone in each phase of a job
    task test_core_reset();
      logic [31:0] data;
      logic [1:0] response;
      bit completed;
      longint taken;
      longint beats;
      longint job_cycles;
      int count;
      int length;
      logic [31:0] tag;
      realtime started;
      realtime released;

      watchdog_cycles = 1200000;
      u_lite.random_timing = 1'b1;

      // the first request after the reset
      for (int late = 0; late < 2; late++) begin
        first_request(0, 1'b1, late);
        first_request(0, 1'b0, late);
      end

      // in ingest, with a register read in flight
      load_case(short_case);
      apply_case_config();
      shadow_write(IRQ_ENABLE, 32'h3, 4'hf);
      u_source.gap_percent = 15;
      push_case_input(1'b0);
      taken = u_source.taken;
      write_reg(CTRL, 32'h1);
      engine_busy = 1'b1;
      count = $urandom_range(1, case_info[0] > 600 ? 600 : case_info[0] - 1);
      wait_taken(taken + count, 8 * count + 1000);
      fork
        read_response(STATUS, data, response, completed);
        begin
          core_wait($urandom_range(0, 12));
          pulse_resets($urandom_range(8, 24), 0);
        end
      join
      shadow_reset();
      if (!completed)
        fail("a register read was not answered across a core reset");
      else if (response == OKAY && !(data[0] && data[6:4] == 3'd1))
        fail($sformatf("a STATUS read across a core reset in ingest answered OKAY with 0x%08h", data));
      else if (response == SLVERR && data != 0)
        fail($sformatf("a STATUS read across a core reset answered SLVERR with 0x%08h", data));
      check_irq_level("after a core reset in ingest");
      check_reset_values();
      beats = u_source.taken;
      core_wait(40);
      if (u_source.taken != beats)
        fail("the read stream took beats after a core reset");
      keep_frame_rest(beats - taken);

      // an access in the first cycle after the reset ends
      pulse_resets(8, 0);
      read_check(JOB_CFG, JOB_CFG_RESET);
      pulse_resets($urandom_range(8, 12), 0);
      tag = $urandom_range(1, 31);
      shadow_write(JOB_TAG, tag, 4'hf);
      shadow_check(JOB_TAG);

      // a write presented while the core is in reset waits for its end
      length = $urandom_range(20, 40);
      shadow_reset();
      started = $realtime;
      fork
        pulse_resets(length, 0);
        begin
          core_wait(10);
          shadow_write(JOB_TAG, 32'h15, 4'hf);
          released = $realtime;
        end
      join
      if (released < started + length * core_period)
        fail("a write was answered while the core was in reset");
      shadow_check(JOB_TAG);

      // in decode
      start_case(short_case, 0, 100, 1'b0, int'(u_source.beats.size()));
      beats = u_monitor.beats;
      wait_phase(3, job_limit(2));
      core_wait($urandom_range(0, 400));
      pulse_resets($urandom_range(8, 20), 0);
      shadow_reset();
      u_monitor.expected.delete();
      core_wait(2500);
      if (u_monitor.beats != beats)
        fail("corrected beats after a core reset in decode");
      check_irq_level("after a core reset in decode");
      read_check(IRQ_STATUS, 32'h0);
      read_check(STATUS, 32'h0);

      // during output
      start_case(short_case, 0, 70, 1'b0, 0);
      count = $urandom_range(1, 250);
      wait_corrected(job_beats_before + count, job_limit(4));
      pulse_resets($urandom_range(8, 20), 0);
      shadow_reset();
      u_monitor.expected.delete();
      beats = u_monitor.beats;
      core_wait(1200);
      if (u_monitor.beats != beats)
        fail("corrected beats after a core reset during output");
      check_irq_level("after a core reset during output");
      read_check(IRQ_STATUS, 32'h0);

      // the next job works
      run_case(short_case, 10, 80, 1'b0, 1'b0, 0, job_cycles);

      // a pending interrupt is cleared by the core reset, and irq follows within one AXI4-Lite cycle
      config_error_job(32'h000);
      shadow_write(IRQ_ENABLE, 32'h3, 4'hf);
      lite_wait(2);
      check_irq_level("with an interrupt pending");
      length = $urandom_range(8, 16);
      fork
        pulse_resets(length, 0);
        begin
          #(8 * core_period + lite_period);
          if (irq !== 1'b0)
            fail("irq still high after the core reset took effect");
        end
      join
      shadow_reset();
      check_irq_level("after a core reset with an interrupt pending");
      read_check(IRQ_STATUS, 32'h0);
    endtask

    // AXI4-Lite reset alone while a job runs
    task test_lite_reset();
      logic [31:0] data;
      logic [1:0] response;
      bit completed;
      longint job_cycles;
      int count;
      int length;

      watchdog_cycles = 800000;
      u_lite.random_timing = 1'b1;

      // the first request after the reset
      for (int late = 0; late < 2; late++) begin
        first_request(1, 1'b1, late);
        first_request(1, 1'b0, late);
      end

      // in ingest, with a read in flight, then an access in the first cycle after
      start_case(short_case, 20, 70, 1'b0, 0);
      count = $urandom_range(1, case_info[0] > 600 ? 600 : case_info[0] - 1);
      wait_taken(job_taken_before + count, 8 * count + 1000);
      fork
        read_response(STATUS, data, response, completed);
        begin
          core_wait($urandom_range(0, 10));
          pulse_resets(0, $urandom_range(8, 12));
        end
      join
      if (completed && (response != OKAY || !data[0]))
        fail($sformatf("STATUS read across an AXI4-Lite reset answered %0d with 0x%08h", response, data));
      read_check(STATUS, 32'h1, 32'h1);

      // writes abandoned by the reset, one of them refused while busy
      fork
        write_response(IRQ_ENABLE, 32'h3, 4'hf, response, completed);
        begin
          core_wait($urandom_range(0, 10));
          pulse_resets(0, 8);
        end
      join
      shadow_check(IRQ_ENABLE);
      fork
        write_response(JOB_TAG, shadow[JOB_TAG >> 2], 4'hf, response, completed);
        begin
          core_wait($urandom_range(0, 10));
          pulse_resets(0, 8);
        end
      join
      shadow_check(JOB_TAG);

      // during output, the frames go on
      count = $urandom_range(1, 250);
      wait_corrected(job_beats_before + count, job_limit(4));
      pulse_resets(0, $urandom_range(8, 16));
      finish_case(1'b0, 1'b0, job_cycles);

      // the pending interrupt across the reset
      check_irq_level("with an interrupt pending");
      length = $urandom_range(8, 16);
      fork
        pulse_resets(0, length);
        begin
          #(length * lite_period - skew);
          if (irq !== 1'b0)
            fail("irq not reset by the AXI4-Lite reset");
        end
      join
      count = 0;
      while (irq !== 1'b1 && count < 6) begin
        lite_wait(1);
        count++;
      end
      check_irq_level("after an AXI4-Lite reset with an interrupt pending");
      read_check(IRQ_STATUS, 32'h1);
      clear_irq();

      // the next job works
      run_case(short_case, 0, 100, 1'b0, 1'b0, 0, job_cycles);
    endtask

    // random register traffic and partial jobs, the state that the minimum-length resets start from
    task random_traffic(input int operations);
      logic [11:0] address;
      logic [31:0] job_cfg;
      int choice;
      int rw_count;

      rw_count = 20;
      repeat (operations) begin
        choice = $urandom_range(99);
        if (choice < 35) begin
          address = random_writable();
          shadow_write(address, $urandom(), 4'($urandom_range(15)));
        end
        else if (choice < 65) begin
          shadow_check(random_writable());
        end
        else if (choice < 75) begin
          read_check(choice < 70 ? ID : LANES, choice < 70 ? ID_VALUE : 32'd64);
          write_reg(choice < 70 ? RESULT : 12'h0a0, $urandom());
        end
        else if (choice < 90 && !engine_busy) begin
          job_cfg = 32'({4'($urandom_range(1, 15)), 1'b0, 3'($urandom_range(1, 7)), 3'($urandom_range(1, 7)),
                         1'($urandom_range(1))});
          shadow_write(JOB_CFG, job_cfg, 4'hf);
          write_reg(CTRL, 32'h1);
          engine_busy = 1'b1;
          push_partial_frame(0, $urandom_range(1, 200));
        end
        else if (!engine_busy) begin
          config_error_job(32'h000);
        end
      end
    endtask

    function logic [11:0] random_writable();
      int pick;
      pick = $urandom_range(19);
      if (pick < 4)
        return pick == 0 ? JOB_CFG : pick == 1 ? DEC_CFG : pick == 2 ? JOB_TAG : IRQ_ENABLE;
      return (pick < 12 ? TABLE_A : TABLE_B) + 12'(4 * (pick % 8));
    endfunction

    // One reset at its minimum length, started a given number of core cycles into a register access.
    // kind 0 is the core reset, 1 the AXI4-Lite reset and 2 both together.
    task reset_step(input int kind, input bit write_access, input int offset);
      logic [31:0] old_tag;
      logic [31:0] new_tag;
      logic [31:0] data;
      logic [31:0] first_data;
      logic [1:0] response;
      logic [1:0] first_response;
      bit completed;
      bit first_completed;
      bit busy_before;
      bit core_hit;
      bit allowed;
      bit taken_after;

      random_traffic($urandom_range(2, 6));

      // a read answered OKAY must carry the old value, so that value must differ from the 0 of a reset
      if (!write_access && !engine_busy && shadow[JOB_TAG >> 2] == 0)
        shadow_write(JOB_TAG, 32'($urandom_range(1, 31)), 4'hf);
      old_tag = shadow[JOB_TAG >> 2];
      new_tag = 32'(5'(old_tag + $urandom_range(1, 31)));
      busy_before = engine_busy;
      core_hit = kind != 1;

      lite_wait(1);
      fork
        begin
          if (write_access)
            write_response(JOB_TAG, new_tag, 4'hf, response, completed);
          else
            read_response(JOB_TAG, data, response, completed);
        end
        begin
          #(offset * core_period + $urandom_range(0, half_ps) * 1ps);
          pulse_resets(kind != 1 ? 8 : 0, kind != 0 ? 8 : 0);
        end
      join
      taken_after = completed
                    && (write_access ? u_lite.write_taken_time : u_lite.read_taken_time) > core_rise_time;

      // an access presented right after the reset
      read_response(JOB_TAG, first_data, first_response, first_completed);
      if (!first_completed || first_response != OKAY)
        fail($sformatf("reset %0d at %0d: the first access after the reset answered %0d", kind, offset,
                       first_response));

      // the access under the reset
      if (core_hit) begin
        shadow_reset();
        u_source.clear();
        if (kind == 0 && !completed)
          fail($sformatf("core reset at %0d: the access was not answered", offset));
        // an access taken after the core reset is served normally
        if (write_access && taken_after)
          allowed = response == OKAY && first_data == new_tag;
        else if (write_access)
          allowed = first_data == 0 || (first_data == new_tag && !(completed && response == SLVERR));
        else if (taken_after)
          allowed = response == OKAY && data == 0 && first_data == 0;
        else
          allowed = first_data == 0 && (!completed || response == SLVERR || data == old_tag);
      end
      else begin
        if (write_access) begin
          if (completed)
            allowed = response == (busy_before ? SLVERR : OKAY) && first_data == (busy_before ? old_tag : new_tag);
          else
            allowed = first_data == old_tag || (!busy_before && first_data == new_tag);
        end
        else begin
          allowed = first_data == old_tag && (!completed || (response == OKAY && data == old_tag));
        end
      end
      if (!allowed)
        fail($sformatf("reset %0d at %0d of a %s: completed %0d response %0d data 0x%08h, then JOB_TAG 0x%08h (was 0x%08h, written 0x%08h)",
                       kind, offset, write_access ? string'("write") : string'("read"), completed, response,
                       write_access ? new_tag : data, first_data, old_tag, new_tag));
      shadow[JOB_TAG >> 2] = first_data;

      // state after the reset
      if (core_hit) begin
        read_check(STATUS, 32'h0);
        read_check(JOB_CFG, JOB_CFG_RESET);
        read_check(DEC_CFG, DEC_CFG_RESET);
        read_check(IRQ_ENABLE, 32'h0);
        read_check(IRQ_STATUS, 32'h0);
        read_check(RESULT, 32'h0);
        read_check(DROPPED, 32'h0);
        read_check(TABLE_A + 12'(4 * $urandom_range(7)), 32'h0);
        read_check(TABLE_B + 12'(4 * $urandom_range(7)), 32'h0);
      end
      else begin
        shadow_check(JOB_CFG);
        shadow_check(DEC_CFG);
        shadow_check(IRQ_ENABLE);
        shadow_check(random_writable());
        read_check(IRQ_STATUS, 32'(pending));
      end
      check_irq_level($sformatf("after reset %0d at %0d", kind, offset));

      // the block works
      if (engine_busy) begin
        write_reg(CTRL, 32'h2);
        wait_idle(300);
        pending = 2'b11;
        read_check(RESULT, 32'h41, 32'h0000_0071);
        u_source.clear();
      end
      shadow_write(JOB_TAG, $urandom(), 4'hf);
      shadow_check(JOB_TAG);
      if ($urandom_range(1) == 0) begin
        shadow_write(IRQ_ENABLE, $urandom_range(3), 4'hf);
        config_error_job(32'h000);
      end
      if ($urandom_range(2) == 0)
        clear_irq();
    endtask

    task test_min_resets();
      longint job_cycles;
      int length;
      logic [1:0] response;
      bit completed;

      watchdog_cycles = 1500000;
      u_lite.random_timing = 1'b0;

      // length of an idle write in core cycles, the range of the sweep
      write_response(JOB_TAG, 32'h0, 4'hf, response, completed);
      length = 2 * u_lite.last_cycles + 4;
      $display("a register write takes %0d AXI4-Lite cycles", u_lite.last_cycles);

      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset <= length; offset++) begin
          reset_step(kind, 1'b1, offset);
          reset_step(kind, 1'b0, offset);
        end
      end

      // a whole job afterwards
      u_lite.random_timing = 1'b1;
      if (engine_busy) begin
        write_reg(CTRL, 32'h2);
        wait_idle(300);
      end
      u_source.clear();
      clear_irq();
      run_case(short_case, 10, 80, 1'b0, 1'b0, 0, job_cycles);
    endtask

    // A one-member job that takes loose beats (kind 2 without the first-beat mark) back to back and is aborted
    // about 100 core cycles after its start. The stream stops a given number of core cycles after the abort is
    // posted. With in_frame, a frame opens after 20 loose beats.
    task dropped_abort_step(input int stop, input bit in_frame, output int distance, output bit offered);
      logic [31:0] value;
      longint waited;
      int ended;

      shadow_write(JOB_CFG, 32'h002, 4'hf);
      shadow_write(DEC_CFG, 32'h0100_0001, 4'hf);
      shadow_write(IRQ_ENABLE, 32'h3, 4'hf);
      u_source.gap_percent = 0;
      if (in_frame) begin
        push_loose_beats(20);
        push_partial_frame(0, 100);
      end
      else begin
        push_loose_beats(120);
      end
      stream_frame_open = 1'b0;
      stream_discarded = 0;
      write_reg(CTRL, 32'h1);
      engine_busy = 1'b1;
      core_wait(100);
      fork
        write_reg(CTRL, 32'h2);
        begin
          core_wait(stop);
          @(negedge clk_core);
          u_source.keep(1);
        end
      join
      wait_irq(200, waited);
      ended = cycles_after(u_lite.write_taken_time, irq_rise_time);
      distance = cycles_after(u_lite.write_taken_time, stream_taken_time);
      offered = u_source.beats.size() > 0;
      engine_busy = 1'b0;
      pending = 2'b11;
      if (ended > 64 + 3)
        fail($sformatf("an abort in ingest ended the job %0d core cycles after the write", ended));
      read_check(RESULT, 32'h41, 32'h0000_0071);
      read_check(STATUS, 32'h0, 32'h0000_0071);
      if (in_frame && stream_discarded != 20)
        fail($sformatf("the bench counted %0d discarded beats, want the 20 before the frame", stream_discarded));
      read_reg(DROPPED, value);
      if (value !== 32'(stream_discarded))
        fail($sformatf("DROPPED reads %0d after an abort with the last beat%s %0d core cycles after the write's handshake, want %0d",
                       value, in_frame ? string'(" of a frame") : string'(""), distance, stream_discarded));
      u_source.clear();
      clear_irq();
    endtask

    // DROPPED up to saturation at full rate, then the job's frames and the next job
    task test_dropped();
      localparam int FULL = 'hffff;
      longint taken;
      longint job_cycles;
      int extra;
      int distance;
      bit offered;
      int earliest;
      int latest;
      int offered_steps;

      watchdog_cycles = 600000;
      u_lite.random_timing = 1'b1;
      extra = $urandom_range(20, 80);

      // one beat short, at saturation, and past it
      start_case(short_case, 0, 100, 1'b0, FULL + extra, 1'b1);
      taken = u_source.taken;
      push_loose_beats(FULL - 1);
      wait_taken(taken + FULL - 1, 3 * FULL);
      core_wait(8);
      read_check(DROPPED, FULL - 1);
      push_loose_beats(1);
      wait_taken(taken + FULL, 100);
      core_wait(8);
      read_check(DROPPED, FULL);
      push_loose_beats(extra);
      wait_taken(taken + FULL + extra, 4 * extra + 100);
      core_wait(8);
      read_check(DROPPED, FULL);

      // a read does not clear it and a write is ignored
      read_check(DROPPED, FULL);
      write_reg(DROPPED, 32'h0);
      read_check(DROPPED, FULL);
      read_check(STATUS, 32'h0000_0011, 32'h0001_0071);

      // the frames after the discarded beats, which the case's stray beats follow into the saturated count
      push_case_input(1'b0);
      finish_case(1'b0, 1'b1, job_cycles);
      $display("saturated DROPPED after %0d discarded beats, job done in %0d core cycles", FULL + extra + case_stray,
               job_cycles);

      // neither an abort nor a start with an abort clears it while idle
      write_reg(CTRL, 32'h2);
      write_reg(CTRL, 32'h3);
      lite_wait(40);
      read_check(STATUS, 32'h0);
      read_check(DROPPED, FULL);

      // A beat discarded just before an abort counts, and a beat inside the frame that the abort ends does not.
      // The stream stops a core cycle later at each step, until a beat is still offered when the job ends.
      u_lite.random_timing = 1'b0;
      earliest = 1000;
      latest = -1000;
      offered_steps = 0;
      for (int in_frame = 0; in_frame < 2; in_frame++) begin
        for (int stop = 0; stop < 14; stop++) begin
          dropped_abort_step(stop, in_frame, distance, offered);
          earliest = distance < earliest ? distance : earliest;
          latest = distance > latest ? distance : latest;
          offered_steps += offered;
        end
      end
      $display("aborts in ingest with the last beat %0d to %0d core cycles after the abort write's handshake, %0d with a beat still offered",
               earliest, latest, offered_steps);
      if (earliest >= 0 || latest <= 0 || offered_steps == 0)
        fail("the aborts in ingest did not move the last beat across the abort");
      u_lite.random_timing = 1'b1;

      // the next start clears it, and the job counts afresh
      push_loose_beats(2);
      run_case(short_case, 10, 80, 1'b0, 1'b0, 2, job_cycles);
    endtask

  endclass

  sre_tb_steps steps = new();

  // run
  initial begin
    steps.pins = resets;
    steps.shadow_reset();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6667;
    void'($urandom(seed));
    half_ps = $rtoi(period_ns * 500.0 + 0.5);
    core_period = 2 * half_ps * 1ps;
    lite_period = 4 * half_ps * 1ps;
    skew = (half_ps / 3) * 1ps;
    u_lite.skew = skew;
    u_source.skew = skew;
    u_monitor.skew = skew;
    u_reset_check.core_period = core_period;
    short_case = steps.cheapest_case(1);
    $display("test %s seed %0d core period %0t, short case %s", test_name, seed, core_period, short_case);

    // clocks with aligned rising edges
    fork
      forever begin
        #(half_ps * 1ps) clk_core = 1'b1;
        #(half_ps * 1ps) clk_core = 1'b0;
      end
      begin
        #(half_ps * 1ps);
        forever begin
          s_axil_aclk = 1'b1;
          #(2 * half_ps * 1ps) s_axil_aclk = 1'b0;
          #(2 * half_ps * 1ps);
        end
      end
    join_none

    // power-up with both resets at their minimum length
    steps.core_wait(2);
    steps.pulse_resets(8, 8);

    case (test_name)
      "workload": steps.test_workload();
      "cases": steps.test_cases();
      "regs": steps.test_regs();
      "errors": steps.test_errors();
      "abort": steps.test_abort();
      "core_reset": steps.test_core_reset();
      "lite_reset": steps.test_lite_reset();
      "min_resets": steps.test_min_resets();
      "dropped": steps.test_dropped();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    steps.core_wait(20);
    finish_run();
  end

endmodule
