// Netlist in place of dso_top, included by tb_top.sv when TB_NETLIST is defined.
//
// The synthesized netlist drives every pin of the board models. A flattened netlist keeps
// none of the internal names that the bench observes (chain taps, accepted triggers, domain
// resets), so an RTL copy of dso_top runs beside it on the same input pins and serves as the
// bench's view inside. Its outputs go to wires of their own, and its control pins are
// compared with the netlist's once every domain has left reset. Both copies reach the
// register bus through the JTAG port, so they see every access on the same clock.
//
// The netlist is synthesized with the default parameters, so the copy takes them too: the
// lease millisecond is 125,000 clocks, not the bench's 12,500, and the build id of the tree.

  logic [3:0]      twin_adc_csb, twin_adc_sclk, twin_adc_sync;
  wire  [3:0]      twin_adc_sdio;
  logic            twin_sdram_clk, twin_sdram_cke, twin_sdram_cs_n, twin_sdram_ras_n, twin_sdram_cas_n;
  logic            twin_sdram_we_n;
  logic [1:0]      twin_sdram_ba;
  logic [12:0]     twin_sdram_a;
  logic [3:0]      twin_sdram_dqm;
  wire  [31:0]     twin_sdram_dq;
  logic            twin_rgmii_txc, twin_rgmii_tx_ctl;
  logic [3:0]      twin_rgmii_txd;
  logic            twin_phy_mdc, twin_phy_rst_n;
  wire             twin_phy_mdio;
  logic            twin_flash_cs_n, twin_flash_mosi, twin_flash_wp_n, twin_flash_hold_n;
  logic [3:0]      twin_led;

  dso_top_netlist net (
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

  // The copy reads what the board parts drive on the shared lines
  for (genvar i = 0; i < 4; i++) begin : g_twin_sdio
    assign twin_adc_sdio[i] = tb_top.model_sdio_oe[i] ? tb_top.model_sdio_out[i] : 1'bz;
  end
  for (genvar i = 0; i < 32; i++) begin : g_twin_dq
    pullup (twin_sdram_dq[i]);
    assign twin_sdram_dq[i] = tb_top.u_sdram.drive_enable[i] ? tb_top.u_sdram.drive_value[i] : 1'bz;
  end
  pullup (twin_phy_mdio);
  assign twin_phy_mdio = tb_top.u_phy.drive_enable ? tb_top.u_phy.drive_value : 1'bz;

  dso_top #(.INDEX_START(INDEX_START), .BUILD_ID(`TB_BUILD_ID)) dut (
    .osc_clk(osc_clk), .sample_ref_clk(sample_ref_clk),
    .adc0_d(adc_d[0]), .adc0_dco(adc_dco[0]), .adc0_csb(twin_adc_csb[0]), .adc0_sclk(twin_adc_sclk[0]),
    .adc0_sdio(twin_adc_sdio[0]), .adc0_sync(twin_adc_sync[0]),
    .adc1_d(adc_d[1]), .adc1_dco(adc_dco[1]), .adc1_csb(twin_adc_csb[1]), .adc1_sclk(twin_adc_sclk[1]),
    .adc1_sdio(twin_adc_sdio[1]), .adc1_sync(twin_adc_sync[1]),
    .adc2_d(adc_d[2]), .adc2_dco(adc_dco[2]), .adc2_csb(twin_adc_csb[2]), .adc2_sclk(twin_adc_sclk[2]),
    .adc2_sdio(twin_adc_sdio[2]), .adc2_sync(twin_adc_sync[2]),
    .adc3_d(adc_d[3]), .adc3_dco(adc_dco[3]), .adc3_csb(twin_adc_csb[3]), .adc3_sclk(twin_adc_sclk[3]),
    .adc3_sdio(twin_adc_sdio[3]), .adc3_sync(twin_adc_sync[3]),
    .sdram_clk(twin_sdram_clk), .sdram_cke(twin_sdram_cke), .sdram_cs_n(twin_sdram_cs_n),
    .sdram_ras_n(twin_sdram_ras_n), .sdram_cas_n(twin_sdram_cas_n), .sdram_we_n(twin_sdram_we_n),
    .sdram_ba(twin_sdram_ba), .sdram_a(twin_sdram_a), .sdram_dqm(twin_sdram_dqm), .sdram_dq(twin_sdram_dq),
    .rgmii_txc(twin_rgmii_txc), .rgmii_tx_ctl(twin_rgmii_tx_ctl), .rgmii_txd(twin_rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .phy_mdc(twin_phy_mdc), .phy_mdio(twin_phy_mdio), .phy_rst_n(twin_phy_rst_n), .phy_int_n(phy_int_n),
    .flash_cs_n(twin_flash_cs_n), .flash_mosi(twin_flash_mosi), .flash_miso(flash_miso),
    .flash_wp_n(twin_flash_wp_n), .flash_hold_n(twin_flash_hold_n),
    .led(twin_led)
  );

  // Control pins of the two copies, every system clock once all domains are out of reset.
  // A difference is printed here and counted at the end, and mk/netsim.mk fails the run on it.
  logic [20:0] netlist_pins, twin_pins;
  longint      pin_clocks = 0;
  int          pin_differences = 0;

  assign netlist_pins = {adc_csb, adc_sync, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                         rgmii_tx_ctl, flash_cs_n, phy_mdc, phy_rst_n, led};
  assign twin_pins    = {twin_adc_csb, twin_adc_sync, twin_sdram_cke, twin_sdram_cs_n, twin_sdram_ras_n,
                         twin_sdram_cas_n, twin_sdram_we_n, twin_rgmii_tx_ctl, twin_flash_cs_n, twin_phy_mdc,
                         twin_phy_rst_n, twin_led};

  always @(posedge dut.clk_sys) begin
    if (dut.sys_locked && !dut.rst_ctrl && !dut.rst_sys && !dut.rst_eth_tx && !dut.rst_trig) begin
      pin_clocks++;
      if (netlist_pins !== twin_pins) begin
        pin_differences++;
        if (pin_differences <= 8)
          $display("FAIL netlist pins at %0t ps: netlist %06h, RTL %06h", $time, netlist_pins, twin_pins);
      end
    end
  end

  final $display("netlist pins: %0d system clocks compared, %0d differ", pin_clocks, pin_differences);
