// Developer testbench of the JTAG bus master through ER1, the master mux, the interconnect and the global registers
module tb_jtag;
  import dso_pkg::*;
  import bus_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ERR_RESET = 32'hE000_0006;
  localparam int          FRAME     = 50;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #10 clk = !clk;

  // Bus under the master
  bus_req_t debug_req;
  bus_rsp_t debug_rsp;
  bus_rsp_t bridge_rsp;
  bus_req_t bus_req;
  bus_rsp_t bus_rsp;

  jtag_bus_master dut (.clk, .rst, .bus_req(debug_req), .bus_rsp(debug_rsp));

  bus_master_mux mux (
    .clk, .rst, .bridge_req('0), .bridge_rsp, .debug_req, .debug_rsp, .bus_req, .bus_rsp
  );

  bus_req_t    slave_req   [SLAVES];
  bus_rsp_t    slave_rsp   [SLAVES];
  logic        slave_ready [SLAVES];
  logic        error_seen;
  logic [31:0] error_code;
  logic [15:0] error_addr;

  bus_interconnect bus (
    .clk, .rst, .master_req(bus_req), .master_rsp(bus_rsp),
    .slave_req, .slave_rsp, .slave_ready, .error_seen, .error_code, .error_addr
  );

  logic [2:0] soft_reset;
  logic [2:0] lost_clear;
  logic [3:0] led_value;
  logic       led_host;

  global_regs #(.VERSION(32'h0001_0000), .BUILD_ID(32'hB01D_0001)) global_slave (
    .clk, .rst, .bus_req(slave_req[SLAVE_GLOBAL]), .bus_rsp(slave_rsp[SLAVE_GLOBAL]),
    .bus_ready(slave_ready[SLAVE_GLOBAL]),
    .locked(3'b011), .lock_lost(3'b100), .lost_clear, .domain_in_reset(4'b1100),
    .error_seen, .error_code, .error_addr,
    .soft_reset, .led_value, .led_host
  );

  // ADC 0 never answers and ADC 1 is held in reset. The rest answer with their address.
  for (genvar i = SLAVE_TRIG; i < SLAVES; i++) begin : g_slave
    if (i == SLAVE_ADC0) begin : g_silent
      assign slave_rsp[i]   = '0;
      assign slave_ready[i] = 1'b1;
    end else if (i == SLAVE_ADC0 + 1) begin : g_reset
      assign slave_rsp[i]   = '0;
      assign slave_ready[i] = 1'b0;
    end else begin : g_echo
      always_ff @(posedge clk)
        slave_rsp[i] <= '{ack: slave_req[i].en, err: 1'b0, rdata: {8'hC0, 8'(i), slave_req[i].addr}};
      assign slave_ready[i] = 1'b1;
    end
  end

  // TAP driver. The pins are dedicated, so they are forced on the primitive model.
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  initial begin
    force dut.u_jtagg.TCK = tck;
    force dut.u_jtagg.TMS = tms;
    force dut.u_jtagg.TDI = tdi;
  end
  assign tdo = dut.u_jtagg.TDO;

  // 24.4 MHz, near the port's limit and unrelated to the 50 MHz control clock. A scan
  // must be shorter than the bus timeout for the dropped-start case below.
  localparam realtime HALF = 20.5ns;

  task automatic tap_clock(input logic mode, input logic data, output logic sample);
    tms = mode;
    tdi = data;
    #HALF;
    sample = tdo;
    tck = 1'b1;
    #HALF;
    tck = 1'b0;
  endtask

  task automatic tap_move(input logic mode);
    logic ignored;
    tap_clock(mode, 1'b0, ignored);
  endtask

  task automatic tap_reset();
    repeat (6) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic shift_ir(input logic [7:0] instruction);
    logic ignored;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 8; i++)
      tap_clock(i == 7, instruction[i], ignored);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic scan_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    data_out = '0;
    for (int i = 0; i < bits; i++)
      tap_clock(i == bits - 1, data_in[i], data_out[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Host side of ER1
  function automatic logic [63:0] command(input logic start, input logic read, input logic [15:0] addr,
                                          input logic [31:0] wdata);
    return 64'({wdata, addr, read, start});
  endfunction

  typedef struct packed {
    logic        busy;
    logic        ack;
    logic        err;
    logic        lost;
    logic [31:0] data;
  } status_t;

  function automatic status_t unpack(input logic [63:0] frame);
    return '{busy: frame[0], ack: frame[1], err: frame[2], lost: frame[3], data: frame[49:18]};
  endfunction

  int errors = 0;
  int debug_requests = 0;

  always @(posedge clk) if (debug_req.en) debug_requests++;

  // Whether a transfer was open when the TAP entered Test-Logic-Reset
  logic open_at_reset = 1'b0;

  always @(negedge dut.jrstn) open_at_reset = dut.busy;

  task automatic poll(output status_t status, output int scans);
    logic [63:0] frame;
    scans = 0;
    do begin
      scan_dr(FRAME, command(1'b0, 1'b0, 16'd0, 32'd0), frame);
      status = unpack(frame);
      scans++;
    end while (status.busy && scans < 20);
    if (frame[17:4] !== 14'd0 || status.busy) begin
      $display("FAIL poll: frame 0x%013h after %0d scans", frame[49:0], scans);
      errors++;
    end
  endtask

  task automatic transfer(input logic read, input logic [15:0] addr, input logic [31:0] wdata,
                          output status_t status);
    logic [63:0] frame;
    int          scans;
    scan_dr(FRAME, command(1'b1, read, addr, wdata), frame);
    poll(status, scans);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    status_t status;
    transfer(1'b1, addr, 32'd0, status);
    if (!status.ack || status.err || status.lost || status.data !== value) begin
      $display("FAIL read 0x%04h: ack %0d err %0d lost %0d data 0x%08h, expected 0x%08h",
               addr, status.ack, status.err, status.lost, status.data, value);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value);
    status_t status;
    transfer(1'b0, addr, value, status);
    if (!status.ack || status.err || status.lost) begin
      $display("FAIL write 0x%04h: ack %0d err %0d lost %0d", addr, status.ack, status.err, status.lost);
      errors++;
    end
  endtask

  task automatic expect_error(input logic read, input logic [15:0] addr, input logic [31:0] code);
    status_t status;
    transfer(read, addr, 32'h0BAD_0BAD, status);
    if (status.ack || !status.err || status.data !== code) begin
      $display("FAIL error at 0x%04h: ack %0d err %0d code 0x%08h, expected 0x%08h",
               addr, status.ack, status.err, status.data, code);
      errors++;
    end
  endtask

  initial begin
    logic [63:0] frame;
    status_t     status;
    int          scans;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // TAP driver against the device identity
    tap_reset();
    scan_dr(32, 64'd0, frame);
    if (frame[31:0] !== 32'h4111_3043) begin
      $display("FAIL IDCODE 0x%08h", frame[31:0]);
      errors++;
    end

    // Registers through ER1
    shift_ir(8'h32);
    scan_dr(FRAME, command(1'b0, 1'b0, 16'd0, 32'd0), frame);
    if (frame[49:0] !== 50'd0) begin
      $display("FAIL idle status 0x%013h", frame[49:0]);
      errors++;
    end
    expect_read(16'h0000, 32'h4B44_534F);
    expect_read(16'h0002, 32'hB01D_0001);
    expect_write(16'h0003, 32'hCAFE_F00D);
    expect_read(16'h0003, 32'hCAFE_F00D);
    expect_write(16'h0007, 32'h0000_0105);
    if (led_value !== 4'h5 || !led_host) begin
      $display("FAIL LED register %h %b", led_value, led_host);
      errors++;
    end
    expect_read(16'h0005, 32'h0000_0C03);
    expect_read(16'h0123, 32'hC001_0123);
    expect_read(16'h5142, 32'hC009_5142);

    // Error answers
    expect_error(1'b1, 16'h6000, ERR_DECODE);
    expect_error(1'b1, 16'h2400, ERR_DECODE);
    expect_error(1'b1, 16'h2100, ERR_NOT_READY);
    expect_error(1'b0, 16'h0000, ERR_READ_ONLY);
    expect_error(1'b1, 16'h0050, ERR_OFFSET);
    expect_error(1'b1, 16'h2000, ERR_TIMEOUT);
    expect_read(16'h0008, 32'h0000_2000);
    expect_read(16'h000A, 32'd6);

    // A start while busy is dropped and reported
    scan_dr(FRAME, command(1'b1, 1'b1, 16'h2000, 32'd0), frame);
    scan_dr(FRAME, command(1'b1, 1'b0, 16'h0003, 32'h1111_1111), frame);
    status = unpack(frame);
    if (!status.busy) begin
      $display("FAIL silent slave answered early");
      errors++;
    end
    poll(status, scans);
    if (!status.lost || !status.err || status.data !== ERR_TIMEOUT) begin
      $display("FAIL dropped start: lost %0d err %0d code 0x%08h", status.lost, status.err, status.data);
      errors++;
    end
    expect_read(16'h0003, 32'hCAFE_F00D);

    // Scans of other registers never start a transfer. The ER2 scan comes while the
    // silent slave is open, so an update that repeated the ER1 start would set lost.
    scan_dr(FRAME, command(1'b1, 1'b1, 16'h2000, 32'd0), frame);
    shift_ir(8'h38);
    scan_dr(FRAME, command(1'b1, 1'b0, 16'h0003, 32'h3838_3838), frame);
    shift_ir(8'hE0);
    scan_dr(FRAME, command(1'b1, 1'b0, 16'h0003, 32'h2222_2222), frame);
    shift_ir(8'hFF);
    scan_dr(FRAME, command(1'b1, 1'b0, 16'h0003, 32'h3333_3333), frame);
    shift_ir(8'h32);
    poll(status, scans);
    if (status.lost || !status.err || status.data !== ERR_TIMEOUT) begin
      $display("FAIL other registers: lost %0d err %0d code 0x%08h", status.lost, status.err, status.data);
      errors++;
    end
    expect_read(16'h0003, 32'hCAFE_F00D);

    // Test-Logic-Reset between scans leaves the bus state alone
    tap_reset();
    shift_ir(8'h32);
    expect_read(16'h0003, 32'hCAFE_F00D);

    // Test-Logic-Reset while the silent slave holds a transfer open, once with the request
    // toggle low and once high (an odd number of transfers between): the transfer keeps its answer, lost stays clear, the bus sees one
    // request, and the next transfer pairs with its own answer
    for (int round = 0; round < 2; round++) begin
      int requests_before;
      requests_before = debug_requests;
      open_at_reset = 1'b0;
      scan_dr(FRAME, command(1'b1, 1'b1, 16'h2000, 32'd0), frame);
      tap_reset();
      shift_ir(8'h32);
      poll(status, scans);
      if (!open_at_reset || status.ack || !status.err || status.lost || status.data !== ERR_TIMEOUT
          || debug_requests != requests_before + 1) begin
        $display("FAIL TAP reset during transfer %0d: open %0d ack %0d err %0d lost %0d code 0x%08h, %0d requests",
                 round, open_at_reset, status.ack, status.err, status.lost, status.data,
                 debug_requests - requests_before);
        errors++;
      end
      $display("TAP reset during transfer %0d: open %0d, err %0d code 0x%08h, %0d requests, %0d scans", round,
               open_at_reset, status.err, status.data, debug_requests - requests_before, scans);
      expect_read(16'h0003, 32'hCAFE_F00D);
      if (round == 0) expect_read(16'h0000, 32'h4B44_534F);
    end

    // Control-domain reset while the silent slave holds the bus
    scan_dr(FRAME, command(1'b1, 1'b1, 16'h2000, 32'd0), frame);
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    poll(status, scans);
    if (status.ack || !status.err || status.data !== ERR_RESET) begin
      $display("FAIL reset during transfer: ack %0d err %0d code 0x%08h", status.ack, status.err, status.data);
      errors++;
    end
    expect_read(16'h0003, 32'h0000_0000);
    expect_read(16'h000A, 32'd0);

    // A start that reaches the control domain during reset is refused the same way
    rst = 1'b1;
    scan_dr(FRAME, command(1'b1, 1'b0, 16'h0003, 32'h4444_4444), frame);
    repeat (10) @(negedge clk);
    rst = 1'b0;
    poll(status, scans);
    if (status.ack || !status.err || status.data !== ERR_RESET) begin
      $display("FAIL start during reset: ack %0d err %0d code 0x%08h", status.ack, status.err, status.data);
      errors++;
    end
    expect_read(16'h0003, 32'h0000_0000);
    expect_write(16'h0003, 32'h5555_AAAA);
    expect_read(16'h0003, 32'h5555_AAAA);

    if (errors == 0)
      $display("PASS tb_jtag");
    else
      $display("FAIL tb_jtag: %0d errors", errors);
    $finish(errors != 0);
  end

  initial begin
    #5ms;
    $display("FAIL tb_jtag: time-out");
    $finish(1);
  end

endmodule
