module sre_dec_ctrl (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        reset,

  // sequencer
  input  logic        dec_start,
  input  logic        dec_fresh,
  input  logic [7:0]  dec_iter_limit,
  input  logic [1:0]  dec_offset,
  input  logic        dec_abort,
  output logic        dec_done,
  output logic        dec_converged,
  output logic        dec_iteration,
  output logic        dec_active,
  output logic        busy,

  // front store
  input  logic        post_load_valid,
  input  logic [7:0]  post_load_addr,
  input  logic        post_read_valid,

  // posterior banks, index 0 even and 1 odd
  output logic [1:0]  post_ce,
  output logic [1:0]  post_we,
  output logic [15:0] post_addr,
  output logic [1:0]  post_write,
  output logic [1:0]  post_capture,

  // shifters
  output logic        forward_odd,
  output logic [5:0]  forward_amount,
  output logic [5:0]  reverse_amount,

  // lanes
  output logic        fresh,
  output logic [1:0]  offset,
  output logic [3:0]  staging_load,
  output logic        record_load,
  output logic [4:0]  old_position,
  output logic [2:0]  old_sign_select,
  output logic        check_valid,
  output logic        check_first,
  output logic        check_last,
  output logic [4:0]  check_position,
  output logic        flags_clear,
  output logic [4:0]  update_position,
  output logic [2:0]  new_sign_select,
  output logic        fifo_select,
  output logic        update_valid,
  input  logic [63:0] lane_parity_failed,
  input  logic [63:0] lane_changed,

  // check messages
  output logic        chk_ce,
  output logic        chk_we,
  output logic [7:0]  chk_addr,
  output logic        chk_word_load,
  output logic [1:0]  chk_word,

  // edge signs
  output logic [3:0]  sign_ce,
  output logic [3:0]  sign_we,
  output logic [31:0] sign_addr,
  output logic [3:0]  sign_capture,

  // variable-to-check fifo
  output logic [1:0]  fifo_ce,
  output logic [1:0]  fifo_we,
  output logic [11:0] fifo_addr,
  output logic [1:0]  fifo_capture
);

  // The timeline counts the cycles of an iteration. At timeline value T the code table looks up position T,
  // whose posterior read reaches the bank at T + 2 and whose write-back follows at T + 44. An iteration ends
  // after the last write-back at 2,091, so the next iteration reads first at 2,094, two idle cycles later.
  localparam int PERIOD = 2092;
  localparam int POSITIONS = 2048;
  localparam int DECIDE = 2089;

  // A start first runs the end of a timeline, from here, to fetch the records of row group 0.
  localparam int PREAMBLE_START = 2065;

  // Stages are numbered by the cycle in which they hold a position, counted from its posterior read.
  localparam int WRITE_STAGE = 41;
  localparam int REVERSE_STAGE = 39;
  localparam int LATE_STAGE = 34;
  localparam int LATE_LAST = 37;
  localparam int EARLY_LAST = 4;

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    ITERATE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [11:0] timeline;
  logic [11:0] timeline_next;
  logic [8:0]  code_entry;
  logic        period_end;
  logic [7:0]  remaining;
  logic        failure_seen;
  logic        last_iteration;
  logic        converged;
  logic        window;
  logic        ending;
  logic        finishing;
  logic        flush;

  logic        head_valid;
  logic [6:0]  code_column;
  logic [7:0]  code_shift;
  logic        lookup_valid;
  logic [10:0] lookup_position;
  logic [6:0]  lookup_column;
  logic [7:0]  lookup_shift;
  logic [7:0]  residue_sum;
  logic        read_bank;
  logic [7:0]  read_addr;
  logic [5:0]  read_amount;

  logic        link_valid [WRITE_STAGE+1];
  logic        link_bank [WRITE_STAGE+1];
  logic [7:0]  link_addr [WRITE_STAGE+1];
  logic [5:0]  link_amount [REVERSE_STAGE+1];

  logic        early_valid [EARLY_LAST+1];
  logic [10:0] early_position [EARLY_LAST+1];
  logic        late_valid [LATE_STAGE:LATE_LAST];
  logic [10:0] late_position [LATE_STAGE:LATE_LAST-1];
  logic [11:0] late_head;

  logic [1:0]  read_request;
  logic [1:0]  write_request;

  logic [3:0]  sign_old_read;
  logic [3:0]  sign_write;
  logic [3:0]  sign_new_read;
  logic [7:0]  sign_old_addr;
  logic [7:0]  sign_write_addr;
  logic [7:0]  sign_new_addr;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;

  logic [11:0] chk_write_phase;
  logic [11:0] chk_read_phase;
  logic        chk_write_event;
  logic        chk_read_event;
  logic [5:0]  chk_write_group;
  logic [5:0]  chk_write_group_held;
  logic [5:0]  chk_read_group;

  assign flush = reset || dec_abort;
  assign period_end = (timeline == 12'(PERIOD - 1));

  // call and iteration sequence
  always_comb begin
    state_next = state;
    timeline_next = timeline;
    case (state)
      IDLE: begin
        if (dec_start) begin
          state_next = PREAMBLE;
          timeline_next = 12'(PREAMBLE_START);
        end
      end
      PREAMBLE: begin
        if (period_end) begin
          state_next = ITERATE;
          timeline_next = '0;
        end
        else begin
          timeline_next = timeline + 12'd1;
        end
      end
      default: begin
        if (period_end) begin
          if (last_iteration)
            state_next = IDLE;
          timeline_next = '0;
        end
        else begin
          timeline_next = timeline + 12'd1;
        end
      end
    endcase
  end

  // the code table has a register of its own in front, loaded with the next position
  always_ff @(posedge clk) begin
    if (flush) begin
      state <= IDLE;
      timeline <= '0;
      code_entry <= '0;
    end
    else begin
      state <= state_next;
      timeline <= timeline_next;
      code_entry <= {timeline_next[10:7], timeline_next[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b0;
      remaining <= '0;
      offset <= '0;
    end
    else if (state == IDLE && dec_start) begin
      fresh <= dec_fresh;
      remaining <= dec_iter_limit;
      offset <= dec_offset;
    end
    else if (state == ITERATE && period_end) begin
      fresh <= 1'b0;
      remaining <= remaining - 8'd1;
    end
  end

  // convergence, decided once the last hard decision of the iteration is in the lane flags
  always_ff @(posedge clk) begin
    if (reset) begin
      failure_seen <= 1'b0;
      last_iteration <= 1'b0;
      converged <= 1'b0;
    end
    else begin
      failure_seen <= (lane_parity_failed != '0) || (lane_changed != '0);
      if (state == ITERATE && timeline == 12'(DECIDE)) begin
        converged <= !failure_seen;
        last_iteration <= !failure_seen || remaining <= 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      flags_clear <= 1'b0;
    else
      flags_clear <= state == ITERATE && timeline == 12'd1;
  end

  // sequencer outputs, two cycles behind the timeline so that an iteration spans its first read to two
  // cycles after its last write-back
  always_ff @(posedge clk) begin
    if (flush) begin
      window <= 1'b0;
      ending <= 1'b0;
      finishing <= 1'b0;
      dec_active <= 1'b0;
      dec_iteration <= 1'b0;
      dec_done <= 1'b0;
    end
    else begin
      window <= state == ITERATE;
      ending <= state == ITERATE && period_end;
      finishing <= state == ITERATE && period_end && last_iteration;
      dec_active <= window;
      dec_iteration <= ending;
      dec_done <= finishing;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      dec_converged <= 1'b0;
    else if (finishing)
      dec_converged <= converged;
  end

  assign busy = state != IDLE;

  // code table lookup
  assign head_valid = state == ITERATE && timeline < 12'(POSITIONS);

  sre_dec_code u_code (
    .entry  (code_entry),
    .column (code_column),
    .shift  (code_shift)
  );

  always_ff @(posedge clk) begin
    if (flush)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= head_valid;
  end

  always_ff @(posedge datapath_clk) begin
    lookup_position <= timeline[10:0];
    lookup_column <= code_column;
    lookup_shift <= code_shift;
  end

  // word address and rotation: t = k + s gives the residue class t mod 4 and the rotation (t >> 2) mod 64
  always_comb begin
    residue_sum = lookup_shift + {6'd0, lookup_position[6:5]};
    read_bank = lookup_column[0];
    read_addr = {lookup_column[6:1], residue_sum[1:0]};
    read_amount = residue_sum[7:2];
  end

  // the position's bank, address and rotation travel beside the data until its write-back
  always_ff @(posedge clk) begin
    if (flush) begin
      for (int stage = 0; stage <= WRITE_STAGE; stage++)
        link_valid[stage] <= 1'b0;
    end
    else begin
      link_valid[0] <= lookup_valid;
      for (int stage = 1; stage <= WRITE_STAGE; stage++)
        link_valid[stage] <= link_valid[stage-1];
    end
  end

  always_ff @(posedge datapath_clk) begin
    link_bank[0] <= read_bank;
    link_addr[0] <= read_addr;
    link_amount[0] <= read_amount;
    for (int stage = 1; stage <= WRITE_STAGE; stage++) begin
      link_bank[stage] <= link_bank[stage-1];
      link_addr[stage] <= link_addr[stage-1];
    end
    for (int stage = 1; stage <= REVERSE_STAGE; stage++)
      link_amount[stage] <= link_amount[stage-1];
  end

  assign forward_odd = link_bank[2];
  assign forward_amount = link_amount[2];
  assign reverse_amount = link_amount[REVERSE_STAGE];

  // phase 1 positions
  always_ff @(posedge clk) begin
    if (flush) begin
      for (int stage = 0; stage <= EARLY_LAST; stage++)
        early_valid[stage] <= 1'b0;
    end
    else begin
      early_valid[0] <= lookup_valid;
      for (int stage = 1; stage <= EARLY_LAST; stage++)
        early_valid[stage] <= early_valid[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage <= EARLY_LAST; stage++)
        early_position[stage] <= '0;
    end
    else begin
      early_position[0] <= lookup_position;
      for (int stage = 1; stage <= EARLY_LAST; stage++)
        early_position[stage] <= early_position[stage-1];
    end
  end

  // phase 2 positions, counted again from the timeline
  assign late_head = timeline - 12'(LATE_STAGE + 1);

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int stage = LATE_STAGE; stage <= LATE_LAST; stage++)
        late_valid[stage] <= 1'b0;
    end
    else begin
      late_valid[LATE_STAGE] <= state == ITERATE && timeline >= 12'(LATE_STAGE + 1) && late_head < 12'(POSITIONS);
      for (int stage = LATE_STAGE + 1; stage <= LATE_LAST; stage++)
        late_valid[stage] <= late_valid[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = LATE_STAGE; stage < LATE_LAST; stage++)
        late_position[stage] <= '0;
    end
    else begin
      late_position[LATE_STAGE] <= late_head[10:0];
      for (int stage = LATE_STAGE + 1; stage < LATE_LAST; stage++)
        late_position[stage] <= late_position[stage-1];
    end
  end

  // posterior banks
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_request[bank] = lookup_valid && read_bank == bank[0];
      write_request[bank] = link_valid[WRITE_STAGE] && link_bank[WRITE_STAGE] == bank[0];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      post_ce <= '0;
      post_we <= '0;
      post_addr <= '0;
      post_write <= '0;
      post_capture <= '0;
    end
    else begin
      for (int bank = 0; bank < 2; bank++) begin
        post_ce[bank] <= read_request[bank] || write_request[bank] || post_load_valid;
        post_we[bank] <= write_request[bank] || post_load_valid;
        if (read_request[bank])
          post_addr[8*bank +: 8] <= read_addr;
        else if (write_request[bank])
          post_addr[8*bank +: 8] <= link_addr[WRITE_STAGE];
        else
          post_addr[8*bank +: 8] <= post_load_addr;
        post_write[bank] <= link_valid[WRITE_STAGE-1] && link_bank[WRITE_STAGE-1] == bank[0];
        post_capture[bank] <= (post_ce[bank] && !post_we[bank]) || post_read_valid;
      end
    end
  end

  // lane controls, registered for the stage that uses them
  always_ff @(posedge clk) begin
    if (flush) begin
      record_load <= 1'b0;
      check_valid <= 1'b0;
      update_valid <= 1'b0;
    end
    else begin
      record_load <= early_valid[1] && early_position[1][4:0] == 5'd0;
      check_valid <= early_valid[4];
      update_valid <= late_valid[37];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      old_position <= '0;
      old_sign_select <= '0;
      check_position <= '0;
      check_first <= 1'b0;
      check_last <= 1'b0;
      update_position <= '0;
      new_sign_select <= '0;
      fifo_select <= 1'b0;
    end
    else begin
      old_position <= early_position[1][4:0];
      old_sign_select <= {early_position[2][6:5], early_position[2][0]};
      check_position <= early_position[4][4:0];
      check_first <= early_position[4][4:0] == 5'd0;
      check_last <= early_position[4][4:0] == 5'd31;
      update_position <= late_position[35][4:0];
      new_sign_select <= {late_position[36][6:5], late_position[36][0]};
      fifo_select <= late_position[36][0];
    end
  end

  // Edge signs of row group g are in macro g mod 4 at 16 (g >> 2) + (j >> 1). The old signs of a column pair
  // are read at its first column's stage 1, the pair is written at its second column's stage 5, and read
  // back at stage 35, so each macro has one access a cycle.
  assign sign_old_addr = {early_position[0][10:7], early_position[0][4:1]};
  assign sign_write_addr = {early_position[4][10:7], early_position[4][4:1]};
  assign sign_new_addr = {late_position[LATE_STAGE][10:7], late_position[LATE_STAGE][4:1]};

  always_comb begin
    sign_old_read = '0;
    sign_write = '0;
    sign_new_read = '0;
    if (early_valid[0] && !early_position[0][0] && !fresh)
      sign_old_read[early_position[0][6:5]] = 1'b1;
    if (early_valid[4] && early_position[4][0])
      sign_write[early_position[4][6:5]] = 1'b1;
    if (late_valid[LATE_STAGE] && !late_position[LATE_STAGE][0])
      sign_new_read[late_position[LATE_STAGE][6:5]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      sign_ce <= '0;
      sign_we <= '0;
      sign_addr <= '0;
      sign_capture <= '0;
    end
    else begin
      for (int macro = 0; macro < 4; macro++) begin
        sign_ce[macro] <= sign_old_read[macro] || sign_write[macro] || sign_new_read[macro];
        sign_we[macro] <= sign_write[macro];
        if (sign_write[macro])
          sign_addr[8*macro +: 8] <= sign_write_addr;
        else if (sign_old_read[macro])
          sign_addr[8*macro +: 8] <= sign_old_addr;
        else
          sign_addr[8*macro +: 8] <= sign_new_addr;
        sign_capture[macro] <= sign_ce[macro] && !sign_we[macro];
      end
    end
  end

  // FIFO entries alternate between the macros by position, written at stage 5 and read at stage 36, an odd
  // distance apart
  always_comb begin
    fifo_write = '0;
    fifo_read = '0;
    if (early_valid[4])
      fifo_write[early_position[4][0]] = 1'b1;
    if (late_valid[35])
      fifo_read[late_position[35][0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      fifo_ce <= '0;
      fifo_we <= '0;
      fifo_addr <= '0;
      fifo_capture <= '0;
    end
    else begin
      for (int macro = 0; macro < 2; macro++) begin
        fifo_ce[macro] <= fifo_write[macro] || fifo_read[macro];
        fifo_we[macro] <= fifo_write[macro];
        fifo_addr[6*macro +: 6] <= fifo_write[macro] ? early_position[4][6:1] : late_position[35][6:1];
        fifo_capture[macro] <= fifo_ce[macro] && !fifo_we[macro];
      end
    end
  end

  // Check records, at 4 g + w for the words w of row group g. In the slot of row group g the final record of
  // row group g - 1 is written from 8 cycles after the slot's first read, and the old record of row group
  // g + 1 is read from 16 cycles after it. Row group 0 is read in the slot after row group 63, which is
  // also where a start fetches it.
  assign chk_write_phase = timeline - 12'd8;
  assign chk_read_phase = timeline - 12'd17;
  assign chk_write_group = chk_write_phase[10:5] - 6'd1;
  assign chk_read_group = chk_read_phase[11] ? 6'd0 : chk_read_phase[10:5] + 6'd1;

  always_comb begin
    chk_write_event = state == ITERATE && timeline >= 12'd8 && chk_write_phase[4:3] == 2'b00
                      && !chk_write_phase[0] && chk_write_phase[11:5] >= 7'd1 && chk_write_phase[11:5] <= 7'd64;
    chk_read_event = state != IDLE && timeline >= 12'd17 && chk_read_phase[4:3] == 2'b00 && !chk_read_phase[0]
                     && (chk_read_phase[11:5] <= 7'd62 || chk_read_phase[11:5] == 7'd64);
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      chk_word_load <= 1'b0;
      chk_word <= '0;
      chk_ce <= 1'b0;
      chk_we <= 1'b0;
      chk_addr <= '0;
      staging_load <= '0;
    end
    else begin
      chk_word_load <= chk_write_event;
      chk_word <= chk_write_phase[2:1];
      chk_ce <= chk_word_load || chk_read_event;
      chk_we <= chk_word_load;
      if (chk_word_load)
        chk_addr <= {chk_write_group_held, chk_word};
      else
        chk_addr <= {chk_read_group, chk_read_phase[2:1]};
      staging_load <= (chk_ce && !chk_we) ? 4'(1 << chk_addr[1:0]) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      chk_write_group_held <= '0;
    else if (chk_write_event)
      chk_write_group_held <= chk_write_group;
  end

  // single-port rules
  always @(posedge clk) begin
    if (!reset) begin
      for (int bank = 0; bank < 2; bank++)
        assert (!(read_request[bank] && write_request[bank]));
      assert (!(busy && (post_load_valid || post_read_valid)));
      assert (!(post_load_valid && post_read_valid));
      for (int stage = 0; stage < WRITE_STAGE; stage++)
        assert (!(lookup_valid && link_valid[stage] && link_bank[stage] == read_bank && link_addr[stage] == read_addr));
      for (int macro = 0; macro < 4; macro++)
        assert (32'(sign_old_read[macro]) + 32'(sign_write[macro]) + 32'(sign_new_read[macro]) <= 1);
      for (int macro = 0; macro < 2; macro++)
        assert (!(fifo_write[macro] && fifo_read[macro]));
      assert (!(chk_word_load && chk_read_event));
    end
  end

endmodule
