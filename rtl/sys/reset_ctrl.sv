// Reset requests and synchronous releases of the control, system, trigger and Ethernet domains
module reset_ctrl #(
  parameter int CTRL_HOLD_CYCLES = 1024,
  parameter int HOLD_CYCLES      = 16
) (
  input  logic clk_ctrl,
  input  logic clk_sys,
  input  logic clk_trig,
  input  logic clk_eth_rx,

  input  logic sys_locked,
  input  logic trig_locked,
  input  logic eth_rx_locked,

  input  logic soft_sys,
  input  logic soft_trig,
  input  logic soft_eth,

  output logic rst_ctrl,
  output logic rst_sys,
  output logic rst_eth_tx,
  // Copies of rst_eth_tx: the Ethernet unit, the segment unit, the bridge
  output logic [2:0] rst_eth_tx_copy,
  output logic rst_trig,
  // Copies of rst_trig for the trigger core: four chains, four settings, the rest
  output logic [8:0] rst_trig_copy,
  output logic rst_eth_rx
);

  // The control domain has no reset pin. It is held while the system PLL is
  // unlocked, because that PLL runs from the same oscillator and its lock output
  // is low from configuration on, so every domain starts from a defined reset.
  logic request_ctrl;
  logic request_sys;
  logic request_trig;
  logic request_eth;

  // The control, system and receive domains take no copies of their resets
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] no_copy;
  /* verilator lint_on UNUSEDSIGNAL */

  assign request_ctrl = !sys_locked;
  assign request_sys  = rst_ctrl || !sys_locked || soft_sys;
  assign request_trig = rst_ctrl || !trig_locked || soft_trig;
  assign request_eth  = request_sys || !eth_rx_locked || soft_eth;

  reset_sync #(.HOLD_CYCLES(CTRL_HOLD_CYCLES)) ctrl_sync (
    .clk(clk_ctrl), .request(request_ctrl), .rst(rst_ctrl), .rst_copy(no_copy[0])
  );

  reset_sync #(.HOLD_CYCLES(HOLD_CYCLES)) sys_sync (
    .clk(clk_sys), .request(request_sys), .rst(rst_sys), .rst_copy(no_copy[1])
  );

  reset_sync #(.HOLD_CYCLES(HOLD_CYCLES), .COPIES(9)) trig_sync (
    .clk(clk_trig), .request(request_trig), .rst(rst_trig), .rst_copy(rst_trig_copy)
  );

  // Both sides of the Ethernet receive FIFO leave reset from one request
  reset_sync #(.HOLD_CYCLES(HOLD_CYCLES), .COPIES(3)) eth_tx_sync (
    .clk(clk_sys), .request(request_eth), .rst(rst_eth_tx), .rst_copy(rst_eth_tx_copy)
  );

  reset_sync #(.HOLD_CYCLES(HOLD_CYCLES)) eth_rx_sync (
    .clk(clk_eth_rx), .request(request_eth), .rst(rst_eth_rx), .rst_copy(no_copy[2])
  );

endmodule
