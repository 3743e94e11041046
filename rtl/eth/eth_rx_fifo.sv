// Receive FIFO of 4,096 bytes with an end-of-frame flag, from clk_eth_rx to clk_sys.
// The writer fills a frame at a working pointer and commits or discards it at the
// end, and the reader keeps the frame at its head until it releases it, so it can
// read a frame twice. Both published pointers step by one entry per clock towards
// their target, so their gray codes change one bit at a time in the synchronizers.
// The block RAM outputs are slow, so the read side fetches ahead into a buffer of
// four registers, and a seek empties that buffer and starts fetching again. A
// release only moves the head.
module eth_rx_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_en,
  input  logic [8:0]  wr_data,
  output logic        wr_full,
  input  logic        commit,
  input  logic        discard,

  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic [8:0]  rd_data,
  output logic        rd_avail,
  output logic [12:0] rd_ptr,
  input  logic        rd_advance,
  input  logic        rd_seek,
  input  logic        rd_release,
  input  logic [12:0] rd_seek_ptr
);

  function automatic logic [12:0] to_gray(input logic [12:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  // Gray to binary over two clocks. Done in one clock, the conversion became a chain of
  // up to 12 LUTs behind the synchronizer, so we register the prefix parity inside each
  // group of four bits (12:9, 8:5, 4:1 and 0) and add the parities of the groups above
  // in the next clock. Every bit of either step then depends on at most four bits.
  function automatic logic [12:0] gray_groups(input logic [12:0] gray);
    logic [12:0] partial;
    for (int i = 12; i >= 0; i--)
      partial[i] = i % 4 == 0 ? gray[i] : partial[i+1] ^ gray[i];
    return partial;
  endfunction

  function automatic logic [12:0] groups_to_binary(input logic [12:0] partial);
    logic [12:0] bin;
    logic        above;
    above = 1'b0;
    for (int i = 12; i >= 0; i--) begin
      bin[i] = partial[i] ^ above;
      if (i % 4 == 1)
        above = above ^ partial[i];
    end
    return bin;
  endfunction

  logic wr_rst_both, rd_rst_both;

  reset_bridge u_wr_reset (.clk(wr_clk), .rst_local(wr_rst), .rst_remote(rd_rst), .rst_out(wr_rst_both));
  reset_bridge u_rd_reset (.clk(rd_clk), .rst_local(rd_rst), .rst_remote(wr_rst), .rst_out(rd_rst_both));

  // One block RAM per half, so each output goes straight into a register
  logic [8:0] storage_low [2048];
  logic [8:0] storage_high [2048];

  logic [12:0] head_gray;

  // Write side
  logic [12:0] wr_ptr, commit_ptr, publish_bin, publish_gray, head_at_wr, used;
  (* async_reg = "true" *) logic [12:0] head_sync1, head_sync2;
  logic [12:0] head_partial;

  assign used = wr_ptr - head_at_wr;

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full && !discard && !wr_ptr[11])
      storage_low[wr_ptr[10:0]] <= wr_data;
    if (wr_en && !wr_full && !discard && wr_ptr[11])
      storage_high[wr_ptr[10:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    head_sync1   <= head_gray;
    head_sync2   <= head_sync1;
    head_partial <= gray_groups(head_sync2);
    head_at_wr   <= groups_to_binary(head_partial);

    // Full one write early, because the flag is a clock old when it is used
    wr_full <= used[12] || used[11:0] == 12'hFFE || used[11:0] == 12'hFFF;

    if (discard)
      wr_ptr <= commit_ptr;
    else if (wr_en && !wr_full)
      wr_ptr <= wr_ptr + 1'b1;

    if (commit)
      commit_ptr <= wr_ptr;

    if (publish_bin != commit_ptr) begin
      publish_bin  <= publish_bin + 1'b1;
      publish_gray <= to_gray(publish_bin + 1'b1);
    end

    if (wr_rst_both) begin
      head_sync1   <= '0;
      head_sync2   <= '0;
      head_partial <= '0;
      head_at_wr   <= '0;
      wr_full      <= 1'b1;
      wr_ptr       <= '0;
      commit_ptr   <= '0;
      publish_bin  <= '0;
      publish_gray <= '0;
    end
  end

  // Read side
  logic [12:0] fetch_ptr, head_bin, head_target, wr_visible;
  (* async_reg = "true" *) logic [12:0] publish_sync1, publish_sync2;
  logic [12:0] publish_partial;

  logic       fetch;
  logic       fetched;
  logic       fetched_high;
  logic [8:0] read_low, read_high;
  logic       held;
  logic       held_high;
  logic [8:0] held_low_data, held_high_data;
  logic [8:0] buffer [4];
  logic [1:0] buffer_write, buffer_read;
  logic [2:0] buffer_count;
  logic [2:0] count_next;
  logic       pop;

  assign pop     = rd_advance && rd_avail;
  // A seek in the same clock overrides the fetch below, and so does the reset
  assign fetch   = fetch_ptr != wr_visible && 3'(buffer_count + fetched + held) < 3'd4;
  assign rd_data = buffer[buffer_read];

  // rd_avail is registered from the next count rather than decoded from the count.
  // The parser's stream valids and the transmitter's body decisions hang on it.
  always_comb begin
    count_next = buffer_count + 3'(held) - 3'(pop);
    if (rd_seek)
      count_next = '0;
  end

  always_ff @(posedge rd_clk) begin
    read_low  <= storage_low[fetch_ptr[10:0]];
    read_high <= storage_high[fetch_ptr[10:0]];
  end

  always_ff @(posedge rd_clk) begin
    publish_sync1   <= publish_gray;
    publish_sync2   <= publish_sync1;
    publish_partial <= gray_groups(publish_sync2);
    wr_visible      <= groups_to_binary(publish_partial);

    // Fetch, block RAM register, fabric register, buffer
    fetched        <= fetch;
    fetched_high   <= fetch_ptr[11];
    held           <= fetched;
    held_high      <= fetched_high;
    held_low_data  <= read_low;
    held_high_data <= read_high;
    if (fetch)
      fetch_ptr <= fetch_ptr + 1'b1;
    if (held) begin
      buffer[buffer_write] <= held_high ? held_high_data : held_low_data;
      buffer_write         <= buffer_write + 1'b1;
    end
    if (pop) begin
      buffer_read <= buffer_read + 1'b1;
      rd_ptr      <= rd_ptr + 1'b1;
    end
    buffer_count <= count_next;
    rd_avail     <= count_next != '0;

    if (rd_seek) begin
      fetched      <= 1'b0;
      held         <= 1'b0;
      buffer_write <= '0;
      buffer_read  <= '0;
      fetch_ptr    <= rd_seek_ptr;
      rd_ptr       <= rd_seek_ptr;
    end

    if (rd_release)
      head_target <= rd_seek_ptr;

    if (head_bin != head_target) begin
      head_bin  <= head_bin + 1'b1;
      head_gray <= to_gray(head_bin + 1'b1);
    end

    if (rd_rst_both) begin
      publish_sync1   <= '0;
      publish_sync2   <= '0;
      publish_partial <= '0;
      wr_visible      <= '0;
      fetched         <= 1'b0;
      held            <= 1'b0;
      buffer_write    <= '0;
      buffer_read     <= '0;
      buffer_count    <= '0;
      rd_avail        <= 1'b0;
      fetch_ptr       <= '0;
      rd_ptr          <= '0;
      head_target     <= '0;
      head_bin        <= '0;
      head_gray       <= '0;
    end
  end

endmodule
