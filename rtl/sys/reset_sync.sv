// Reset synchronizer: asserts at once, releases after HOLD_CYCLES quiet clocks
module reset_sync #(
  parameter int HOLD_CYCLES = 16,
  // Copies of rst, each a flop of its own that asserts and releases with it
  parameter int COPIES      = 0
) (
  input  logic clk,
  input  logic request,
  output logic rst,
  output logic [(COPIES > 0 ? COPIES : 1)-1:0] rst_copy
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

  // A domain with thousands of reset loads takes copies, so that each group
  // of loads has a reset flop near it instead of one net across the die.
  // Synthesis would merge the equal flops into one, so flow/synth.sh keeps
  // every flop that drives a wire marked dso_reset_copy.
  if (COPIES > 0) begin : g_copy
    for (genvar i = 0; i < COPIES; i++) begin : g_bit
      (* dso_reset_copy *) logic copy;

      always_ff @(posedge clk or posedge request) begin
        if (request) copy <= 1'b1;
        else         copy <= quiet != CountBits'(HOLD_CYCLES);
      end

      assign rst_copy[i] = copy;
    end
  end else begin : g_no_copy
    assign rst_copy = 1'b0;
  end

endmodule
