`timescale 1ns/1ps

module sre_front_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic [127:0] rd_tdata;
  logic         rd_tvalid;
  logic         rd_tlast;
  logic [7:0]   rd_tuser;
  logic         rd_tready;
  logic [127:0] cd_tdata;
  logic         cd_tvalid;
  logic         cd_tlast;
  logic [7:0]   cd_tuser;
  logic         cd_tready;
  logic         cfg_two_members;
  logic [2:0]   cfg_reads_a;
  logic [2:0]   cfg_reads_b;
  logic [3:0]   cfg_good;
  logic [39:0]  table_a;
  logic [39:0]  table_b;
  logic         ingest_start;
  logic         ingest_abort;
  logic         ingest_done;
  logic         ingest_error;
  logic [2:0]   ingest_error_code;
  logic         ingest_dropped;
  logic         load_start;
  logic         load_member;
  logic [1:0]   load_mode;
  logic         load_done;
  logic         unload_start;
  logic [1:0]   unload_mode;
  logic         unload_member;
  logic         out_xor;
  logic         unload_done;
  logic         sweep_abort;
  logic         frame_start;
  logic         frame_member;
  logic         frame_converged;
  logic [4:0]   frame_tag;
  logic         frame_done;
  logic         post_load_valid;
  logic [7:0]   post_load_addr;
  logic [383:0] post_load_even;
  logic [383:0] post_load_odd;
  logic         post_read_valid;
  logic [7:0]   post_read_addr;
  logic [383:0] post_read_even;
  logic [383:0] post_read_odd;
  logic         em_valid;
  logic [383:0] em_bins;
  logic [767:0] em_post;

  sre_front dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .s_axis_rd_tdata  (rd_tdata),
    .s_axis_rd_tvalid (rd_tvalid),
    .s_axis_rd_tlast  (rd_tlast),
    .s_axis_rd_tuser  (rd_tuser),
    .s_axis_rd_tready (rd_tready),
    .m_axis_cd_tdata  (cd_tdata),
    .m_axis_cd_tvalid (cd_tvalid),
    .m_axis_cd_tlast  (cd_tlast),
    .m_axis_cd_tuser  (cd_tuser),
    .m_axis_cd_tready (cd_tready),
    .cfg_two_members  (cfg_two_members),
    .cfg_reads_a      (cfg_reads_a),
    .cfg_reads_b      (cfg_reads_b),
    .cfg_good         (cfg_good),
    .table_a          (table_a),
    .table_b          (table_b),
    .ingest_start     (ingest_start),
    .ingest_abort     (ingest_abort),
    .ingest_done      (ingest_done),
    .ingest_error     (ingest_error),
    .ingest_error_code(ingest_error_code),
    .ingest_dropped   (ingest_dropped),
    .load_start       (load_start),
    .load_member      (load_member),
    .load_mode        (load_mode),
    .load_done        (load_done),
    .unload_start     (unload_start),
    .unload_mode      (unload_mode),
    .unload_member    (unload_member),
    .out_xor          (out_xor),
    .unload_done      (unload_done),
    .sweep_abort      (sweep_abort),
    .frame_start      (frame_start),
    .frame_member     (frame_member),
    .frame_converged  (frame_converged),
    .frame_tag        (frame_tag),
    .frame_done       (frame_done),
    .post_load_valid  (post_load_valid),
    .post_load_addr   (post_load_addr),
    .post_load_even   (post_load_even),
    .post_load_odd    (post_load_odd),
    .post_read_valid  (post_read_valid),
    .post_read_addr   (post_read_addr),
    .post_read_even   (post_read_even),
    .post_read_odd    (post_read_odd),
    .em_valid         (em_valid),
    .em_bins          (em_bins),
    .em_post          (em_post)
  );

  always #0.333 clk = ~clk;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, text);
  endtask

  // reference state: bins, stripe and the decoder's posterior in codeword order
  int bins_a [32768];
  int bins_b [32768];
  bit stripe [32768];
  int ext_a [32768];
  int post [32768];
  int tab_a [8];
  int tab_b [8];

  function automatic int flip(input bit s, input int value);
    return s ? -value : value;
  endfunction

  function automatic int sat(input int value, input int limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic int signed6(input logic [5:0] value);
    return int'(signed'(value));
  endfunction

  // posterior word location of a codeword bit, from the word layout
  function automatic void locate(input int bit_index, output int bank, output int address, output int lane);
    int column = bit_index / 256;
    int offset = bit_index % 256;
    int residue = offset % 4;
    lane = offset / 4;
    bank = column % 2;
    address = 4 * (column / 2) + residue;
  endfunction

  // fake decoder posterior banks
  logic [383:0] bank_even [256];
  logic [383:0] bank_odd [256];
  logic         read_pending;
  logic [7:0]   read_address;
  int           loads_seen;

  always @(posedge clk) begin
    if (post_load_valid) begin
      bank_even[post_load_addr] <= post_load_even;
      bank_odd[post_load_addr] <= post_load_odd;
      loads_seen <= loads_seen + 1;
    end
    read_pending <= post_read_valid;
    read_address <= post_read_addr;
    if (read_pending) begin
      post_read_even <= bank_even[read_address];
      post_read_odd <= bank_odd[read_address];
    end else begin
      for (int w = 0; w < 12; w++) begin
        post_read_even[32*w +: 32] <= $urandom;
        post_read_odd[32*w +: 32] <= $urandom;
      end
    end
  end

  function automatic int bank_value(input int bit_index);
    int bank;
    int address;
    int lane;
    locate(bit_index, bank, address, lane);
    return bank ? signed6(bank_odd[address][6*lane +: 6]) : signed6(bank_even[address][6*lane +: 6]);
  endfunction

  task automatic set_bank_value(input int bit_index, input int value);
    int bank;
    int address;
    int lane;
    locate(bit_index, bank, address, lane);
    if (bank) bank_odd[address][6*lane +: 6] = 6'(value);
    else bank_even[address][6*lane +: 6] = 6'(value);
  endtask

  // control defaults
  initial begin
    rd_tdata = '0;
    rd_tvalid = 1'b0;
    rd_tlast = 1'b0;
    rd_tuser = '0;
    cd_tready = 1'b1;
    cfg_two_members = 1'b0;
    cfg_reads_a = 3'd1;
    cfg_reads_b = 3'd1;
    cfg_good = 4'd0;
    table_a = '0;
    table_b = '0;
    ingest_start = 1'b0;
    ingest_abort = 1'b0;
    load_start = 1'b0;
    load_member = 1'b0;
    load_mode = 2'd0;
    unload_start = 1'b0;
    unload_mode = 2'd0;
    unload_member = 1'b0;
    out_xor = 1'b0;
    sweep_abort = 1'b0;
    frame_start = 1'b0;
    frame_member = 1'b0;
    frame_converged = 1'b0;
    frame_tag = '0;
    loads_seen = 0;
  end

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  // no unknown on a control output once reset has acted
  always @(posedge clk) begin
    if (!reset && $isunknown({rd_tready, cd_tvalid, cd_tlast, cd_tuser, ingest_done, ingest_error, ingest_error_code,
                              ingest_dropped, load_done, unload_done, frame_done, post_load_valid, post_load_addr,
                              post_read_valid, post_read_addr, em_valid}))
      fail("unknown on a control output");
  end

  // ingest monitors
  int dropped_seen;
  int done_seen;
  int error_seen;
  logic [2:0] error_code_seen;
  logic ready_previous;

  always @(posedge clk) begin
    if (reset) begin
      dropped_seen <= 0;
      done_seen <= 0;
      error_seen <= 0;
      ready_previous <= 1'b0;
    end else begin
      dropped_seen <= dropped_seen + int'(ingest_dropped);
      done_seen <= done_seen + int'(ingest_done);
      if (ingest_error) begin
        error_seen <= error_seen + 1;
        error_code_seen <= ingest_error_code;
      end
      ready_previous <= rd_tready & rd_tvalid;
      if (ready_previous & rd_tready) fail("read stream ready in the cycle after a transfer");
    end
  end

  // one beat on the read stream, with a random gap before it
  task automatic send_beat(input logic [127:0] data, input bit mark, input int kind, input bit last, input int gap);
    repeat (gap) @(negedge clk);
    rd_tdata = data;
    rd_tuser = {5'($urandom), 2'(kind), mark};
    rd_tlast = last;
    rd_tvalid = 1'b1;
    do @(posedge clk); while (!rd_tready);
    @(negedge clk);
    rd_tvalid = 1'b0;
    rd_tdata = {4{$urandom}};
  endtask

  // a whole frame, and the reference bins or stripe
  task automatic send_frame(input int kind, input int count_before);
    logic [127:0] data;
    for (int n = 0; n < 256; n++) begin
      data = {$urandom, $urandom, $urandom, $urandom};
      for (int i = 0; i < 128; i++) begin
        int c = 128 * n + i;
        if (kind == 0) bins_a[c] = (count_before == 0 ? 0 : bins_a[c]) + int'(data[i]);
        if (kind == 1) bins_b[c] = (count_before == 0 ? 0 : bins_b[c]) + int'(data[i]);
        if (kind == 2) stripe[c] = (count_before == 0 ? 1'b0 : stripe[c]) ^ data[i];
      end
      send_beat(data, n == 0, kind, n == 255, ($urandom % 4 == 0) ? $urandom % 3 : 0);
    end
  endtask

  function automatic logic event_seen(input int which);
    case (which)
      0: return ingest_done;
      1: return load_done;
      2: return unload_done;
      default: return frame_done;
    endcase
  endfunction

  task automatic wait_for(input int which, input int limit, input string what);
    int count = 0;
    while (event_seen(which) !== 1'b1) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail({what, " did not come"});
        return;
      end
    end
    @(negedge clk);
  endtask

  task automatic random_tables();
    for (int b = 0; b < 8; b++) begin
      tab_a[b] = int'($urandom % 31) - 15;
      tab_b[b] = int'($urandom % 31) - 15;
      table_a[5*b +: 5] = 5'(tab_a[b]);
      table_b[5*b +: 5] = 5'(tab_b[b]);
    end
    tab_a[7] = -15;
    table_a[35 +: 5] = 5'(-15);
    tab_b[0] = 15;
    table_b[0 +: 5] = 5'(15);
  endtask

  // load sweep and check of every posterior value against the rule
  task automatic run_load(input bit member, input int mode);
    int expected;
    int mismatches = 0;
    int start_cycle;
    int done_cycle;
    loads_seen = 0;
    load_member = member;
    load_mode = 2'(mode);
    start_cycle = int'(cycle);
    pulse(load_start);
    wait_for(1, 2000, "load_done");
    done_cycle = int'(cycle);
    if (loads_seen != 256) fail($sformatf("load wrote %0d words", loads_seen));
    $display("load member %0d mode %0d: %0d cycles from start to done", member, mode, done_cycle - start_cycle);
    for (int c = 0; c < 32768; c++) begin
      int self_llr = member ? tab_b[bins_b[c]] : tab_a[bins_a[c]];
      case (mode)
        0: expected = self_llr;
        1: expected = self_llr + flip(stripe[c], member ? tab_a[bins_a[c]] : tab_b[bins_b[c]]);
        default: expected = self_llr + flip(stripe[c], ext_a[c]);
      endcase
      if (bank_value(c) != expected) begin
        mismatches++;
        if (mismatches < 5) fail($sformatf("load mode %0d bit %0d: posterior %0d, expected %0d", mode, c, bank_value(c), expected));
      end
      post[c] = expected;
    end
    if (mismatches != 0) fail($sformatf("load mode %0d: %0d mismatches", mode, mismatches));
  endtask

  // random posterior, as if decoded
  task automatic scramble_posterior();
    for (int c = 0; c < 32768; c++) begin
      post[c] = int'($urandom % 63) - 31;
      set_bank_value(c, post[c]);
    end
  endtask

  // output frame with back-pressure
  int stream_beats;
  int stream_errors;
  bit expect_xor;
  bit expect_member;
  bit expect_converged;
  logic [4:0] expect_tag;
  int stream_pressure;
  logic [127:0] held_data;
  logic [7:0] held_user;
  logic held_last;
  logic held_valid;

  always @(negedge clk) begin
    if (!reset) begin
      case (stream_pressure)
        0: cd_tready = 1'b1;
        1: cd_tready = $urandom % 3 != 0;
        default: cd_tready = $urandom % 8 == 0;
      endcase
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      stream_beats <= 0;
      held_valid <= 1'b0;
    end else begin
      if (held_valid) begin
        if (!cd_tvalid) fail("corrected stream valid fell before the transfer");
        else if (cd_tdata !== held_data || cd_tuser !== held_user || cd_tlast !== held_last) fail("corrected stream changed under back-pressure");
      end
      held_valid <= cd_tvalid & !cd_tready;
      held_data <= cd_tdata;
      held_user <= cd_tuser;
      held_last <= cd_tlast;
      if (cd_tvalid & cd_tready) begin
        logic [127:0] expected;
        for (int i = 0; i < 128; i++) begin
          expected[i] = (post[128 * stream_beats + i] < 0) ^ (expect_xor & stripe[128 * stream_beats + i]);
        end
        if (cd_tdata !== expected) fail($sformatf("corrected beat %0d data %h expected %h", stream_beats, cd_tdata, expected));
        if (cd_tuser !== {expect_tag, expect_converged, expect_member, stream_beats == 0})
          fail($sformatf("corrected beat %0d user %h", stream_beats, cd_tuser));
        if (cd_tlast !== (stream_beats == 255)) fail($sformatf("corrected beat %0d last", stream_beats));
        stream_beats <= stream_beats + 1;
      end
    end
  end

  task automatic run_output(input bit member, input bit xor_stripe, input bit converged, input int pressure);
    int start_cycle;
    stream_beats = 0;
    expect_xor = xor_stripe;
    expect_member = member;
    expect_converged = converged;
    expect_tag = 5'($urandom);
    stream_pressure = pressure;
    frame_member = member;
    frame_converged = converged;
    frame_tag = expect_tag;
    pulse(frame_start);
    unload_mode = 2'd0;
    unload_member = member;
    out_xor = xor_stripe;
    start_cycle = int'(cycle);
    pulse(unload_start);
    fork
      wait_for(2, 20000, "unload_done");
      wait_for(3, 20000, "frame_done");
    join
    $display("output frame, back-pressure %0d: %0d cycles", pressure, int'(cycle) - start_cycle);
    if (stream_beats != 256) fail($sformatf("output frame had %0d beats", stream_beats));
    stream_pressure = 0;
  endtask

  // extrinsic write, checked through a load of mode 2
  task automatic run_extrinsic();
    unload_mode = 2'd1;
    unload_member = 1'b0;
    for (int c = 0; c < 32768; c++) begin
      ext_a[c] = sat(post[c] - flip(stripe[c], tab_b[bins_b[c]]), 15);
    end
    pulse(unload_start);
    wait_for(2, 2000, "unload_done");
  endtask

  // estimator feed: a beat every other cycle at most, held for the cycle after em_valid
  int em_beats;
  bit em_member;
  logic         em_held;
  logic [383:0] em_held_bins;
  logic [767:0] em_held_post;

  always @(posedge clk) begin
    if (em_valid) begin
      for (int i = 0; i < 128; i++) begin
        em_check(128 * em_beats + i, int'(em_bins[3*i +: 3]), signed6(em_post[6*i +: 6]));
      end
      em_beats <= em_beats + 1;
    end
    if (!reset && em_held && em_valid) fail("estimator beats in consecutive cycles");
    if (!reset && em_held && (em_bins !== em_held_bins || em_post !== em_held_post)) fail("estimator beat not held");
    em_held <= em_valid && !reset;
    em_held_bins <= em_bins;
    em_held_post <= em_post;
  end

  task automatic em_check(input int c, input int bin, input int value);
    if (bin != (em_member ? bins_b[c] : bins_a[c])) fail($sformatf("estimator bin of bit %0d", c));
    if (value != post[c]) fail($sformatf("estimator posterior of bit %0d", c));
  endtask

  task automatic run_estimate(input bit member);
    int start_cycle;
    em_beats = 0;
    em_member = member;
    unload_mode = 2'd2;
    unload_member = member;
    start_cycle = int'(cycle);
    pulse(unload_start);
    wait_for(2, 2000, "unload_done");
    $display("estimator feed, member %0d: %0d cycles", member, int'(cycle) - start_cycle);
    if (em_beats != 256) fail($sformatf("estimator saw %0d beats", em_beats));
  endtask

  // ingest of a whole job, frames in a random order
  task automatic run_ingest(input bit two, input int reads_a, input int reads_b, input int good, input int garbage);
    int kinds [$];
    int counts [3] = '{0, 0, 0};
    int dropped_before;
    cfg_two_members = two;
    cfg_reads_a = 3'(reads_a);
    cfg_reads_b = 3'(reads_b);
    cfg_good = 4'(good);
    for (int k = 0; k < reads_a; k++) kinds.push_back(0);
    for (int k = 0; k < (two ? reads_b : 0); k++) kinds.push_back(1);
    for (int k = 0; k < good; k++) kinds.push_back(2);
    kinds.shuffle();
    dropped_before = dropped_seen;
    pulse(ingest_start);
    for (int g = 0; g < garbage; g++) send_beat({4{$urandom}}, 1'b0, $urandom % 4, $urandom % 2, $urandom % 2);
    foreach (kinds[k]) begin
      send_frame(kinds[k], counts[kinds[k]]);
      counts[kinds[k]]++;
    end
    wait_for(0, 100, "ingest_done");
    if (dropped_seen - dropped_before != garbage) fail($sformatf("dropped %0d, expected %0d", dropped_seen - dropped_before, garbage));
    repeat (4) @(negedge clk);
    if (rd_tready) fail("read stream ready after ingest");
  endtask

  // a job that must end in an ingest error
  task automatic run_bad_job(input int case_number, input int expected_code);
    int errors_before = error_seen;
    cfg_two_members = 1'b0;
    cfg_reads_a = 3'd2;
    cfg_reads_b = 3'd1;
    cfg_good = 4'd1;
    pulse(ingest_start);
    case (case_number)
      0: send_beat('0, 1'b1, 1, 1'b0, 0);
      1: send_beat('0, 1'b1, 3, 1'b0, 0);
      2: begin
        for (int n = 0; n < 9; n++) send_beat('0, n == 0, 0, 1'b0, 0);
        send_beat('0, 1'b0, 0, 1'b1, 0);
      end
      3: begin
        for (int n = 0; n < 255; n++) send_beat('0, n == 0, 2, 1'b0, 0);
        send_beat('0, 1'b0, 2, 1'b0, 0);
      end
      4: begin
        for (int n = 0; n < 5; n++) send_beat('0, n == 0, 0, 1'b0, 0);
        send_beat('0, 1'b1, 0, 1'b0, 0);
      end
      5: begin
        for (int n = 0; n < 5; n++) send_beat('0, n == 0, 0, 1'b0, 0);
        send_beat('0, 1'b0, 2, 1'b0, 0);
      end
      default: begin
        for (int n = 0; n < 256; n++) send_beat('0, n == 0, 2, n == 255, 0);
        send_beat('0, 1'b1, 2, 1'b0, 0);
      end
    endcase
    repeat (4) @(negedge clk);
    if (error_seen != errors_before + 1) fail($sformatf("bad job %0d: %0d errors", case_number, error_seen - errors_before));
    else if (error_code_seen != 3'(expected_code)) fail($sformatf("bad job %0d: code %0d", case_number, error_code_seen));
    rd_tvalid = 1'b1;
    rd_tuser = 8'd1;
    repeat (4) @(posedge clk);
    if (rd_tready) fail("read stream ready after an error");
    @(negedge clk);
    rd_tvalid = 1'b0;
  endtask

  // a case of tests/cases against the model's initial posterior of member A
  logic [136:0] case_beats [8192];
  logic [383:0] case_post [512];
  logic [31:0]  case_setup [21];

  task automatic run_case(input string name);
    string folder;
    int count;
    int mismatches = 0;
    $readmemh({"tests/cases/", name, ".in"}, case_beats);
    if (!$value$plusargs("case_folder=%s", folder)) folder = "build/front/case";
    $readmemh({folder, "/", name, ".setup"}, case_setup);
    $readmemh({folder, "/", name, ".post"}, case_post);
    cfg_two_members = case_setup[0][0];
    cfg_reads_a = 3'(case_setup[1]);
    cfg_reads_b = 3'(case_setup[2]);
    cfg_good = 4'(case_setup[3]);
    count = int'(case_setup[4]);
    for (int b = 0; b < 8; b++) begin
      table_a[5*b +: 5] = 5'(case_setup[5 + b]);
      table_b[5*b +: 5] = 5'(case_setup[13 + b]);
    end
    pulse(ingest_start);
    fork
      begin : feed
        for (int n = 0; n < count; n++) begin
          send_beat(case_beats[n][127:0], case_beats[n][128], int'(case_beats[n][130:129]), case_beats[n][136], 0);
        end
      end
    join_none
    wait_for(0, 40000, "ingest_done");
    disable feed;
    rd_tvalid = 1'b0;
    if (error_seen != 0) fail("ingest error on a case");
    loads_seen = 0;
    load_member = 1'b0;
    load_mode = cfg_two_members ? 2'd1 : 2'd0;
    pulse(load_start);
    wait_for(1, 2000, "load_done");
    for (int address = 0; address < 256; address++) begin
      if (bank_even[address] !== case_post[address] || bank_odd[address] !== case_post[256 + address]) begin
        mismatches++;
        if (mismatches < 4) fail($sformatf("case %s: posterior word %0d differs from the model", name, address));
      end
    end
    $display("case %s: %0d dropped, %0d of 256 posterior word pairs differ from the model", name, dropped_seen, mismatches);
  endtask

  initial begin
    string name;
    repeat (10) @(negedge clk);
    reset = 1'b0;
    repeat (5) @(negedge clk);
    if (rd_tready !== 1'b0 || cd_tvalid !== 1'b0 || load_done !== 1'b0 || unload_done !== 1'b0)
      fail("outputs after reset");

    if ($value$plusargs("case=%s", name)) begin
      run_case(name);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    end

    // two-member job
    random_tables();
    run_ingest(1'b1, 3, 2, 2, 5);
    run_load(1'b0, 1);
    run_output(1'b0, 1'b0, 1'b0, 1'b1);
    scramble_posterior();
    run_extrinsic();
    run_load(1'b1, 2);
    run_estimate(1'b1);
    run_estimate(1'b0);
    run_output(1'b1, 1'b1, 1'b1, 1'b0);

    // a load cut short by an abort, then a whole one
    load_member = 1'b1;
    load_mode = 2'd1;
    pulse(load_start);
    repeat (100) @(negedge clk);
    pulse(sweep_abort);
    repeat (20) @(negedge clk);
    if (load_done) fail("load_done after an abort");
    run_load(1'b1, 1);

    // one-member job with seven reads and no good member
    random_tables();
    run_ingest(1'b0, 7, 1, 0, 0);
    run_load(1'b0, 0);
    run_output(1'b0, 1'b0, 1'b1, 2);

    // abort in the middle of a frame, then a fresh job
    cfg_two_members = 1'b0;
    cfg_reads_a = 3'd1;
    cfg_good = 4'd0;
    pulse(ingest_start);
    for (int n = 0; n < 20; n++) send_beat('0, n == 0, 0, 1'b0, 0);
    pulse(ingest_abort);
    repeat (3) @(negedge clk);
    if (rd_tready) fail("read stream ready after an abort");
    run_ingest(1'b0, 1, 1, 3, 2);
    run_load(1'b0, 0);

    // ingest errors
    run_bad_job(0, 2);
    run_bad_job(1, 2);
    run_bad_job(2, 1);
    run_bad_job(3, 1);
    run_bad_job(4, 2);
    run_bad_job(5, 2);
    run_bad_job(6, 2);

    repeat (20) @(negedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
