`timescale 1ps / 1ps

module sre_dec_tb;

  localparam int PERIOD = 2092;
  localparam int READ_TO_WRITE = 42;
  localparam int FIELDS = 8;
  localparam int RESET_CYCLES = 8;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         dec_start = 1'b0;
  logic         dec_fresh = 1'b0;
  logic [7:0]   dec_iter_limit = '0;
  logic [1:0]   dec_offset = '0;
  logic         dec_abort = 1'b0;
  logic         dec_done;
  logic         dec_converged;
  logic         dec_iteration;
  logic         dec_active;
  logic         post_load_valid = 1'b0;
  logic [7:0]   post_load_addr = '0;
  logic [383:0] post_load_even = '0;
  logic [383:0] post_load_odd = '0;
  logic         post_read_valid = 1'b0;
  logic [7:0]   post_read_addr = '0;
  logic [383:0] post_read_even;
  logic [383:0] post_read_odd;

  sre_dec dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .dec_start       (dec_start),
    .dec_fresh       (dec_fresh),
    .dec_iter_limit  (dec_iter_limit),
    .dec_offset      (dec_offset),
    .dec_abort       (dec_abort),
    .dec_done        (dec_done),
    .dec_converged   (dec_converged),
    .dec_iteration   (dec_iteration),
    .dec_active      (dec_active),
    .post_load_valid (post_load_valid),
    .post_load_addr  (post_load_addr),
    .post_load_even  (post_load_even),
    .post_load_odd   (post_load_odd),
    .post_read_valid (post_read_valid),
    .post_read_addr  (post_read_addr),
    .post_read_even  (post_read_even),
    .post_read_odd   (post_read_odd)
  );

  always #333 clk = ~clk;

  string        directory;
  logic [31:0]  calls [0:255];
  logic [31:0]  call_count [0:0];
  logic [383:0] words_even [0:255];
  logic [383:0] words_odd [0:255];
  int           errors = 0;
  longint       cycle = 0;

  // sequencer-side counts
  int active_cycles = 0;
  int iteration_pulses = 0;
  int done_pulses = 0;
  logic converged_at_done = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if ($isunknown({dec_done, dec_converged, dec_iteration, dec_active})) begin
        $display("unknown sequencer output at cycle %0d", cycle);
        errors <= errors + 1;
      end
      if (dec_active)
        active_cycles <= active_cycles + 1;
      if (dec_iteration)
        iteration_pulses <= iteration_pulses + 1;
      if (dec_done) begin
        done_pulses <= done_pulses + 1;
        converged_at_done <= dec_converged;
        if (!dec_iteration || !dec_active) begin
          $display("dec_done at cycle %0d without dec_iteration and dec_active", cycle);
          errors <= errors + 1;
        end
      end
    end
  end

  // every decoder write of a posterior word follows the read of the same word by exactly 42 cycles
  logic       read_seen [0:63];
  logic [8:0] read_word [0:63];
  int         reads = 0;
  int         writes = 0;

  initial begin
    for (int index = 0; index < 64; index++) begin
      read_seen[index] = 1'b0;
      read_word[index] = '0;
    end
  end

  always @(posedge clk) begin
    logic       read_now;
    logic [8:0] word_now;
    read_now = 1'b0;
    word_now = '0;
    if (!reset && dut.busy) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (dut.post_ce[bank] && !dut.post_we[bank]) begin
          read_now = 1'b1;
          word_now = {bank[0], dut.post_addr[8*bank +: 8]};
          reads <= reads + 1;
        end
        if (dut.post_ce[bank] && dut.post_we[bank]) begin
          writes <= writes + 1;
          if (!read_seen[(cycle - READ_TO_WRITE) & 63] || read_word[(cycle - READ_TO_WRITE) & 63]
              != {bank[0], dut.post_addr[8*bank +: 8]}) begin
            $display("write of bank %0d word %0d at cycle %0d does not follow its read by %0d cycles", bank,
                     dut.post_addr[8*bank +: 8], cycle, READ_TO_WRITE);
            errors <= errors + 1;
          end
        end
      end
    end
    read_seen[cycle & 63] <= read_now;
    read_word[cycle & 63] <= word_now;
  end

  // unload compare, two cycles after the request
  logic [1:0] unload_valid = '0;
  logic [7:0] unload_addr [2];
  int         mismatches = 0;

  always @(posedge clk) begin
    unload_valid <= {unload_valid[0], post_read_valid};
    unload_addr[0] <= post_read_addr;
    unload_addr[1] <= unload_addr[0];
    if (unload_valid[1]) begin
      if (post_read_even !== words_even[unload_addr[1]] || post_read_odd !== words_odd[unload_addr[1]]) begin
        if (mismatches < 8) begin
          for (int lane = 0; lane < 64; lane++) begin
            if (post_read_even[6*lane +: 6] !== words_even[unload_addr[1]][6*lane +: 6])
              $display("even word %0d lane %0d: %0d, expected %0d", unload_addr[1], lane,
                       $signed(post_read_even[6*lane +: 6]), $signed(words_even[unload_addr[1]][6*lane +: 6]));
            if (post_read_odd[6*lane +: 6] !== words_odd[unload_addr[1]][6*lane +: 6])
              $display("odd word %0d lane %0d: %0d, expected %0d", unload_addr[1], lane,
                       $signed(post_read_odd[6*lane +: 6]), $signed(words_odd[unload_addr[1]][6*lane +: 6]));
          end
        end
        mismatches <= mismatches + 1;
      end
    end
  end

  task automatic step(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic load(int set);
    $readmemh($sformatf("%s/load_%0d_even.hex", directory, set), words_even);
    $readmemh($sformatf("%s/load_%0d_odd.hex", directory, set), words_odd);
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      post_load_valid = 1'b1;
      post_load_addr = 8'(address);
      post_load_even = words_even[address];
      post_load_odd = words_odd[address];
    end
    @(negedge clk);
    post_load_valid = 1'b0;
    step(3);
  endtask

  task automatic unload(int number);
    $readmemh($sformatf("%s/expect_%0d_even.hex", directory, number), words_even);
    $readmemh($sformatf("%s/expect_%0d_odd.hex", directory, number), words_odd);
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      post_read_valid = 1'b1;
      post_read_addr = 8'(address);
    end
    @(negedge clk);
    post_read_valid = 1'b0;
    step(4);
  endtask

  task automatic run_call(int number);
    int set;
    int fresh;
    int limit;
    int offset;
    int abort_after;
    int by_reset;
    int iterations;
    int converged;
    int waited;
    set = int'(calls[FIELDS*number]);
    fresh = int'(calls[FIELDS*number + 1]);
    limit = int'(calls[FIELDS*number + 2]);
    offset = int'(calls[FIELDS*number + 3]);
    abort_after = int'(calls[FIELDS*number + 4]);
    by_reset = int'(calls[FIELDS*number + 5]);
    iterations = int'(calls[FIELDS*number + 6]);
    converged = int'(calls[FIELDS*number + 7]);
    if (set != 'hff)
      load(set);

    active_cycles = 0;
    iteration_pulses = 0;
    done_pulses = 0;
    reads = 0;
    writes = 0;
    @(negedge clk);
    dec_start = 1'b1;
    dec_fresh = fresh[0];
    dec_iter_limit = 8'(limit);
    dec_offset = 2'(offset);
    @(negedge clk);
    dec_start = 1'b0;
    dec_fresh = 1'b0;
    dec_iter_limit = '0;
    dec_offset = '0;

    if (abort_after != 0) begin
      step(abort_after);
      if (by_reset != 0) begin
        reset = 1'b1;
        step(RESET_CYCLES);
        reset = 1'b0;
      end
      else begin
        dec_abort = 1'b1;
        @(negedge clk);
        dec_abort = 1'b0;
      end
      step(4);
      if (dut.busy || dec_active || done_pulses != 0) begin
        $display("call %0d: the decoder is still running after the abort", number);
        errors++;
      end
      $display("call %0d: stopped by %0s after %0d cycles, %0d reads, %0d writes", number,
               by_reset != 0 ? "reset" : "dec_abort", abort_after, reads, writes);
      step(PERIOD);
      if (done_pulses != 0 || dec_active) begin
        $display("call %0d: the decoder went on after the abort", number);
        errors++;
      end
      return;
    end

    waited = 0;
    while (done_pulses == 0 && waited < (limit + 1) * PERIOD) begin
      @(negedge clk);
      waited++;
    end
    step(8);
    $display("call %0d: %0d iterations, converged %0d, %0d active cycles, %0d reads, %0d writes", number,
             iteration_pulses, converged_at_done, active_cycles, reads, writes);
    if (done_pulses != 1 || iteration_pulses != iterations || converged_at_done != converged[0]) begin
      $display("call %0d: expected %0d iterations, converged %0d, one done", number, iterations, converged);
      errors++;
    end
    if (active_cycles != PERIOD * iterations) begin
      $display("call %0d: %0d active cycles, expected %0d", number, active_cycles, PERIOD * iterations);
      errors++;
    end
    if (reads != 2048 * iterations || writes != reads) begin
      $display("call %0d: %0d reads and %0d writes", number, reads, writes);
      errors++;
    end

    mismatches = 0;
    unload(number);
    if (mismatches != 0) begin
      $display("call %0d: %0d posterior words differ from the model", number, mismatches);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/dec/unit/vectors";
    $readmemh($sformatf("%s/calls.hex", directory), calls);
    $readmemh($sformatf("%s/count.hex", directory), call_count);
    step(10);
    reset = 1'b0;
    step(5);
    for (int number = 0; number < int'(call_count[0]); number++)
      run_call(number);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd200_000_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
