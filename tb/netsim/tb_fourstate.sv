// Four-state run of the whole image: every domain reset in turn, and no unknown control
// pin or unit handshake once its domain has left reset
`timescale 1ps/1ps
module tb_fourstate;

  // Board clocks as in tb_top.sv, each with a stop for the lock-loss resets
  logic osc_clk = 1'b0, sample_ref_clk = 1'b0, rgmii_rxc = 1'b0;
  bit   osc_stopped = 1'b0, ref_stopped = 1'b0, rxc_stopped = 1'b0;

  initial begin
    #3_217;
    forever begin
      if (!osc_stopped) osc_clk = 1'b1;
      #10_000;
      osc_clk = 1'b0;
      #10_000;
    end
  end

  initial begin
    #600;
    forever begin
      if (!ref_stopped) sample_ref_clk = 1'b1;
      #4_000;
      sample_ref_clk = 1'b0;
      #4_000;
    end
  end

  initial begin
    #1_111;
    forever begin
      if (!rxc_stopped) rgmii_rxc = 1'b1;
      #4_000;
      rgmii_rxc = 1'b0;
      #4_000;
    end
  end

  // Pins
  wire  [7:0]  adc_d [4];
  wire  [3:0]  adc_dco, adc_csb, adc_sclk, adc_sync;
  wire  [3:0]  adc_sdio;
  wire  [3:0]  model_sdio_out, model_sdio_oe;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         rgmii_txc, rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = 4'd0;
  wire         phy_mdc, phy_rst_n, phy_int_n;
  wire         phy_mdio;
  wire         flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;
  wire  [3:0]  led;

  for (genvar i = 0; i < 32; i++) begin : g_dq_pull
    pullup (sdram_dq[i]);
  end
  pullup (phy_mdio);

  dso_top dut (
    .osc_clk(osc_clk), .sample_ref_clk(sample_ref_clk),
    .adc0_d(adc_d[0]), .adc0_dco(adc_dco[0]), .adc0_csb(adc_csb[0]), .adc0_sclk(adc_sclk[0]),
    .adc0_sdio(adc_sdio[0]), .adc0_sync(adc_sync[0]),
    .adc1_d(adc_d[1]), .adc1_dco(adc_dco[1]), .adc1_csb(adc_csb[1]), .adc1_sclk(adc_sclk[1]),
    .adc1_sdio(adc_sdio[1]), .adc1_sync(adc_sync[1]),
    .adc2_d(adc_d[2]), .adc2_dco(adc_dco[2]), .adc2_csb(adc_csb[2]), .adc2_sclk(adc_sclk[2]),
    .adc2_sdio(adc_sdio[2]), .adc2_sync(adc_sync[2]),
    .adc3_d(adc_d[3]), .adc3_dco(adc_dco[3]), .adc3_csb(adc_csb[3]), .adc3_sclk(adc_sclk[3]),
    .adc3_sdio(adc_sdio[3]), .adc3_sync(adc_sync[3]),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_rst_n(phy_rst_n), .phy_int_n(phy_int_n),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso), .flash_wp_n(flash_wp_n),
    .flash_hold_n(flash_hold_n),
    .led(led)
  );

  // Board parts
  sdram_model u_sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  int unsigned flash_errors, flash_ignored, flash_programs, flash_erases;

  spi_flash_model #(.BUSY_SCALE(0.0001)) u_flash (
    .sclk(dut.\u_flash_io.user_mclk .mclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso),
    .wp_n(flash_wp_n), .hold_n(flash_hold_n),
    .errors(flash_errors), .ignored(flash_ignored), .programs(flash_programs), .erases(flash_erases)
  );

  mdio_phy_model u_phy (.rst_n(phy_rst_n), .mdc(phy_mdc), .mdio(phy_mdio), .int_n(phy_int_n));

  // ADCs, each sending a hash of its sample number
  for (genvar c = 0; c < 4; c++) begin : g_adc
    longint     source_index;
    logic [7:0] source_value = 8'd0;

    adc_model #(.CHANNEL(c)) u_adc (
      .lane(adc_d[c]), .dco(adc_dco[c]), .sync(adc_sync[c]),
      .spi_csb(adc_csb[c]), .spi_sclk(adc_sclk[c]), .spi_sdio_in(adc_sdio[c]),
      .spi_sdio_out(model_sdio_out[c]), .spi_sdio_oe(model_sdio_oe[c]),
      .source_index(source_index), .source_value(source_value)
    );

    assign adc_sdio[c] = model_sdio_oe[c] ? model_sdio_out[c] : 1'bz;

    always @(source_index) source_value = (source_index * 37 + c * 91) ^ (source_index >> 5);

    initial begin
      #1;
      u_adc.sync_nominal_ps = 1000;
      u_adc.sync_spread_ps  = 1400;
      u_adc.lane_spread_ps  = 800;
      u_adc.power_up(longint'(c) + 4);
    end
  end

  // Checks. Each group is sampled on the falling edge of its clock, from the second
  // clock after its reset is released, and every unknown or floating bit counts.
  localparam int GROUPS = 7;
  string group_name [GROUPS] = '{"control-domain handshake", "control pin (ADC SPI and SYNC, flash CS, MDC, PHY reset, LED)",
                                 "system-domain handshake", "SDRAM command pin", "Ethernet transmit handshake",
                                 "RGMII TX_CTL or TXC", "trigger-domain handshake"};
  int unknowns [GROUPS];
  int errors = 0;
  initial for (int i = 0; i < GROUPS; i++) unknowns[i] = 0;

  task automatic unknown(input int group, input logic [127:0] value);
    unknowns[group]++;
    errors++;
    if (unknowns[group] <= 3) $display("FAIL %0t ps: unknown %s %b", $time, group_name[group], value);
  endtask

  // Control domain: bus handshakes, slave responses and control pins
  // The elaborated netlist flattens the request array with the width of bus_req_t
  localparam int REQUEST_BITS = 51;

  logic [9:0] slave_en, slave_ack, slave_err;
  for (genvar i = 0; i < 10; i++) begin : g_slave
    assign slave_en[i]  = dut.slave_req[REQUEST_BITS * i + 49];
    assign slave_ack[i] = dut.slave_rsp[34 * i + 33];
    assign slave_err[i] = dut.slave_rsp[34 * i + 32];
  end

  wire [63:0] ctrl_flags = {dut.bridge_req[49], dut.debug_req[49], dut.bus_req[49], slave_en, slave_ack, slave_err,
                            dut.slave_ready, dut.bus_rsp[33:32], dut.bridge_rsp[33:32], dut.debug_rsp[33:32],
                            dut.soft_reset, dut.lost_clear, dut.sdio_oe, dut.mdio_oe};
  wire [31:0] ctrl_pins  = {adc_csb, adc_sclk, adc_sync, flash_cs_n, phy_mdc, phy_rst_n, led};

  // System domain: SDRAM controller, drain, readout and bridge handshakes, SDRAM command pins
  wire [31:0] sys_flags = {dut.wr_req, dut.wr_grant, dut.wr_data_en, dut.wr_done, dut.rd_req, dut.rd_grant,
                           dut.rd_data_valid, dut.rd_done, dut.sdram_init_done, dut.refresh_pulse,
                           dut.read_wait_valid, dut.ring_rd_en, dut.sym_rd_en, dut.evt_rd_en, dut.drain_ready,
                           dut.rearm, dut.seg_cmd_valid, dut.seg_cmd_ready, dut.seg_list_valid, dut.seg_rsp_valid};
  wire [15:0] sys_pins  = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm};

  // Ethernet transmit side of the system clock: MAC, command and reply streams, readout frames
  wire [15:0] eth_flags = {dut.cmd_valid, dut.cmd_ready, dut.reply_valid, dut.reply_take, dut.reply_data_valid,
                           dut.reply_data_ready, dut.ro_frame_valid, dut.ro_frame_take, dut.ro_data_valid,
                           dut.ro_data_ready, dut.tx_ctl_rise, dut.tx_ctl_fall};

  // Trigger domain: samples from the capture units, freeze and arm
  wire [15:0] trig_flags = {dut.chan_valid, dut.retrain_pulse, dut.ring_frozen, dut.armed};

  int ctrl_up = 0, sys_up = 0, eth_up = 0, trig_up = 0;
  longint checked = 0;

  always @(negedge dut.clk_ctrl) begin
    ctrl_up = dut.rst_ctrl === 1'b0 ? ctrl_up + 1 : 0;
    if (ctrl_up >= 2) begin
      checked++;
      if (^ctrl_flags === 1'bx) unknown(0, ctrl_flags);
      if (^ctrl_pins === 1'bx) unknown(1, ctrl_pins);
    end
  end

  always @(negedge dut.clk_sys) begin
    sys_up = dut.rst_sys === 1'b0 ? sys_up + 1 : 0;
    eth_up = dut.rst_eth_tx === 1'b0 ? eth_up + 1 : 0;
    if (sys_up >= 2) begin
      checked++;
      if (^sys_flags === 1'bx) unknown(2, sys_flags);
      if (^sys_pins === 1'bx) unknown(3, sys_pins);
    end
    if (eth_up >= 2) begin
      checked++;
      if (^eth_flags === 1'bx) unknown(4, eth_flags);
    end
  end

  // RGMII TX_CTL changes on both edges of the transmit clock
  always @(rgmii_tx_ctl or rgmii_txc)
    if (eth_up >= 2 && ^{rgmii_tx_ctl, rgmii_txc} === 1'bx) unknown(5, {rgmii_tx_ctl, rgmii_txc});

  always @(negedge dut.clk_trig) begin
    trig_up = dut.rst_trig === 1'b0 ? trig_up + 1 : 0;
    if (trig_up >= 2) begin
      checked++;
      if (^trig_flags === 1'bx) unknown(6, trig_flags);
    end
  end

  // Every reset must be seen to assert and release after the first release
  wire [9:0] resets = {~dut.\u_jtag.jrstn , dut.\u_adc3.capture_rst , dut.\u_adc2.capture_rst ,
                       dut.\u_adc1.capture_rst , dut.\u_adc0.capture_rst , dut.rst_eth_rx, dut.rst_eth_tx,
                       dut.rst_trig, dut.rst_sys, dut.rst_ctrl};
  int releases [10];
  initial for (int i = 0; i < 10; i++) releases[i] = 0;
  for (genvar i = 0; i < 10; i++) begin : g_release
    always @(negedge resets[i]) releases[i]++;
  end

  // JTAG port, forced on the JTAGG model as in the JTAG unit bench, 24.4 MHz
  logic tck = 1'b0, tms = 1'b1, tdi = 1'b0;
  initial begin
    force dut.\u_jtag.u_jtagg .TCK = tck;
    force dut.\u_jtag.u_jtagg .TMS = tms;
    force dut.\u_jtag.u_jtagg .TDI = tdi;
  end

  task automatic tap_clock(input logic mode, input logic data, output logic sample);
    tms = mode;
    tdi = data;
    #20_500;
    sample = dut.\u_jtag.u_jtagg .TDO;
    tck = 1'b1;
    #20_500;
    tck = 1'b0;
  endtask

  task automatic tap_move(input logic mode);
    logic ignored;
    tap_clock(mode, 1'b0, ignored);
  endtask

  // Test-Logic-Reset, then ER1 into the instruction register
  localparam logic [7:0] ER1 = 8'h32;

  task automatic tap_reset();
    logic ignored;
    repeat (6) tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 8; i++) tap_clock(i == 7, ER1[i], ignored);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic scan(input logic [49:0] data_in, output logic [49:0] data_out);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    // Each bit goes through a variable of its own, because Icarus 13 does not copy a task's
    // output back to a bit select whose index is an automatic loop variable
    for (int i = 0; i < 50; i++) begin
      logic bit_out;
      tap_clock(i == 49, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  int transfers = 0, frames_read = 0, unknown_frames = 0;
  bit answered = 1'b0;

  // Every frame must be known in full once a transfer has been answered. Until then the
  // status registers, which have no reset and hold their configuration value (zero) on the
  // device, are unknown in simulation, so only the busy, lost and zero bits are checked.
  task automatic check_frame(input logic [49:0] frame, input string what);
    frames_read++;
    if (answered ? ^frame === 1'bx : ^{frame[17:3], frame[0]} === 1'bx) begin
      unknown_frames++;
      errors++;
      if (unknown_frames <= 3) $display("FAIL %0t ps: unknown status frame %b %s", $time, frame, what);
    end
  endtask

  task automatic access(input logic read, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    logic [49:0] frame;
    string       what;
    int polls;
    what = $sformatf("%s of %04h", read ? "read" : "write", addr);
    scan({wdata, addr, read, 1'b1}, frame);
    check_frame(frame, {"starting the ", what});
    polls = 0;
    do begin
      scan(50'd0, frame);
      polls++;
      check_frame(frame, {"polling the ", what});
    end while (frame[0] === 1'b1 && polls < 40);
    answered = frame[0] === 1'b0;
    rdata = frame[49:18];
    if (frame[0] !== 1'b0) begin
      errors++;
      $display("FAIL %0t ps: %s still busy after %0d polls", $time, what, polls);
    end else if (frame[3:1] !== 3'b001 || frame[17:4] !== 14'd0 || (!read && frame[49:18] !== 32'd0)) begin
      errors++;
      $display("FAIL %0t ps: %s answered frame %b", $time, what, frame);
    end
    transfers++;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] ignored;
    access(1'b0, addr, value, ignored);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] value);
    access(1'b1, addr, 32'd0, value);
  endtask

  // Receive side of the PHY: one frame at the RGMII pins, low nibble with the rising edge
  logic [7:0] frame [0:127];
  int         length;

  task automatic put(input logic [63:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--) begin
      frame[length] = value[8 * i +: 8];
      length++;
    end
  endtask

  task automatic send_frame();
    logic [31:0] crc;
    logic [7:0]  value;
    while (length < 60) put(0, 1);
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++)
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ frame[i][b]) ? 32'hEDB8_8320 : 32'h0);
    crc = ~crc;
    // Each nibble changes 1.5 ns before the edge that takes it, as in the top-level bench
    for (int i = 0; i < length + 12; i++) begin
      value = i < 7 ? 8'h55 : i == 7 ? 8'hD5 : i < length + 8 ? frame[i - 8] : crc[8 * (i - length - 8) +: 8];
      @(negedge rgmii_rxc);
      #2_500;
      rgmii_rx_ctl = 1'b1;
      rgmii_rxd    = value[3:0];
      @(posedge rgmii_rxc);
      #2_500;
      rgmii_rxd    = value[7:4];
    end
    @(negedge rgmii_rxc);
    #2_500;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = 4'd0;
  endtask

  // ARP request for the image's address from a host at 192.168.1.1
  task automatic send_arp();
    length = 0;
    put(48'hFFFF_FFFF_FFFF, 6); put(48'h0200_0000_0001, 6); put(16'h0806, 2);
    put(16'h0001, 2); put(16'h0800, 2); put(16'h0604, 2); put(16'h0001, 2);
    put(48'h0200_0000_0001, 6); put(32'hC0A8_0101, 4); put(48'h0, 6); put(32'hC0A8_010A, 4);
    send_frame();
  endtask

  int frames_out = 0;
  always @(posedge rgmii_tx_ctl) frames_out++;

  // Resets of the case
  task automatic settle(input int us);
    #(us * 64'd1_000_000);
  endtask

  task automatic soft_reset(input int bit_index);
    write(16'h0004, 32'd1 << bit_index);
    settle(2);
    write(16'h0004, 32'd0);
    settle(5);
  endtask

  logic [31:0] value;

  initial begin
    // The JTAG master leaves the toggle handshake between its JTCK and control sides
    // without a reset on purpose, because on the device those flops hold their
    // configuration value (zero): both toggles, their synchronizers and the done edge.
    // So do the trigger record toggle, the counter snapshot handshake and the drain's
    // re-arm toggle, whose synchronizers follow them in reset, the frozen flags of the
    // trigger record, which a reset leaves set, and each capture unit's SYNC command and
    // answer toggles and release answer toggle. The bench gives them that
    // value 1 us into the control reset, when every flop with a reset holds its reset
    // value. The JTAG master's JTCK side is reset by the TAP alone, which needs TCK, so
    // the TAP is reset next, still inside the control reset.
    #1_000_000;
    dut.\u_jtag.request_toggle = 1'b0;
    dut.\u_jtag.request_sync = 2'b00;
    dut.\u_jtag.done_toggle = 1'b0;
    dut.\u_jtag.done_sync = 1'b0;
    dut.\u_jtag.done_new = 1'b0;
    dut.\u_jtag.done_seen = 1'b0;
    dut.\u_trig.trigger_toggle = 1'b0;
    dut.\u_trig.u_regs.snap_req = 1'b0;
    dut.\u_trig.u_counters.snap_req_seen = 1'b0;
    dut.\u_trig.u_counters.snap_ack = 1'b0;
    dut.\u_seg.u_drain.rearm = 1'b0;
    dut.\u_trig.u_record.ring_frozen = 4'b0;
    dut.\u_adc0.u_ctrl.align_train_toggle = 1'b0;
    dut.\u_adc1.u_ctrl.align_train_toggle = 1'b0;
    dut.\u_adc2.u_ctrl.align_train_toggle = 1'b0;
    dut.\u_adc3.u_ctrl.align_train_toggle = 1'b0;
    dut.\u_adc0.u_align.done_toggle = 1'b0;
    dut.\u_adc1.u_align.done_toggle = 1'b0;
    dut.\u_adc2.u_align.done_toggle = 1'b0;
    dut.\u_adc3.u_align.done_toggle = 1'b0;
    dut.\u_adc0.u_align.release_done_toggle = 1'b0;
    dut.\u_adc1.u_align.release_done_toggle = 1'b0;
    dut.\u_adc2.u_align.release_done_toggle = 1'b0;
    dut.\u_adc3.u_align.release_done_toggle = 1'b0;
    tap_reset();
    if (dut.rst_ctrl !== 1'b1) begin
      errors++;
      $display("FAIL the control reset ended before the JTAG port was reset");
    end
    wait (dut.rst_ctrl === 1'b0);
    settle(2);
    read(16'h0000, value);
    $display("%0t ps: global id %08h", $time, value);
    if (value !== 32'h4B44_534F) begin
      errors++;
      $display("FAIL global id read as %08h", value);
    end

    // Steady time and lock hold of 5 us, as in the top-level bench, so that each capture
    // unit leaves its reset within the case
    for (int c = 0; c < 4; c++) begin
      write(16'h2004 + c * 16'h100, 250);
      write(16'h2005 + c * 16'h100, 250);
    end
    for (int step = 0; step < 40 && releases[5] + releases[6] + releases[7] + releases[8] < 4; step++) settle(1);

    // Ethernet traffic: an ARP request, which the image answers
    send_arp();
    settle(10);
    $display("%0t ps: %0d frames sent by the image", $time, frames_out);

    // Soft resets of the trigger and system domains
    soft_reset(1);
    soft_reset(0);

    // Lost clocks: every ADC data clock and the PHY receive clock together, then the oscillator
    fork
      g_adc[0].u_adc.stop_clock(4_000_000);
      g_adc[1].u_adc.stop_clock(4_000_000);
      g_adc[2].u_adc.stop_clock(4_000_000);
      g_adc[3].u_adc.stop_clock(4_000_000);
    join_none
    rxc_stopped = 1'b1;
    settle(3);
    rxc_stopped = 1'b0;
    settle(12);
    osc_stopped = 1'b1;
    settle(3);
    osc_stopped = 1'b0;
    wait (dut.rst_ctrl === 1'b0);
    settle(5);

    // The JTAG port's own reset, then one more transfer
    tap_reset();
    read(16'h0000, value);
    if (value !== 32'h4B44_534F) begin
      errors++;
      $display("FAIL global id read as %08h after the TAP reset", value);
    end
    settle(5);

    $display("summary: %0d JTAG transfers, %0d status frames read, %0d unknown", transfers, frames_read, unknown_frames);
    if (frames_read < 2 * transfers) begin
      errors++;
      $display("FAIL only %0d status frames read for %0d transfers", frames_read, transfers);
    end
    $display("summary: %0t ps simulated, %0d samples checked, resets released %0d (ctrl) %0d (sys) %0d (trig) %0d (eth tx) %0d (eth rx) %0d %0d %0d %0d (capture 0 to 3) %0d (JTAG)",
             $time, checked, releases[0], releases[1], releases[2], releases[3], releases[4], releases[5], releases[6],
             releases[7], releases[8], releases[9]);
    for (int i = 0; i < 10; i++)
      if (releases[i] < 2) begin
        errors++;
        $display("FAIL reset %0d released %0d times, expected a reset after the first release", i, releases[i]);
      end
    if (frames_out == 0) begin
      errors++;
      $display("FAIL no frame sent by the image");
    end
    for (int i = 0; i < GROUPS; i++)
      if (unknowns[i] != 0) $display("FAIL %0d unknown samples of %s", unknowns[i], group_name[i]);
    if (errors == 0) $display("PASS tb_fourstate");
    else $display("FAIL tb_fourstate: %0d failures", errors);
    $finish;
  end

endmodule
