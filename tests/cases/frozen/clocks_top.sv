// The three PLLs of dso_top under their instance names, for the planted phase change of the frozen check
module clocks_top (
  input  logic       osc_clk,
  input  logic       sample_ref_clk,
  input  logic       rgmii_rxc,
  output logic [2:0] locked,
  output logic [4:0] clocks
);

  sys_pll u_sys_pll (
    .osc_clk(osc_clk), .clk_sys(clocks[0]), .clk_sys_90(clocks[1]), .clk_sdram(clocks[2]), .locked(locked[0])
  );

  trig_pll u_trig_pll (
    .sample_ref_clk(sample_ref_clk), .clk_trig(clocks[3]), .locked(locked[1])
  );

  eth_rx_pll u_eth_rx_pll (
    .rgmii_rxc(rgmii_rxc), .clk_eth_rx(clocks[4]), .locked(locked[2])
  );

endmodule
