// Elastic buffer from the capture clock (four samples) to the trigger clock
// (eight samples). Both clocks run at the same average rate, so the buffer only
// absorbs phase. The read side starts four words behind the synchronized write
// pointer and can be moved back by a whole number of samples, and it reports the
// pointer distance that the stop detection compares with its trained band.
module capture_fifo
  import dso_pkg::*;
(
  // Write side, capture clock
  input  logic            write_clk,
  input  logic            write_rst,
  input  logic [3:0][7:0] write_word,

  // Read side, trigger clock
  input  logic            read_clk,
  input  logic            read_rst,
  input  logic            read_start,
  input  logic            delay_add,
  input  logic [6:0]      delay_samples,
  input  logic            band_enable,
  input  logic [4:0]      band_low,
  input  logic [4:0]      band_high,
  output logic [7:0][7:0] read_block,
  output logic            read_block_ok,
  output logic [4:0]      distance
);

  localparam int WORDS = 32;

  // Even and odd words sit in separate memories, so that two neighbouring
  // words can be read in one clock whatever the parity of the read pointer
  logic [31:0] memory_even [WORDS/2];
  logic [31:0] memory_odd  [WORDS/2];

  // Write side
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_gray;

  always_ff @(posedge write_clk) begin
    if (!write_pointer[0]) memory_even[write_pointer[4:1]] <= write_word;
    else                   memory_odd[write_pointer[4:1]]  <= write_word;
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else begin
      write_pointer      <= write_pointer + 1'b1;
      write_pointer_gray <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end
  end

  // Gray pointer crossing
  (* async_reg = "true" *) logic [4:0] write_pointer_meta_gray;
  (* async_reg = "true" *) logic [4:0] write_pointer_sync_gray;
  logic [4:0] write_pointer_synced;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      write_pointer_meta_gray <= '0;
      write_pointer_sync_gray <= '0;
    end else begin
      write_pointer_meta_gray <= write_pointer_gray;
      write_pointer_sync_gray <= write_pointer_meta_gray;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      write_pointer_synced <= '0;
    end else begin
      for (int i = 0; i < 5; i++)
        write_pointer_synced[i] <= ^(write_pointer_sync_gray >> i);
    end
  end

  // Read side
  logic [4:0] read_pointer;
  logic [1:0] sub_word;
  logic [3:0] next_address;
  logic [31:0] word_first;
  logic [31:0] word_second;
  logic [7:0][7:0] pair_now;
  logic [7:0][7:0] pair_last;
  logic        pair_ok;
  logic        pair_last_ok;
  logic [1:0]  window;
  logic        running;

  assign next_address = read_pointer[4:1] + 1'b1;
  assign distance  = write_pointer_synced - read_pointer;

  always_comb begin
    if (!read_pointer[0]) begin
      word_first  = memory_even[read_pointer[4:1]];
      word_second = memory_odd[read_pointer[4:1]];
    end else begin
      word_first  = memory_odd[read_pointer[4:1]];
      word_second = memory_even[next_address];
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      running      <= 1'b0;
      read_pointer <= '0;
      sub_word     <= '0;
      pair_ok      <= 1'b0;
      pair_last_ok <= 1'b0;
      window       <= '0;
    end else begin
      if (read_start) begin
        running      <= 1'b1;
        read_pointer <= write_pointer_synced - 5'd4;
        sub_word     <= '0;
      end else if (running) begin
        if (delay_add) begin
          logic [8:0] total;
          total        = 9'(sub_word) + 9'(delay_samples);
          read_pointer <= read_pointer + 5'd2 - 5'(total >> 2);
          sub_word     <= total[1:0];
        end else begin
          read_pointer <= read_pointer + 5'd2;
        end
      end
      pair_ok      <= running && !read_start && distance >= 5'd2 && distance <= 5'd24
                      && (!band_enable || (distance >= band_low && distance <= band_high));
      pair_last_ok <= pair_ok;
      window       <= sub_word;
    end
  end

  always_ff @(posedge read_clk) begin
    pair_now  <= {word_second, word_first};
    pair_last <= pair_now;
  end

  // Output window, delayed by the sub-word part of the read offset
  always_ff @(posedge read_clk) begin
    logic [15:0][7:0] joined;
    logic [8:0][7:0]  coarse;
    joined = {pair_now, pair_last};
    for (int j = 0; j < 9; j++)
      coarse[j] = window[1] ? joined[5 + j] : joined[7 + j];
    for (int j = 0; j < 8; j++)
      read_block[j] <= window[0] ? coarse[j] : coarse[j + 1];
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) read_block_ok <= 1'b0;
    else          read_block_ok <= pair_ok && pair_last_ok;
  end

endmodule
