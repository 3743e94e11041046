// Two-flop synchronizer for independent single bits
module capture_sync_bit #(
  parameter int          WIDTH      = 1,
  parameter logic [31:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta   <= RESET_VALUE[WIDTH-1:0];
      stable <= RESET_VALUE[WIDTH-1:0];
    end else begin
      meta   <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
