// Two clocks joined by the crossing structures of the design, for the crossing checks.
// LEVEL_THROUGH_LOGIC puts a LUT between the level's launch flop and its synchronizer.
module crossing_pair #(
  parameter bit LEVEL_THROUGH_LOGIC = 1'b0
) (
  input  logic        clk_fast,
  input  logic        clk_slow,
  input  logic        request,
  input  logic        wr_en,
  input  logic [15:0] wr_data,
  input  logic        rd_en,
  output logic [15:0] rd_data,
  output logic        rd_empty,
  output logic        wr_full,
  output logic        level_slow
);

  logic rst_fast, rst_slow, wr_ready, level_fast;

  reset_sync fast_reset (.clk(clk_fast), .request(request), .rst(rst_fast));
  reset_sync slow_reset (.clk(clk_slow), .request(request), .rst(rst_slow));

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) fifo (
    .wr_clk(clk_fast), .wr_rst(rst_fast), .wr_en(wr_en), .wr_data(wr_data), .wr_full(wr_full),
    .wr_ready(wr_ready),
    .rd_clk(clk_slow), .rd_rst(rst_slow), .rd_en(rd_en), .rd_data(rd_data), .rd_empty(rd_empty)
  );

  logic mark_fast;

  always_ff @(posedge clk_fast) begin
    level_fast <= wr_ready ^ wr_en;
    mark_fast  <= wr_en;
  end

  sync_bit level_sync (
    .clk(clk_slow), .rst(rst_slow), .d(LEVEL_THROUGH_LOGIC ? level_fast ^ mark_fast : level_fast), .q(level_slow)
  );

endmodule
