// Two-flop synchronizer for single bits and quasi-static words
module bit_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  (* async_reg *) logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= in;
    out  <= meta;
  end

endmodule
