// Port list of the ECP5 flip-flop, for the build straps that instance it (STRAP_CELLS).
// synth_ecp5 supplies the cell itself.
(* blackbox *)
module TRELLIS_FF #(
  parameter GSR     = "ENABLED",
  parameter CEMUX   = "1",
  parameter CLKMUX  = "CLK",
  parameter LSRMUX  = "LSR",
  parameter SRMODE  = "LSR_OVER_CE",
  parameter REGSET  = "RESET",
  parameter LSRMODE = "LSR"
) (
  input  logic CLK,
  input  logic LSR,
  input  logic CE,
  input  logic DI,
  input  logic M,
  output logic Q
);
endmodule
