// Fixture of the coverage report: a counter that wraps and loads, with a function of returns
module counter (
  input  logic       clk,
  input  logic       rst,
  input  logic       load,
  input  logic [3:0] value,
  output logic [3:0] count,
  output logic       wrapped,
  output logic [1:0] quarter
);

  // These items never count in the data, because each is a return
  function automatic logic [1:0] quarter_of(input logic [3:0] value);
    case (value[3:2])
      2'd0:    return 2'd0;
      2'd1:    return 2'd1;
      default: return 2'd3;
    endcase
  endfunction

  assign quarter = quarter_of(count);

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
