`timescale 1ns/1ps

module sre_em_tb;

  localparam int MAX_CELLS = 32768;
  localparam int SEARCH_LIMIT = 600;

  // bench actions of a case
  localparam int GAPS = 1;
  localparam int FINISH_WITH_LAST = 2;
  localparam int RESET_IN_SEARCH = 4;

  logic         clk;
  logic         reset;
  logic         scan_en;
  logic         em_clear;
  logic         em_valid;
  logic [383:0] em_bins;
  logic [767:0] em_post;
  logic         em_finish;
  logic         em_member;
  logic [39:0]  em_old_table;
  logic         em_done;
  logic [39:0]  em_table;

  sre_em dut (.*);

  real         period_ns;
  string       folder;
  logic [15:0] case_count [1];
  logic [15:0] meta [19];
  logic [8:0]  cells [MAX_CELLS];
  int          failures;
  int          done_pulses;
  int          longest_search;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6667;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // watchdog
  initial begin
    #(period_ns * 400000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // reference: the rule of the specification, computed from the formulas
  function automatic int probability_of(int posterior);
    if (posterior < -31) begin
      posterior = -31;
    end
    return int'($floor(16.0 / (1.0 + $exp(real'(posterior))) + 0.5));
  endfunction

  function automatic longint threshold_of(int magnitude);
    return longint'($floor(4096.0 * $exp(real'(magnitude) - 0.5) + 0.5));
  endfunction

  function automatic logic [4:0] entry_of(longint count, longint total, logic [4:0] old);
    longint x;
    longint larger;
    longint smaller;
    int magnitude;
    if (count == 0) begin
      return old;
    end
    x = 16 * count - total;
    larger = x >= total ? x : total;
    smaller = x >= total ? total : x;
    magnitude = 0;
    for (int m = 1; m <= 15; m++) begin
      if (4096 * larger >= smaller * threshold_of(m)) begin
        magnitude = m;
      end
    end
    return x >= total ? 5'(magnitude) : 5'(-magnitude);
  endfunction

  // em_done is a control output: never unknown once reset has acted
  logic reset_seen;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !reset && $isunknown(em_done)) begin
      $display("BENCH FAIL em_done unknown at %0t", $time);
      failures++;
    end
    if (reset_seen && !reset && em_done) begin
      done_pulses++;
    end
  end

  task automatic idle_inputs();
    em_valid = 1'b0;
    em_clear = 1'b0;
    em_finish = 1'b0;
    for (int i = 0; i < 24; i++) begin
      em_bins[16*i +: 16] = 16'($urandom);
    end
    for (int i = 0; i < 24; i++) begin
      em_post[32*i +: 32] = $urandom;
    end
  endtask

  task automatic apply_reset(int cycles);
    reset = 1'b1;
    repeat (cycles) @(negedge clk);
    reset = 1'b0;
  endtask

  task automatic pulse_clear();
    em_clear = 1'b1;
    @(negedge clk);
    em_clear = 1'b0;
  endtask

  // beats at the negative edge, each held for the cycle after em_valid as the front holds it, and
  // with further idle gaps when asked
  task automatic feed(int beats, bit gaps, bit finish_with_last, bit junk);
    for (int beat = 0; beat < beats; beat++) begin
      if (gaps && $urandom_range(0, 2) == 0) begin
        repeat ($urandom_range(1, 3)) @(negedge clk);
      end
      for (int i = 0; i < 128; i++) begin
        if (junk) begin
          em_bins[3*i +: 3] = 3'($urandom);
          em_post[6*i +: 6] = 6'($urandom);
        end else begin
          em_bins[3*i +: 3] = cells[128*beat + i][8:6];
          em_post[6*i +: 6] = cells[128*beat + i][5:0];
        end
      end
      em_valid = 1'b1;
      em_finish = finish_with_last && beat == beats - 1;
      @(negedge clk);
      em_valid = 1'b0;
      em_finish = 1'b0;
      @(negedge clk);
      idle_inputs();
    end
  endtask

  task automatic pulse_finish();
    repeat ($urandom_range(0, 3)) @(negedge clk);
    em_finish = 1'b1;
    @(negedge clk);
    em_finish = 1'b0;
  endtask

  task automatic run_case(int index);
    int beats;
    int actions;
    int junk;
    int cycles;
    int pulses;
    longint counts [8];
    longint sums [8];
    logic [39:0] expected;
    logic [39:0] model;

    $readmemh($sformatf("%s/case%0d_meta.hex", folder, index), meta);
    $readmemh($sformatf("%s/case%0d_cells.hex", folder, index), cells);
    beats = int'(meta[0]);
    actions = int'(meta[1]);
    junk = int'(meta[2]);

    // own reference from the cells as fed
    for (int b = 0; b < 8; b++) begin
      counts[b] = 0;
      sums[b] = 0;
    end
    for (int c = 0; c < 128 * beats; c++) begin
      counts[cells[c][8:6]] += 1;
      sums[cells[c][8:6]] += longint'(probability_of(int'($signed(cells[c][5:0]))));
    end
    for (int b = 0; b < 8; b++) begin
      em_old_table[5*b +: 5] = meta[3+b][4:0];
      model[5*b +: 5] = meta[11+b][4:0];
      expected[5*b +: 5] = entry_of(counts[b], sums[b], meta[3+b][4:0]);
    end
    if (expected !== model) begin
      $display("BENCH FAIL case %0d: reference %h and model %h disagree", index, expected, model);
      failures++;
    end
    em_member = 1'($urandom);

    if (junk > 0) begin
      feed(junk, 1'b1, 1'b0, 1'b1);
      repeat (6) @(negedge clk);
    end

    for (int attempt = 0; attempt < 2; attempt++) begin
      pulse_clear();
      feed(beats, actions & GAPS ? 1'b1 : 1'b0, actions & FINISH_WITH_LAST ? 1'b1 : 1'b0, 1'b0);
      if ((actions & FINISH_WITH_LAST) == 0) begin
        pulse_finish();
      end
      if (attempt == 0 && (actions & RESET_IN_SEARCH) != 0) begin
        pulses = done_pulses;
        repeat (120) @(negedge clk);
        apply_reset(8);
        repeat (SEARCH_LIMIT) @(negedge clk);
        if (done_pulses != pulses) begin
          $display("BENCH FAIL case %0d: em_done after a reset in the search", index);
          failures++;
        end
        continue;
      end

      // the new table
      pulses = done_pulses;
      cycles = 0;
      while (!em_done && cycles < SEARCH_LIMIT) begin
        @(negedge clk);
        cycles++;
      end
      if (!em_done) begin
        $display("BENCH FAIL case %0d: no em_done within %0d cycles", index, SEARCH_LIMIT);
        failures++;
      end else if (em_table !== expected) begin
        $display("BENCH FAIL case %0d: table %h, expected %h", index, em_table, expected);
        failures++;
      end
      longest_search = cycles > longest_search ? cycles : longest_search;
      @(negedge clk);
      if (em_done) begin
        $display("BENCH FAIL case %0d: em_done longer than a cycle", index);
        failures++;
      end
      repeat (20) @(negedge clk);
      if (done_pulses != pulses + 1) begin
        $display("BENCH FAIL case %0d: %0d em_done pulses", index, done_pulses - pulses);
        failures++;
      end
      $display("case %0d: %0d beats, table %h, %0d cycles from the last input", index, beats, em_table, cycles);
      break;
    end
  endtask

  initial begin
    failures = 0;
    done_pulses = 0;
    longest_search = 0;
    reset_seen = 1'b0;
    scan_en = 1'b0;
    em_member = 1'b0;
    em_old_table = '0;
    reset = 1'b1;
    idle_inputs();
    if (!$value$plusargs("cases=%s", folder)) begin
      $display("BENCH FAIL no +cases folder");
      $finish;
    end
    $readmemh({folder, "/cases.hex"}, case_count);
    if ($isunknown(case_count[0]) || case_count[0] == 0) begin
      $display("BENCH FAIL no cases in %s", folder);
      $finish;
    end

    repeat (10) @(negedge clk);
    reset = 1'b0;
    repeat (5) @(negedge clk);

    for (int index = 0; index < int'(case_count[0]); index++) begin
      run_case(index);
    end

    repeat (SEARCH_LIMIT) @(negedge clk);
    if (done_pulses != int'(case_count[0])) begin
      $display("BENCH FAIL %0d em_done pulses for %0d cases", done_pulses, case_count[0]);
      failures++;
    end

    $display("FIGURE em_search_cycles %0d", longest_search);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
