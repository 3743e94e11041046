// Unit testbench of the MDIO master through its I/O cells against the PHY model
`timescale 1ps/1ps
module tb_mdio_master;
  import dso_pkg::*;

  localparam logic [15:0] MDIO_ID      = 16'h5100;
  localparam logic [15:0] MDIO_STATUS  = 16'h5101;
  localparam logic [15:0] MDIO_COMMAND = 16'h5102;
  localparam logic [15:0] MDIO_DATA    = 16'h5103;
  localparam logic [15:0] PHY_RESET    = 16'h5104;
  localparam logic [15:0] PHY_IRQ      = 16'h5105;
  localparam logic [31:0] ERR_BUSY     = 32'hE000_0007;
  localparam logic [31:0] ERR_OWNED    = 32'hE000_000A;
  localparam int          CLAIM_TEST   = 1000;
  localparam logic [4:0]  PHY_ADDRESS  = 5'd3;
  localparam longint      CLOCK_PS     = 20_000;

  int failures = 0;
  int irq_failures;

  task automatic fail(input string message);
    failures++;
    if (failures <= 30)
      $display("FAIL %0t ps: %s", $time, message);
  endtask

  logic clk_ctrl = 1'b0;
  logic rst_ctrl = 1'b1;

  always #(CLOCK_PS / 2) clk_ctrl = !clk_ctrl;

  // Master, I/O cells and PHY
  bus_req_t bus_req = '0;
  bus_rsp_t bus_rsp;
  logic     bus_ready;
  logic     mdc, mdio_out, mdio_oe, mdio_in, phy_reset, phy_interrupt;
  logic     phy_mdc, phy_rst_n, phy_int_n;
  wire      phy_mdio;

  pullup (phy_mdio);

  mdio_master #(.CLAIM_LIMIT_CYCLES(CLAIM_TEST)) dut (
    .clk_ctrl, .rst_ctrl, .bus_req, .bus_rsp, .bus_ready,
    .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_reset, .phy_interrupt
  );

  mdio_io pins (
    .clk(clk_ctrl), .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_reset, .phy_interrupt,
    .phy_mdc, .phy_mdio, .phy_rst_n, .phy_int_n
  );

  mdio_phy_model #(.PHY_ADDRESS(PHY_ADDRESS)) phy (
    .rst_n(phy_rst_n), .mdc(phy_mdc), .mdio(phy_mdio), .int_n(phy_int_n)
  );

  // MDC period from the start bits to the end of the data, where the PHY model is inside a frame
  longint last_mdc_rise = -1;
  int     mdc_period_min = 1_000_000, mdc_period_max = 0;

  always @(posedge phy_mdc) begin
    if (last_mdc_rise >= 0 && int'(phy.field) != 0) begin
      if (int'(($time - last_mdc_rise) / CLOCK_PS) < mdc_period_min) mdc_period_min = int'(($time - last_mdc_rise) / CLOCK_PS);
      if (int'(($time - last_mdc_rise) / CLOCK_PS) > mdc_period_max) mdc_period_max = int'(($time - last_mdc_rise) / CLOCK_PS);
    end
    last_mdc_rise = $time;
  end

  // One register access: a clock of en, then ack or err within the bus timeout
  logic        last_ack, last_err;
  logic [31:0] last_rdata;
  logic        master = 1'b0;

  task automatic access(input logic read, input logic [15:0] address, input logic [31:0] wdata);
    int waited;
    @(posedge clk_ctrl);
    bus_req <= '{master: master, en: 1'b1, read: read, addr: address, wdata: wdata};
    @(posedge clk_ctrl);
    bus_req <= '0;
    waited = 0;
    while (!bus_rsp.ack && !bus_rsp.err && waited < 300) begin
      @(posedge clk_ctrl);
      waited++;
    end
    last_ack   = bus_rsp.ack;
    last_err   = bus_rsp.err;
    last_rdata = bus_rsp.rdata;
    if (!last_ack && !last_err)
      fail($sformatf("no answer to %s of %04h", read ? "read" : "write", address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    access(1'b1, address, '0);
    if (!last_ack)
      fail($sformatf("read of %04h refused with %08h", address, last_rdata));
    value = last_rdata;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    access(1'b0, address, value);
    if (!last_ack)
      fail($sformatf("write of %04h refused with %08h", address, last_rdata));
  endtask

  task automatic expect_busy(input logic [15:0] address, input logic [31:0] value, input string what);
    access(1'b0, address, value);
    if (!last_err || last_rdata != ERR_BUSY)
      fail($sformatf("%s: ack %0d err %0d code %08h, busy expected", what, last_ack, last_err, last_rdata));
  endtask

  task automatic expect_owned(input logic read, input logic [15:0] address, input logic [31:0] value,
                              input string what);
    access(read, address, value);
    if (!last_err || last_rdata != ERR_OWNED)
      fail($sformatf("%s: ack %0d err %0d code %08h, E000000A expected", what, last_ack, last_err, last_rdata));
  endtask

  task automatic wait_frame();
    logic [31:0] status;
    do begin
      repeat (20) @(posedge clk_ctrl);
      read_register(MDIO_STATUS, status);
    end while (status[0]);
  endtask

  // A command, then MDIO_STATUS polled until bit 0 clears; returns the clocks it took
  task automatic mdio_command(input logic read, input logic [4:0] phy_address, input logic [4:0] register,
                              input logic [15:0] value, output int clocks);
    logic [31:0] status;
    longint      start;
    start = $time;
    write_register(MDIO_COMMAND, {read, 5'd0, phy_address, register, value});
    do begin
      repeat (20) @(posedge clk_ctrl);
      read_register(MDIO_STATUS, status);
    end while (status[0] && $time - start < 100_000_000);
    if (status[0])
      fail("MDIO_STATUS busy for 100 us");
    clocks = int'(($time - start) / CLOCK_PS);
  endtask

  task automatic mdio_read(input logic [4:0] phy_address, input logic [4:0] register, output logic [15:0] value,
                           output logic no_answer);
    int          clocks;
    logic [31:0] status, data;
    mdio_command(1'b1, phy_address, register, 16'h0000, clocks);
    read_register(MDIO_STATUS, status);
    read_register(MDIO_DATA, data);
    value     = data[15:0];
    no_answer = status[4];
  endtask

  task automatic expect_read(input logic [4:0] register, input logic [15:0] expected, input string what);
    logic [15:0] value;
    logic        no_answer;
    mdio_read(PHY_ADDRESS, register, value, no_answer);
    if (value !== expected || no_answer)
      fail($sformatf("%s: register %0d read %04h, no answer %0d, expected %04h", what, register, value,
                     no_answer, expected));
    else
      $display("ok   %s: register %0d = %04h", what, register, value);
  endtask

  // Reset sequence: PHY held 10 ms, commands refused for 5 ms more
  task automatic check_reset_sequence(input longint start, input string what);
    logic [31:0] status;
    longint      released;
    read_register(MDIO_STATUS, status);
    if (!status[3])
      fail($sformatf("%s: MDIO_STATUS bit 3 clear during the reset sequence", what));
    expect_busy(MDIO_COMMAND, 32'h8000_0000 | (32'(PHY_ADDRESS) << 21), {what, ": command during the PHY reset"});
    while (!phy_rst_n && $time - start < 64'd20_000_000_000)
      @(posedge clk_ctrl);
    released = $time;
    if (released - start < 64'd10_000_000_000 - 2 * CLOCK_PS || released - start > 64'd10_100_000_000)
      fail($sformatf("%s: phy_rst_n low for %0d ns, 10 ms expected", what, (released - start) / 1000));
    #2ms;
    expect_busy(MDIO_COMMAND, 32'h8000_0000 | (32'(PHY_ADDRESS) << 21), {what, ": command 2 ms into the start-up"});
    #3.2ms;
    read_register(MDIO_STATUS, status);
    if (status[3] || status[0])
      fail($sformatf("%s: MDIO_STATUS %08h 5.2 ms after the PHY reset ended", what, status));
    $display("ok   %s: phy_rst_n low for %0d us, commands refused until the start-up ended", what,
             (released - start) / 1_000_000);
  endtask

  logic [31:0] value32;
  logic [15:0] value16;
  logic        no_answer;
  int          clocks;
  longint      reset_end;

  initial begin
    repeat (10) @(posedge clk_ctrl);
    rst_ctrl = 1'b0;
    reset_end = $time;
    @(posedge clk_ctrl);
    if (!bus_ready)
      fail("bus_ready low after the control reset");
    if (phy_rst_n)
      fail("phy_rst_n high right after the control reset");

    read_register(MDIO_ID, value32);
    if (value32 != 32'h4D44_494F)
      fail($sformatf("MDIO_ID %08h", value32));
    check_reset_sequence(reset_end, "power-up");

    // Reads, write and read-back, the line idle high
    read_register(MDIO_STATUS, value32);
    if (!value32[1])
      fail("MDIO_STATUS bit 1 low with the line idle");
    expect_read(5'd2, 16'h0022, "identifier");
    expect_read(5'd3, 16'h1622, "identifier");
    expect_read(5'd0, 16'h1140, "control reset value");
    mdio_command(1'b0, PHY_ADDRESS, 5'd4, 16'h0DE1, clocks);
    if (phy.registers[4] != 16'h0DE1)
      fail($sformatf("PHY register 4 is %04h after the write", phy.registers[4]));
    if (clocks < 64 * 24 || clocks > 68 * 24)
      fail($sformatf("write frame took %0d clocks, 65 MDC periods expected", clocks));
    expect_read(5'd4, 16'h0DE1, "written register");
    if (mdc_period_min != 24 || mdc_period_max != 24)
      fail($sformatf("MDC period %0d to %0d clocks, 24 expected", mdc_period_min, mdc_period_max));

    // No PHY at the address
    mdio_read(5'd7, 5'd2, value16, no_answer);
    if (!no_answer || value16 != 16'hFFFF)
      fail($sformatf("absent PHY: data %04h, bit 4 %0d", value16, no_answer));
    else
      $display("ok   absent PHY: bit 4 set, data FFFF");
    expect_read(5'd2, 16'h0022, "bit 4 clears on the next answer");

    // Busy while a frame runs, and the frame undisturbed
    write_register(MDIO_COMMAND, {1'b1, 5'd0, PHY_ADDRESS, 5'd3, 16'h0000});
    expect_busy(MDIO_COMMAND, {1'b0, 5'd0, PHY_ADDRESS, 5'd4, 16'h0000}, "second command during a frame");
    expect_busy(PHY_RESET, 32'h1, "PHY reset during a frame");
    do begin
      repeat (20) @(posedge clk_ctrl);
      read_register(MDIO_STATUS, value32);
    end while (value32[0]);
    read_register(MDIO_DATA, value32);
    if (value32[15:0] != 16'h1622 || phy.registers[4] != 16'h0DE1)
      fail($sformatf("frame disturbed by the refused commands: data %04h, register 4 %04h", value32[15:0],
                     phy.registers[4]));
    else
      $display("ok   busy: both refused with E0000007, the running read returned %04h", value32[15:0]);

    // Interrupt: enable link up in the PHY, raise it, clear it by reading the PHY
    mdio_command(1'b0, PHY_ADDRESS, 5'h1B, 16'h0100, clocks);
    read_register(PHY_IRQ, value32);
    if (value32[0])
      fail("PHY_IRQ set before any interrupt");
    phy.raise_event(0);
    repeat (10) @(posedge clk_ctrl);
    read_register(MDIO_STATUS, value32);
    if (!value32[2])
      fail("MDIO_STATUS bit 2 clear with phy_int_n low");
    read_register(PHY_IRQ, value32);
    if (!value32[0])
      fail("PHY_IRQ bit 0 not set by the interrupt");
    expect_read(5'h1B, 16'h0101, "interrupt register");
    repeat (10) @(posedge clk_ctrl);
    read_register(MDIO_STATUS, value32);
    if (value32[2] || !phy_int_n)
      fail("interrupt still asserted after the PHY's register was read");
    read_register(PHY_IRQ, value32);
    if (!value32[0])
      fail("PHY_IRQ bit 0 cleared without a write");
    write_register(PHY_IRQ, 32'h1);
    read_register(PHY_IRQ, value32);
    if (value32[0])
      fail("PHY_IRQ bit 0 not cleared by a write of 1");
    phy.raise_event(0);
    repeat (10) @(posedge clk_ctrl);
    read_register(PHY_IRQ, value32);
    if (!value32[0])
      fail("PHY_IRQ bit 0 not set by the second interrupt");
    else
      $display("ok   interrupt: status bit 2 follows phy_int_n, PHY_IRQ set per assertion and cleared by a write of 1");
    expect_read(5'h1B, 16'h0101, "interrupt register");
    write_register(PHY_IRQ, 32'h1);

    // An assertion in the clock that takes a clearing write of PHY_IRQ, placed at the master's
    // input, must leave PHY_IRQ set
    read_register(PHY_IRQ, value32);
    if (value32[0])
      fail("PHY_IRQ set before the edge placed on the clearing write");
    @(negedge clk_ctrl);
    bus_req = '{master: 1'b0, en: 1'b1, read: 1'b0, addr: PHY_IRQ, wdata: 32'h1};
    force phy_interrupt = 1'b1;
    #1;
    if (!dut.bus_req.en || !dut.phy_interrupt || dut.interrupt_before)
      fail("edge and clearing write not placed in one clock");
    @(posedge clk_ctrl);
    #1;
    bus_req = '0;
    if (!bus_rsp.ack)
      fail("clearing write of PHY_IRQ not acknowledged");
    repeat (4) @(posedge clk_ctrl);
    release phy_interrupt;
    repeat (4) @(posedge clk_ctrl);
    read_register(PHY_IRQ, value32);
    if (!value32[0])
      fail("PHY_IRQ lost an assertion in the clock of a clearing write");
    else
      $display("ok   interrupt: an assertion in the clock of a clearing write leaves PHY_IRQ set");
    write_register(PHY_IRQ, 32'h1);
    read_register(PHY_IRQ, value32);
    if (value32[0])
      fail("PHY_IRQ not cleared by a write after the placed edge");

    // Register sequences of two masters: master 0's read claims MDIO_COMMAND and MDIO_DATA
    // until master 0 has read the data, and the claim stands while the frame runs
    master = 1'b0;
    write_register(MDIO_COMMAND, {1'b1, 5'd0, PHY_ADDRESS, 5'd3, 16'h0000});
    master = 1'b1;
    expect_owned(1'b0, MDIO_COMMAND, {1'b0, 5'd0, PHY_ADDRESS, 5'd4, 16'h1111}, "command of master 1 in master 0's read");
    expect_owned(1'b1, MDIO_DATA, '0, "data read of master 1 in master 0's read");
    read_register(MDIO_STATUS, value32);
    if (!value32[0])
      fail("master 0's frame not running");
    repeat (CLAIM_TEST + 200) @(posedge clk_ctrl);
    expect_owned(1'b0, MDIO_COMMAND, {1'b0, 5'd0, PHY_ADDRESS, 5'd4, 16'h1111}, "command of master 1 late in the frame");
    wait_frame();
    expect_owned(1'b1, MDIO_DATA, '0, "data read of master 1 after the frame, before master 0's read");
    master = 1'b0;
    read_register(MDIO_DATA, value32);
    if (value32[15:0] != 16'h1622)
      fail($sformatf("master 0's read returned %04h", value32[15:0]));

    // Master 1's write frame ends its own sequence
    master = 1'b1;
    read_register(MDIO_DATA, value32);
    write_register(MDIO_COMMAND, {1'b0, 5'd0, PHY_ADDRESS, 5'd4, 16'h0C01});
    master = 1'b0;
    expect_owned(1'b0, MDIO_COMMAND, {1'b1, 5'd0, PHY_ADDRESS, 5'd4, 16'h0000}, "command of master 0 in master 1's write");
    master = 1'b1;
    wait_frame();
    master = 1'b0;
    expect_read(5'd4, 16'h0C01, "read of master 0 after master 1's write");

    // A read whose data is never taken lapses CLAIM_TEST clocks after the frame
    write_register(MDIO_COMMAND, {1'b1, 5'd0, PHY_ADDRESS, 5'd2, 16'h0000});
    wait_frame();
    master = 1'b1;
    expect_owned(1'b1, MDIO_DATA, '0, "data read of master 1 before the claim lapses");
    repeat (CLAIM_TEST + 10) @(posedge clk_ctrl);
    read_register(MDIO_DATA, value32);
    if (value32[15:0] != 16'h0022)
      fail($sformatf("data read of master 1 after the claim lapsed gave %04h", value32[15:0]));
    master = 1'b0;
    if (failures == 0)
      $display("ok   register sequences: the other master refused with E000000A until the owner's sequence ended");

    // PHY reset by the host: the PHY's registers return to their reset values
    write_register(PHY_RESET, 32'h1);
    repeat (3) @(posedge clk_ctrl);
    if (phy_rst_n)
      fail("phy_rst_n high after a write of PHY_RESET");
    check_reset_sequence($time - 3 * CLOCK_PS, "PHY_RESET");
    expect_read(5'd4, 16'h01E1, "register 4 after the PHY reset");

    // An interrupt already asserted when the control reset ends counts as an assertion. The
    // PHY is held in reset by the master then, so the line is held low from the board side.
    irq_failures = failures;
    force phy_int_n = 1'b0;
    @(negedge clk_ctrl);
    rst_ctrl = 1'b1;
    repeat (5) @(negedge clk_ctrl);
    rst_ctrl = 1'b0;
    repeat (10) @(posedge clk_ctrl);
    read_register(MDIO_STATUS, value32);
    begin
      logic level;
      level = value32[2];
      read_register(PHY_IRQ, value32);
      if (!level || !value32[0])
        fail($sformatf("interrupt asserted through the control reset: MDIO_STATUS bit 2 %0d, PHY_IRQ %0d",
                       level, value32[0]));
    end
    write_register(PHY_IRQ, 32'h1);
    repeat (10) @(posedge clk_ctrl);
    read_register(PHY_IRQ, value32);
    if (value32[0])
      fail("PHY_IRQ set again by the held interrupt after a write of 1");
    release phy_int_n;
    repeat (10) @(posedge clk_ctrl);
    read_register(PHY_IRQ, value32);
    if (value32[0])
      fail("PHY_IRQ set by the release of the interrupt");
    if (failures == irq_failures)
      $display("ok   interrupt asserted through the control reset: counted once when the reset ended");

    if (phy.errors != 0)
      fail($sformatf("the PHY model counted %0d errors", phy.errors));
    if (failures == 0)
      $display("PASS tb_mdio_master: %0d reads and %0d writes at the PHY, MDC period %0d clocks",
               phy.reads, phy.writes, mdc_period_min);
    else
      $display("FAIL tb_mdio_master: %0d failures", failures);
    $finish;
  end

  initial begin
    #60ms;
    $display("FAIL tb_mdio_master: time-out");
    $finish;
  end

endmodule
