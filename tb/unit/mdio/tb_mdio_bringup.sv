// Bring-up testbench of the MDIO master through its pin cells, against a clause 22 PHY model
module tb_mdio_bringup;
  import dso_pkg::*;
  import bus_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int          RESET_CYCLES = 1000;
  localparam int          START_CYCLES = 500;
  localparam logic [4:0]  PHY_ADDRESS  = 5'd3;
  localparam logic [31:0] ERR_BUSY     = 32'hE000_0007;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL %0t %s", $realtime, message);
  endtask

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #10 clk = !clk;

  // Registers hold their power-up values until the reset has passed through them
  int   clocks_in_reset = 0;
  logic settled = 1'b0;

  always @(posedge clk) begin
    if (rst) clocks_in_reset <= clocks_in_reset + 1;
    if (clocks_in_reset >= 3) settled <= 1'b1;
  end

  // Master and pins
  bus_req_t bus_req = '0;
  bus_rsp_t bus_rsp;
  logic     bus_ready;
  logic     mdc, mdio_out, mdio_oe, mdio_in, phy_reset, phy_interrupt;
  logic     phy_mdc, phy_rst_n;
  logic     phy_int_n = 1'b1;
  wire      phy_mdio;

  mdio_master #(.RESET_CYCLES(RESET_CYCLES), .START_CYCLES(START_CYCLES)) dut (
    .clk_ctrl(clk), .rst_ctrl(rst), .bus_req, .bus_rsp, .bus_ready,
    .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_reset, .phy_interrupt
  );

  mdio_io pins (
    .clk, .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_reset, .phy_interrupt,
    .phy_mdc, .phy_mdio, .phy_rst_n, .phy_int_n
  );

  // The pin cell drives MDIO one clock after mdio_oe, and the board pulls it up
  logic master_drives = 1'b0;
  logic phy_drives = 1'b0;
  logic phy_bit = 1'b1;

  always @(posedge clk) master_drives <= mdio_oe;

  assign phy_mdio = phy_drives ? phy_bit : 1'bz;
  pullup (phy_mdio);

  always @(clk)
    if (master_drives && phy_drives) fail("master and PHY drive MDIO together");

  // PHY model: registers of one address, read data launched a delay after MDC rises
  realtime     phy_delay = 300.0;
  logic [15:0] phy_regs [32];
  int          ones = 0;
  int          frame_bit = -1;
  logic [11:0] header;
  logic [17:0] write_bits;
  int          frames_seen = 0;
  int          rises = 0;

  task automatic phy_launch(input logic drive, input logic value);
    fork
      begin
        #(phy_delay);
        phy_drives = drive;
        phy_bit    = value;
      end
    join_none
  endtask

  // Frame bits are numbered from 1 at the first preamble one, so the PHY samples bit n at
  // the rising edge of MDC period n and launches read bit n at the edge before it
  always @(posedge phy_mdc) begin
    logic sampled;
    sampled = phy_mdio;
    rises++;

    if (frame_bit < 0) begin
      if (sampled === 1'b1) begin
        ones++;
      end else begin
        if (ones < 32) fail($sformatf("start after %0d preamble ones", ones));
        frame_bit = 33;
        header    = '0;
      end
    end else begin
      frame_bit++;
      if (frame_bit == 34) begin
        if (sampled !== 1'b1) fail("start bits not 01");
      end else if (frame_bit <= 46) begin
        header = {header[10:0], sampled};
      end else if (header[11:10] == 2'b10) begin
        // Read: turnaround zero, data, then release
        if (header[9:5] == PHY_ADDRESS && frame_bit == 47)
          phy_launch(1'b1, 1'b0);
        if (header[9:5] == PHY_ADDRESS && frame_bit >= 48 && frame_bit <= 63)
          phy_launch(1'b1, phy_regs[header[4:0]][63 - frame_bit]);
        if (frame_bit == 64) begin
          phy_launch(1'b0, 1'b1);
          frame_bit = -1;
          ones = 0;
          frames_seen++;
        end
      end else if (header[11:10] == 2'b01) begin
        write_bits = {write_bits[16:0], sampled};
        if (frame_bit == 64) begin
          if (write_bits[17:16] != 2'b10) fail("write turnaround not 10");
          if (header[9:5] == PHY_ADDRESS) phy_regs[header[4:0]] = write_bits[15:0];
          frame_bit = -1;
          ones = 0;
          frames_seen++;
        end
      end else begin
        fail($sformatf("op code %b", header[11:10]));
        frame_bit = -1;
        ones = 0;
      end
    end
  end

  // MDC at the pin: 12 clocks high and 12 low, MDIO changes only as MDC falls
  int   mdc_high = 0;
  int   mdc_low = 0;
  logic mdc_before = 1'b0;
  logic mdio_before = 1'b1;
  logic drive_before = 1'b0;

  always @(posedge clk) begin
    mdc_before   <= phy_mdc;
    mdio_before  <= phy_mdio;
    drive_before <= master_drives;
    if (phy_mdc) mdc_high <= mdc_before ? mdc_high + 1 : 1;
    else         mdc_low  <= mdc_before ? 1 : mdc_low + 1;
    if (settled && phy_mdc && !mdc_before && mdc_low < 12 && rises > 0)
      fail($sformatf("MDC low for %0d clocks", mdc_low));
    if (settled && !phy_mdc && mdc_before && mdc_high != 12)
      fail($sformatf("MDC high for %0d clocks", mdc_high));
    if (master_drives && drive_before && phy_mdio !== mdio_before && !(mdc_before && !phy_mdc))
      fail("MDIO changed away from the falling edge of MDC");
  end

  // Register bus
  logic [31:0] rdata;
  logic        rerr;

  task automatic access(input logic read, input logic [7:0] offset, input logic [31:0] wdata);
    int clocks;
    @(negedge clk);
    bus_req = '{master: 1'b0, en: 1'b1, read: read, addr: {8'h51, offset}, wdata: wdata};
    @(negedge clk);
    bus_req = '0;
    clocks = 0;
    while (!bus_rsp.ack && !bus_rsp.err) begin
      @(negedge clk);
      if (++clocks > TIMEOUT_CYCLES) begin
        fail("no answer within the bus timeout");
        break;
      end
    end
    rdata = bus_rsp.rdata;
    rerr  = bus_rsp.err;
  endtask

  task automatic expect_ok(input logic read, input logic [7:0] offset, input logic [31:0] wdata,
                           input string what);
    access(read, offset, wdata);
    if (rerr) fail($sformatf("%s: err %h", what, rdata));
  endtask

  task automatic expect_err(input logic read, input logic [7:0] offset, input logic [31:0] wdata,
                            input logic [31:0] code, input string what);
    access(read, offset, wdata);
    if (!rerr || rdata != code) fail($sformatf("%s: err %b code %h, expected %h", what, rerr, rdata, code));
  endtask

  task automatic wait_idle();
    int polls = 0;
    do begin
      expect_ok(1'b1, 8'h01, '0, "status poll");
      polls++;
    end while (rdata[0] && polls < 1000);
    if (rdata[0]) fail("frame never ended");
  endtask

  task automatic mdio_write(input logic [4:0] phy, input logic [4:0] register, input logic [15:0] value);
    expect_ok(1'b0, 8'h02, {6'd0, phy, register, value}, "MDIO write");
    wait_idle();
  endtask

  task automatic mdio_read(input logic [4:0] phy, input logic [4:0] register);
    expect_ok(1'b0, 8'h02, {1'b1, 5'd0, phy, register, 16'd0}, "MDIO read command");
    wait_idle();
    expect_ok(1'b1, 8'h03, '0, "MDIO_DATA");
  endtask

  int      rst_n_low = 0;
  int      rises_before;

  always @(posedge clk) if (!phy_rst_n) rst_n_low <= rst_n_low + 1;

  initial begin
    repeat (20) @(posedge clk);
    if (bus_ready) fail("ready in reset");
    if (phy_rst_n !== 1'b0) fail("PHY not in reset with the control domain");
    rst_n_low = 0;
    @(negedge clk) rst = 1'b0;

    // Reset sequence after the control reset
    repeat (5) @(posedge clk);
    expect_ok(1'b1, 8'h00, '0, "MDIO_ID");
    if (rdata != 32'h4D44_494F) fail($sformatf("MDIO_ID %h", rdata));
    expect_ok(1'b1, 8'h01, '0, "status in sequence");
    if (rdata[3] != 1'b1) fail("reset sequence not shown");
    expect_err(1'b0, 8'h02, 32'h0003_0000, ERR_BUSY, "command during the reset sequence");
    expect_err(1'b0, 8'h04, 32'h1, ERR_BUSY, "PHY_RESET during the reset sequence");
    wait (phy_rst_n);
    if (rst_n_low < RESET_CYCLES || rst_n_low > RESET_CYCLES + 4)
      fail($sformatf("PHY reset held %0d clocks after the control reset", rst_n_low));
    do expect_ok(1'b1, 8'h01, '0, "status"); while (rdata[3]);
    if (frames_seen != 0) fail("frame during the reset sequence");

    // Writes and reads at the slowest PHY, then at the fastest
    foreach (phy_regs[i]) phy_regs[i] = 16'(i * 16'h1111);
    rises_before = rises;
    mdio_write(PHY_ADDRESS, 5'd4, 16'hA5C3);
    if (phy_regs[4] != 16'hA5C3) fail($sformatf("PHY register 4 is %h after the write", phy_regs[4]));
    if (rises - rises_before != 65) fail($sformatf("write frame of %0d MDC periods", rises - rises_before));
    for (int pass = 0; pass < 2; pass++) begin
      phy_delay = pass == 0 ? 300.0 : 0.5;
      for (int r = 0; r < 32; r += 7) begin
        rises_before = rises;
        mdio_read(PHY_ADDRESS, 5'(r));
        if (rdata[15:0] != phy_regs[r])
          fail($sformatf("read register %0d at %0.1f ns: %h, expected %h", r, phy_delay, rdata[15:0], phy_regs[r]));
        if (rises - rises_before != 65) fail($sformatf("read frame of %0d MDC periods", rises - rises_before));
        expect_ok(1'b1, 8'h01, '0, "status after a read");
        if (rdata[4]) fail("no-answer bit set after a good read");
      end
    end
    if (frames_seen != 11) fail($sformatf("%0d frames seen by the PHY", frames_seen));

    // No PHY at the address
    mdio_read(5'd17, 5'd2);
    if (rdata[15:0] != 16'hFFFF) fail($sformatf("read without a PHY gave %h", rdata[15:0]));
    expect_ok(1'b1, 8'h01, '0, "status after no answer");
    if (!rdata[4]) fail("no-answer bit not set");
    mdio_read(PHY_ADDRESS, 5'd4);
    expect_ok(1'b1, 8'h01, '0, "status after an answer");
    if (rdata[4]) fail("no-answer bit not cleared by the next read");

    // Busy while a frame runs
    expect_ok(1'b0, 8'h02, {6'd0, PHY_ADDRESS, 5'd9, 16'h1234}, "MDIO write");
    expect_err(1'b0, 8'h02, {6'd0, PHY_ADDRESS, 5'd9, 16'h9999}, ERR_BUSY, "second command");
    expect_err(1'b0, 8'h04, 32'h1, ERR_BUSY, "PHY_RESET during a frame");
    wait_idle();
    if (phy_regs[9] != 16'h1234) fail("the busy refusal disturbed the frame");

    // Register map
    expect_err(1'b1, 8'h06, '0, ERR_OFFSET, "unknown offset");
    expect_err(1'b0, 8'h00, '0, ERR_READ_ONLY, "write of MDIO_ID");
    expect_err(1'b0, 8'h03, '0, ERR_READ_ONLY, "write of MDIO_DATA");
    expect_ok(1'b1, 8'h02, '0, "read of MDIO_COMMAND");
    if (rdata != 0) fail("MDIO_COMMAND does not read as zero");

    // Interrupt: level and one sticky bit per assertion
    expect_ok(1'b1, 8'h05, '0, "PHY_IRQ");
    if (rdata[0]) fail("PHY_IRQ set with no interrupt");
    @(negedge clk) phy_int_n = 1'b0;
    repeat (5) @(posedge clk);
    expect_ok(1'b1, 8'h01, '0, "status");
    if (!rdata[2]) fail("interrupt level not shown");
    expect_ok(1'b1, 8'h05, '0, "PHY_IRQ");
    if (!rdata[0]) fail("PHY_IRQ not set by the assertion");
    expect_ok(1'b0, 8'h05, 32'h1, "PHY_IRQ clear");
    expect_ok(1'b1, 8'h05, '0, "PHY_IRQ");
    if (rdata[0]) fail("PHY_IRQ set again by a held level");
    @(negedge clk) phy_int_n = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk) phy_int_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk) phy_int_n = 1'b1;
    expect_ok(1'b1, 8'h05, '0, "PHY_IRQ");
    if (!rdata[0]) fail("PHY_IRQ missed the second assertion");

    // PHY reset by the host
    rst_n_low = 0;
    expect_ok(1'b0, 8'h04, 32'h1, "PHY_RESET");
    expect_ok(1'b1, 8'h01, '0, "status");
    if (!rdata[3]) fail("PHY reset sequence not running");
    expect_err(1'b0, 8'h02, 32'h0003_0000, ERR_BUSY, "command during the PHY reset");
    wait (phy_rst_n);
    if (rst_n_low < RESET_CYCLES || rst_n_low > RESET_CYCLES + 4)
      fail($sformatf("PHY reset held %0d clocks after PHY_RESET", rst_n_low));
    do expect_ok(1'b1, 8'h01, '0, "status"); while (rdata[3]);
    mdio_read(PHY_ADDRESS, 5'd9);
    if (rdata[15:0] != 16'h1234) fail("read after the PHY reset");

    // A control reset in the middle of a frame, then a clean frame
    expect_ok(1'b0, 8'h02, {6'd0, PHY_ADDRESS, 5'd10, 16'h5555}, "MDIO write");
    repeat (400) @(posedge clk);
    @(negedge clk) rst = 1'b1;
    repeat (3) @(posedge clk);
    if (phy_rst_n !== 1'b0) fail("PHY not in reset with the control domain");
    @(negedge clk) rst = 1'b0;
    wait (phy_rst_n);
    do expect_ok(1'b1, 8'h01, '0, "status"); while (rdata[3]);
    mdio_write(PHY_ADDRESS, 5'd11, 16'h0F0F);
    if (phy_regs[11] != 16'h0F0F) fail("write after a cut frame");

    if (errors == 0) $display("PASS tb_mdio_bringup");
    else $display("FAIL tb_mdio_bringup: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_mdio_bringup: timeout");
    $finish;
  end

endmodule
