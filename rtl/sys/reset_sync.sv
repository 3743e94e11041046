// Reset synchronizer: asserts at once, releases after HOLD_CYCLES quiet clocks
module reset_sync #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic clk,
  input  logic request,
  output logic rst
);

  localparam int CountBits = $clog2(HOLD_CYCLES + 1);

  // The request is asynchronous to clk. It sets the reset at once, so a domain
  // whose clock has stopped is still held, and only the release is synchronized.
  logic [1:0]           meta;
  logic [CountBits-1:0] quiet;

  always_ff @(posedge clk or posedge request) begin
    if (request) begin
      meta  <= '1;
      quiet <= '0;
      rst   <= 1'b1;
    end else begin
      meta <= {meta[0], 1'b0};
      if (meta[1])
        quiet <= '0;
      else if (quiet != CountBits'(HOLD_CYCLES))
        quiet <= quiet + 1'b1;
      rst <= quiet != CountBits'(HOLD_CYCLES);
    end
  end

endmodule
