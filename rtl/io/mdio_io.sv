// PHY management pins: MDC, MDIO, reset and interrupt
module mdio_io (
  input  logic clk,

  input  logic mdc,
  input  logic mdio_out,
  input  logic mdio_oe,
  output logic mdio_in,
  input  logic phy_reset,
  output logic phy_interrupt,

  output logic phy_mdc,
  inout  wire  phy_mdio,
  output logic phy_rst_n,
  input  logic phy_int_n
);

  // The enable register stays in the fabric, as for the SDRAM data
  (* syn_useioff *) logic mdc_q, mdio_out_q, mdio_in_q, rst_n_q;
  logic                   mdio_oe_q;

  always_ff @(posedge clk) begin
    mdc_q      <= mdc;
    mdio_out_q <= mdio_out;
    mdio_oe_q  <= mdio_oe;
    mdio_in_q  <= phy_mdio;
    rst_n_q    <= !phy_reset;
  end

  assign phy_mdc   = mdc_q;
  assign phy_mdio  = mdio_oe_q ? mdio_out_q : 1'bz;
  assign mdio_in   = mdio_in_q;
  assign phy_rst_n = rst_n_q;

  logic int_n_sync;

  sync_bit int_sync (.clk(clk), .rst(1'b0), .d(phy_int_n), .q(int_n_sync));

  assign phy_interrupt = !int_n_sync;

endmodule
