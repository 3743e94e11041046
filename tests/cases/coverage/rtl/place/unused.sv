// Fixture of the coverage report: a file that the design does not use
module unused (
  input  logic clk,
  output logic toggle
);

  always_ff @(posedge clk) toggle <= !toggle;

endmodule
