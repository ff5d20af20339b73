module sre_ingest (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [127:0] s_axis_rd_tdata,
  input  logic         s_axis_rd_tvalid,
  input  logic         s_axis_rd_tlast,
  input  logic [7:0]   s_axis_rd_tuser,
  output logic         s_axis_rd_tready,
  input  logic         cfg_two_members,
  input  logic [2:0]   cfg_reads_a,
  input  logic [2:0]   cfg_reads_b,
  input  logic [3:0]   cfg_good,
  input  logic         ingest_start,
  input  logic         ingest_abort,
  output logic         ingest_done,
  output logic         ingest_error,
  output logic [2:0]   ingest_error_code,
  output logic         ingest_dropped,
  output logic         busy,
  output logic         bin_a_access,
  output logic         bin_b_access,
  output logic         stripe_access,
  output logic         write,
  output logic [7:0]   address,
  input  logic [383:0] bins_read,
  input  logic [127:0] stripe_read,
  output logic [383:0] write_data
);

  localparam logic [1:0] KIND_A    = 2'd0;
  localparam logic [1:0] KIND_B    = 2'd1;
  localparam logic [1:0] KIND_GOOD = 2'd2;

  // A beat is taken in cycle 0 and checked in cycle 1, which also requests the read. The macro
  // reads in cycle 2, its word is captured in cycle 3, and cycle 4 forms the new word and requests
  // the write that the macro performs in cycle 5. Ready is high only every other cycle, so that
  // reads fall on one parity of cycles and writes on the other even when the stream pauses.
  logic         ready;
  logic         transfer;
  logic         input_clk;
  logic [127:0] input_data;
  logic         input_valid;
  logic         input_mark;
  logic [1:0]   input_kind;
  logic         input_last;

  logic         running;
  logic         finishing;
  logic         frame_open;
  logic [1:0]   frame_kind;
  logic         frame_first;
  logic [7:0]   beat;
  logic [2:0]   count_a;
  logic [2:0]   count_b;
  logic [3:0]   count_good;

  logic         complete_a;
  logic         complete_b;
  logic         complete_good;
  logic         kind_complete;
  logic         discard;
  logic         kind_error;
  logic         frame_error;
  logic         check;
  logic         failure;
  logic         take;
  logic         take_first;
  logic [1:0]   beat_kind;
  logic         frame_end;
  logic         job_end;
  logic         running_next;

  logic         stage2_valid;
  logic         stage3_valid;
  logic         stage4_valid;
  logic [1:0]   stage2_kind;
  logic [1:0]   stage3_kind;
  logic [1:0]   stage4_kind;
  logic         stage2_first;
  logic         stage3_first;
  logic         stage4_first;
  logic [7:0]   stage2_address;
  logic [7:0]   stage3_address;
  logic [7:0]   stage4_address;
  logic         hold_clk;
  logic [127:0] hold_data;
  logic         write_clk;
  logic [383:0] write_next;

  // stream input
  assign transfer         = ready & s_axis_rd_tvalid;
  assign s_axis_rd_tready = ready;

  sre_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (ready | reset),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= s_axis_rd_tdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_mark  <= 1'b0;
      input_kind  <= 2'd0;
      input_last  <= 1'b0;
    end else begin
      input_valid <= transfer;
      input_mark  <= s_axis_rd_tuser[0];
      input_kind  <= s_axis_rd_tuser[2:1];
      input_last  <= s_axis_rd_tlast;
    end
  end

  // frame checks
  assign complete_a    = count_a == cfg_reads_a;
  assign complete_b    = !cfg_two_members | (count_b == cfg_reads_b);
  assign complete_good = count_good == cfg_good;

  always_comb begin
    case (input_kind)
      KIND_A:    kind_complete = complete_a;
      KIND_B:    kind_complete = complete_b;
      KIND_GOOD: kind_complete = complete_good;
      default:   kind_complete = 1'b1;
    endcase
  end

  always_comb begin
    discard     = 1'b0;
    kind_error  = 1'b0;
    frame_error = 1'b0;
    if (!frame_open) begin
      discard     = !input_mark;
      kind_error  = input_mark & kind_complete;
      frame_error = input_mark & input_last;
    end else begin
      kind_error  = input_mark | (input_kind != frame_kind);
      frame_error = (beat == 8'd255) ? !input_last : input_last;
    end
  end

  // A beat taken while no frame is open and without the first-beat mark is counted as dropped even
  // when an abort arrives before or in its check cycle. An abort leaves frame_open as it is, so a
  // beat taken inside the frame that the abort ends is not counted; the next start clears it.
  assign check      = input_valid & running & !ingest_abort;
  assign failure    = check & !discard & (kind_error | frame_error);
  assign take       = check & !discard & !kind_error & !frame_error;
  assign beat_kind  = frame_open ? frame_kind : input_kind;
  assign take_first = frame_open ? frame_first : (input_kind == KIND_A) ? count_a == 3'd0 :
                                                 (input_kind == KIND_B) ? count_b == 3'd0 : count_good == 4'd0;
  assign frame_end  = take & frame_open & (beat == 8'd255);
  assign job_end    = frame_end
                    & (frame_kind == KIND_A    ? count_a + 3'd1 == cfg_reads_a    : complete_a)
                    & (frame_kind == KIND_B    ? count_b + 3'd1 == cfg_reads_b    : complete_b)
                    & (frame_kind == KIND_GOOD ? count_good + 4'd1 == cfg_good   : complete_good);

  assign running_next = running & !ingest_abort & !failure & !job_end;

  // job and frame state
  always_ff @(posedge clk) begin
    if (reset) begin
      ready             <= 1'b0;
      running           <= 1'b0;
      finishing         <= 1'b0;
      frame_open        <= 1'b0;
      frame_kind        <= 2'd0;
      frame_first       <= 1'b0;
      beat              <= 8'd0;
      count_a           <= 3'd0;
      count_b           <= 3'd0;
      count_good        <= 4'd0;
      ingest_done       <= 1'b0;
      ingest_error      <= 1'b0;
      ingest_error_code <= 3'd0;
      ingest_dropped    <= 1'b0;
    end else begin
      ingest_done    <= finishing & !stage2_valid & !stage3_valid & !stage4_valid;
      ingest_error   <= failure;
      ingest_dropped <= input_valid & discard;
      if (failure) begin
        ingest_error_code <= kind_error ? 3'd2 : 3'd1;
      end
      if (finishing & !stage2_valid & !stage3_valid & !stage4_valid) begin
        finishing <= 1'b0;
      end

      if (ingest_start) begin
        ready      <= 1'b1;
        running    <= 1'b1;
        finishing  <= 1'b0;
        frame_open <= 1'b0;
        beat       <= 8'd0;
        count_a    <= 3'd0;
        count_b    <= 3'd0;
        count_good <= 4'd0;
      end else begin
        ready   <= running_next & !ready;
        running <= running_next;
        if (ingest_abort) begin
          finishing <= 1'b0;
        end
        if (job_end) begin
          finishing <= 1'b1;
        end
        if (take) begin
          beat <= beat + 8'd1;
          if (!frame_open) begin
            frame_open  <= 1'b1;
            frame_kind  <= input_kind;
            frame_first <= take_first;
          end
          if (frame_end) begin
            frame_open <= 1'b0;
            case (frame_kind)
              KIND_A:  count_a <= count_a + 3'd1;
              KIND_B:  count_b <= count_b + 3'd1;
              default: count_good <= count_good + 4'd1;
            endcase
          end
        end
      end
    end
  end

  // read-modify-write pipeline
  always_ff @(posedge clk) begin
    if (reset | ingest_abort) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage2_valid <= take;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_kind    <= 2'd0;
      stage3_kind    <= 2'd0;
      stage4_kind    <= 2'd0;
      stage2_first   <= 1'b0;
      stage3_first   <= 1'b0;
      stage4_first   <= 1'b0;
      stage2_address <= 8'd0;
      stage3_address <= 8'd0;
      stage4_address <= 8'd0;
    end else begin
      stage2_kind    <= beat_kind;
      stage3_kind    <= stage2_kind;
      stage4_kind    <= stage3_kind;
      stage2_first   <= take_first;
      stage3_first   <= stage2_first;
      stage4_first   <= stage3_first;
      stage2_address <= beat;
      stage3_address <= stage2_address;
      stage4_address <= stage3_address;
    end
  end

  assign busy = running | finishing | stage2_valid | stage3_valid | stage4_valid;

  // macro requests, reads from the check cycle and writes from cycle 4
  assign bin_a_access  = (take & !take_first & (beat_kind == KIND_A)) | (stage4_valid & (stage4_kind == KIND_A));
  assign bin_b_access  = (take & !take_first & (beat_kind == KIND_B)) | (stage4_valid & (stage4_kind == KIND_B));
  assign stripe_access = (take & !take_first & (beat_kind == KIND_GOOD)) | (stage4_valid & (stage4_kind == KIND_GOOD));
  assign write         = stage4_valid;
  assign address       = stage4_valid ? stage4_address : beat;

  // beat data for cycles 3 and 4
  sre_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (stage2_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= input_data;
  end

  // new bins or stripe word
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      logic bit_value;
      logic [2:0] bin;

      bit_value = hold_data[i];
      bin       = {bins_read[256 + i], bins_read[128 + i], bins_read[i]};
      if (stage4_first) begin
        write_next[i]       = bit_value;
        write_next[128 + i] = 1'b0;
        write_next[256 + i] = 1'b0;
      end else if (stage4_kind == KIND_GOOD) begin
        write_next[i]       = stripe_read[i] ^ bit_value;
        write_next[128 + i] = 1'b0;
        write_next[256 + i] = 1'b0;
      end else begin
        write_next[i]       = bin[0] ^ bit_value;
        write_next[128 + i] = bin[1] ^ (bin[0] & bit_value);
        write_next[256 + i] = bin[2] ^ (bin[1] & bin[0] & bit_value);
      end
    end
  end

  sre_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (stage4_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= write_next;
  end

  // reads and writes take turns on the macros
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(stage4_valid & take));

endmodule
