// Developer testbench of the register bus: master mux, interconnect, global registers, error rules
module tb_bus;
  import dso_pkg::*;
  import bus_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #10 clk = !clk;

  bus_req_t bridge_req = '0;
  bus_req_t debug_req = '0;
  bus_rsp_t bridge_rsp;
  bus_rsp_t debug_rsp;
  bus_req_t bus_req;
  bus_rsp_t bus_rsp;

  bus_req_t    slave_req   [SLAVES];
  bus_rsp_t    slave_rsp   [SLAVES];
  logic        slave_ready [SLAVES];
  logic        error_seen;
  logic [31:0] error_code;
  logic [15:0] error_addr;

  bus_master_mux mux (
    .clk, .rst, .bridge_req, .bridge_rsp, .debug_req, .debug_rsp, .bus_req, .bus_rsp
  );

  bus_interconnect #(.TIMEOUT(40)) bus (
    .clk, .rst, .master_req(bus_req), .master_rsp(bus_rsp),
    .slave_req, .slave_rsp, .slave_ready, .error_seen, .error_code, .error_addr
  );

  // Global registers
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

  // Trigger range: answers three cycles late with the address
  bus_req_t slow_req [3];
  always_ff @(posedge clk) begin
    slow_req[0] <= slave_req[SLAVE_TRIG];
    slow_req[1] <= slow_req[0];
    slow_req[2] <= slow_req[1];
  end
  assign slave_rsp[SLAVE_TRIG]   = '{ack: slow_req[2].en, err: 1'b0, rdata: {16'hA5A5, slow_req[2].addr}};
  assign slave_ready[SLAVE_TRIG] = 1'b1;

  // ADC 0 never answers, ADC 1 is in reset, ADC 2 leaves ready while busy, ADC 3 answers in the
  // clock after its request and may be held in reset
  logic adc2_ready = 1'b1;
  logic adc3_ready = 1'b1;
  logic adc3_en_last = 1'b0;
  int   adc3_taken_in_reset = 0;

  always_ff @(posedge clk) begin
    adc3_en_last <= slave_req[SLAVE_ADC0 + 3].en;
    if (slave_req[SLAVE_ADC0 + 3].en && !adc3_ready) adc3_taken_in_reset++;
  end

  assign slave_rsp[SLAVE_ADC0]       = '0;
  assign slave_ready[SLAVE_ADC0]     = 1'b1;
  assign slave_rsp[SLAVE_ADC0 + 1]   = '0;
  assign slave_ready[SLAVE_ADC0 + 1] = 1'b0;
  assign slave_rsp[SLAVE_ADC0 + 2]   = '0;
  assign slave_ready[SLAVE_ADC0 + 2] = adc2_ready;
  assign slave_rsp[SLAVE_ADC0 + 3]   = '{ack: adc3_en_last, err: 1'b0, rdata: 32'hADC3_0000};
  assign slave_ready[SLAVE_ADC0 + 3] = adc3_ready;

  // SDRAM, network, flash and MDIO ranges: identity and status only
  for (genvar i = SLAVE_SDRAM; i < SLAVES; i++) begin : g_stub
    tb_bus_slave #(.ID(32'h5000_0000 + i), .OFFSET_BITS(i < SLAVE_FLASH ? 12 : 8)) regs (
      .clk, .rst, .bus_req(slave_req[i]), .bus_rsp(slave_rsp[i]), .status(32'h21)
    );
    assign slave_ready[i] = 1'b1;
  end

  // Transfers
  int errors = 0;

  task automatic access(input bit from_bridge, input bit read, input logic [15:0] addr,
                        input logic [31:0] wdata, output bus_rsp_t rsp, output int cycles);
    bus_req_t request;
    // The master bit is set wrong on purpose, because the mux must set it
    request = '{master: from_bridge, en: 1'b1, read: read, addr: addr, wdata: wdata};
    @(negedge clk);
    if (from_bridge) bridge_req = request; else debug_req = request;
    @(negedge clk);
    bridge_req = '0;
    debug_req  = '0;
    cycles = 1;
    forever begin
      rsp = from_bridge ? bridge_rsp : debug_rsp;
      if (rsp.ack || rsp.err) break;
      @(negedge clk);
      cycles++;
      if (cycles > 200) begin
        $display("FAIL no response from 0x%04h", addr);
        errors++;
        break;
      end
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    bus_rsp_t rsp;
    int cycles;
    access(1'b0, 1'b1, addr, 32'd0, rsp, cycles);
    if (!rsp.ack || rsp.err || rsp.rdata !== value) begin
      $display("FAIL read 0x%04h: ack %0d err %0d data 0x%08h, expected 0x%08h",
               addr, rsp.ack, rsp.err, rsp.rdata, value);
      errors++;
    end
  endtask

  task automatic expect_error(input bit read, input logic [15:0] addr, input logic [31:0] code,
                              input int min_cycles, input int max_cycles);
    bus_rsp_t rsp;
    int cycles;
    access(1'b0, read, addr, 32'h0BAD_0BAD, rsp, cycles);
    if (rsp.ack || !rsp.err || rsp.rdata !== code || cycles < min_cycles || cycles > max_cycles) begin
      $display("FAIL error at 0x%04h: ack %0d err %0d code 0x%08h after %0d cycles, expected 0x%08h",
               addr, rsp.ack, rsp.err, rsp.rdata, cycles, code);
      errors++;
    end
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] value);
    bus_rsp_t rsp;
    int cycles;
    access(1'b0, 1'b0, addr, value, rsp, cycles);
    if (!rsp.ack || rsp.err) begin
      $display("FAIL write 0x%04h", addr);
      errors++;
    end
  endtask

  initial begin
    bus_rsp_t rsp_bridge;
    bus_rsp_t rsp_debug;
    int       cycles_bridge;
    int       cycles_debug;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // First cycle after reset, five clocks from request to answer
    access(1'b0, 1'b1, 16'h0000, 32'd0, rsp_debug, cycles_debug);
    if (!rsp_debug.ack || rsp_debug.rdata !== 32'h4B44_534F || cycles_debug != 5) begin
      $display("FAIL first read: data 0x%08h after %0d clocks", rsp_debug.rdata, cycles_debug);
      errors++;
    end

    // Global registers
    expect_read(16'h0001, 32'h0001_0000);
    expect_read(16'h0002, 32'hB01D_0001);
    write(16'h0003, 32'h1234_5678);
    expect_read(16'h0003, 32'h1234_5678);
    write(16'h0004, 32'h0000_0005);
    expect_read(16'h0004, 32'h0000_0005);
    if (soft_reset !== 3'b101) begin
      $display("FAIL soft reset bits %b", soft_reset);
      errors++;
    end
    expect_read(16'h0005, 32'h0000_0C03);

    // Error rules
    expect_error(1'b1, 16'h0050, ERR_OFFSET, 1, 6);
    expect_error(1'b0, 16'h0000, ERR_READ_ONLY, 1, 6);
    expect_error(1'b1, 16'h2400, ERR_DECODE, 1, 4);
    expect_error(1'b1, 16'hFFFF, ERR_DECODE, 1, 4);
    expect_error(1'b1, 16'h2100, ERR_NOT_READY, 41, 46);
    expect_error(1'b1, 16'h2000, ERR_TIMEOUT, 41, 46);
    fork
      expect_error(1'b1, 16'h2200, ERR_NOT_READY, 5, 8);
      begin
        repeat (5) @(negedge clk);
        adc2_ready = 1'b0;
      end
    join
    adc2_ready = 1'b1;

    // A slave not ready holds the request until it is, and sees no request meanwhile
    adc3_ready = 1'b0;
    fork
      access(1'b0, 1'b1, 16'h2300, 32'd0, rsp_debug, cycles_debug);
      begin
        repeat (12) @(negedge clk);
        adc3_ready = 1'b1;
      end
    join
    if (!rsp_debug.ack || rsp_debug.err || rsp_debug.rdata !== 32'hADC3_0000 || cycles_debug < 13
        || cycles_debug > 17 || adc3_taken_in_reset != 0) begin
      $display("FAIL held request: ack %0d err %0d data 0x%08h after %0d cycles, %0d taken in reset",
               rsp_debug.ack, rsp_debug.err, rsp_debug.rdata, cycles_debug, adc3_taken_in_reset);
      errors++;
    end
    expect_read(16'h2300, 32'hADC3_0000);

    // Last error and count: seven errors so far
    expect_read(16'h0008, 32'h0000_2200);
    expect_read(16'h0009, ERR_NOT_READY);
    expect_read(16'h000A, 32'd7);
    write(16'h000A, 32'd0);
    expect_read(16'h000A, 32'd0);

    // Slow slave and identity slaves
    expect_read(16'h0123, 32'hA5A5_0123);
    expect_read(16'h3000, 32'h5000_0006);
    expect_read(16'h3001, 32'h0000_0021);
    expect_error(1'b1, 16'h3100, ERR_OFFSET, 1, 6);
    expect_read(16'h5101, 32'h0000_0021);

    // Both masters at once, each gets its own answer
    fork
      access(1'b1, 1'b1, 16'h0100, 32'd0, rsp_bridge, cycles_bridge);
      access(1'b0, 1'b1, 16'h0003, 32'd0, rsp_debug, cycles_debug);
    join
    if (!rsp_bridge.ack || rsp_bridge.rdata !== 32'hA5A5_0100 ||
        !rsp_debug.ack || rsp_debug.rdata !== 32'h1234_5678) begin
      $display("FAIL concurrent masters: bridge 0x%08h debug 0x%08h", rsp_bridge.rdata, rsp_debug.rdata);
      errors++;
    end

    // Each slave sees the master of its request
    access(1'b1, 1'b1, 16'h5102, 32'd0, rsp_bridge, cycles_bridge);
    access(1'b0, 1'b1, 16'h5102, 32'd0, rsp_debug, cycles_debug);
    if (!rsp_bridge.ack || rsp_bridge.rdata !== {31'd0, MASTER_BRIDGE} ||
        !rsp_debug.ack || rsp_debug.rdata !== {31'd0, MASTER_DEBUG}) begin
      $display("FAIL master bit: bridge 0x%08h debug 0x%08h", rsp_bridge.rdata, rsp_debug.rdata);
      errors++;
    end
    fork
      access(1'b1, 1'b1, 16'h4002, 32'd0, rsp_bridge, cycles_bridge);
      access(1'b0, 1'b1, 16'h4002, 32'd0, rsp_debug, cycles_debug);
    join
    if (rsp_bridge.rdata !== {31'd0, MASTER_BRIDGE} || rsp_debug.rdata !== {31'd0, MASTER_DEBUG}) begin
      $display("FAIL master bit of concurrent requests: bridge 0x%08h debug 0x%08h", rsp_bridge.rdata,
               rsp_debug.rdata);
      errors++;
    end

    if (errors == 0)
      $display("PASS tb_bus");
    else
      $display("FAIL tb_bus: %0d errors", errors);
    $finish(errors != 0);
  end

  initial begin
    #100us;
    $display("FAIL tb_bus: time-out");
    $finish(1);
  end

endmodule
