// Dual-clock FIFO with gray-coded pointers. The write side keeps its pointer in
// gray code and the read side samples it through two flops, and the other way
// round. Both sides are held in reset while either one is, so a reset of one
// domain alone empties the FIFO and neither side accepts a transfer meanwhile.
// The gray buses (*_gray) must be routed within the shorter clock period.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter bit REGISTERED_READ = 1'b0   // block RAM with a registered read port
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_ready,
  output logic             wr_empty,   // every entry written has been read, as the write side sees it

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic wr_rst_both, rd_rst_both;

  reset_bridge u_wr_reset (.clk(wr_clk), .rst_local(wr_rst), .rst_remote(rd_rst), .rst_out(wr_rst_both));
  reset_bridge u_rd_reset (.clk(rd_clk), .rst_local(rd_rst), .rst_remote(wr_rst), .rst_out(rd_rst_both));

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_LOG2:0] rd_bin, rd_gray, rd_bin_next;

  // Write side
  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_gray_at_wr;
  logic [DEPTH_LOG2:0] wr_bin_next;
  (* async_reg = "true" *) logic [DEPTH_LOG2:0] rd_gray_sync1, rd_gray_sync2;

  assign wr_bin_next = wr_bin + 1'b1;
  assign rd_gray_at_wr = rd_gray_sync2;
  assign wr_full = (wr_gray == {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_at_wr[DEPTH_LOG2-2:0]});
  assign wr_ready = !wr_rst_both;
  assign wr_empty = !wr_rst_both && wr_gray == rd_gray_at_wr;

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full && !wr_rst_both)
      storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst_both) begin
      wr_bin <= '0;
      wr_gray <= '0;
      rd_gray_sync1 <= '0;
      rd_gray_sync2 <= '0;
    end else begin
      rd_gray_sync1 <= rd_gray;
      rd_gray_sync2 <= rd_gray_sync1;
      if (wr_en && !wr_full) begin
        wr_bin <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  // Read side
  (* async_reg = "true" *) logic [DEPTH_LOG2:0] wr_gray_sync1, wr_gray_sync2;

  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_empty = rd_rst_both || (rd_gray == wr_gray_sync2);
  // The registered read fetches the entry that will be at the head next clock,
  // so the output still falls through. An entry becomes visible two read clocks
  // after its write, so it is in the memory before rd_empty drops.
  if (REGISTERED_READ) begin : g_registered
    logic [DEPTH_LOG2:0] rd_fetch;
    assign rd_fetch = (rd_en && !rd_empty) ? rd_bin_next : rd_bin;
    always_ff @(posedge rd_clk) rd_data <= storage[rd_fetch[DEPTH_LOG2-1:0]];
  end else begin : g_combinational
    assign rd_data = storage[rd_bin[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst_both) begin
      rd_bin <= '0;
      rd_gray <= '0;
      wr_gray_sync1 <= '0;
      wr_gray_sync2 <= '0;
    end else begin
      wr_gray_sync1 <= wr_gray;
      wr_gray_sync2 <= wr_gray_sync1;
      if (rd_en && !rd_empty) begin
        rd_bin <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

endmodule
