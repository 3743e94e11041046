// Behavioural model of the ECP5 ECLKSYNCB edge clock gate
`timescale 1ps/1ps
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP is retimed on two falling edges, so the gate opens and closes only
  // while the clock is low and never cuts a pulse short
  reg stop_meta = 1'b0;
  reg stop_gate = 1'b0;

  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_gate <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stop_gate;

endmodule
