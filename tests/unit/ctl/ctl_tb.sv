`timescale 1ns/1ps

module ctl_tb;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] JOB_CFG = 12'h00C;
  localparam logic [11:0] DEC_CFG = 12'h010;
  localparam logic [11:0] JOB_TAG = 12'h014;
  localparam logic [11:0] RESULT = 12'h018;
  localparam logic [11:0] ITERATIONS = 12'h01C;
  localparam logic [11:0] DECODE_CYCLES = 12'h020;
  localparam logic [11:0] IRQ_STATUS = 12'h024;
  localparam logic [11:0] IRQ_ENABLE = 12'h028;
  localparam logic [11:0] DROPPED = 12'h02C;
  localparam logic [11:0] LANES = 12'h030;
  localparam logic [11:0] TABLE_A = 12'h040;
  localparam logic [11:0] TABLE_B = 12'h060;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // unit timing of the stand-in responders
  localparam int INGEST_CYCLES = 40;
  localparam int SWEEP_CYCLES = 24;
  localparam int ITERATION_CYCLES = 9;
  localparam int ESTIMATE_CYCLES = 7;
  localparam int FRAME_CYCLES = 30;

  // event codes of the unit log
  localparam int EVENT_LOAD = 1;
  localparam int EVENT_DECODE = 2;
  localparam int EVENT_ESTIMATE = 3;
  localparam int EVENT_EXTRINSIC = 4;
  localparam int EVENT_FRAME = 5;

  logic clk_core = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic s_axil_aresetn = 1'b0;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic        irq;

  logic        core_handshake_enable;
  logic        core_reset;
  logic        lite_handshake_enable;
  logic        lite_reset;
  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        interrupt_pending;

  logic        cfg_two_members;
  logic [2:0]  cfg_reads_a;
  logic [2:0]  cfg_reads_b;
  logic [3:0]  cfg_good;
  logic [7:0]  cfg_max_iter;
  logic [7:0]  cfg_em_after;
  logic [3:0]  cfg_em_rounds;
  logic [1:0]  cfg_offset;
  logic [4:0]  cfg_job_tag;
  logic        ctrl_start;
  logic        ctrl_abort;
  logic [39:0] table_a;
  logic [39:0] table_b;
  logic        status_busy;
  logic [2:0]  status_phase;
  logic        status_member;
  logic        status_start_ignored;
  logic        result_done;
  logic        result_converged;
  logic        result_a_converged;
  logic [2:0]  result_error;
  logic [7:0]  result_rounds;
  logic [7:0]  result_iterations;
  logic [15:0] iterations;
  logic [31:0] decode_cycles;
  logic        irq_done_set;
  logic        irq_error_set;
  logic        job_start;
  logic        dropped;
  logic        table_write;
  logic        table_write_member;
  logic [39:0] table_write_data;
  logic        em_member;
  logic [39:0] em_old_table;

  logic        ingest_start;
  logic        ingest_abort;
  logic        ingest_done = 1'b0;
  logic        ingest_error = 1'b0;
  logic [2:0]  ingest_error_code = 3'd0;
  logic        ingest_dropped = 1'b0;
  logic        load_start;
  logic        load_member;
  logic [1:0]  load_mode;
  logic        load_done = 1'b0;
  logic        unload_start;
  logic [1:0]  unload_mode;
  logic        unload_member;
  logic        out_xor;
  logic        unload_done = 1'b0;
  logic        sweep_abort;
  logic        frame_start;
  logic        frame_member;
  logic        frame_converged;
  logic [4:0]  frame_tag;
  logic        frame_done = 1'b0;
  logic        dec_start;
  logic        dec_fresh;
  logic [7:0]  dec_iter_limit;
  logic [1:0]  dec_offset;
  logic        dec_abort;
  logic        dec_done = 1'b0;
  logic        dec_converged = 1'b0;
  logic        dec_iteration = 1'b0;
  logic        dec_active = 1'b0;
  logic        em_clear;
  logic        em_finish;
  logic        em_done = 1'b0;
  logic [39:0] em_table = '0;

  int errors = 0;
  int seed = 1;

  // clocks, edge-aligned at 2:1
  always #0.333 clk_core = ~clk_core;
  always #0.666 s_axil_aclk = ~s_axil_aclk;

  sre_reset u_rst_core (
    .clk              (clk_core),
    .reset_pin_n      (rst_core_n),
    .handshake_enable (core_handshake_enable),
    .reset            (core_reset)
  );

  sre_reset u_rst_lite (
    .clk              (s_axil_aclk),
    .reset_pin_n      (s_axil_aresetn),
    .handshake_enable (lite_handshake_enable),
    .reset            (lite_reset)
  );

  sre_axil u_axil (
    .clk               (s_axil_aclk),
    .reset             (lite_reset),
    .handshake_enable  (lite_handshake_enable),
    .core_reset        (core_reset),
    .s_axil_awaddr     (awaddr),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_wdata      (wdata),
    .s_axil_wstrb      (wstrb),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_bresp      (bresp),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (bready),
    .s_axil_araddr     (araddr),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (rready),
    .irq               (irq),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .acknowledge       (acknowledge),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .interrupt_pending (interrupt_pending)
  );

  sre_regs #(
    .LANES (64)
  ) u_regs (
    .clk                  (clk_core),
    .reset                (core_reset),
    .handshake_enable     (core_handshake_enable),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_wdata        (request_wdata),
    .request_wstrb        (request_wstrb),
    .acknowledge          (acknowledge),
    .response_error       (response_error),
    .response_rdata       (response_rdata),
    .interrupt_pending    (interrupt_pending),
    .cfg_two_members      (cfg_two_members),
    .cfg_reads_a          (cfg_reads_a),
    .cfg_reads_b          (cfg_reads_b),
    .cfg_good             (cfg_good),
    .cfg_max_iter         (cfg_max_iter),
    .cfg_em_after         (cfg_em_after),
    .cfg_em_rounds        (cfg_em_rounds),
    .cfg_offset           (cfg_offset),
    .cfg_job_tag          (cfg_job_tag),
    .ctrl_start           (ctrl_start),
    .ctrl_abort           (ctrl_abort),
    .table_a              (table_a),
    .table_b              (table_b),
    .status_busy          (status_busy),
    .status_phase         (status_phase),
    .status_member        (status_member),
    .status_start_ignored (status_start_ignored),
    .result_done          (result_done),
    .result_converged     (result_converged),
    .result_a_converged   (result_a_converged),
    .result_error         (result_error),
    .result_rounds        (result_rounds),
    .result_iterations    (result_iterations),
    .iterations           (iterations),
    .decode_cycles        (decode_cycles),
    .irq_done_set         (irq_done_set),
    .irq_error_set        (irq_error_set),
    .job_start            (job_start),
    .dropped              (dropped),
    .table_write          (table_write),
    .table_write_member   (table_write_member),
    .table_write_data     (table_write_data),
    .em_member            (em_member),
    .em_old_table         (em_old_table)
  );

  sre_seq u_seq (
    .clk                  (clk_core),
    .reset                (core_reset),
    .handshake_enable     (core_handshake_enable),
    .cfg_two_members      (cfg_two_members),
    .cfg_reads_a          (cfg_reads_a),
    .cfg_reads_b          (cfg_reads_b),
    .cfg_good             (cfg_good),
    .cfg_max_iter         (cfg_max_iter),
    .cfg_em_after         (cfg_em_after),
    .cfg_em_rounds        (cfg_em_rounds),
    .cfg_offset           (cfg_offset),
    .cfg_job_tag          (cfg_job_tag),
    .ctrl_start           (ctrl_start),
    .ctrl_abort           (ctrl_abort),
    .status_busy          (status_busy),
    .status_phase         (status_phase),
    .status_member        (status_member),
    .status_start_ignored (status_start_ignored),
    .result_done          (result_done),
    .result_converged     (result_converged),
    .result_a_converged   (result_a_converged),
    .result_error         (result_error),
    .result_rounds        (result_rounds),
    .result_iterations    (result_iterations),
    .iterations           (iterations),
    .decode_cycles        (decode_cycles),
    .irq_done_set         (irq_done_set),
    .irq_error_set        (irq_error_set),
    .job_start            (job_start),
    .dropped              (dropped),
    .table_write          (table_write),
    .table_write_member   (table_write_member),
    .table_write_data     (table_write_data),
    .ingest_start         (ingest_start),
    .ingest_abort         (ingest_abort),
    .ingest_done          (ingest_done),
    .ingest_error         (ingest_error),
    .ingest_error_code    (ingest_error_code),
    .ingest_dropped       (ingest_dropped),
    .load_start           (load_start),
    .load_member          (load_member),
    .load_mode            (load_mode),
    .load_done            (load_done),
    .unload_start         (unload_start),
    .unload_mode          (unload_mode),
    .unload_member        (unload_member),
    .out_xor              (out_xor),
    .unload_done          (unload_done),
    .sweep_abort          (sweep_abort),
    .frame_start          (frame_start),
    .frame_member         (frame_member),
    .frame_converged      (frame_converged),
    .frame_tag            (frame_tag),
    .frame_done           (frame_done),
    .dec_start            (dec_start),
    .dec_fresh            (dec_fresh),
    .dec_iter_limit       (dec_iter_limit),
    .dec_offset           (dec_offset),
    .dec_abort            (dec_abort),
    .dec_done             (dec_done),
    .dec_converged        (dec_converged),
    .dec_iteration        (dec_iteration),
    .dec_active           (dec_active),
    .em_clear             (em_clear),
    .em_finish            (em_finish),
    .em_member            (em_member),
    .em_done              (em_done),
    .em_table             (em_table)
  );

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, message);
  endtask

  // handshake outputs are low whenever their reset pin is low
  always @(negedge s_axil_aresetn or posedge s_axil_aclk or negedge s_axil_aclk) begin
    #0.001;
    if (!s_axil_aresetn && (awready || wready || arready || bvalid || rvalid))
      fail("lite handshake output high while s_axil_aresetn is low");
  end

  // no transfer is accepted while the core is in reset; core_reset is sampled between edges to avoid a race
  logic core_reset_sampled = 1'b0;

  always @(negedge clk_core)
    core_reset_sampled = core_reset;

  // and a response formed while the core is in reset is SLVERR, with read data 0
  logic bvalid_before = 1'b0;
  logic rvalid_before = 1'b0;

  always @(posedge s_axil_aclk) begin
    #0.01;
    if (core_reset_sampled && (awready || wready || arready))
      fail("lite ready high while the core is in reset");
    if (core_reset_sampled && bvalid && !bvalid_before && bresp != SLVERR)
      fail("write answered OKAY while the core is in reset");
    if (core_reset_sampled && rvalid && !rvalid_before && (rresp != SLVERR || rdata != 32'd0))
      fail("read answered OKAY or with data while the core is in reset");
    bvalid_before = bvalid;
    rvalid_before = rvalid;
  end

  // stand-in units: each logs its call and answers after a fixed time
  int unsigned events[$];
  int          converge_at [2];
  int          member_count [2];
  int          ingest_error_at = 0;
  int          dropped_beats = 3;
  int          frame_extra = 0;
  int          estimate_count = 0;
  logic [2:0]  planned_error_code = 3'd0;
  bit          ingest_running = 1'b0;
  int          ingest_cycle = 0;
  int          load_timer = 0;
  int          unload_timer = 0;
  bit          frame_pending = 1'b0;
  int          frame_timer = 0;
  int          estimate_timer = 0;
  bit          decoder_running = 1'b0;
  int          call_left = 0;
  int          call_member = 0;
  int          activity = 0;

  function automatic int unsigned event_word(int kind, int a, int b, int c);
    return (kind << 24) | (a << 16) | (b << 8) | c;
  endfunction

  function automatic logic [39:0] estimate_table(int count, int member);
    logic [39:0] entries;
    for (int b = 0; b < 8; b++)
      entries[5*b +: 5] = 5'(((count * 3 + b + member * 5) % 31) - 15);
    return entries;
  endfunction

  // pulses and starts are read just after the edge that set them
  always @(posedge clk_core) begin
    #0.06;
    ingest_done = 1'b0;
    ingest_error = 1'b0;
    ingest_dropped = 1'b0;
    load_done = 1'b0;
    unload_done = 1'b0;
    frame_done = 1'b0;
    dec_done = 1'b0;
    dec_iteration = 1'b0;
    em_done = 1'b0;

    // aborts
    if (ingest_abort)
      ingest_running = 1'b0;
    if (sweep_abort) begin
      load_timer = 0;
      unload_timer = 0;
    end
    if (dec_abort) begin
      decoder_running = 1'b0;
      dec_active = 1'b0;
    end

    // ingest
    if (ingest_running) begin
      if (ingest_cycle < dropped_beats)
        ingest_dropped = 1'b1;
      if (ingest_error_at != 0 && ingest_cycle == ingest_error_at) begin
        ingest_error = 1'b1;
        ingest_error_code = planned_error_code;
        ingest_running = 1'b0;
      end
      else if (ingest_cycle >= INGEST_CYCLES - 1 && ingest_cycle >= dropped_beats) begin
        ingest_done = 1'b1;
        ingest_running = 1'b0;
      end
      ingest_cycle++;
    end
    if (ingest_start) begin
      ingest_running = 1'b1;
      ingest_cycle = 0;
    end

    // load sweep
    if (load_timer > 0) begin
      load_timer--;
      if (load_timer == 0)
        load_done = 1'b1;
    end
    if (load_start) begin
      events.push_back(event_word(EVENT_LOAD, int'(load_member), int'(load_mode), 0));
      call_member = int'(load_member);
      load_timer = SWEEP_CYCLES;
    end

    // unload sweep and output frame
    if (frame_timer > 0) begin
      frame_timer--;
      if (frame_timer == 0)
        frame_done = 1'b1;
    end
    if (unload_timer > 0) begin
      unload_timer--;
      if (unload_timer == 0) begin
        unload_done = 1'b1;
        if (frame_pending)
          frame_timer = FRAME_CYCLES + frame_extra;
      end
    end
    if (unload_start) begin
      if (frame_start)
        events.push_back(event_word(EVENT_FRAME, int'(frame_member), int'(frame_converged), int'(out_xor)));
      else if (unload_mode == 2'd2)
        events.push_back(event_word(EVENT_ESTIMATE, int'(unload_member), int'(em_member), 0));
      else
        events.push_back(event_word(EVENT_EXTRINSIC, int'(unload_member), int'(unload_mode), 0));
      if (frame_start && (frame_tag != cfg_job_tag || unload_mode != 2'd0))
        fail("frame started without the job tag or the output sweep");
      frame_pending = frame_start;
      unload_timer = SWEEP_CYCLES;
    end
    else if (frame_start) begin
      fail("frame started without an unload sweep");
    end

    // estimator
    if (estimate_timer > 0) begin
      estimate_timer--;
      if (estimate_timer == 0) begin
        em_table = estimate_table(estimate_count, int'(em_member));
        estimate_count++;
        em_done = 1'b1;
      end
    end
    if (em_finish)
      estimate_timer = ESTIMATE_CYCLES;

    // decoder: one iteration every ITERATION_CYCLES, converging at a planned member iteration
    if (decoder_running) begin
      activity++;
      if (activity == ITERATION_CYCLES) begin
        activity = 0;
        member_count[call_member]++;
        call_left--;
        dec_iteration = 1'b1;
        if (member_count[call_member] == converge_at[call_member] || call_left == 0) begin
          dec_done = 1'b1;
          dec_converged = member_count[call_member] == converge_at[call_member];
          decoder_running = 1'b0;
          dec_active = 1'b0;
        end
      end
    end
    if (dec_start) begin
      events.push_back(event_word(EVENT_DECODE, int'(dec_iter_limit), int'(dec_fresh), int'(dec_offset)));
      decoder_running = 1'b1;
      call_left = int'(dec_iter_limit);
      activity = 0;
      dec_active = 1'b1;
    end
  end

  // an OKAY response needs an access by the core
  int acknowledges = 0;

  always @(posedge acknowledge)
    acknowledges++;

  // axi4-lite master
  task automatic lite_cycles(input int count);
    repeat (count) @(posedge s_axil_aclk);
    #0.1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response);
    int waited = 0;
    int acknowledges_before;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    do begin
      @(posedge s_axil_aclk);
      waited++;
    end while (!(awready && wready) && waited < 400);
    acknowledges_before = acknowledges;
    #0.1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    do begin
      @(posedge s_axil_aclk);
      waited++;
    end while (!bvalid && waited < 400);
    response = bresp;
    if (response == OKAY && acknowledges == acknowledges_before)
      fail("write answered OKAY without an access by the core");
    if (waited >= 400)
      fail($sformatf("write of 0x%03x timed out", address));
    #0.1;
    bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    int acknowledges_before;
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    do begin
      @(posedge s_axil_aclk);
      waited++;
    end while (!arready && waited < 400);
    acknowledges_before = acknowledges;
    #0.1;
    arvalid = 1'b0;
    do begin
      @(posedge s_axil_aclk);
      waited++;
    end while (!rvalid && waited < 400);
    data = rdata;
    response = rresp;
    if (response == OKAY && acknowledges == acknowledges_before)
      fail("read answered OKAY without an access by the core");
    if (waited >= 400)
      fail($sformatf("read of 0x%03x timed out", address));
    #0.1;
    rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    write_register(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("write of 0x%03x answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    read_register(address, data, response);
    if (response !== OKAY || data !== expected)
      fail($sformatf("read of 0x%03x gave 0x%08x resp %0d, expected 0x%08x", address, data, response, expected));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    read_register(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of 0x%03x answered %0d", address, response));
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_value(STATUS, status);
      polls++;
    end while (status[0] && polls < limit);
    if (status[0])
      fail("job did not end");
  endtask

  // resets
  task automatic reset_core(input int cycles);
    @(posedge clk_core);
    #($urandom_range(1, 600) * 0.001);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #0.05;
    rst_core_n = 1'b1;
  endtask

  task automatic reset_lite(input int cycles);
    @(posedge s_axil_aclk);
    #($urandom_range(1, 1300) * 0.001);
    s_axil_aresetn = 1'b0;
    repeat (cycles) @(posedge s_axil_aclk);
    #0.05;
    s_axil_aresetn = 1'b1;
  endtask

  // expected unit calls and result of a job that ends without error, from the job sequence
  int unsigned expected_events[$];
  int          expected_iterations;
  logic [31:0] expected_result;

  task automatic plan_job(input bit two_members, input int max_iter, input int em_after, input int em_rounds);
    int  last_member = 0;
    bit  last_converged = 0;
    bit  a_converged = 0;
    int  rounds_total = 0;
    int  last_iterations = 0;
    int  limit;
    int  mode;
    expected_events.delete();
    expected_iterations = 0;
    if (max_iter == 0)
      max_iter = 1;
    for (int member = 0; member < 2; member++) begin
      int  count = 0;
      int  rounds = 0;
      bit  converged = 0;
      if (member == 1 && (!two_members || a_converged))
        break;
      if (member == 1)
        expected_events.push_back(event_word(EVENT_EXTRINSIC, 1, 1, 0));
      mode = member == 1 ? 2 : (two_members ? 1 : 0);
      expected_events.push_back(event_word(EVENT_LOAD, member, mode, 0));
      forever begin
        limit = (em_after != 0 && rounds < em_rounds && em_after < max_iter - count) ? em_after : max_iter - count;
        expected_events.push_back(event_word(EVENT_DECODE, limit, 1, 1));
        if (converge_at[member] > count && converge_at[member] <= count + limit) begin
          count = converge_at[member];
          converged = 1;
          break;
        end
        count += limit;
        if (count >= max_iter)
          break;
        expected_events.push_back(event_word(EVENT_ESTIMATE, member, member, 0));
        expected_events.push_back(event_word(EVENT_LOAD, member, mode, 0));
        rounds++;
      end
      if (member == 0)
        a_converged = converged;
      last_member = member;
      last_converged = converged;
      last_iterations = count;
      rounds_total += rounds;
      expected_iterations += count;
    end
    expected_events.push_back(event_word(EVENT_FRAME, 0, int'(last_converged), int'(last_member != 0)));
    if (two_members)
      expected_events.push_back(event_word(EVENT_FRAME, 1, int'(last_converged), int'(last_member != 1)));
    expected_result = 32'(1 | int'(last_converged) << 1 | int'(a_converged) << 2 | rounds_total << 8
                          | last_iterations << 16);
  endtask

  task automatic check_events(input string name);
    if (events.size() != expected_events.size())
      fail($sformatf("%s: %0d unit calls, expected %0d", name, events.size(), expected_events.size()));
    for (int i = 0; i < events.size() && i < expected_events.size(); i++)
      if (events[i] != expected_events[i])
        fail($sformatf("%s: call %0d is 0x%08x, expected 0x%08x", name, i, events[i], expected_events[i]));
  endtask

  task automatic run_job(input string name, input bit two_members, input int max_iter, input int em_after,
                         input int em_rounds, input int converge_a, input int converge_b);
    logic [31:0] value;
    events.delete();
    converge_at[0] = converge_a;
    converge_at[1] = converge_b;
    member_count[0] = 0;
    member_count[1] = 0;
    plan_job(two_members, max_iter, em_after, em_rounds);
    write_word(JOB_CFG, {20'd0, 4'd3, 1'b0, 3'd2, 3'd3, two_members});
    write_word(DEC_CFG, {6'd0, 2'd1, 4'd0, 4'(em_rounds), 8'(em_after), 8'(max_iter)});
    write_word(JOB_TAG, 32'd21);
    write_word(CTRL, 32'd1);
    wait_idle(2000);
    check_events(name);
    read_expect(RESULT, expected_result);
    read_expect(ITERATIONS, 32'(expected_iterations));
    read_expect(DECODE_CYCLES, 32'(expected_iterations * ITERATION_CYCLES));
    read_expect(DROPPED, dropped_beats);
    read_value(IRQ_STATUS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("%s: IRQ_STATUS 0x%0x after a good job", name, value));
    write_word(IRQ_STATUS, 32'd3);
  endtask

  // tests
  task automatic test_reset_values();
    read_expect(ID, 32'h5352_4501);
    read_expect(CTRL, 32'd0);
    read_expect(STATUS, 32'd0);
    read_expect(JOB_CFG, 32'h0000_0002);
    read_expect(DEC_CFG, 32'h0100_0014);
    read_expect(JOB_TAG, 32'd0);
    read_expect(RESULT, 32'd0);
    read_expect(ITERATIONS, 32'd0);
    read_expect(DECODE_CYCLES, 32'd0);
    read_expect(IRQ_STATUS, 32'd0);
    read_expect(IRQ_ENABLE, 32'd0);
    read_expect(DROPPED, 32'd0);
    read_expect(LANES, 32'd64);
    for (int b = 0; b < 8; b++) begin
      read_expect(TABLE_A + 12'(4 * b), 32'd0);
      read_expect(TABLE_B + 12'(4 * b), 32'd0);
    end
    if (irq)
      fail("irq high after reset");
    if ($isunknown({awready, wready, arready, bvalid, rvalid, bresp, rresp, rdata, irq, request, request_write,
                    request_address, request_wdata, request_wstrb, acknowledge, response_error, response_rdata,
                    interrupt_pending, ctrl_start, ctrl_abort, cfg_two_members, cfg_reads_a, cfg_reads_b, cfg_good,
                    cfg_max_iter, cfg_em_after, cfg_em_rounds, cfg_offset, cfg_job_tag, table_a, table_b}))
      fail("unknown output of the front end or the register file after reset");
    if ($isunknown({status_busy, status_phase, status_member, status_start_ignored, result_done, result_converged,
                    result_a_converged, result_error, result_rounds, result_iterations, iterations, decode_cycles,
                    irq_done_set, irq_error_set, job_start, table_write, ingest_start, ingest_abort, load_start,
                    load_member, load_mode, unload_start, unload_mode, unload_member, out_xor, sweep_abort,
                    frame_start, frame_member, frame_converged, frame_tag, dec_start, dec_fresh, dec_iter_limit,
                    dec_offset, dec_abort, em_clear, em_finish, em_member}))
      fail("unknown output of the sequencer after reset");
  endtask

  task automatic test_register_access();
    logic [31:0] data;
    logic [1:0]  response;

    // reserved bits and byte strobes
    write_word(JOB_CFG, 32'hFFFF_FFFF);
    read_expect(JOB_CFG, 32'h0000_0F7F);
    write_expect(JOB_CFG, 32'h0000_0000, 4'b0010, OKAY);
    read_expect(JOB_CFG, 32'h0000_007F);
    write_expect(JOB_CFG, 32'h0000_0500, 4'b1101, OKAY);
    read_expect(JOB_CFG, 32'h0000_0000);
    write_word(DEC_CFG, 32'hFFFF_FFFF);
    read_expect(DEC_CFG, 32'h030F_FFFF);
    write_expect(DEC_CFG, 32'h0000_1200, 4'b0010, OKAY);
    read_expect(DEC_CFG, 32'h030F_12FF);
    write_expect(DEC_CFG, 32'h0200_0000, 4'b1000, OKAY);
    read_expect(DEC_CFG, 32'h020F_12FF);
    write_expect(DEC_CFG, 32'h0005_0000, 4'b0100, OKAY);
    read_expect(DEC_CFG, 32'h0205_12FF);
    write_expect(DEC_CFG, 32'h0000_0033, 4'b0001, OKAY);
    read_expect(DEC_CFG, 32'h0205_1233);
    write_word(JOB_TAG, 32'hFFFF_FFFF);
    read_expect(JOB_TAG, 32'h0000_001F);
    write_expect(JOB_TAG, 32'h0000_0000, 4'b1110, OKAY);
    read_expect(JOB_TAG, 32'h0000_001F);
    write_word(IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect(IRQ_ENABLE, 32'h0000_0003);
    write_expect(IRQ_ENABLE, 32'h0000_0000, 4'b1110, OKAY);
    read_expect(IRQ_ENABLE, 32'h0000_0003);
    write_word(IRQ_ENABLE, 32'd0);

    // llr tables
    write_word(TABLE_A + 12'h0, 32'h0000_0010);
    read_expect(TABLE_A + 12'h0, 32'hFFFF_FFF1);
    write_word(TABLE_A + 12'h4, 32'h0000_001F);
    read_expect(TABLE_A + 12'h4, 32'hFFFF_FFFF);
    write_word(TABLE_A + 12'h1C, 32'hFFFF_FF0F);
    read_expect(TABLE_A + 12'h1C, 32'h0000_000F);
    write_word(TABLE_B + 12'h8, 32'h0000_0011);
    read_expect(TABLE_B + 12'h8, 32'hFFFF_FFF1);
    write_expect(TABLE_B + 12'h8, 32'h0000_0005, 4'b1110, OKAY);
    read_expect(TABLE_B + 12'h8, 32'hFFFF_FFF1);
    write_word(TABLE_B + 12'h1C, 32'h0000_0007);
    read_expect(TABLE_B + 12'h1C, 32'h0000_0007);
    read_expect(TABLE_A + 12'h8, 32'd0);
    if (u_regs.table_a[4:0] != 5'b10001 || u_regs.table_a[39:35] != 5'd15 || u_regs.table_b[39:35] != 5'd7)
      fail("table outputs differ from the registers");

    // read-only and unlisted addresses
    write_word(ID, 32'd0);
    read_expect(ID, 32'h5352_4501);
    write_word(STATUS, 32'hFFFF_FFFF);
    read_expect(STATUS, 32'd0);
    write_word(LANES, 32'd0);
    read_expect(LANES, 32'd64);
    write_word(12'h034, 32'hFFFF_FFFF);
    read_expect(12'h034, 32'd0);
    write_word(12'h080, 32'hFFFF_FFFF);
    read_expect(12'h080, 32'd0);
    write_word(12'hFFC, 32'hFFFF_FFFF);
    read_expect(12'hFFC, 32'd0);
    read_expect(12'h442, 32'd0);
    read_expect(TABLE_A + 12'h2, 32'hFFFF_FFF1);

    // abort while idle, and start with abort
    write_word(CTRL, 32'd2);
    read_expect(STATUS, 32'd0);
    write_word(CTRL, 32'd3);
    read_expect(STATUS, 32'd0);
    read_expect(RESULT, 32'd0);
    write_expect(CTRL, 32'd1, 4'b1110, OKAY);
    read_expect(STATUS, 32'd0);

    // a read and a write presented together: the write goes first
    araddr = JOB_TAG;
    awaddr = JOB_TAG;
    wdata = 32'd9;
    wstrb = 4'hF;
    @(posedge s_axil_aclk);
    #0.1;
    arvalid = 1'b1;
    rready = 1'b1;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    fork
      begin
        @(posedge s_axil_aclk iff (awready && wready));
        #0.1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        @(posedge s_axil_aclk iff bvalid);
        if (bresp != OKAY)
          fail("write of a pair answered an error");
        if (arready || rvalid)
          fail("read of a pair served before its write finished");
        #0.1;
        bready = 1'b0;
      end
      begin
        @(posedge s_axil_aclk iff arready);
        #0.1;
        arvalid = 1'b0;
        @(posedge s_axil_aclk iff rvalid);
        data = rdata;
        response = rresp;
        #0.1;
        rready = 1'b0;
      end
    join
    if (data != 32'd9 || response != OKAY)
      fail($sformatf("read of a pair gave 0x%08x, not the new value", data));
  endtask

  task automatic test_config_error();
    logic [31:0] value;
    write_word(IRQ_ENABLE, 32'd3);
    write_word(JOB_CFG, 32'h0000_0000);
    write_word(CTRL, 32'd1);
    wait_idle(100);
    read_expect(RESULT, 32'h0000_0031);
    read_expect(IRQ_STATUS, 32'd3);
    lite_cycles(2);
    if (!irq)
      fail("irq low with done and error pending");

    // two members without good members, then without reads of B
    write_word(IRQ_STATUS, 32'd1);
    read_expect(IRQ_STATUS, 32'd2);
    write_word(JOB_CFG, 32'h0000_0013);
    write_word(CTRL, 32'd1);
    wait_idle(100);
    read_expect(RESULT, 32'h0000_0031);
    write_word(JOB_CFG, 32'h0000_0103);
    write_word(CTRL, 32'd1);
    wait_idle(100);
    read_expect(RESULT, 32'h0000_0031);
    write_word(IRQ_STATUS, 32'd3);
    read_expect(IRQ_STATUS, 32'd0);
    lite_cycles(2);
    if (irq)
      fail("irq high after the pending bits were cleared");

    // enable alone does not raise irq
    write_word(IRQ_ENABLE, 32'd1);
    write_word(JOB_CFG, 32'h0000_0000);
    write_word(CTRL, 32'd1);
    wait_idle(100);
    read_value(IRQ_STATUS, value);
    lite_cycles(2);
    if (!irq || value != 32'd3)
      fail("irq does not follow IRQ_STATUS and IRQ_ENABLE");
    write_word(IRQ_ENABLE, 32'd2);
    write_word(IRQ_STATUS, 32'd2);
    lite_cycles(2);
    if (irq)
      fail("irq high with only a disabled bit pending");
    write_word(IRQ_STATUS, 32'd1);
    write_word(IRQ_ENABLE, 32'd0);
  endtask

  task automatic test_jobs();
    write_word(TABLE_A, 32'd3);
    run_job("one member converges", 1'b0, 20, 0, 0, 5, 0);
    run_job("one member fails", 1'b0, 7, 0, 0, 0, 0);
    run_job("one member, estimation", 1'b0, 10, 3, 2, 0, 0);
    run_job("one member, estimation then converges", 1'b0, 30, 4, 3, 9, 0);
    run_job("MAX_ITER 0", 1'b0, 0, 0, 0, 0, 0);
    run_job("estimation at MAX_ITER", 1'b0, 6, 3, 5, 0, 0);
    run_job("two members, A converges", 1'b1, 20, 0, 0, 4, 0);
    run_job("two members, B converges", 1'b1, 10, 3, 2, 0, 7);
    run_job("two members, neither converges", 1'b1, 9, 2, 1, 0, 0);
    run_job("two members, long", 1'b1, 255, 100, 15, 0, 0);
    if (table_a !== estimate_table(estimate_count - 3, 0) || table_b !== estimate_table(estimate_count - 1, 1))
      fail("estimator tables were not written to the member's table");
    for (int b = 0; b < 8; b++)
      read_expect(TABLE_B + 12'(4 * b), {{27{table_b[5*b + 4]}}, table_b[5*b +: 5]});
  endtask

  task automatic test_busy_rules();
    logic [31:0] value;
    logic [31:0] entry;
    read_value(TABLE_A + 12'h4, entry);
    events.delete();
    converge_at[0] = 0;
    member_count[0] = 0;
    write_word(JOB_CFG, 32'h0000_0002);
    write_word(DEC_CFG, 32'h0100_0040);
    write_word(JOB_TAG, 32'd4);
    write_word(CTRL, 32'd1);
    read_value(STATUS, value);
    if (value[0] != 1'b1 || value[6:4] != 3'd1)
      fail($sformatf("STATUS 0x%08x in ingest", value));
    write_expect(JOB_CFG, 32'h0000_0004, 4'hF, SLVERR);
    write_expect(DEC_CFG, 32'h0000_0004, 4'hF, SLVERR);
    write_expect(JOB_TAG, 32'h0000_0004, 4'hF, SLVERR);
    write_expect(TABLE_A + 12'h4, 32'h0000_0004, 4'hF, SLVERR);
    write_expect(TABLE_B + 12'h4, 32'h0000_0004, 4'h0, SLVERR);
    write_expect(IRQ_ENABLE, 32'h0000_0000, 4'hF, OKAY);
    read_expect(JOB_CFG, 32'h0000_0002);
    read_expect(DEC_CFG, 32'h0100_0040);
    read_expect(JOB_TAG, 32'd4);
    read_expect(TABLE_A + 12'h4, entry);
    write_word(CTRL, 32'd1);
    read_value(STATUS, value);
    if (value[16] != 1'b1)
      fail("start while busy did not set start_ignored");

    // abort while decoding ends the job within 64 cycles
    @(posedge clk_core iff status_phase == 3'd3);
    repeat (20) @(posedge clk_core);
    fork
      begin
        @(posedge clk_core iff ctrl_abort);
        repeat (64) @(posedge clk_core);
        #0.01;
        if (status_busy)
          fail("abort took more than 64 cycles");
      end
    join_none
    write_word(CTRL, 32'd2);
    wait_idle(100);
    read_expect(RESULT, 32'h0000_0041);
    read_expect(IRQ_STATUS, 32'd3);
    read_value(STATUS, value);
    if (value[16] != 1'b1)
      fail("start_ignored cleared without a start");
    write_word(IRQ_STATUS, 32'd3);

    // abort while a frame is sent: it completes, and no further frame is sent
    events.delete();
    converge_at[0] = 2;
    member_count[0] = 0;
    write_word(JOB_CFG, 32'h0000_0113);
    write_word(DEC_CFG, 32'h0100_0010);
    write_word(CTRL, 32'd1);
    read_value(STATUS, value);
    if (value[16] != 1'b0)
      fail("an accepted start did not clear start_ignored");
    @(posedge clk_core iff frame_start);
    write_word(CTRL, 32'd2);
    wait_idle(200);
    read_expect(RESULT, 32'h0000_0041);
    if (events.size() != 3 || events[2] != event_word(EVENT_FRAME, 0, 1, 0))
      fail("abort during the output did not complete the frame alone");
    write_word(IRQ_STATUS, 32'd3);

    // ingest error
    events.delete();
    ingest_error_at = 10;
    planned_error_code = 3'd2;
    write_word(CTRL, 32'd1);
    wait_idle(100);
    read_expect(RESULT, 32'h0000_0021);
    read_expect(IRQ_STATUS, 32'd3);
    read_expect(DROPPED, dropped_beats);
    ingest_error_at = 0;
    write_word(IRQ_STATUS, 32'd3);
    if (events.size() != 0)
      fail("units called after an ingest error");
  endtask

  // core reset alone: the lite side holds off and answers SLVERR, and the registers return to reset
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    int          slverr_count = 0;
    int          okay_count = 0;

    write_word(JOB_TAG, 32'd7);
    write_word(IRQ_ENABLE, 32'd1);
    write_word(JOB_CFG, 32'h0000_0000);
    write_word(CTRL, 32'd1);
    wait_idle(100);
    lite_cycles(2);
    if (!irq)
      fail("irq low before the core reset");
    fork
      reset_core(8);
      begin
        @(posedge core_reset);
        repeat (3) @(posedge clk_core);
        #0.01;
        if (irq)
          fail("irq still high one lite cycle after the core reset");
      end
    join
    read_expect(JOB_TAG, 32'd0);
    read_expect(IRQ_ENABLE, 32'd0);
    read_expect(IRQ_STATUS, 32'd0);
    read_expect(RESULT, 32'd0);

    // a pin falling in each core cycle of a write and a read
    for (int offset = 0; offset < 12; offset++) begin
      write_word(JOB_TAG, 32'd5);
      fork
        begin
          repeat (offset) @(posedge clk_core);
          #0.05;
          rst_core_n = 1'b0;
          repeat (8) @(posedge clk_core);
          #0.05;
          rst_core_n = 1'b1;
        end
        write_register(JOB_TAG, 32'd6, 4'hF, response);
      join
      if (response == SLVERR)
        slverr_count++;
      else
        okay_count++;
      read_value(JOB_TAG, data);
      if (data != 32'd0 && !(data == 32'd6 && response == OKAY))
        fail($sformatf("JOB_TAG 0x%08x after a write during a core reset", data));
      write_word(JOB_TAG, 32'd5);
      fork
        begin
          repeat (offset) @(posedge clk_core);
          #0.05;
          rst_core_n = 1'b0;
          repeat (8) @(posedge clk_core);
          #0.05;
          rst_core_n = 1'b1;
        end
        read_register(JOB_TAG, data, response);
      join
      if (response == SLVERR && data != 32'd0)
        fail("read answered SLVERR with data");
      if (response == OKAY && data != 32'd5 && data != 32'd0)
        fail($sformatf("read during a core reset gave 0x%08x", data));
    end
    if (slverr_count == 0 || okay_count == 0)
      fail($sformatf("core reset sweep saw %0d SLVERR and %0d OKAY", slverr_count, okay_count));

    // an access presented in the first cycle after the core reset ends
    @(posedge clk_core);
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #0.05;
    rst_core_n = 1'b1;
    write_word(JOB_TAG, 32'd11);
    read_expect(JOB_TAG, 32'd11);
  endtask

  // lite reset alone: the job continues and irq returns to the level of the pending bits
  task automatic test_lite_reset();
    logic [31:0] data;
    logic [1:0]  response;

    events.delete();
    converge_at[0] = 3;
    member_count[0] = 0;
    write_word(IRQ_ENABLE, 32'd1);
    write_word(JOB_CFG, 32'h0000_0002);
    write_word(DEC_CFG, 32'h0100_0010);
    write_word(CTRL, 32'd1);
    for (int kind = 0; kind < 2; kind++) begin
      fork
        begin
          if (kind == 0) begin
            arvalid = 1'b1;
            araddr = STATUS;
            rready = 1'b0;
            @(posedge s_axil_aclk iff arready);
            #0.1;
            arvalid = 1'b0;
          end
          else begin
            awvalid = 1'b1;
            wvalid = 1'b1;
            awaddr = IRQ_ENABLE;
            wdata = 32'd1;
            wstrb = 4'hF;
            bready = 1'b0;
            @(posedge s_axil_aclk iff awready);
            #0.1;
            awvalid = 1'b0;
            wvalid = 1'b0;
          end
        end
        begin
          for (int wait_cycles = 0; wait_cycles < 20 && !rvalid && !bvalid; wait_cycles++)
            @(posedge s_axil_aclk);
          if (!rvalid && !bvalid)
            fail($sformatf("no response pending when the lite reset starts, kind %0d", kind));
          reset_lite(8);
        end
      join
      rready = 1'b1;
      bready = 1'b1;
      lite_cycles(1);
      if (rvalid || bvalid)
        fail("response kept through a lite reset");
      rready = 1'b0;
      bready = 1'b0;
    end
    if (!status_busy)
      fail("job ended by the lite reset");
    @(posedge clk_core iff !status_busy);
    lite_cycles(1);
    if (!irq)
      fail("irq low after a job that ended during a lite reset");
    read_expect(RESULT, 32'h0003_0007);
    read_expect(IRQ_STATUS, 32'd1);

    // irq pending through a lite reset
    fork
      reset_lite(8);
      begin
        @(posedge lite_reset);
        @(posedge s_axil_aclk);
        #0.1;
        if (irq)
          fail("irq high during the lite reset");
      end
    join
    @(negedge lite_reset);
    @(posedge s_axil_aclk);
    #0.1;
    if (!irq)
      fail("irq did not return on the first lite edge after the reset");

    // an access presented in the first cycle after the lite reset ends
    @(posedge s_axil_aclk);
    s_axil_aresetn = 1'b0;
    repeat (8) @(posedge s_axil_aclk);
    #0.05;
    s_axil_aresetn = 1'b1;
    read_register(JOB_TAG, data, response);
    if (data != 32'd11 || response != OKAY)
      fail("read after the lite reset failed");
    write_word(IRQ_STATUS, 32'd3);
    write_word(IRQ_ENABLE, 32'd0);
  endtask

  // the job's done bit set in the cycle of a write of 1 to it stays set
  int done_set_cycle;
  bit clear_with_set;
  bit clear_after_set;
  int core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (irq_done_set)
      done_set_cycle = core_cycle;
    if (u_regs.write_strobe && u_regs.request_address == 10'(IRQ_STATUS >> 2) && request_wdata[0]) begin
      if (core_cycle == done_set_cycle)
        clear_with_set = 1'b1;
      else if (done_set_cycle != 0)
        clear_after_set = 1'b1;
    end
  end

  task automatic test_set_meets_clear();
    logic [31:0] value;
    int          met = 0;
    write_word(JOB_CFG, 32'h0000_0002);
    write_word(DEC_CFG, 32'h0100_0010);
    for (int offset = 0; offset < 12; offset++) begin
      converge_at[0] = 1;
      member_count[0] = 0;
      frame_extra = offset;
      done_set_cycle = 0;
      clear_with_set = 1'b0;
      clear_after_set = 1'b0;
      write_word(CTRL, 32'd1);
      while (status_busy)
        write_word(IRQ_STATUS, 32'd1);
      read_value(IRQ_STATUS, value);
      if (clear_with_set)
        met++;
      if (value[0] == clear_after_set)
        fail($sformatf("IRQ_STATUS.done %0d with a clear after its set %0d, with it %0d", value[0],
                       clear_after_set, clear_with_set));
      write_word(IRQ_STATUS, 32'd1);
    end
    frame_extra = 0;
    if (met == 0)
      fail("no set met a clear");
  endtask

  // saturating count of dropped beats
  task automatic test_dropped_saturates();
    dropped_beats = 65540;
    converge_at[0] = 1;
    member_count[0] = 0;
    write_word(CTRL, 32'd1);
    wait_idle(100000);
    read_expect(DROPPED, 32'h0000_FFFF);
    dropped_beats = 3;
    write_word(IRQ_STATUS, 32'd3);
  endtask

  // both resets together at their minimum length
  task automatic test_both_resets();
    fork
      reset_core(8);
      reset_lite(8);
    join
    test_reset_values();
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    repeat (8) @(posedge s_axil_aclk);
    #0.05;
    rst_core_n = 1'b1;
    s_axil_aresetn = 1'b1;
    test_reset_values();
    test_register_access();
    test_config_error();
    test_jobs();
    test_busy_rules();
    test_set_meets_clear();
    test_dropped_saturates();
    test_core_reset();
    test_lite_reset();
    test_both_resets();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
