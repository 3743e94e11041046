// Smoke test of dso_top: PLL lock, reset release, debug register access, soft reset of one domain
module tb_top_smoke;
  import dso_pkg::*;
  import bus_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic osc_clk = 1'b0;
  logic sample_ref_clk = 1'b0;
  logic rgmii_rxc = 1'b0;

  always #10   osc_clk = !osc_clk;
  always #4    sample_ref_clk = !sample_ref_clk;
  always #4.05 rgmii_rxc = !rgmii_rxc;

  // ADC data clocks at 250 MHz, lanes idle
  logic [3:0] dco = '0;
  always #2 dco = ~dco;

  wire [31:0] sdram_dq;
  wire        phy_mdio;
  wire [3:0]  adc_sdio;
  logic [3:0] led;
  logic       sdram_cke;
  logic       sdram_cs_n;
  logic       phy_rst_n;
  logic       flash_cs_n;
  logic       flash_hold_n;

  dso_top dut (
    .osc_clk, .sample_ref_clk,
    .adc0_d('0), .adc0_dco(dco[0]), .adc0_csb(), .adc0_sclk(), .adc0_sdio(adc_sdio[0]), .adc0_sync(),
    .adc1_d('0), .adc1_dco(dco[1]), .adc1_csb(), .adc1_sclk(), .adc1_sdio(adc_sdio[1]), .adc1_sync(),
    .adc2_d('0), .adc2_dco(dco[2]), .adc2_csb(), .adc2_sclk(), .adc2_sdio(adc_sdio[2]), .adc2_sync(),
    .adc3_d('0), .adc3_dco(dco[3]), .adc3_csb(), .adc3_sclk(), .adc3_sdio(adc_sdio[3]), .adc3_sync(),
    .sdram_clk(), .sdram_cke, .sdram_cs_n, .sdram_ras_n(), .sdram_cas_n(), .sdram_we_n(),
    .sdram_ba(), .sdram_a(), .sdram_dqm(), .sdram_dq,
    .rgmii_txc(), .rgmii_tx_ctl(), .rgmii_txd(), .rgmii_rxc, .rgmii_rx_ctl(1'b0), .rgmii_rxd('0),
    .phy_mdc(), .phy_mdio, .phy_rst_n, .phy_int_n(1'b1),
    .flash_cs_n, .flash_mosi(), .flash_miso(1'b1), .flash_wp_n(), .flash_hold_n,
    .led
  );

  int errors = 0;

  task automatic access(input bit read, input logic [15:0] addr, input logic [31:0] wdata,
                        output bus_rsp_t rsp);
    @(negedge osc_clk);
    dut.debug_req = '{master: 1'b1, en: 1'b1, read: read, addr: addr, wdata: wdata};
    @(negedge osc_clk);
    dut.debug_req = '0;
    for (int i = 0; i < 400; i++) begin
      rsp = dut.debug_rsp;
      if (rsp.ack || rsp.err) return;
      @(negedge osc_clk);
    end
    $display("FAIL no response from 0x%04h", addr);
    errors++;
  endtask

  task automatic expect_value(input logic [15:0] addr, input logic [31:0] mask,
                              input logic [31:0] value);
    bus_rsp_t rsp;
    access(1'b1, addr, 32'd0, rsp);
    if (!rsp.ack || (rsp.rdata & mask) !== value) begin
      $display("FAIL 0x%04h: ack %0d err %0d data 0x%08h", addr, rsp.ack, rsp.err, rsp.rdata);
      errors++;
    end
  endtask

  task automatic expect_code(input logic [15:0] addr, input logic [31:0] code);
    bus_rsp_t rsp;
    access(1'b1, addr, 32'd0, rsp);
    if (!rsp.err || rsp.rdata !== code) begin
      $display("FAIL 0x%04h: expected error 0x%08h, got ack %0d data 0x%08h", addr, code, rsp.ack,
               rsp.rdata);
      errors++;
    end
  endtask

  initial begin
    bus_rsp_t rsp;
    dut.debug_req = '0;

    // Locks and reset release. Verilator starts every register at zero, so the
    // control reset only rises at the first oscillator edge.
    @(posedge osc_clk);
    #1;
    if (dut.rst_ctrl !== 1'b1) begin
      $display("FAIL control domain not in reset before lock");
      errors++;
    end
    wait (dut.sys_locked);
    wait (!dut.rst_ctrl);
    if (!dut.sys_locked || $isunknown({sdram_cke, sdram_cs_n, phy_rst_n, flash_cs_n, flash_hold_n}))
      begin
      $display("FAIL control released without lock or with unknown pins");
      errors++;
    end
    $display("control domain released at %0t", $time);
    wait (!dut.rst_sys && !dut.rst_trig && !dut.rst_eth_rx);
    $display("every domain released at %0t", $time);

    expect_value(16'h0000, 32'hFFFF_FFFF, 32'h4B44_534F);
    expect_value(16'h0005, 32'h0000_0F07, 32'h0000_0007);
    expect_value(16'h3000, 32'hFFFF_FFFF, 32'h5344_524D);
    expect_value(16'h5000, 32'hFFFF_FFFF, 32'h464C_5348);
    expect_code(16'h6000, ERR_DECODE);

    // System domain alone in reset: its slaves refuse, the others answer
    access(1'b0, 16'h0004, 32'd1, rsp);
    repeat (8) @(negedge osc_clk);
    expect_value(16'h0005, 32'h0000_0F07, 32'h0000_0D07);
    expect_code(16'h3000, ERR_NOT_READY);
    expect_code(16'h4001, ERR_NOT_READY);
    expect_value(16'h5100, 32'hFFFF_FFFF, 32'h4D44_494F);
    if (dut.rst_trig) begin
      $display("FAIL trigger domain reset by a system soft reset");
      errors++;
    end
    // The segment slave answers again, and the SDRAM restarts its 200 us initialization
    access(1'b0, 16'h0004, 32'd0, rsp);
    repeat (12) @(negedge osc_clk);
    expect_value(16'h3001, 32'h0000_0001, 32'h0000_0000);

    // Trigger reference stops: the trigger PLL unlocks and its domain is held
    force sample_ref_clk = 1'b0;
    #2us;
    expect_value(16'h0005, 32'h0000_0F07, 32'h0000_0205);
    expect_value(16'h0006, 32'h0000_0007, 32'h0000_0002);
    release sample_ref_clk;
    #2us;
    expect_value(16'h0005, 32'h0000_0F07, 32'h0000_0007);

    if (errors == 0)
      $display("PASS tb_top_smoke");
    else
      $display("FAIL tb_top_smoke: %0d errors", errors);
    $finish(errors != 0);
  end

  initial begin
    #200us;
    $display("FAIL tb_top_smoke: time-out");
    $finish(1);
  end

endmodule
