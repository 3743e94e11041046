// Fixture of the coverage report: wiring only, so no line is counted
module wiring (
  input  logic [1:0] state,
  output logic       busy
);

  assign busy = state != 2'd0;

endmodule
