// Unit testbench of the flash writer through its pin cells, against the SPI flash model
`timescale 1ns/1ps
module tb_flash_writer;
  import dso_pkg::*;
  import bus_pkg::*;

  localparam logic [31:0] ERR_BUSY   = 32'hE000_0007;
  localparam logic [31:0] ERR_GOLDEN = 32'hE000_0008;
  localparam int          CLAIM_TEST = 3000;

  localparam logic [7:0] REG_ID      = 8'h00;
  localparam logic [7:0] REG_STATUS  = 8'h01;
  localparam logic [7:0] REG_ADDRESS = 8'h02;
  localparam logic [7:0] REG_COMMAND = 8'h03;
  localparam logic [7:0] REG_JEDEC   = 8'h04;
  localparam logic [7:0] REG_BUFFER  = 8'h40;

  localparam logic [3:0] OP_ERASE   = 4'd1;
  localparam logic [3:0] OP_PROGRAM = 4'd2;
  localparam logic [3:0] OP_READ    = 4'd3;
  localparam logic [3:0] OP_JEDEC   = 4'd4;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("FAIL %0t %s", $realtime, message);
  endtask

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #10 clk = !clk;

  // Writer, pin cells and flash. A second set has a flash slower than its datasheet, whose page
  // program passes the writer's time limit.
  bus_req_t [1:0] bus_req;
  bus_rsp_t [1:0] bus_rsp;
  logic [1:0]     bus_ready, sclk, cs_n, mosi, miso, wp_n, hold_n;
  logic [1:0]     flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
  wire            flash_miso_fast;
  wire            flash_miso_slow;
  wire  [1:0]     flash_sclk;
  int unsigned    flash_errors [2], flash_ignored [2], flash_programs [2], flash_erases [2];
  int          unit = 0;

  initial bus_req = '0;

  flash_writer #(.CLAIM_LIMIT_CYCLES(CLAIM_TEST)) dut (
    .clk_ctrl(clk), .rst_ctrl(rst), .bus_req(bus_req[0]), .bus_rsp(bus_rsp[0]), .bus_ready(bus_ready[0]),
    .sclk(sclk[0]), .cs_n(cs_n[0]), .mosi(mosi[0]), .miso(miso[0]), .wp_n(wp_n[0]), .hold_n(hold_n[0])
  );

  flash_io pins (
    .clk(clk), .sclk(sclk[0]), .cs_n(cs_n[0]), .mosi(mosi[0]), .miso(miso[0]), .wp_n(wp_n[0]),
    .hold_n(hold_n[0]), .flash_cs_n(flash_cs_n[0]), .flash_mosi(flash_mosi[0]), .flash_miso(flash_miso_fast),
    .flash_wp_n(flash_wp_n[0]), .flash_hold_n(flash_hold_n[0])
  );

  flash_writer slow_dut (
    .clk_ctrl(clk), .rst_ctrl(rst), .bus_req(bus_req[1]), .bus_rsp(bus_rsp[1]), .bus_ready(bus_ready[1]),
    .sclk(sclk[1]), .cs_n(cs_n[1]), .mosi(mosi[1]), .miso(miso[1]), .wp_n(wp_n[1]), .hold_n(hold_n[1])
  );

  flash_io slow_pins (
    .clk(clk), .sclk(sclk[1]), .cs_n(cs_n[1]), .mosi(mosi[1]), .miso(miso[1]), .wp_n(wp_n[1]),
    .hold_n(hold_n[1]), .flash_cs_n(flash_cs_n[1]), .flash_mosi(flash_mosi[1]), .flash_miso(flash_miso_slow),
    .flash_wp_n(flash_wp_n[1]), .flash_hold_n(flash_hold_n[1])
  );

  // The configuration clock pin exists only inside the USRMCLK model
  assign flash_sclk[0] = pins.user_mclk.mclk;
  assign flash_sclk[1] = slow_pins.user_mclk.mclk;

  spi_flash_model #(.BUSY_SCALE(0.001)) flash (
    .sclk(flash_sclk[0]), .cs_n(flash_cs_n[0]), .mosi(flash_mosi[0]), .miso(flash_miso_fast),
    .wp_n(flash_wp_n[0]), .hold_n(flash_hold_n[0]),
    .errors(flash_errors[0]), .ignored(flash_ignored[0]), .programs(flash_programs[0]), .erases(flash_erases[0])
  );

  spi_flash_model #(.T_PP_MS(12.0)) slow_flash (
    .sclk(flash_sclk[1]), .cs_n(flash_cs_n[1]), .mosi(flash_mosi[1]), .miso(flash_miso_slow),
    .wp_n(flash_wp_n[1]), .hold_n(flash_hold_n[1]),
    .errors(flash_errors[1]), .ignored(flash_ignored[1]), .programs(flash_programs[1]), .erases(flash_erases[1])
  );

  // Commands seen by the flash
  int selects = 0;
  always @(negedge flash_cs_n[0]) selects++;

  // Register bus, driven away from the clock edge
  logic [31:0] rdata;
  logic        rerr;
  logic        master = 1'b0;

  task automatic access(input logic read, input logic [7:0] offset, input logic [31:0] wdata);
    int       clocks;
    bus_req_t request;
    bus_rsp_t response;
    request.master = master;
    request.en    = 1'b1;
    request.read  = read;
    request.addr  = {8'h50, offset};
    request.wdata = wdata;
    @(negedge clk);
    if (unit == 0) bus_req[0] = request;
    else           bus_req[1] = request;
    @(negedge clk);
    bus_req  = '0;
    response = unit == 0 ? bus_rsp[0] : bus_rsp[1];
    clocks   = 0;
    while (!response.ack && !response.err && clocks <= TIMEOUT_CYCLES) begin
      @(negedge clk);
      response = unit == 0 ? bus_rsp[0] : bus_rsp[1];
      clocks++;
    end
    if (clocks > TIMEOUT_CYCLES) fail($sformatf("no answer at offset %h within the bus timeout", offset));
    rdata = response.rdata;
    rerr  = response.err;
  endtask

  task automatic expect_ok(input logic read, input logic [7:0] offset, input logic [31:0] wdata,
                           input string what);
    access(read, offset, wdata);
    if (rerr) fail($sformatf("%s: err %h", what, rdata));
  endtask

  task automatic expect_err(input logic read, input logic [7:0] offset, input logic [31:0] wdata,
                            input logic [31:0] code, input string what);
    access(read, offset, wdata);
    if (!rerr || rdata != code)
      fail($sformatf("%s: err %b code %h, expected err %h", what, rerr, rdata, code));
  endtask

  // Polls FLASH_STATUS bit 0, as the bridge does, with a bound in control clocks
  task automatic wait_done(input int limit, input string what);
    int polls;
    polls = 0;
    do begin
      repeat (50) @(negedge clk);
      expect_ok(1'b1, REG_STATUS, '0, "status poll");
      polls++;
    end while (rdata[0] && polls * 60 < limit);
    if (rdata[0]) fail($sformatf("%s: still busy", what));
    if (rdata[1]) fail($sformatf("%s: time limit flag set", what));
  endtask

  task automatic command(input logic [31:0] address, input logic [3:0] op, input int length, input string what);
    expect_ok(1'b0, REG_ADDRESS, address, {what, ": FLASH_ADDRESS"});
    expect_ok(1'b0, REG_COMMAND, {16'd0, 8'(length - 1), 4'd0, op}, {what, ": FLASH_COMMAND"});
  endtask

  // Reads length bytes at address and compares them with the flash contents
  task automatic read_check(input logic [31:0] address, input int length, input string what);
    command(address, OP_READ, length, what);
    wait_done(200_000, what);
    for (int i = 0; i < (length + 3) / 4; i++) begin
      expect_ok(1'b1, REG_BUFFER + 8'(i), '0, {what, ": FLASH_BUFFER"});
      for (int j = 0; j < 4; j++) begin
        logic [7:0] expected;
        if (4 * i + j >= length) continue;
        expected = unit == 0 ? flash.peek(24'(address + 32'(4 * i + j)))
                             : slow_flash.peek(24'(address + 32'(4 * i + j)));
        if (rdata[8 * j +: 8] != expected) begin
          fail($sformatf("%s: byte %0d is %h, expected %h", what, 4 * i + j, rdata[8 * j +: 8], expected));
          return;
        end
      end
    end
  endtask

  // A refused command: err with the golden code and no select of the flash
  task automatic refuse_check(input logic [31:0] address, input logic [3:0] op, input int length, input string what);
    int selects_before;
    int programs_before;
    int erases_before;
    selects_before  = selects;
    programs_before = flash_programs[0];
    erases_before   = flash_erases[0];
    expect_ok(1'b0, REG_ADDRESS, address, {what, ": FLASH_ADDRESS"});
    expect_err(1'b0, REG_COMMAND, {16'd0, 8'(length - 1), 4'd0, op}, ERR_GOLDEN, what);
    repeat (200) @(negedge clk);
    expect_ok(1'b1, REG_STATUS, '0, {what, ": status"});
    if (rdata[0]) fail({what, ": busy after the refusal"});
    if (selects != selects_before) fail($sformatf("%s: %0d commands sent to the flash", what, selects - selects_before));
    if (flash_programs[0] != programs_before || flash_erases[0] != erases_before) fail({what, ": flash changed"});
  endtask

  logic [7:0] page [256];
  realtime    program_start;

  initial begin
    repeat (10) @(negedge clk);
    if (bus_ready[0]) fail("ready in reset");
    if (flash_cs_n[0] !== 1'b1) fail("flash selected in reset");
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // Identity, pins and JEDEC ID
    expect_ok(1'b1, REG_ID, '0, "FLASH_ID");
    if (rdata != 32'h464C_5348) fail($sformatf("FLASH_ID %h", rdata));
    expect_ok(1'b1, REG_STATUS, '0, "FLASH_STATUS");
    if (rdata[8]) fail("golden image flag set in the default build");
    if (flash_wp_n[0] !== 1'b1 || flash_hold_n[0] !== 1'b1) fail("WP# or HOLD# not high");
    command(32'h0, OP_JEDEC, 1, "JEDEC ID");
    wait_done(20_000, "JEDEC ID");
    expect_ok(1'b1, REG_JEDEC, '0, "FLASH_JEDEC");
    if (rdata[23:0] != 24'hEF_40_18) fail($sformatf("FLASH_JEDEC %h, expected ef4018", rdata));
    $display("JEDEC ID done, %0d commands to the flash", selects);

    // Reads in the shipped region
    for (int i = 0; i < 1024; i++) flash.preload(24'h123400 + 24'(i), 8'(i * 37 + 11));
    for (int i = 0; i < 256; i++) flash.preload(24'h3FFF00 + 24'(i), 8'(i ^ 8'h5A));
    for (int i = 0; i < 256; i++) flash.preload(24'h3F8000 + 24'(i), 8'(i));
    read_check(32'h0012_3400, 256, "read of a page");
    read_check(32'h0012_3457, 5, "read of 5 bytes");
    read_check(32'h0012_3501, 255, "read of 255 bytes across a page");
    read_check(32'h003F_FFFF, 1, "read of the last shipped byte");
    read_check(32'h003F_FF00, 256, "read that ends at 0x3FFFFF");

    // Erase, program and read back at the top of the shipped region
    command(32'h003F_1234, OP_ERASE, 1, "erase of sector 0x3F");
    wait_done(200_000, "erase");
    if (flash_erases[0] != 1) fail($sformatf("%0d erases in the flash", flash_erases[0]));
    if (flash.peek(24'h3F8000) != 8'hFF || flash.peek(24'h3FFF00) != 8'hFF) fail("sector 0x3F not erased");
    if (flash.peek(24'h3EFFFF) != 8'hFF || flash.peek(24'h123400) != 8'd11) fail("erase outside its sector");
    read_check(32'h003F_FF00, 256, "read after the erase");
    expect_ok(1'b1, REG_STATUS, '0, "status after the erase");
    if (rdata[23:16] != 8'h00) fail($sformatf("last flash status %h after the erase", rdata[23:16]));

    for (int i = 0; i < 256; i++) page[i] = 8'($urandom);
    for (int i = 0; i < 64; i++)
      expect_ok(1'b0, REG_BUFFER + 8'(i), {page[4 * i + 3], page[4 * i + 2], page[4 * i + 1], page[4 * i]},
                "FLASH_BUFFER write");
    expect_ok(1'b1, REG_BUFFER + 8'd17, '0, "FLASH_BUFFER read back");
    if (rdata != {page[71], page[70], page[69], page[68]}) fail("FLASH_BUFFER does not read back");
    command(32'h003F_FF00, OP_PROGRAM, 1, "program of page 0x3FFF");
    wait_done(20_000, "program");
    if (flash_programs[0] != 1) fail($sformatf("%0d programs in the flash", flash_programs[0]));
    for (int i = 0; i < 256; i++)
      if (flash.peek(24'h3FFF00 + 24'(i)) != page[i]) begin
        fail($sformatf("programmed byte %0d is %h, expected %h", i, flash.peek(24'h3FFF00 + 24'(i)), page[i]));
        break;
      end
    read_check(32'h003F_FF00, 256, "read back of the programmed page");
    read_check(32'h003F_FEFC, 8, "read across the programmed page start");
    if (flash.peek(24'h3FFE00) != 8'hFF) fail("program outside its page");

    // The golden region, and addresses beyond the flash, are refused before any flash command
    refuse_check(32'h0040_0000, OP_ERASE,   1,   "erase at 0x400000");
    refuse_check(32'h0040_0000, OP_PROGRAM, 1,   "program at 0x400000");
    refuse_check(32'h0080_1200, OP_ERASE,   1,   "erase at 0x801200");
    refuse_check(32'h00FF_FF00, OP_PROGRAM, 1,   "program of the jump page");
    refuse_check(32'h003F_FF01, OP_READ,    256, "read that ends at 0x400000");
    refuse_check(32'h003F_FFFF, OP_READ,    2,   "two-byte read that ends at 0x400000");
    refuse_check(32'h0040_0000, OP_READ,    1,   "read at 0x400000");
    refuse_check(32'h0100_0000, OP_ERASE,   1,   "erase beyond the flash");
    refuse_check(32'h0100_0000, OP_PROGRAM, 1,   "program beyond the flash");
    refuse_check(32'hFFFF_FFFF, OP_READ,    1,   "read at 0xFFFFFFFF");
    refuse_check(32'h8000_0000, OP_READ,    1,   "read at 0x80000000");

    // Busy refusals while an erase runs
    for (int i = 0; i < 256; i++) flash.preload(24'h010000 + 24'(i), 8'h00);
    command(32'h0001_0000, OP_ERASE, 1, "erase of sector 1");
    repeat (100) @(negedge clk);
    expect_ok(1'b1, REG_STATUS, '0, "status during the erase");
    if (!rdata[0]) fail("not busy during the erase");
    expect_err(1'b0, REG_COMMAND, {16'd0, 8'd0, 4'd0, OP_READ}, ERR_BUSY, "FLASH_COMMAND while busy");
    expect_err(1'b1, REG_BUFFER, '0, ERR_BUSY, "FLASH_BUFFER read while busy");
    expect_err(1'b0, REG_BUFFER + 8'd63, 32'h1234_5678, ERR_BUSY, "FLASH_BUFFER write while busy");
    wait_done(200_000, "erase of sector 1");
    if (flash.peek(24'h010000) != 8'hFF) fail("sector 1 not erased");
    if (flash_erases[0] != 2) fail($sformatf("%0d erases in the flash after the busy refusals", flash_erases[0]));
    expect_ok(1'b1, REG_BUFFER + 8'd17, '0, "FLASH_BUFFER after the refused write");
    if (rdata != {page[71], page[70], page[69], page[68]}) fail("FLASH_BUFFER changed by a refused access");

    // A reset of the writer during an erase: the next command waits for the flash
    command(32'h0002_0000, OP_ERASE, 1, "erase of sector 2");
    repeat (2000) @(negedge clk);
    rst = 1'b1;
    repeat (5) @(negedge clk);
    if (flash_cs_n[0] !== 1'b1) fail("flash selected in reset");
    rst = 1'b0;
    repeat (5) @(negedge clk);
    read_check(32'h0012_3400, 16, "read after a reset during an erase");
    if (flash_erases[0] != 3) fail("erase cut by the reset was not started");

    // An op code that is not listed does nothing
    command(32'h0000_0000, 4'd9, 1, "op code 9");
    repeat (500) @(negedge clk);
    expect_ok(1'b1, REG_STATUS, '0, "status after op code 9");
    if (rdata[0]) fail("busy after op code 9");
    if (flash_programs[0] != 1 || flash_erases[0] != 3) fail("op code 9 changed the flash");

    // A program that passes the time limit, then a command that waits for the flash
    unit = 1;
    for (int i = 0; i < 64; i++) expect_ok(1'b0, REG_BUFFER + 8'(i), {4{8'(i)}}, "FLASH_BUFFER write");
    program_start = $realtime;
    command(32'h0000_0100, OP_PROGRAM, 1, "program of a slow flash");
    repeat (100) @(negedge clk);
    do begin
      repeat (500) @(negedge clk);
      expect_ok(1'b1, REG_STATUS, '0, "status poll");
    end while (rdata[0]);
    if (!rdata[1]) fail("time limit flag not set by a 12 ms program");
    if ($realtime - program_start < 10.0e6 || $realtime - program_start > 10.5e6)
      fail($sformatf("program gave up after %0.3f ms", ($realtime - program_start) / 1.0e6));
    read_check(32'h0000_0100, 64, "read after the time limit");
    expect_ok(1'b1, REG_STATUS, '0, "status after the read");
    if (rdata[1]) fail("time limit flag not cleared by the next command");
    unit = 0;

    // Register sequences of two masters. Master 0 fills the buffer, and master 1 is refused on
    // the buffer, the address and the command until master 0's program has ended.
    master = 1'b0;
    expect_ok(1'b0, REG_BUFFER, 32'h0403_0201, "buffer word 0 of master 0");
    master = 1'b1;
    expect_err(1'b0, REG_BUFFER + 8'd1, 32'hDEAD_BEEF, ERR_OWNED, "buffer write of master 1 in master 0's sequence");
    expect_err(1'b1, REG_BUFFER, '0, ERR_OWNED, "buffer read of master 1 in master 0's sequence");
    expect_err(1'b0, REG_ADDRESS, 32'h0001_0000, ERR_OWNED, "address of master 1 in master 0's sequence");
    expect_err(1'b0, REG_COMMAND, {28'd0, OP_ERASE}, ERR_OWNED, "command of master 1 in master 0's sequence");
    expect_err(1'b1, REG_COMMAND, '0, ERR_OWNED, "command read of master 1 in master 0's sequence");
    expect_ok(1'b1, REG_STATUS, '0, "status read of master 1 in master 0's sequence");
    expect_ok(1'b1, REG_ID, '0, "identity read of master 1 in master 0's sequence");
    master = 1'b0;
    for (int i = 1; i < 64; i++) expect_ok(1'b0, REG_BUFFER + 8'(i), {4{8'(i)}}, "buffer of master 0");
    expect_ok(1'b1, REG_BUFFER + 8'd1, '0, "buffer read back by master 0");
    if (rdata != 32'h0101_0101) fail($sformatf("buffer word 1 is %h after master 1's refused write", rdata));
    command(32'h003F_FE00, OP_PROGRAM, 1, "program of master 0");
    master = 1'b1;
    expect_err(1'b0, REG_COMMAND, {28'd0, OP_JEDEC}, ERR_OWNED, "command of master 1 during master 0's program");
    wait_done(20_000, "program of master 0, polled by master 1");
    if (flash.peek(24'h3FFE00) != 8'h01 || flash.peek(24'h3FFE04) != 8'h01) fail("page of master 0 not programmed");

    // The program has ended its sequence. Master 1 reads 8 bytes, and master 0 is refused until
    // master 1 has read the buffer word that holds the last byte.
    command(32'h003F_FE00, OP_READ, 8, "read of master 1");
    master = 1'b0;
    expect_err(1'b0, REG_BUFFER, 32'h0, ERR_OWNED, "buffer write of master 0 during master 1's read");
    master = 1'b1;
    wait_done(20_000, "read of master 1");
    expect_ok(1'b1, REG_BUFFER, '0, "first word of master 1's read");
    if (rdata != 32'h0403_0201) fail($sformatf("read of master 1 gave %h", rdata));
    master = 1'b0;
    expect_err(1'b1, REG_BUFFER + 8'd1, '0, ERR_OWNED, "buffer read of master 0 before master 1's last word");
    master = 1'b1;
    expect_ok(1'b1, REG_BUFFER + 8'd1, '0, "last word of master 1's read");
    master = 1'b0;
    expect_ok(1'b1, REG_BUFFER + 8'd1, '0, "buffer read of master 0 after master 1's last word");

    // A claim lapses CLAIM_TEST clocks after its owner's last access, and not while a command runs
    expect_ok(1'b0, REG_ADDRESS, 32'h003E_0000, "address of master 0, then silence");
    repeat (CLAIM_TEST - 200) @(negedge clk);
    master = 1'b1;
    expect_err(1'b0, REG_ADDRESS, 32'h0, ERR_OWNED, "address of master 1 before the claim lapses");
    repeat (300) @(negedge clk);
    expect_ok(1'b0, REG_ADDRESS, 32'h003E_0000, "address of master 1 after the claim lapsed");
    expect_ok(1'b0, REG_COMMAND, {28'd0, OP_ERASE}, "erase of master 1");
    repeat (2 * CLAIM_TEST) @(negedge clk);
    master = 1'b0;
    expect_err(1'b0, REG_BUFFER, 32'h0, ERR_OWNED, "buffer write of master 0 long into master 1's erase");
    master = 1'b1;
    wait_done(200_000, "erase of master 1");
    master = 1'b0;
    expect_ok(1'b0, REG_COMMAND, 32'd9, "op code 9 of master 0, which starts nothing");
    master = 1'b1;
    expect_ok(1'b0, REG_ADDRESS, 32'h0, "address of master 1 after master 0's empty command");
    expect_ok(1'b0, REG_COMMAND, {16'd0, 8'd0, 4'd0, OP_READ}, "read of master 1, one byte");
    wait_done(20_000, "one-byte read of master 1");
    expect_ok(1'b1, REG_BUFFER, '0, "the only word of master 1's read");
    master = 1'b0;
    expect_ok(1'b0, REG_BUFFER, 32'h0, "buffer write of master 0 after master 1's one-word read");
    $display("register sequences: the other master refused with %h until the owner's command ended", ERR_OWNED);

    for (int u = 0; u < 2; u++) begin
      if (flash_errors[u] != 0) fail($sformatf("flash %0d saw %0d protocol errors", u, flash_errors[u]));
      if (flash_ignored[u] != 0) fail($sformatf("flash %0d ignored %0d commands", u, flash_ignored[u]));
    end
    $display("%0d commands to the flash, %0d programs, %0d erases", selects, flash_programs[0], flash_erases[0]);
    if (errors == 0) $display("PASS tb_flash_writer");
    else $display("FAIL tb_flash_writer: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL tb_flash_writer: timeout");
    $finish;
  end

endmodule
