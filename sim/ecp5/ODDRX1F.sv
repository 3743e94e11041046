// Behavioural model of the ECP5 DDR output register: D0 in the high phase, D1 in the low phase
module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic high;
  logic low;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      high <= 1'b0;
      low  <= 1'b0;
    end else begin
      high <= D0;
      low  <= D1;
    end
  end

  assign Q = SCLK ? high : low;

endmodule
