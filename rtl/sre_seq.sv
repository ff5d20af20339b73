module sre_seq (
  input  logic        clk,
  input  logic        reset,
  input  logic        handshake_enable,

  input  logic        cfg_two_members,
  input  logic [2:0]  cfg_reads_a,
  input  logic [2:0]  cfg_reads_b,
  input  logic [3:0]  cfg_good,
  input  logic [7:0]  cfg_max_iter,
  input  logic [7:0]  cfg_em_after,
  input  logic [3:0]  cfg_em_rounds,
  input  logic [1:0]  cfg_offset,
  input  logic [4:0]  cfg_job_tag,
  input  logic        ctrl_start,
  input  logic        ctrl_abort,

  output logic        status_busy,
  output logic [2:0]  status_phase,
  output logic        status_member,
  output logic        status_start_ignored,
  output logic        result_done,
  output logic        result_converged,
  output logic        result_a_converged,
  output logic [2:0]  result_error,
  output logic [7:0]  result_rounds,
  output logic [7:0]  result_iterations,
  output logic [15:0] iterations,
  output logic [31:0] decode_cycles,
  output logic        irq_done_set,
  output logic        irq_error_set,
  output logic        job_start,
  output logic        dropped,
  output logic        table_write,
  output logic        table_write_member,
  output logic [39:0] table_write_data,

  output logic        ingest_start,
  output logic        ingest_abort,
  input  logic        ingest_done,
  input  logic        ingest_error,
  input  logic [2:0]  ingest_error_code,
  input  logic        ingest_dropped,

  output logic        load_start,
  output logic        load_member,
  output logic [1:0]  load_mode,
  input  logic        load_done,
  output logic        unload_start,
  output logic [1:0]  unload_mode,
  output logic        unload_member,
  output logic        out_xor,
  input  logic        unload_done,
  output logic        sweep_abort,

  output logic        frame_start,
  output logic        frame_member,
  output logic        frame_converged,
  output logic [4:0]  frame_tag,
  input  logic        frame_done,

  output logic        dec_start,
  output logic        dec_fresh,
  output logic [7:0]  dec_iter_limit,
  output logic [1:0]  dec_offset,
  output logic        dec_abort,
  input  logic        dec_done,
  input  logic        dec_converged,
  input  logic        dec_iteration,
  input  logic        dec_active,

  output logic        em_clear,
  output logic        em_finish,
  output logic        em_member,
  input  logic        em_done,
  input  logic [39:0] em_table
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_INGEST = 3'd1;
  localparam logic [2:0] PHASE_INITIALIZE = 3'd2;
  localparam logic [2:0] PHASE_DECODE = 3'd3;
  localparam logic [2:0] PHASE_ESTIMATE = 3'd4;
  localparam logic [2:0] PHASE_EXTRINSIC = 3'd5;
  localparam logic [2:0] PHASE_OUTPUT = 3'd6;

  localparam logic [2:0] ERROR_NONE = 3'd0;
  localparam logic [2:0] ERROR_CONFIG = 3'd3;
  localparam logic [2:0] ERROR_ABORT = 3'd4;

  localparam logic [1:0] LOAD_ALONE = 2'd0;
  localparam logic [1:0] LOAD_WITH_OTHER = 2'd1;
  localparam logic [1:0] LOAD_WITH_EXTRINSIC = 2'd2;

  localparam logic [1:0] UNLOAD_OUTPUT = 2'd0;
  localparam logic [1:0] UNLOAD_EXTRINSIC = 2'd1;
  localparam logic [1:0] UNLOAD_ESTIMATE = 2'd2;

  localparam logic MEMBER_A = 1'b0;
  localparam logic MEMBER_B = 1'b1;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_INGEST,
    STATE_LOAD,
    STATE_DECODE,
    STATE_ESTIMATE_CLEAR,
    STATE_ESTIMATE_FEED,
    STATE_ESTIMATE_WAIT,
    STATE_EXTRINSIC,
    STATE_OUTPUT,
    STATE_DRAIN,
    STATE_FINISH
  } state_t;

  state_t      state;
  logic        member;
  logic [7:0]  member_iterations;
  logic [3:0]  member_rounds;
  logic [7:0]  total_rounds;
  logic        last_converged;
  logic        a_converged;
  logic [2:0]  error_code;
  logic        abort_pending;
  logic        frame_sent;
  logic        unload_finished;
  logic [4:0]  drain_count;
  logic        config_bad;
  logic [7:0]  max_iter;
  logic [7:0]  iterations_after;
  logic [7:0]  remaining;
  logic        estimation_left;
  logic [7:0]  call_limit;
  logic [1:0]  member_load_mode;
  logic        abort_now;

  // configuration check
  assign config_bad = cfg_reads_a == 3'd0 || (cfg_two_members && (cfg_reads_b == 3'd0 || cfg_good == 4'd0));

  // iterations of the next decoder call, up to the next estimation round or MAX_ITER
  assign max_iter = cfg_max_iter == 8'd0 ? 8'd1 : cfg_max_iter;
  assign iterations_after = member_iterations + {7'd0, dec_iteration};
  assign remaining = max_iter - member_iterations;
  assign estimation_left = cfg_em_after != 8'd0 && member_rounds < cfg_em_rounds;
  assign call_limit = estimation_left && cfg_em_after < remaining ? cfg_em_after : remaining;

  // a call runs to convergence, MAX_ITER or the next estimation round, after which the member is loaded again,
  // so every call starts without stored messages
  assign dec_fresh = 1'b1;
  assign dec_offset = cfg_offset;

  assign member_load_mode = member == MEMBER_B ? LOAD_WITH_EXTRINSIC
                          : cfg_two_members ? LOAD_WITH_OTHER
                          : LOAD_ALONE;

  assign abort_now = ctrl_abort || abort_pending;

  assign em_member = member;
  assign status_member = member;
  assign frame_tag = cfg_job_tag;
  assign dropped = ingest_dropped;

  // the estimator's new table replaces the member's own
  assign table_write = em_done && state == STATE_ESTIMATE_WAIT;
  assign table_write_member = member;
  assign table_write_data = em_table;

  // job state machine
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      status_busy <= 1'b0;
      status_phase <= PHASE_IDLE;
      status_start_ignored <= 1'b0;
      member <= MEMBER_A;
      member_iterations <= 8'd0;
      member_rounds <= 4'd0;
      total_rounds <= 8'd0;
      last_converged <= 1'b0;
      a_converged <= 1'b0;
      error_code <= ERROR_NONE;
      abort_pending <= 1'b0;
      frame_sent <= 1'b0;
      unload_finished <= 1'b0;
      drain_count <= 5'd0;
      job_start <= 1'b0;
      ingest_start <= 1'b0;
      ingest_abort <= 1'b0;
      load_start <= 1'b0;
      load_member <= MEMBER_A;
      load_mode <= LOAD_ALONE;
      unload_start <= 1'b0;
      unload_mode <= UNLOAD_OUTPUT;
      unload_member <= MEMBER_A;
      out_xor <= 1'b0;
      sweep_abort <= 1'b0;
      frame_start <= 1'b0;
      frame_member <= MEMBER_A;
      frame_converged <= 1'b0;
      dec_start <= 1'b0;
      dec_iter_limit <= 8'd1;
      dec_abort <= 1'b0;
      em_clear <= 1'b0;
      em_finish <= 1'b0;
    end
    else begin
      job_start <= 1'b0;
      ingest_start <= 1'b0;
      ingest_abort <= 1'b0;
      load_start <= 1'b0;
      unload_start <= 1'b0;
      sweep_abort <= 1'b0;
      frame_start <= 1'b0;
      dec_start <= 1'b0;
      dec_abort <= 1'b0;
      em_clear <= 1'b0;
      em_finish <= 1'b0;

      if (ctrl_start && status_busy)
        status_start_ignored <= 1'b1;

      // iteration counts of the member
      if (state == STATE_DECODE && dec_iteration)
        member_iterations <= iterations_after;

      case (state)

        // start and configuration check
        STATE_IDLE: begin
          if (ctrl_start) begin
            status_busy <= 1'b1;
            status_start_ignored <= 1'b0;
            job_start <= 1'b1;
            member <= MEMBER_A;
            member_iterations <= 8'd0;
            member_rounds <= 4'd0;
            total_rounds <= 8'd0;
            last_converged <= 1'b0;
            a_converged <= 1'b0;
            abort_pending <= 1'b0;
            if (config_bad) begin
              error_code <= ERROR_CONFIG;
              state <= STATE_FINISH;
            end
            else begin
              error_code <= ERROR_NONE;
              ingest_start <= 1'b1;
              status_phase <= PHASE_INGEST;
              state <= STATE_INGEST;
            end
          end
        end

        // frames of the job
        STATE_INGEST: begin
          if (ctrl_abort) begin
            error_code <= ERROR_ABORT;
            state <= STATE_DRAIN;
          end
          else if (ingest_error) begin
            error_code <= ingest_error_code;
            state <= STATE_FINISH;
          end
          else if (ingest_done) begin
            load_start <= 1'b1;
            load_member <= MEMBER_A;
            load_mode <= member_load_mode;
            status_phase <= PHASE_INITIALIZE;
            state <= STATE_LOAD;
          end
        end

        // posterior from the channel llrs, then a decoder call
        STATE_LOAD: begin
          if (ctrl_abort) begin
            error_code <= ERROR_ABORT;
            state <= STATE_DRAIN;
          end
          else if (load_done) begin
            dec_start <= 1'b1;
            dec_iter_limit <= call_limit;
            status_phase <= PHASE_DECODE;
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          if (ctrl_abort) begin
            error_code <= ERROR_ABORT;
            state <= STATE_DRAIN;
          end
          else if (dec_done) begin
            if (!dec_converged && iterations_after < max_iter) begin
              em_clear <= 1'b1;
              status_phase <= PHASE_ESTIMATE;
              state <= STATE_ESTIMATE_CLEAR;
            end
            else begin
              last_converged <= dec_converged;
              if (member == MEMBER_A)
                a_converged <= dec_converged;
              if (member == MEMBER_A && cfg_two_members && !dec_converged) begin
                unload_start <= 1'b1;
                unload_mode <= UNLOAD_EXTRINSIC;
                unload_member <= MEMBER_B;
                status_phase <= PHASE_EXTRINSIC;
                state <= STATE_EXTRINSIC;
              end
              else begin
                frame_start <= 1'b1;
                frame_member <= MEMBER_A;
                frame_converged <= dec_converged;
                unload_start <= 1'b1;
                unload_mode <= UNLOAD_OUTPUT;
                unload_member <= MEMBER_A;
                out_xor <= member != MEMBER_A;
                frame_sent <= 1'b0;
                unload_finished <= 1'b0;
                status_phase <= PHASE_OUTPUT;
                state <= STATE_OUTPUT;
              end
            end
          end
        end

        // estimation round: the member's bins against its posterior, then a new table and a fresh load
        STATE_ESTIMATE_CLEAR: begin
          if (ctrl_abort) begin
            error_code <= ERROR_ABORT;
            state <= STATE_DRAIN;
          end
          else begin
            unload_start <= 1'b1;
            unload_mode <= UNLOAD_ESTIMATE;
            unload_member <= member;
            state <= STATE_ESTIMATE_FEED;
          end
        end

        STATE_ESTIMATE_FEED: begin
          if (ctrl_abort) begin
            error_code <= ERROR_ABORT;
            state <= STATE_DRAIN;
          end
          else if (unload_done) begin
            em_finish <= 1'b1;
            state <= STATE_ESTIMATE_WAIT;
          end
        end

        STATE_ESTIMATE_WAIT: begin
          if (ctrl_abort) begin
            error_code <= ERROR_ABORT;
            state <= STATE_DRAIN;
          end
          else if (em_done) begin
            member_rounds <= member_rounds + 4'd1;
            total_rounds <= total_rounds + 8'd1;
            load_start <= 1'b1;
            load_member <= member;
            load_mode <= member_load_mode;
            status_phase <= PHASE_INITIALIZE;
            state <= STATE_LOAD;
          end
        end

        // extrinsic of member A, then member B
        STATE_EXTRINSIC: begin
          if (ctrl_abort) begin
            error_code <= ERROR_ABORT;
            state <= STATE_DRAIN;
          end
          else if (unload_done) begin
            member <= MEMBER_B;
            member_iterations <= 8'd0;
            member_rounds <= 4'd0;
            load_start <= 1'b1;
            load_member <= MEMBER_B;
            load_mode <= LOAD_WITH_EXTRINSIC;
            status_phase <= PHASE_INITIALIZE;
            state <= STATE_LOAD;
          end
        end

        // corrected frames in member order; an abort lets the frame being sent complete
        STATE_OUTPUT: begin
          if (ctrl_abort)
            abort_pending <= 1'b1;
          if (unload_done)
            unload_finished <= 1'b1;
          if (frame_done)
            frame_sent <= 1'b1;
          if ((frame_sent || frame_done) && (unload_finished || unload_done)) begin
            if (abort_now) begin
              error_code <= ERROR_ABORT;
              state <= STATE_FINISH;
            end
            else if (cfg_two_members && frame_member == MEMBER_A) begin
              frame_start <= 1'b1;
              frame_member <= MEMBER_B;
              unload_start <= 1'b1;
              unload_member <= MEMBER_B;
              out_xor <= member != MEMBER_B;
              frame_sent <= 1'b0;
              unload_finished <= 1'b0;
            end
            else begin
              state <= STATE_FINISH;
            end
          end
        end

        // units stop within a few cycles of their abort
        STATE_DRAIN: begin
          drain_count <= drain_count + 5'd1;
          if (drain_count == 5'd31)
            state <= STATE_FINISH;
        end

        // result and interrupt
        STATE_FINISH: begin
          status_busy <= 1'b0;
          status_phase <= PHASE_IDLE;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end

      endcase

      // units are told to stop on the way into the drain
      if (state != STATE_DRAIN && state != STATE_OUTPUT && state != STATE_IDLE && state != STATE_FINISH
          && ctrl_abort) begin
        ingest_abort <= 1'b1;
        sweep_abort <= 1'b1;
        dec_abort <= 1'b1;
        drain_count <= 5'd0;
      end
    end
  end

  // result, cleared by a start and written when the job ends
  always_ff @(posedge clk) begin
    if (reset) begin
      result_done <= 1'b0;
      result_converged <= 1'b0;
      result_a_converged <= 1'b0;
      result_error <= ERROR_NONE;
      result_rounds <= 8'd0;
      result_iterations <= 8'd0;
      irq_done_set <= 1'b0;
      irq_error_set <= 1'b0;
    end
    else begin
      irq_done_set <= 1'b0;
      irq_error_set <= 1'b0;
      if (state == STATE_IDLE && ctrl_start) begin
        result_done <= 1'b0;
        result_converged <= 1'b0;
        result_a_converged <= 1'b0;
        result_error <= ERROR_NONE;
        result_rounds <= 8'd0;
        result_iterations <= 8'd0;
      end
      else if (state == STATE_FINISH) begin
        result_done <= 1'b1;
        result_error <= error_code;
        irq_done_set <= 1'b1;
        irq_error_set <= error_code != ERROR_NONE;
        if (error_code == ERROR_NONE) begin
          result_converged <= last_converged;
          result_a_converged <= a_converged;
          result_rounds <= total_rounds;
          result_iterations <= member_iterations;
        end
      end
    end
  end

  // iterations and decoder cycles of the job
  always_ff @(posedge clk) begin
    if (reset) begin
      iterations <= 16'd0;
      decode_cycles <= 32'd0;
    end
    else if (state == STATE_IDLE && ctrl_start) begin
      iterations <= 16'd0;
      decode_cycles <= 32'd0;
    end
    else begin
      if (state == STATE_DECODE && dec_iteration)
        iterations <= iterations + 16'd1;
      if (dec_active)
        decode_cycles <= decode_cycles + 32'd1;
    end
  end

  // control rules
  // the reset's handshake enable is low from the pin until the first reset edge, when the registers still
  // hold their power-up state, so it only qualifies the rules
  one_unit_started: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
    $onehot0({ingest_start, load_start, dec_start, unload_start && !frame_start, em_clear}));
  call_limit_positive: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
    dec_start |-> dec_iter_limit != 8'd0 && dec_iter_limit <= max_iter);
  iterations_while_decoding: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
    dec_iteration |-> state == STATE_DECODE || state == STATE_DRAIN);
  estimation_only_when_left: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
    state == STATE_DECODE && dec_done && !dec_converged && iterations_after < max_iter |-> estimation_left);
  frames_only_in_output: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
    frame_done |-> state == STATE_OUTPUT);
  idle_units_when_not_busy: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
    !status_busy |-> !(ingest_start || load_start || unload_start || dec_start || frame_start || em_clear));

endmodule
