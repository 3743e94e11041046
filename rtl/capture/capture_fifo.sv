// Elastic buffer from the capture clock (four samples) to the trigger clock
// (eight samples). Both clocks run at the same average rate, so the buffer only
// absorbs phase. The read side starts four words behind the synchronized write
// pointer and can be moved back by a whole number of samples, and it reports the
// pointer distance that the stop detection compares with its trained band. The
// part of the move below one word is applied when the words are written, so
// every word read already starts on the right sample.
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

  // Two block RAM copies of the buffer. The second one is written one address
  // lower, so the same read address gives two neighbouring words whatever the
  // parity of the read pointer.
  (* ram_style = "block" *) logic [31:0] memory_first  [WORDS];
  (* ram_style = "block" *) logic [31:0] memory_second [WORDS];

  // Write side
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_last;
  logic [4:0] write_pointer_gray;
  logic [3:0][7:0] word_last;
  logic [3:0][7:0] word_shifted;
  logic [1:0] shift;

  // Sub-word offset from the read side. It changes only while the SYNC step
  // runs, so its two bits cross as independent bits.
  logic [1:0] sub_word;

  sync_bit #(.WIDTH(2)) u_shift_sync (
    .clk (write_clk),
    .rst (write_rst),
    .d   (sub_word),
    .q   (shift)
  );

  // Word delayed by the sub-word offset, taking its first samples from the
  // word before
  always_comb begin
    logic [7:0][7:0] stream;
    logic [4:0][7:0] coarse;
    stream = {write_word, word_last};
    for (int k = 0; k < 5; k++)
      coarse[k] = shift[1] ? stream[1 + k] : stream[3 + k];
    for (int k = 0; k < 4; k++)
      word_shifted[k] = shift[0] ? coarse[k] : coarse[k + 1];
  end

  always_ff @(posedge write_clk) begin
    word_last                         <= write_word;
    memory_first[write_pointer]       <= word_shifted;
    memory_second[write_pointer_last] <= word_shifted;
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_pointer      <= '0;
      write_pointer_last <= '1;
      write_pointer_gray <= '0;
    end else begin
      write_pointer      <= write_pointer + 1'b1;
      write_pointer_last <= write_pointer;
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
  logic [7:0][7:0] pair_now;
  logic        pair_ok;
  logic        pair_last_ok;
  logic        running;

  assign distance  = write_pointer_synced - read_pointer;

  always_ff @(posedge read_clk) begin
    pair_now[3:0] <= memory_first[read_pointer];
    pair_now[7:4] <= memory_second[read_pointer];
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      running      <= 1'b0;
      read_pointer <= '0;
      sub_word     <= '0;
      pair_ok      <= 1'b0;
      pair_last_ok <= 1'b0;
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
    end
  end

  always_ff @(posedge read_clk)
    read_block <= pair_now;

  // A block is valid only when the pair before it was good too, because its
  // first samples may come from the word before
  always_ff @(posedge read_clk) begin
    if (read_rst) read_block_ok <= 1'b0;
    else          read_block_ok <= pair_ok && pair_last_ok;
  end

endmodule
