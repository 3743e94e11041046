// Fixture of the coverage report: a counter that wraps and loads
module counter (
  input  logic       clk,
  input  logic       rst,
  input  logic       load,
  input  logic [3:0] value,
  output logic [3:0] count,
  output logic       wrapped
);

  always_ff @(posedge clk) begin
    wrapped <= 1'b0;
    if (rst) begin
      count <= '0;
    end else if (load) begin
      count <= value;
    end else if (count == 4'd15) begin
      count   <= '0;
      wrapped <= 1'b1;
    end else begin
      count <= count + 4'd1;
    end
  end

endmodule
