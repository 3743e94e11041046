// Behavioural model of the ECP5 CLKDIVF edge clock divider
`timescale 1ps/1ps
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  localparam integer HALF = (DIV == "4.0") ? 2 : 1;

  integer count;
  reg     out_q;
  reg     align_q;

  initial begin
    if (DIV != "2.0" && DIV != "4.0")
      $display("CLKDIVF %m: DIV %s is not modelled, 2.0 used", DIV);
    count   = 0;
    out_q   = 1'b0;
    align_q = 1'b0;
  end

  // Reset holds the output low. The first rising edge of CDIVX comes HALF
  // input cycles after the first CLKI edge that sees RST low, and a rising
  // ALIGNWD drops one CLKI cycle.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      count   <= 0;
      out_q   <= 1'b0;
      align_q <= 1'b0;
    end else begin
      align_q <= ALIGNWD;
      if (ALIGNWD && !align_q) begin
        count <= count;
      end else if (count == HALF - 1) begin
        count <= 0;
        out_q <= ~out_q;
      end else begin
        count <= count + 1;
      end
    end
  end

  assign CDIVX = out_q;

endmodule
