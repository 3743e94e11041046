// RGMII pins: DDR output registers on the system clock, DDR input registers on the receive PLL
module rgmii_io (
  input  logic       clk_sys,
  input  logic       clk_sys_90,
  input  logic       clk_eth_rx,

  input  logic [3:0] txd_rise,
  input  logic [3:0] txd_fall,
  input  logic       tx_ctl_rise,
  input  logic       tx_ctl_fall,

  output logic [3:0] rxd_rise,
  output logic [3:0] rxd_fall,
  output logic       rx_ctl_rise,
  output logic       rx_ctl_fall,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd
);

  // Transmit clock, centred in the data eye by the 90 degree phase
  ODDRX1F txc_out (
    .SCLK(clk_sys_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
  );

  ODDRX1F tx_ctl_out (
    .SCLK(clk_sys), .RST(1'b0), .D0(tx_ctl_rise), .D1(tx_ctl_fall), .Q(rgmii_tx_ctl)
  );

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F txd_out (
      .SCLK(clk_sys), .RST(1'b0), .D0(txd_rise[i]), .D1(txd_fall[i]), .Q(rgmii_txd[i])
    );
  end

  // Receive
  IDDRX1F rx_ctl_in (
    .SCLK(clk_eth_rx), .RST(1'b0), .D(rgmii_rx_ctl), .Q0(rx_ctl_rise), .Q1(rx_ctl_fall)
  );

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F rxd_in (
      .SCLK(clk_eth_rx), .RST(1'b0), .D(rgmii_rxd[i]), .Q0(rxd_rise[i]), .Q1(rxd_fall[i])
    );
  end

endmodule
