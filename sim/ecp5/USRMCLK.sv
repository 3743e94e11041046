// Behavioural model of the ECP5 user access to the configuration clock pin.
// The pin has no port on dso_top, so the testbench reads mclk by name.
module USRMCLK (
  input logic USRMCLKI,
  input logic USRMCLKTS
);

  wire mclk /* verilator public_flat_rd */;

  assign mclk = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
