// PLL lock and domain reset state, seen from the control domain
module clock_status (
  input  logic       clk,
  input  logic       rst,

  input  logic [2:0] locked,
  input  logic [3:0] domain_rst,
  input  logic [2:0] lost_clear,

  output logic [2:0] locked_now,
  output logic [2:0] lock_lost,
  output logic [3:0] domain_in_reset
);

  logic [2:0] locked_last;

  sync_bit #(.WIDTH(3)) lock_sync (.clk(clk), .rst(1'b0), .d(locked), .q(locked_now));
  sync_bit #(.WIDTH(4)) reset_sync (.clk(clk), .rst(1'b0), .d(domain_rst), .q(domain_in_reset));

  always_ff @(posedge clk) begin
    if (rst) begin
      locked_last <= '0;
      lock_lost   <= '0;
    end else begin
      locked_last <= locked_now;
      lock_lost   <= (lock_lost & ~lost_clear) | (locked_last & ~locked_now);
    end
  end

endmodule
