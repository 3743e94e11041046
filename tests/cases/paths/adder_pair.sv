// Fixture of the routed path report: a carry chain and a LUT cone between registers
module adder_pair (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] q
);

  logic [15:0] ra, rb;

  always_ff @(posedge clk) begin
    ra <= a;
    rb <= b;
    q  <= (ra + rb) ^ {ra[7:0], rb[15:8]};
  end

endmodule
