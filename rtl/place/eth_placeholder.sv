// Placeholder for the Ethernet MAC, framing and register bridge: transmitter idle, no bus requests
module eth_placeholder
  import dso_pkg::*;
(
  input  logic       clk_ctrl,
  input  logic       rst_ctrl,
  input  logic       clk_sys,
  input  logic       rst_eth_tx,
  input  logic       clk_eth_rx,
  input  logic       rst_eth_rx,

  input  bus_req_t   bus_req,
  output bus_rsp_t   bus_rsp,
  output logic       bus_ready,
  input  logic       sys_in_reset,
  input  logic       eth_in_reset,

  output bus_req_t   bridge_req,
  input  bus_rsp_t   bridge_rsp,

  output logic [3:0] txd_rise,
  output logic [3:0] txd_fall,
  output logic       tx_ctl_rise,
  output logic       tx_ctl_fall,
  input  logic [3:0] rxd_rise,
  input  logic [3:0] rxd_fall,
  input  logic       rx_ctl_rise,
  input  logic       rx_ctl_fall
);

  // Transmit enable low. The data lines carry a fold of the receive data,
  // which the PHY ignores without enable, so that synthesis keeps the receive cells.
  logic       rx_fold;
  logic [1:0] rx_fold_sys;

  always_ff @(posedge clk_eth_rx)
    rx_fold <= ^{rxd_rise, rxd_fall, rx_ctl_rise, rx_ctl_fall};

  always_ff @(posedge clk_sys)
    rx_fold_sys <= {rx_fold_sys[0], rx_fold};

  assign txd_rise    = {3'd0, rx_fold_sys[1]};
  assign txd_fall    = '0;
  assign tx_ctl_rise = 1'b0;
  assign tx_ctl_fall = 1'b0;
  assign bridge_req  = '0;

  assign bus_ready = !rst_ctrl && !sys_in_reset;

  // Receive activity, for bring-up of the PHY and the receive PLL
  logic rx_seen;
  logic rx_seen_ctrl;

  always_ff @(posedge clk_eth_rx) begin
    if (rst_eth_rx)
      rx_seen <= 1'b0;
    else if (rx_ctl_rise || rx_ctl_fall)
      rx_seen <= 1'b1;
  end

  bit_sync rx_seen_sync (.clk(clk_ctrl), .in(rx_seen), .out(rx_seen_ctrl));

  placeholder_regs #(.ID(32'h4554_484D), .OFFSET_BITS(12)) regs (
    .clk(clk_ctrl), .rst(rst_ctrl), .bus_req(bus_req), .bus_rsp(bus_rsp),
    .status({28'd0, rx_seen_ctrl, eth_in_reset, sys_in_reset})
  );

  logic unused;
  assign unused = ^{rst_eth_tx, bridge_rsp};

endmodule
