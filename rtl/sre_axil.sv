module sre_axil (
  input  logic        clk,
  input  logic        reset,
  input  logic        handshake_enable,
  input  logic        core_reset,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic        request,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        interrupt_pending
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCEPT_WRITE,
    STATE_ACCEPT_READ,
    STATE_REQUEST,
    STATE_WRITE_RESPONSE,
    STATE_READ_RESPONSE
  } state_t;

  state_t state;
  logic   awready;
  logic   wready;
  logic   arready;
  logic   bvalid;
  logic   rvalid;
  logic   write_taken;
  logic   read_taken;

  // the readies are registered pulses, one cycle after the request is seen, so that no input reaches an
  // output in the same cycle. A write is taken ahead of a read presented with it. The transfer terms use the
  // registers, not the port outputs that the reset pin forces low, so that no register sees the pin's
  // asynchronous fall: a write or read in its accept cycle when the pin falls is taken whole if its valids
  // are still high at the next edge, and the reset, two edges later, drops its response.
  assign write_taken = awready && wready && s_axil_awvalid && s_axil_wvalid;
  assign read_taken = arready && s_axil_arvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= '0;
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
      request_wstrb <= '0;
    end
    else begin
      case (state)

        // wait for the core to finish the previous handshake
        STATE_IDLE: begin
          if (!core_reset && !acknowledge) begin
            if (s_axil_awvalid && s_axil_wvalid) begin
              awready <= 1'b1;
              wready <= 1'b1;
              state <= STATE_ACCEPT_WRITE;
            end
            else if (s_axil_arvalid) begin
              arready <= 1'b1;
              state <= STATE_ACCEPT_READ;
            end
          end
        end

        // address and data
        STATE_ACCEPT_WRITE: begin
          awready <= 1'b0;
          wready <= 1'b0;
          if (write_taken) begin
            request_write <= 1'b1;
            request_address <= s_axil_awaddr[11:2];
            request_wdata <= s_axil_wdata;
            request_wstrb <= s_axil_wstrb;
            if (core_reset) begin
              s_axil_bresp <= RESP_SLVERR;
              bvalid <= 1'b1;
              state <= STATE_WRITE_RESPONSE;
            end
            else begin
              request <= 1'b1;
              state <= STATE_REQUEST;
            end
          end
          else begin
            state <= STATE_IDLE;
          end
        end

        STATE_ACCEPT_READ: begin
          arready <= 1'b0;
          if (read_taken) begin
            request_write <= 1'b0;
            request_address <= s_axil_araddr[11:2];
            if (core_reset) begin
              s_axil_rresp <= RESP_SLVERR;
              s_axil_rdata <= '0;
              rvalid <= 1'b1;
              state <= STATE_READ_RESPONSE;
            end
            else begin
              request <= 1'b1;
              state <= STATE_REQUEST;
            end
          end
          else begin
            state <= STATE_IDLE;
          end
        end

        // four-phase handshake with the core; a core in reset never acknowledges
        STATE_REQUEST: begin
          if (core_reset || acknowledge) begin
            request <= 1'b0;
            if (request_write) begin
              s_axil_bresp <= (core_reset || response_error) ? RESP_SLVERR : RESP_OKAY;
              bvalid <= 1'b1;
              state <= STATE_WRITE_RESPONSE;
            end
            else begin
              s_axil_rresp <= (core_reset || response_error) ? RESP_SLVERR : RESP_OKAY;
              s_axil_rdata <= core_reset ? 32'd0 : response_rdata;
              rvalid <= 1'b1;
              state <= STATE_READ_RESPONSE;
            end
          end
        end

        // responses
        STATE_WRITE_RESPONSE: begin
          if (bvalid && s_axil_bready) begin
            bvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        STATE_READ_RESPONSE: begin
          if (rvalid && s_axil_rready) begin
            rvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end

      endcase
    end
  end

  // interrupt level of the core's pending bits
  always_ff @(posedge clk) begin
    if (reset)
      irq <= 1'b0;
    else
      irq <= interrupt_pending;
  end

  // handshake outputs low from the moment the reset pin falls
  assign s_axil_awready = awready && handshake_enable;
  assign s_axil_wready = wready && handshake_enable;
  assign s_axil_arready = arready && handshake_enable;
  assign s_axil_bvalid = bvalid && handshake_enable;
  assign s_axil_rvalid = rvalid && handshake_enable;

  // control rules
  handshake_low_without_enable: assert property (@(posedge clk)
    !handshake_enable |-> !(s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid));
  // an unknown reset counts as asserted, because the four-state check starts from an unknown state and the
  // reset register is still unknown on the first edge
  one_transaction: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
    $onehot0({awready || wready, arready, request, bvalid, rvalid}));
  request_stable: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
    request && !acknowledge && !core_reset |=> request && $stable({request_write, request_address, request_wdata, request_wstrb}));
  no_ready_after_core_reset: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !handshake_enable)
    core_reset |=> !(awready || wready || arready));

endmodule
