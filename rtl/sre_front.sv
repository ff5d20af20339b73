module sre_front (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [127:0]         s_axis_rd_tdata,
  input  logic                 s_axis_rd_tvalid,
  input  logic                 s_axis_rd_tlast,
  input  logic [7:0]           s_axis_rd_tuser,
  output logic                 s_axis_rd_tready,
  output logic [127:0]         m_axis_cd_tdata,
  output logic                 m_axis_cd_tvalid,
  output logic                 m_axis_cd_tlast,
  output logic [7:0]           m_axis_cd_tuser,
  input  logic                 m_axis_cd_tready,
  input  logic                 cfg_two_members,
  input  logic [2:0]           cfg_reads_a,
  input  logic [2:0]           cfg_reads_b,
  input  logic [3:0]           cfg_good,
  input  logic [39:0]          table_a,
  input  logic [39:0]          table_b,
  input  logic                 ingest_start,
  input  logic                 ingest_abort,
  output logic                 ingest_done,
  output logic                 ingest_error,
  output logic [2:0]           ingest_error_code,
  output logic                 ingest_dropped,
  input  logic                 load_start,
  input  logic                 load_member,
  input  logic [1:0]           load_mode,
  output logic                 load_done,
  input  logic                 unload_start,
  input  logic [1:0]           unload_mode,
  input  logic                 unload_member,
  input  logic                 out_xor,
  output logic                 unload_done,
  input  logic                 sweep_abort,
  input  logic                 frame_start,
  input  logic                 frame_member,
  input  logic                 frame_converged,
  input  logic [4:0]           frame_tag,
  output logic                 frame_done,
  output logic                 post_load_valid,
  output logic [7:0]           post_load_addr,
  output logic [383:0]         post_load_even,
  output logic [383:0]         post_load_odd,
  output logic                 post_read_valid,
  output logic [7:0]           post_read_addr,
  input  logic [383:0]         post_read_even,
  input  logic [383:0]         post_read_odd,
  output logic                 em_valid,
  output logic [383:0]         em_bins,
  output logic [767:0]         em_post
);

  logic         ingest_busy;
  logic         ingest_bin_a;
  logic         ingest_bin_b;
  logic         ingest_stripe;
  logic         ingest_write;
  logic [7:0]   ingest_address;
  logic [383:0] ingest_data;

  logic         sweep_busy;
  logic         map_table_b;
  logic         augend_llr;
  logic         augend_post;
  logic         addend_llr;
  logic         addend_ext;
  logic         flip_enable;
  logic         flip_invert;
  logic         saturate;
  logic         xor_stripe;
  logic         sweep_bin_a;
  logic         sweep_bin_b;
  logic [7:0]   sweep_bin_address;
  logic         sweep_stripe;
  logic [7:0]   sweep_stripe_address;
  logic         sweep_ext;
  logic         sweep_ext_write;
  logic [7:0]   sweep_ext_address;
  logic         map_enable;
  logic         combine_enable;
  logic         row_valid;
  logic [1:0]   row_index;
  logic         row_from_words;
  logic         column_valid;
  logic [1:0]   column_index;
  logic         out_beat_valid;
  logic         out_beat_taken;

  logic         bin_a_ce;
  logic         bin_a_we;
  logic [7:0]   bin_a_addr;
  logic         bin_b_ce;
  logic         bin_b_we;
  logic [7:0]   bin_b_addr;
  logic         stripe_ce;
  logic         stripe_we;
  logic [7:0]   stripe_addr;
  logic         ext_ce;
  logic         ext_we;
  logic [7:0]   ext_addr;
  logic         bin_a_read;
  logic         bin_b_read;
  logic         bin_word_b;
  logic         stripe_read;
  logic         ext_read;

  logic [383:0] bin_a_rdata;
  logic [383:0] bin_b_rdata;
  logic [127:0] stripe_rdata;
  logic [639:0] ext_rdata;
  logic [383:0] bin_a_word;
  logic [383:0] bin_b_word;
  logic [383:0] bin_word;
  logic [127:0] stripe_word;
  logic [639:0] ext_word;
  logic [3:0]   capture_clk;

  logic [383:0] bin_cells;
  logic [639:0] llr;
  logic [639:0] ext_cells;
  logic [767:0] combined;
  logic [639:0] ext_wdata;
  logic [767:0] beat_cells;
  logic [127:0] beat_hd;

  sre_ingest u_ingest (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .s_axis_rd_tdata  (s_axis_rd_tdata),
    .s_axis_rd_tvalid (s_axis_rd_tvalid),
    .s_axis_rd_tlast  (s_axis_rd_tlast),
    .s_axis_rd_tuser  (s_axis_rd_tuser),
    .s_axis_rd_tready (s_axis_rd_tready),
    .cfg_two_members  (cfg_two_members),
    .cfg_reads_a      (cfg_reads_a),
    .cfg_reads_b      (cfg_reads_b),
    .cfg_good         (cfg_good),
    .ingest_start     (ingest_start),
    .ingest_abort     (ingest_abort),
    .ingest_done      (ingest_done),
    .ingest_error     (ingest_error),
    .ingest_error_code(ingest_error_code),
    .ingest_dropped   (ingest_dropped),
    .busy             (ingest_busy),
    .bin_a_access     (ingest_bin_a),
    .bin_b_access     (ingest_bin_b),
    .stripe_access    (ingest_stripe),
    .write            (ingest_write),
    .address          (ingest_address),
    .bins_read        (bin_word),
    .stripe_read      (stripe_word),
    .write_data       (ingest_data)
  );

  sre_front_sweep u_sweep (
    .clk             (clk),
    .reset           (reset),
    .load_start      (load_start),
    .load_member     (load_member),
    .load_mode       (load_mode),
    .load_done       (load_done),
    .unload_start    (unload_start),
    .unload_mode     (unload_mode),
    .unload_member   (unload_member),
    .out_xor         (out_xor),
    .unload_done     (unload_done),
    .sweep_abort     (sweep_abort),
    .out_beat_taken  (out_beat_taken),
    .busy            (sweep_busy),
    .table_b         (map_table_b),
    .augend_llr      (augend_llr),
    .augend_post     (augend_post),
    .addend_llr      (addend_llr),
    .addend_ext      (addend_ext),
    .flip_enable     (flip_enable),
    .flip_invert     (flip_invert),
    .saturate        (saturate),
    .xor_stripe      (xor_stripe),
    .bin_a_access    (sweep_bin_a),
    .bin_b_access    (sweep_bin_b),
    .bin_address     (sweep_bin_address),
    .stripe_access   (sweep_stripe),
    .stripe_address  (sweep_stripe_address),
    .ext_access      (sweep_ext),
    .ext_write       (sweep_ext_write),
    .ext_address     (sweep_ext_address),
    .map_enable      (map_enable),
    .combine_enable  (combine_enable),
    .row_valid       (row_valid),
    .row_index       (row_index),
    .row_from_words  (row_from_words),
    .column_valid    (column_valid),
    .column_index    (column_index),
    .post_read_valid (post_read_valid),
    .post_read_addr  (post_read_addr),
    .post_load_valid (post_load_valid),
    .post_load_addr  (post_load_addr),
    .out_beat_valid  (out_beat_valid),
    .em_valid        (em_valid)
  );

  // macro port registers, shared by ingest and the sweeps
  always_ff @(posedge clk) begin
    if (reset) begin
      bin_a_ce    <= 1'b0;
      bin_a_we    <= 1'b0;
      bin_a_addr  <= 8'd0;
      bin_b_ce    <= 1'b0;
      bin_b_we    <= 1'b0;
      bin_b_addr  <= 8'd0;
      stripe_ce   <= 1'b0;
      stripe_we   <= 1'b0;
      stripe_addr <= 8'd0;
      ext_ce      <= 1'b0;
      ext_we      <= 1'b0;
      ext_addr    <= 8'd0;
      bin_a_read  <= 1'b0;
      bin_b_read  <= 1'b0;
      bin_word_b  <= 1'b0;
      stripe_read <= 1'b0;
      ext_read    <= 1'b0;
    end else begin
      bin_a_ce    <= ingest_bin_a | sweep_bin_a;
      bin_a_we    <= ingest_bin_a & ingest_write;
      bin_a_addr  <= ingest_bin_a ? ingest_address : sweep_bin_address;
      bin_b_ce    <= ingest_bin_b | sweep_bin_b;
      bin_b_we    <= ingest_bin_b & ingest_write;
      bin_b_addr  <= ingest_bin_b ? ingest_address : sweep_bin_address;
      stripe_ce   <= ingest_stripe | sweep_stripe;
      stripe_we   <= ingest_stripe & ingest_write;
      stripe_addr <= ingest_stripe ? ingest_address : sweep_stripe_address;
      ext_ce      <= sweep_ext;
      ext_we      <= sweep_ext_write;
      ext_addr    <= sweep_ext_address;
      bin_a_read  <= bin_a_ce & !bin_a_we;
      bin_b_read  <= bin_b_ce & !bin_b_we;
      if (bin_a_read | bin_b_read) begin
        bin_word_b <= bin_b_read;
      end
      stripe_read <= stripe_ce & !stripe_we;
      ext_read    <= ext_ce & !ext_we;
    end
  end

  // macros
  sre_sram_256x128 u_bin_a0 (
    .clk  (clk),
    .ce   (bin_a_ce),
    .we   (bin_a_we),
    .addr (bin_a_addr),
    .wdata(ingest_data[127:0]),
    .rdata(bin_a_rdata[127:0])
  );

  sre_sram_256x128 u_bin_a1 (
    .clk  (clk),
    .ce   (bin_a_ce),
    .we   (bin_a_we),
    .addr (bin_a_addr),
    .wdata(ingest_data[255:128]),
    .rdata(bin_a_rdata[255:128])
  );

  sre_sram_256x128 u_bin_a2 (
    .clk  (clk),
    .ce   (bin_a_ce),
    .we   (bin_a_we),
    .addr (bin_a_addr),
    .wdata(ingest_data[383:256]),
    .rdata(bin_a_rdata[383:256])
  );

  sre_sram_256x128 u_bin_b0 (
    .clk  (clk),
    .ce   (bin_b_ce),
    .we   (bin_b_we),
    .addr (bin_b_addr),
    .wdata(ingest_data[127:0]),
    .rdata(bin_b_rdata[127:0])
  );

  sre_sram_256x128 u_bin_b1 (
    .clk  (clk),
    .ce   (bin_b_ce),
    .we   (bin_b_we),
    .addr (bin_b_addr),
    .wdata(ingest_data[255:128]),
    .rdata(bin_b_rdata[255:128])
  );

  sre_sram_256x128 u_bin_b2 (
    .clk  (clk),
    .ce   (bin_b_ce),
    .we   (bin_b_we),
    .addr (bin_b_addr),
    .wdata(ingest_data[383:256]),
    .rdata(bin_b_rdata[383:256])
  );

  sre_sram_256x128 u_stripe_mem (
    .clk  (clk),
    .ce   (stripe_ce),
    .we   (stripe_we),
    .addr (stripe_addr),
    .wdata(ingest_data[127:0]),
    .rdata(stripe_rdata)
  );

  sre_sram_256x128 u_ext0 (
    .clk  (clk),
    .ce   (ext_ce),
    .we   (ext_we),
    .addr (ext_addr),
    .wdata(ext_wdata[127:0]),
    .rdata(ext_rdata[127:0])
  );

  sre_sram_256x128 u_ext1 (
    .clk  (clk),
    .ce   (ext_ce),
    .we   (ext_we),
    .addr (ext_addr),
    .wdata(ext_wdata[255:128]),
    .rdata(ext_rdata[255:128])
  );

  sre_sram_256x128 u_ext2 (
    .clk  (clk),
    .ce   (ext_ce),
    .we   (ext_we),
    .addr (ext_addr),
    .wdata(ext_wdata[383:256]),
    .rdata(ext_rdata[383:256])
  );

  sre_sram_256x128 u_ext3 (
    .clk  (clk),
    .ce   (ext_ce),
    .we   (ext_we),
    .addr (ext_addr),
    .wdata(ext_wdata[511:384]),
    .rdata(ext_rdata[511:384])
  );

  sre_sram_256x128 u_ext4 (
    .clk  (clk),
    .ce   (ext_ce),
    .we   (ext_we),
    .addr (ext_addr),
    .wdata(ext_wdata[639:512]),
    .rdata(ext_rdata[639:512])
  );

  // capture registers, loaded only in the cycle after a read
  sre_clock_gate u_bin_a_capture_gate (
    .clk        (clk),
    .enable     (bin_a_read | reset),
    .test_enable(scan_en),
    .gated_clk  (capture_clk[0])
  );

  always_ff @(posedge capture_clk[0]) begin
    bin_a_word <= bin_a_rdata;
  end

  sre_clock_gate u_bin_b_capture_gate (
    .clk        (clk),
    .enable     (bin_b_read | reset),
    .test_enable(scan_en),
    .gated_clk  (capture_clk[1])
  );

  always_ff @(posedge capture_clk[1]) begin
    bin_b_word <= bin_b_rdata;
  end

  sre_clock_gate u_stripe_capture_gate (
    .clk        (clk),
    .enable     (stripe_read | reset),
    .test_enable(scan_en),
    .gated_clk  (capture_clk[2])
  );

  always_ff @(posedge capture_clk[2]) begin
    stripe_word <= stripe_rdata;
  end

  sre_clock_gate u_ext_capture_gate (
    .clk        (clk),
    .enable     (ext_read | reset),
    .test_enable(scan_en),
    .gated_clk  (capture_clk[3])
  );

  always_ff @(posedge capture_clk[3]) begin
    ext_word <= ext_rdata;
  end

  // bins of the member read last, to cells and their LLRs
  assign bin_word = bin_word_b ? bin_b_word : bin_a_word;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      for (int plane = 0; plane < 3; plane++) begin
        bin_cells[3*i + plane] = bin_word[128*plane + i];
      end
    end
  end

  // the estimator takes the upper half of a beat in the cycle after em_valid, from the capture
  // and column registers, which no read changes before then
  assign em_bins = bin_cells;

  sre_llr_map u_llr_map (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (map_enable),
    .bin_cells(bin_cells),
    .llr_table(map_table_b ? table_b : table_a),
    .llr      (llr)
  );

  // extrinsic planes to and from cells
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      for (int plane = 0; plane < 5; plane++) begin
        ext_cells[5*i + plane]   = ext_word[128*plane + i];
        ext_wdata[128*plane + i] = combined[6*i + plane];
      end
    end
  end

  sre_stripe u_stripe (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (combine_enable),
    .augend_llr (augend_llr),
    .augend_post(augend_post),
    .addend_llr (addend_llr),
    .addend_ext (addend_ext),
    .flip_enable(flip_enable),
    .flip_invert(flip_invert),
    .saturate   (saturate),
    .llr        (llr),
    .extrinsic  (ext_cells),
    .stripe     (stripe_word),
    .post       (beat_cells),
    .result     (combined)
  );

  sre_xpose_buffer u_xpose (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .row_valid     (row_valid),
    .row_index     (row_index),
    .row_from_words(row_from_words),
    .row_cells     (combined),
    .row_even      (post_read_even),
    .row_odd       (post_read_odd),
    .column_valid  (column_valid),
    .column_index  (column_index),
    .word_even     (post_load_even),
    .word_odd      (post_load_odd),
    .beat_cells    (beat_cells)
  );

  assign em_post = beat_cells;

  // output stream
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      beat_hd[i] = beat_cells[6*i + 5];
    end
  end

  sre_out u_out (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .frame_member    (frame_member),
    .frame_converged (frame_converged),
    .frame_tag       (frame_tag),
    .frame_done      (frame_done),
    .beat_valid      (out_beat_valid),
    .beat_hd         (beat_hd),
    .beat_stripe     (stripe_word),
    .beat_xor        (xor_stripe),
    .beat_taken      (out_beat_taken),
    .m_axis_cd_tdata (m_axis_cd_tdata),
    .m_axis_cd_tvalid(m_axis_cd_tvalid),
    .m_axis_cd_tlast (m_axis_cd_tlast),
    .m_axis_cd_tuser (m_axis_cd_tuser),
    .m_axis_cd_tready(m_axis_cd_tready)
  );

  // ingest and the sweeps never meet on a macro
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(ingest_bin_a & sweep_bin_a));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(ingest_bin_b & sweep_bin_b));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(ingest_stripe & sweep_stripe));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(ingest_busy & sweep_busy));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(bin_a_ce & !bin_a_we & bin_b_ce & !bin_b_we));

endmodule
