module sre_front_sweep (
  input  logic       clk,
  input  logic       reset,
  input  logic       load_start,
  input  logic       load_member,
  input  logic [1:0] load_mode,
  output logic       load_done,
  input  logic       unload_start,
  input  logic [1:0] unload_mode,
  input  logic       unload_member,
  input  logic       out_xor,
  output logic       unload_done,
  input  logic       sweep_abort,
  input  logic       out_beat_taken,
  output logic       busy,
  output logic       table_b,
  output logic       augend_llr,
  output logic       augend_post,
  output logic       addend_llr,
  output logic       addend_ext,
  output logic       flip_enable,
  output logic       flip_invert,
  output logic       saturate,
  output logic       xor_stripe,
  output logic       bin_a_access,
  output logic       bin_b_access,
  output logic [7:0] bin_address,
  output logic       stripe_access,
  output logic [7:0] stripe_address,
  output logic       ext_access,
  output logic       ext_write,
  output logic [7:0] ext_address,
  output logic       map_enable,
  output logic       combine_enable,
  output logic       row_valid,
  output logic [1:0] row_index,
  output logic       row_from_words,
  output logic       column_valid,
  output logic [1:0] column_index,
  output logic       post_read_valid,
  output logic [7:0] post_read_addr,
  output logic       post_load_valid,
  output logic [7:0] post_load_addr,
  output logic       out_beat_valid,
  output logic       em_valid
);

  // A sweep fills the transposer with the four beats (load) or words (unload) of a pair and drains
  // it as four words or beats. Fills start at most every 8 cycles. A load's fill at cycle f writes
  // its row at f + 5 and an unload's at f + 3, and the drain at cycle d reads the column at d + 3.
  // The drains of a pair start once its last row lands by d + 2. An unload fill waits until the
  // pair before has issued its last drain, since output drains can wait for credits and estimator
  // drains come every other cycle. Load drains never wait, so the 8-cycle spacing alone keeps a
  // load fill behind the drains before it.
  logic       active;
  logic       aborted;
  logic       unload;
  logic [1:0] mode;
  logic       member;
  logic       prepass;
  logic       map_b;
  logic       output_mode;
  logic       extrinsic_mode;
  logic       estimate_mode;

  logic [8:0] fill_count;
  logic [2:0] fill_wait;
  logic       fill_start;
  logic       fill_issue;
  logic [7:0] fill_address;
  logic [5:1] fill_valid;
  logic [5:1][7:0] fill_stage_address;

  logic [7:0] row_address;
  logic       arm;
  logic [2:0] drains_left;
  logic [2:0] drains_next;
  logic [8:0] drain_count;
  logic       drain_issue;
  logic [7:0] drain_address;
  logic [5:1] drain_valid;
  logic [5:1][7:0] drain_stage_address;
  logic [2:0] credits;
  logic       credit_ok;
  logic       pace_ok;
  logic       finish;

  assign output_mode    = unload & (mode == 2'd0);
  assign extrinsic_mode = unload & (mode == 2'd1);
  assign estimate_mode  = unload & (mode == 2'd2);

  // sweep setting
  always_ff @(posedge clk) begin
    if (reset) begin
      unload     <= 1'b0;
      mode       <= 2'd0;
      member     <= 1'b0;
      xor_stripe <= 1'b0;
    end else if (load_start) begin
      unload <= 1'b0;
      mode   <= load_mode;
      member <= load_member;
    end else if (unload_start) begin
      unload     <= 1'b1;
      mode       <= unload_mode;
      member     <= unload_member;
      xor_stripe <= out_xor;
    end
  end

  // Load mode 1 first runs a pass of one beat a cycle that writes flip(S, L) of the other member
  // into the extrinsic macros, so that the main pass needs one table lookup per cell. The mapper
  // and combiner take their setting from registers, a cycle after it changes and long before the
  // first beat reaches them.
  assign map_b = unload ? (extrinsic_mode | member) : (member ^ prepass);

  always_ff @(posedge clk) begin
    if (reset) begin
      table_b     <= 1'b0;
      augend_llr  <= 1'b0;
      augend_post <= 1'b0;
      addend_llr  <= 1'b0;
      addend_ext  <= 1'b0;
      flip_enable <= 1'b0;
      flip_invert <= 1'b0;
      saturate    <= 1'b0;
    end else begin
      table_b     <= map_b;
      augend_llr  <= !unload & !prepass;
      augend_post <= unload;
      addend_llr  <= unload | prepass;
      addend_ext  <= !unload & !prepass & (mode != 2'd0);
      flip_enable <= unload | prepass | (mode == 2'd2);
      flip_invert <= unload;
      saturate    <= unload;
    end
  end

  // fill side
  assign drains_next  = (arm ? 3'd4 : drains_left) - 3'(drain_issue);
  assign fill_start   = active & !prepass & (fill_count[1:0] == 2'd0) & !fill_count[8] & (fill_wait == 3'd0)
                      & (!unload | (drains_next == 3'd0));
  assign fill_issue   = fill_start | (active & !fill_count[8] & (prepass | (fill_count[1:0] != 2'd0)));
  assign fill_address = fill_count[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_count <= 9'd0;
      fill_wait  <= 3'd0;
      fill_valid <= '0;
      prepass    <= 1'b0;
    end else begin
      if (load_start | unload_start) begin
        fill_count <= 9'd0;
        fill_wait  <= 3'd0;
        prepass    <= load_start & (load_mode == 2'd1);
      end else if (prepass & fill_count[8] & (fill_valid == '0)) begin
        fill_count <= 9'd0;
        prepass    <= 1'b0;
      end else begin
        if (fill_issue) begin
          fill_count <= fill_count + 9'd1;
        end
        if (fill_start) begin
          fill_wait <= 3'd7;
        end else if (fill_wait != 3'd0) begin
          fill_wait <= fill_wait - 3'd1;
        end
      end
      fill_valid <= {fill_valid[4:1], fill_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_stage_address <= '0;
    end else begin
      fill_stage_address <= {fill_stage_address[4:1], fill_address};
    end
  end

  // drain side
  assign arm           = unload ? fill_valid[1] & (fill_stage_address[1][1:0] == 2'd3)
                                : fill_valid[3] & (fill_stage_address[3][1:0] == 2'd3) & !prepass;
  assign credit_ok     = !output_mode | (credits != 3'd0);
  // The estimator takes a beat in two halves while the capture and column registers hold it, so
  // its drains come every other cycle.
  assign pace_ok       = !estimate_mode | !drain_valid[1];
  assign drain_issue   = active & ((drains_left != 3'd0) | arm) & credit_ok & pace_ok;
  assign drain_address = drain_count[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      drains_left <= 3'd0;
      drain_count <= 9'd0;
      drain_valid <= '0;
      credits     <= 3'd4;
    end else begin
      if (load_start | unload_start) begin
        drains_left <= 3'd0;
        drain_count <= 9'd0;
      end else if (active) begin
        drains_left <= drains_next;
        if (drain_issue) begin
          drain_count <= drain_count + 9'd1;
        end
      end
      drain_valid <= {drain_valid[4:1], drain_issue};
      credits     <= credits - 3'(drain_issue & output_mode) + 3'(out_beat_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_stage_address <= '0;
    end else begin
      drain_stage_address <= {drain_stage_address[4:1], drain_address};
    end
  end

  // sweep state
  assign finish = drain_valid[5] & (drain_stage_address[5] == 8'd255) & !aborted;

  always_ff @(posedge clk) begin
    if (reset) begin
      active      <= 1'b0;
      aborted     <= 1'b0;
      load_done   <= 1'b0;
      unload_done <= 1'b0;
    end else begin
      load_done   <= finish & !unload;
      unload_done <= finish & unload;
      if (load_start | unload_start) begin
        active  <= 1'b1;
        aborted <= 1'b0;
      end else if (sweep_abort) begin
        active  <= 1'b0;
        aborted <= 1'b1;
      end else if (drain_issue & (drain_address == 8'd255)) begin
        active <= 1'b0;
      end
    end
  end

  assign busy = active | (|fill_valid) | (|drain_valid) | load_done | unload_done;

  // Macro requests. Bins are read at the fill or drain cycle, the stripe and extrinsics one cycle
  // later, and the estimator's bins one cycle later too, so that they meet its posterior beat.
  assign bin_a_access   = (fill_issue & !unload & !map_b) | (drain_valid[1] & estimate_mode & !member);
  assign bin_b_access   = (fill_issue & !unload & map_b) | (drain_issue & extrinsic_mode)
                        | (drain_valid[1] & estimate_mode & member);
  assign bin_address    = !unload ? fill_address : estimate_mode ? drain_stage_address[1] : drain_address;
  assign stripe_access  = (fill_valid[1] & !unload & (prepass | (mode == 2'd2)))
                        | (drain_valid[1] & (output_mode | extrinsic_mode));
  assign stripe_address = unload ? drain_stage_address[1] : fill_stage_address[1];
  assign ext_access     = (fill_valid[1] & !unload & !prepass & (mode != 2'd0))
                        | (fill_valid[4] & prepass) | (drain_valid[4] & extrinsic_mode);
  assign ext_write      = (fill_valid[4] & prepass) | (drain_valid[4] & extrinsic_mode);
  assign ext_address    = unload ? drain_stage_address[4] : prepass ? fill_stage_address[4] : fill_stage_address[1];

  // datapath enables
  assign map_enable     = (fill_valid[3] & !unload) | (drain_valid[3] & extrinsic_mode);
  assign combine_enable = (fill_valid[4] & !unload) | (drain_valid[4] & extrinsic_mode);

  // transposer
  assign row_valid      = unload ? fill_valid[3] : fill_valid[5] & !prepass;
  assign row_address    = unload ? fill_stage_address[3] : fill_stage_address[5];
  assign row_index      = row_address[1:0];
  assign row_from_words = unload;
  assign column_valid   = drain_valid[3];
  assign column_index   = drain_stage_address[3][1:0];

  // posterior and unit outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      post_read_valid <= 1'b0;
      post_read_addr  <= 8'd0;
      post_load_valid <= 1'b0;
      post_load_addr  <= 8'd0;
      out_beat_valid  <= 1'b0;
      em_valid        <= 1'b0;
    end else begin
      post_read_valid <= fill_issue & unload;
      post_read_addr  <= fill_address;
      post_load_valid <= drain_valid[3] & !unload;
      post_load_addr  <= drain_stage_address[3];
      out_beat_valid  <= drain_valid[3] & output_mode;
      em_valid        <= drain_valid[3] & estimate_mode;
    end
  end

  // checks: a row lands only when no drain of an older pair still has to read its column. An abort
  // stops the drains but not the rows already in flight, and the transposer's contents are then
  // discarded, so the order checks hold for sweeps that were not aborted.
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    aborted | !row_valid | (((drains_left == 3'd0) | (drain_address[7:2] == row_address[7:2]))
                & (!drain_issue | (drain_address[7:2] == row_address[7:2]))
                & (!drain_valid[1] | (drain_stage_address[1][7:2] == row_address[7:2]))
                & (!drain_valid[2] | (drain_stage_address[2][7:2] == row_address[7:2]))));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) aborted | !arm | (drains_left == 3'd0));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) credits <= 3'd4);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) em_valid |=> !em_valid);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !((load_start | unload_start) & busy));

endmodule
