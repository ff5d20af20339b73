module sre_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         frame_member,
  input  logic         frame_converged,
  input  logic [4:0]   frame_tag,
  output logic         frame_done,
  input  logic         beat_valid,
  input  logic [127:0] beat_hd,
  input  logic [127:0] beat_stripe,
  input  logic         beat_xor,
  output logic         beat_taken,
  output logic [127:0] m_axis_cd_tdata,
  output logic         m_axis_cd_tvalid,
  output logic         m_axis_cd_tlast,
  output logic [7:0]   m_axis_cd_tuser,
  input  logic         m_axis_cd_tready
);

  // The head register drives the stream and three entries queue behind it, four beats in all,
  // which the front's credits cover.
  logic [127:0] beat_data;
  logic         send;
  logic         head_load;
  logic         head_from_queue;
  logic         push;
  logic         pop;
  logic [1:0]   queue_count;
  logic [1:0]   queue_read;
  logic [1:0]   queue_write;
  logic [2:0]   queue_clk;
  logic [127:0] queue_head;
  logic         head_clk;
  logic         head_valid;
  logic         head_first;
  logic         head_last;
  logic [7:0]   beats_loaded;
  logic         member;
  logic         converged;
  logic [4:0]   tag;

  assign beat_data = beat_hd ^ (beat_stripe & {128{beat_xor}});

  // head and queue moves
  assign send            = head_valid & m_axis_cd_tready;
  assign head_from_queue = queue_count != 2'd0;
  assign head_load       = (!head_valid | send) & (head_from_queue | beat_valid);
  assign pop             = head_load & head_from_queue;
  assign push            = beat_valid & !(head_load & !head_from_queue);

  // queue
  for (genvar entry = 0; entry < 3; entry++) begin : g_queue
    logic [127:0] data;

    // The entry at the write index takes every offered beat, and only a push makes it count. This keeps the
    // stream's ready, which arrives late from the east edge, out of the gate enables.
    sre_clock_gate u_gate (
      .clk        (clk),
      .enable     ((beat_valid & (queue_write == entry)) | reset),
      .test_enable(scan_en),
      .gated_clk  (queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      if (pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      if (push) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
    end
  end

  // head data
  always_comb begin
    case (queue_read)
      2'd0:    queue_head = g_queue[0].data;
      2'd1:    queue_head = g_queue[1].data;
      default: queue_head = g_queue[2].data;
    endcase
  end

  sre_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load | reset),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_queue) begin
      m_axis_cd_tdata <= queue_head;
    end else begin
      m_axis_cd_tdata <= beat_data;
    end
  end

  // head flags and frame fields
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid   <= 1'b0;
      head_first   <= 1'b0;
      head_last    <= 1'b0;
      beats_loaded <= 8'd0;
      member       <= 1'b0;
      converged    <= 1'b0;
      tag          <= 5'd0;
      frame_done   <= 1'b0;
      beat_taken   <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid   <= 1'b1;
        head_first   <= beats_loaded == 8'd0;
        head_last    <= beats_loaded == 8'd255;
        beats_loaded <= beats_loaded + 8'd1;
      end else if (send) begin
        head_valid <= 1'b0;
      end
      if (frame_start) begin
        beats_loaded <= 8'd0;
        member       <= frame_member;
        converged    <= frame_converged;
        tag          <= frame_tag;
      end
      frame_done <= send & head_last;
      beat_taken <= send;
    end
  end

  assign m_axis_cd_tvalid = head_valid;
  assign m_axis_cd_tlast  = head_last;
  assign m_axis_cd_tuser  = {tag, converged, member, head_first};

  // the credits keep the queue from overflowing
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push & !pop & (queue_count == 2'd3)));

  // a full queue never meets an offered beat, so the entry at the write index is always free
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(beat_valid & (queue_count == 2'd3)));

endmodule
