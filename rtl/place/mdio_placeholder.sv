// Placeholder for the MDIO master: MDC low, MDIO released, PHY out of reset
module mdio_placeholder
  import dso_pkg::*;
(
  input  logic     clk_ctrl,
  input  logic     rst_ctrl,

  input  bus_req_t bus_req,
  output bus_rsp_t bus_rsp,
  output logic     bus_ready,

  output logic     mdc,
  output logic     mdio_out,
  output logic     mdio_oe,
  input  logic     mdio_in,
  output logic     phy_reset,
  input  logic     phy_interrupt
);

  assign mdc       = 1'b0;
  assign mdio_out  = 1'b0;
  assign mdio_oe   = 1'b0;
  assign phy_reset = rst_ctrl;

  assign bus_ready = !rst_ctrl;

  placeholder_regs #(.ID(32'h4D44_494F), .OFFSET_BITS(8)) regs (
    .clk(clk_ctrl), .rst(rst_ctrl), .bus_req(bus_req), .bus_rsp(bus_rsp),
    .status({29'd0, phy_interrupt, mdio_in})
  );

endmodule
