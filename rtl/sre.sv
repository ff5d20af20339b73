module sre #(
  parameter int LANES = 64
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,

  input  logic [127:0] s_axis_rd_tdata,
  input  logic         s_axis_rd_tvalid,
  input  logic         s_axis_rd_tlast,
  input  logic [7:0]   s_axis_rd_tuser,
  output logic         s_axis_rd_tready,

  output logic [127:0] m_axis_cd_tdata,
  output logic         m_axis_cd_tvalid,
  output logic         m_axis_cd_tlast,
  output logic [7:0]   m_axis_cd_tuser,
  input  logic         m_axis_cd_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_handshake_enable;
  logic core_reset;
  logic lite_handshake_enable;
  logic lite_reset;

  // register handshake
  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        interrupt_pending;

  // configuration and status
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

  // ingest
  logic        ingest_start;
  logic        ingest_abort;
  logic        ingest_done;
  logic        ingest_error;
  logic [2:0]  ingest_error_code;
  logic        ingest_dropped;

  // sweeps and frames
  logic        load_start;
  logic        load_member;
  logic [1:0]  load_mode;
  logic        load_done;
  logic        unload_start;
  logic [1:0]  unload_mode;
  logic        unload_member;
  logic        out_xor;
  logic        unload_done;
  logic        sweep_abort;
  logic        frame_start;
  logic        frame_member;
  logic        frame_converged;
  logic [4:0]  frame_tag;
  logic        frame_done;

  // decoder
  logic        dec_start;
  logic        dec_fresh;
  logic [7:0]  dec_iter_limit;
  logic [1:0]  dec_offset;
  logic        dec_abort;
  logic        dec_done;
  logic        dec_converged;
  logic        dec_iteration;
  logic        dec_active;

  // posterior words
  logic         post_load_valid;
  logic [7:0]   post_load_addr;
  logic [383:0] post_load_even;
  logic [383:0] post_load_odd;
  logic         post_read_valid;
  logic [7:0]   post_read_addr;
  logic [383:0] post_read_even;
  logic [383:0] post_read_odd;

  // estimator
  logic         em_clear;
  logic         em_finish;
  logic         em_member;
  logic         em_done;
  logic [39:0]  em_table;
  logic [39:0]  em_old_table;
  logic         em_valid;
  logic [383:0] em_bins;
  logic [767:0] em_post;

  // stream handshakes before the reset gating
  logic         read_tready;
  logic         corrected_tvalid;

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
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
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
    .LANES (LANES)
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

  sre_front u_front (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .s_axis_rd_tdata   (s_axis_rd_tdata),
    .s_axis_rd_tvalid  (s_axis_rd_tvalid),
    .s_axis_rd_tlast   (s_axis_rd_tlast),
    .s_axis_rd_tuser   (s_axis_rd_tuser),
    .s_axis_rd_tready  (read_tready),
    .m_axis_cd_tdata   (m_axis_cd_tdata),
    .m_axis_cd_tvalid  (corrected_tvalid),
    .m_axis_cd_tlast   (m_axis_cd_tlast),
    .m_axis_cd_tuser   (m_axis_cd_tuser),
    .m_axis_cd_tready  (m_axis_cd_tready),
    .cfg_two_members   (cfg_two_members),
    .cfg_reads_a       (cfg_reads_a),
    .cfg_reads_b       (cfg_reads_b),
    .cfg_good          (cfg_good),
    .table_a           (table_a),
    .table_b           (table_b),
    .ingest_start      (ingest_start),
    .ingest_abort      (ingest_abort),
    .ingest_done       (ingest_done),
    .ingest_error      (ingest_error),
    .ingest_error_code (ingest_error_code),
    .ingest_dropped    (ingest_dropped),
    .load_start        (load_start),
    .load_member       (load_member),
    .load_mode         (load_mode),
    .load_done         (load_done),
    .unload_start      (unload_start),
    .unload_mode       (unload_mode),
    .unload_member     (unload_member),
    .out_xor           (out_xor),
    .unload_done       (unload_done),
    .sweep_abort       (sweep_abort),
    .frame_start       (frame_start),
    .frame_member      (frame_member),
    .frame_converged   (frame_converged),
    .frame_tag         (frame_tag),
    .frame_done        (frame_done),
    .post_load_valid   (post_load_valid),
    .post_load_addr    (post_load_addr),
    .post_load_even    (post_load_even),
    .post_load_odd     (post_load_odd),
    .post_read_valid   (post_read_valid),
    .post_read_addr    (post_read_addr),
    .post_read_even    (post_read_even),
    .post_read_odd     (post_read_odd),
    .em_valid          (em_valid),
    .em_bins           (em_bins),
    .em_post           (em_post)
  );

  sre_dec u_dec (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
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

  sre_em u_em (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .em_clear     (em_clear),
    .em_valid     (em_valid),
    .em_bins      (em_bins),
    .em_post      (em_post),
    .em_finish    (em_finish),
    .em_member    (em_member),
    .em_old_table (em_old_table),
    .em_done      (em_done),
    .em_table     (em_table)
  );

  // stream handshakes low from the moment the core reset pin falls
  assign s_axis_rd_tready = read_tready && core_handshake_enable;
  assign m_axis_cd_tvalid = corrected_tvalid && core_handshake_enable;

  // the scan stage stitches the chains and rewires these ports
  assign scan_out = 16'd0;

  // control rules
  stream_handshakes_low_in_reset: assert property (@(posedge clk_core)
    !core_handshake_enable |-> !s_axis_rd_tready && !m_axis_cd_tvalid);

endmodule
