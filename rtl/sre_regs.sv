module sre_regs #(
  parameter int LANES = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        handshake_enable,

  input  logic        request,
  input  logic        request_write,
  input  logic [11:2] request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_wstrb,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        interrupt_pending,

  output logic        cfg_two_members,
  output logic [2:0]  cfg_reads_a,
  output logic [2:0]  cfg_reads_b,
  output logic [3:0]  cfg_good,
  output logic [7:0]  cfg_max_iter,
  output logic [7:0]  cfg_em_after,
  output logic [3:0]  cfg_em_rounds,
  output logic [1:0]  cfg_offset,
  output logic [4:0]  cfg_job_tag,
  output logic        ctrl_start,
  output logic        ctrl_abort,
  output logic [39:0] table_a,
  output logic [39:0] table_b,

  input  logic        status_busy,
  input  logic [2:0]  status_phase,
  input  logic        status_member,
  input  logic        status_start_ignored,
  input  logic        result_done,
  input  logic        result_converged,
  input  logic        result_a_converged,
  input  logic [2:0]  result_error,
  input  logic [7:0]  result_rounds,
  input  logic [7:0]  result_iterations,
  input  logic [15:0] iterations,
  input  logic [31:0] decode_cycles,
  input  logic        irq_done_set,
  input  logic        irq_error_set,
  input  logic        job_start,
  input  logic        dropped,

  input  logic        table_write,
  input  logic        table_write_member,
  input  logic [39:0] table_write_data,
  input  logic        em_member,
  output logic [39:0] em_old_table
);

  localparam logic [31:0] ID_VALUE = 32'h5352_4501;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_JOB_CFG = 10'h003;
  localparam logic [9:0] ADDRESS_DEC_CFG = 10'h004;
  localparam logic [9:0] ADDRESS_JOB_TAG = 10'h005;
  localparam logic [9:0] ADDRESS_RESULT = 10'h006;
  localparam logic [9:0] ADDRESS_ITERATIONS = 10'h007;
  localparam logic [9:0] ADDRESS_DECODE_CYCLES = 10'h008;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h009;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h00A;
  localparam logic [9:0] ADDRESS_DROPPED = 10'h00B;
  localparam logic [9:0] ADDRESS_LANES = 10'h00C;

  logic        access;
  logic        write_strobe;
  logic [31:0] byte_mask;
  logic [31:0] job_cfg_value;
  logic [31:0] dec_cfg_value;
  logic [31:0] job_tag_value;
  logic        table_a_selected;
  logic        table_b_selected;
  logic [2:0]  table_index;
  logic        config_selected;
  logic        config_write;
  logic [4:0]  table_written;
  logic [4:0]  table_read;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_clear;
  logic [15:0] dropped_count;
  logic [31:0] read_value;
  logic [4:0]  table_a_entry [8];
  logic [4:0]  table_b_entry [8];

  // one access for each request, on the edge that raises the acknowledge
  assign access = request && !acknowledge;
  assign write_strobe = access && request_write;

  always_ff @(posedge clk) begin
    if (reset)
      acknowledge <= 1'b0;
    else if (access)
      acknowledge <= 1'b1;
    else if (!request)
      acknowledge <= 1'b0;
  end

  // write data merged by byte
  always_comb begin
    for (int i = 0; i < 4; i++)
      byte_mask[8*i +: 8] = {8{request_wstrb[i]}};
  end

  assign job_cfg_value = {20'd0, cfg_good, 1'b0, cfg_reads_b, cfg_reads_a, cfg_two_members};
  assign dec_cfg_value = {6'd0, cfg_offset, 4'd0, cfg_em_rounds, cfg_em_after, cfg_max_iter};
  assign job_tag_value = {27'd0, cfg_job_tag};

  // configuration and tables are written only while idle
  assign table_a_selected = request_address[11:5] == 7'h02;
  assign table_b_selected = request_address[11:5] == 7'h03;
  assign table_index = request_address[4:2];
  assign config_selected = request_address == ADDRESS_JOB_CFG
                        || request_address == ADDRESS_DEC_CFG
                        || request_address == ADDRESS_JOB_TAG
                        || table_a_selected
                        || table_b_selected;
  assign config_write = write_strobe && config_selected && !status_busy;

  // a table entry holds -15 to 15, so -16 is stored as -15
  assign table_written = request_wdata[4:0] == 5'b10000 ? 5'b10001 : request_wdata[4:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_two_members <= 1'b0;
      cfg_reads_a <= 3'd1;
      cfg_reads_b <= 3'd0;
      cfg_good <= 4'd0;
      cfg_max_iter <= 8'd20;
      cfg_em_after <= 8'd0;
      cfg_em_rounds <= 4'd0;
      cfg_offset <= 2'd1;
      cfg_job_tag <= 5'd0;
    end
    else if (config_write) begin
      if (request_address == ADDRESS_JOB_CFG) begin
        cfg_two_members <= (request_wdata[0] & byte_mask[0]) | (job_cfg_value[0] & ~byte_mask[0]);
        cfg_reads_a <= (request_wdata[3:1] & byte_mask[3:1]) | (job_cfg_value[3:1] & ~byte_mask[3:1]);
        cfg_reads_b <= (request_wdata[6:4] & byte_mask[6:4]) | (job_cfg_value[6:4] & ~byte_mask[6:4]);
        cfg_good <= (request_wdata[11:8] & byte_mask[11:8]) | (job_cfg_value[11:8] & ~byte_mask[11:8]);
      end
      if (request_address == ADDRESS_DEC_CFG) begin
        cfg_max_iter <= (request_wdata[7:0] & byte_mask[7:0]) | (dec_cfg_value[7:0] & ~byte_mask[7:0]);
        cfg_em_after <= (request_wdata[15:8] & byte_mask[15:8]) | (dec_cfg_value[15:8] & ~byte_mask[15:8]);
        cfg_em_rounds <= (request_wdata[19:16] & byte_mask[19:16]) | (dec_cfg_value[19:16] & ~byte_mask[19:16]);
        cfg_offset <= (request_wdata[25:24] & byte_mask[25:24]) | (dec_cfg_value[25:24] & ~byte_mask[25:24]);
      end
      if (request_address == ADDRESS_JOB_TAG) begin
        cfg_job_tag <= (request_wdata[4:0] & byte_mask[4:0]) | (job_tag_value[4:0] & ~byte_mask[4:0]);
      end
    end
  end

  // llr tables, written by firmware while idle and by the estimator during a job
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < 8; b++) begin
        table_a_entry[b] <= 5'd0;
        table_b_entry[b] <= 5'd0;
      end
    end
    else if (table_write) begin
      for (int b = 0; b < 8; b++) begin
        if (!table_write_member)
          table_a_entry[b] <= table_write_data[5*b +: 5];
        else
          table_b_entry[b] <= table_write_data[5*b +: 5];
      end
    end
    else if (config_write && request_wstrb[0]) begin
      if (table_a_selected)
        table_a_entry[table_index] <= table_written;
      if (table_b_selected)
        table_b_entry[table_index] <= table_written;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      table_a[5*b +: 5] = table_a_entry[b];
      table_b[5*b +: 5] = table_b_entry[b];
    end
  end

  assign em_old_table = em_member ? table_b : table_a;

  // control pulses; an abort in the same write wins over a start
  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_start <= 1'b0;
      ctrl_abort <= 1'b0;
    end
    else begin
      ctrl_start <= write_strobe && request_address == ADDRESS_CTRL && request_wstrb[0]
                 && request_wdata[0] && !request_wdata[1];
      ctrl_abort <= write_strobe && request_address == ADDRESS_CTRL && request_wstrb[0] && request_wdata[1];
    end
  end

  // interrupt status, where a set in the cycle of a clear wins
  assign irq_clear = write_strobe && request_address == ADDRESS_IRQ_STATUS && request_wstrb[0]
                   ? request_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      interrupt_pending <= 1'b0;
    end
    else begin
      irq_status <= (irq_status & ~irq_clear) | {irq_error_set, irq_done_set};
      if (write_strobe && request_address == ADDRESS_IRQ_ENABLE && request_wstrb[0])
        irq_enable <= request_wdata[1:0];
      interrupt_pending <= |(irq_status & irq_enable);
    end
  end

  // beats discarded outside a frame, saturating
  always_ff @(posedge clk) begin
    if (reset || job_start)
      dropped_count <= 16'd0;
    else if (dropped && dropped_count != 16'hFFFF)
      dropped_count <= dropped_count + 16'd1;
  end

  // read data
  assign table_read = table_a_selected ? table_a_entry[table_index] : table_b_entry[table_index];

  always_comb begin
    read_value = 32'd0;
    case (request_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_STATUS: read_value = {15'd0, status_start_ignored, 7'd0, status_member, 1'b0, status_phase, 3'd0,
                                    status_busy};
      ADDRESS_JOB_CFG: read_value = job_cfg_value;
      ADDRESS_DEC_CFG: read_value = dec_cfg_value;
      ADDRESS_JOB_TAG: read_value = job_tag_value;
      ADDRESS_RESULT: read_value = {8'd0, result_iterations, result_rounds, 1'b0, result_error, 1'b0,
                                    result_a_converged, result_converged, result_done};
      ADDRESS_ITERATIONS: read_value = {16'd0, iterations};
      ADDRESS_DECODE_CYCLES: read_value = decode_cycles;
      ADDRESS_IRQ_STATUS: read_value = {30'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      ADDRESS_DROPPED: read_value = {16'd0, dropped_count};
      ADDRESS_LANES: read_value = LANES;
      default: begin
        if (table_a_selected || table_b_selected)
          read_value = {{27{table_read[4]}}, table_read};
      end
    endcase
  end

  // response, held until the request falls
  always_ff @(posedge clk) begin
    if (reset) begin
      response_error <= 1'b0;
      response_rdata <= 32'd0;
    end
    else if (access) begin
      response_error <= write_strobe && config_selected && status_busy;
      response_rdata <= request_write ? 32'd0 : read_value;
    end
  end

  // control rules
  // the reset's handshake enable is low from the pin until the first reset edge, when the registers still
  // hold their power-up state, so it only qualifies the rules
  estimator_writes_only_while_busy: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
    table_write |-> status_busy);
  no_config_change_while_busy: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
    status_busy && $past(status_busy) |-> $stable({job_cfg_value, dec_cfg_value, job_tag_value}));
  acknowledge_follows_request: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
    $rose(acknowledge) |-> $past(request));
  interrupt_set_wins: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
    irq_done_set || irq_error_set |=> (irq_status & {$past(irq_error_set), $past(irq_done_set)})
                                      == {$past(irq_error_set), $past(irq_done_set)});

  for (genvar b = 0; b < 8; b++) begin : entry_rules
    table_a_in_range: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
      table_a_entry[b] != 5'b10000);
    table_b_in_range: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
      table_b_entry[b] != 5'b10000);
  end

endmodule
