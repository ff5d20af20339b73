module sre_tb_lite_master (
  input  logic        clk,
  input  logic        reset_n,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT_CYCLES = 300;

  realtime skew = 0.1ns;
  bit      random_timing = 0;
  bit      hold_in_reset = 0;           // a request held through the reset, to time the first handshake after it
  int      errors = 0;
  int      last_cycles = 0;
  realtime write_taken_time = 0;
  realtime read_taken_time = 0;

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arprot = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // a master in the same domain drops its requests with the reset pin
  always @(negedge reset_n) begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  task automatic release_all();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  // requests from the bench
  int          requests = 0;
  int          served = 0;
  bit          request_write = 1'b0;
  bit          request_read = 1'b0;
  logic [11:0] request_write_address = '0;
  logic [31:0] request_write_data = '0;
  logic [3:0]  request_write_strobe = '0;
  logic [11:0] request_read_address = '0;
  logic [1:0]  answer_write_response = '0;
  logic [31:0] answer_read_data = '0;
  logic [1:0]  answer_read_response = '0;
  bit          answer_completed = 1'b0;

  // The bench's procedures only post a request here, and this module's own process drives the pins, so that the
  // simulator sees every pin change as an event. A write and a read given together are presented in one cycle.
  task automatic access(
    input  bit          do_write,
    input  logic [11:0] write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strobe,
    input  bit          do_read,
    input  logic [11:0] read_address,
    output logic [1:0]  write_response,
    output logic [31:0] read_data,
    output logic [1:0]  read_response,
    output bit          completed
  );
    int ticket;
    request_write = do_write;
    request_read = do_read;
    request_write_address = write_address;
    request_write_data = write_data;
    request_write_strobe = write_strobe;
    request_read_address = read_address;
    requests++;
    ticket = requests;
    wait (served == ticket);
    write_response = answer_write_response;
    read_data = answer_read_data;
    read_response = answer_read_response;
    completed = answer_completed;
  endtask

  // presented one skew after the first edge that sees the request
  initial begin
    forever begin
      @(posedge clk);
      if (served != requests) begin
        #(skew);
        perform(request_write, request_write_address, request_write_data, request_write_strobe, request_read,
                request_read_address, answer_write_response, answer_read_data, answer_read_response,
                answer_completed);
        served = requests;
      end
    end
  end

  task automatic perform(
    input  bit          do_write,
    input  logic [11:0] write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strobe,
    input  bit          do_read,
    input  logic [11:0] read_address,
    output logic [1:0]  write_response,
    output logic [31:0] read_data,
    output logic [1:0]  read_response,
    output bit          completed
  );
    bit address_done;
    bit data_done;
    bit response_done;
    bit read_address_done;
    bit read_done;
    int address_delay;
    int data_delay;
    int cycles;

    completed = 1'b0;
    write_response = 2'b11;
    read_data = '0;
    read_response = 2'b11;
    write_taken_time = 0;
    read_taken_time = 0;
    if (!reset_n && !hold_in_reset)
      return;

    address_delay = 0;
    data_delay = 0;
    if (random_timing && do_write && !do_read) begin
      case ($urandom_range(5))
        0: data_delay = 1;
        1: data_delay = 2;
        2: address_delay = 1;
        default: ;
      endcase
    end

    address_done = !do_write;
    data_done = !do_write;
    response_done = !do_write;
    read_address_done = !do_read;
    read_done = !do_read;

    awaddr = write_address;
    awprot = 3'($urandom_range(7));
    wdata = write_data;
    wstrb = write_strobe;
    araddr = read_address;
    arprot = 3'($urandom_range(7));
    cycles = 0;

    // present
    awvalid = !address_done && address_delay == 0;
    wvalid = !data_done && data_delay == 0;
    arvalid = !read_address_done;
    bready = !response_done && (!random_timing || $urandom_range(2) != 0);
    rready = !read_done && (!random_timing || $urandom_range(2) != 0);

    while (!(address_done && data_done && response_done && read_address_done && read_done)) begin
      @(posedge clk or negedge reset_n);
      if (!reset_n && !hold_in_reset) begin
        release_all();
        last_cycles = cycles;
        return;
      end

      // handshakes at this edge
      if (awvalid && awready) begin
        address_done = 1'b1;
        write_taken_time = $realtime;
      end
      if (wvalid && wready)
        data_done = 1'b1;
      if (bvalid && bready) begin
        response_done = 1'b1;
        write_response = bresp;
      end
      if (arvalid && arready) begin
        read_address_done = 1'b1;
        read_taken_time = $realtime;
      end
      if (rvalid && rready) begin
        read_done = 1'b1;
        read_data = rdata;
        read_response = rresp;
      end
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        errors++;
        $display("error %0t: AXI4-Lite access to 0x%03h/0x%03h not answered in %0d cycles", $realtime,
                 write_address, read_address, TIMEOUT_CYCLES);
        release_all();
        last_cycles = cycles;
        return;
      end

      #(skew);
      if (!reset_n && !hold_in_reset) begin
        release_all();
        last_cycles = cycles;
        return;
      end
      awvalid = !address_done && cycles >= address_delay;
      wvalid = !data_done && cycles >= data_delay;
      arvalid = !read_address_done;
      bready = !response_done && (!random_timing || $urandom_range(2) != 0);
      rready = !read_done && (!random_timing || $urandom_range(2) != 0);
    end

    release_all();
    last_cycles = cycles;
    completed = 1'b1;
  endtask

endmodule
