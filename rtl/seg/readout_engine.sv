// Readout engine. It walks the readout queue frame by frame: before the SDRAM
// reads of a frame it checks the slot's generation, then reads the bursts that
// hold the frame's bytes into a 4 KiB FIFO, and offers the frame to the
// transmitter once the whole payload or 2,048 bytes of it are in the FIFO. A
// frame that ends inside a burst leaves that burst to be read again for the next
// frame, so a failed check never leaves part of a frame behind.
module readout_engine
  import sys_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  eth_reset,

  // Readout queue of the manager
  input  logic [1:0]            q_valid,
  input  logic [1:0]            q_push,
  input  logic                  q_wr_ptr,
  input  logic                  q_flushing,
  input  logic [1:0][8:0]       q_slot,
  input  logic [1:0][31:0]      q_generation,
  input  logic [1:0][31:0]      q_offset,
  input  logic [1:0][31:0]      q_length,
  input  logic [1:0][15:0]      q_sequence,
  input  host_addr_t [1:0]      q_host,
  input  burst_addr_t [1:0]     q_base,
  output logic                  burst_end,
  output logic                  gen_rd_en,
  output logic [8:0]            gen_rd_slot,
  input  logic [31:0]           gen_rd_data,
  input  logic [13:0]           frame_payload,

  // SDRAM read client
  output logic                  rd_req,
  output burst_addr_t           rd_addr,
  input  logic                  rd_grant,
  input  logic                  rd_data_valid,
  input  logic [31:0]           rd_data,
  input  logic                  rd_done,

  // Transmitter
  output logic                  ro_frame_valid,
  output ro_frame_t             ro_frame,
  input  logic                  ro_frame_take,
  output logic [7:0]            ro_data,
  output logic                  ro_data_valid,
  input  logic                  ro_data_ready
);

  localparam int FIFO_WORDS = 1024;
  localparam logic [13:0] START_LEVEL = 14'd2048;
  // An accepted read ends within its segment, whose size is a 16-bit count of
  // 8 bytes, so stream positions need 19 bits
  localparam int POS_BITS = 19;

  logic reset_ro;
  assign reset_ro = rst || eth_reset;

  // Frame descriptors, from the fetcher to the transmitter side
  typedef struct packed {
    logic        entry;
    logic [POS_BITS-1:0] offset;
    logic [13:0] bytes;
    logic        last;
    logic        error;
  } frame_desc_t;

  frame_desc_t desc_mem [8];
  frame_desc_t desc_in, desc_head;
  logic [2:0]  desc_wr, desc_rd;
  logic [3:0]  desc_count;
  logic        desc_push, desc_pop;

  assign desc_head = desc_mem[desc_rd];

  always_ff @(posedge clk) begin
    if (desc_push) desc_mem[desc_wr] <= desc_in;
  end

  always_ff @(posedge clk) begin
    if (desc_push) desc_wr <= desc_wr + 1'b1;
    if (desc_pop)  desc_rd <= desc_rd + 1'b1;
    desc_count <= desc_count + 4'(desc_push) - 4'(desc_pop);
    if (reset_ro) begin
      desc_wr    <= '0;
      desc_rd    <= '0;
      desc_count <= '0;
    end
  end

  // Readout FIFO, two block RAMs
  logic [31:0] fifo_mem [FIFO_WORDS];
  logic [10:0] fifo_wr, fifo_rd;
  logic [10:0] fifo_words;
  logic        fifo_filled;
  logic        fifo_write, fifo_read;
  logic [31:0] fifo_q;


  always_ff @(posedge clk) begin
    if (fifo_write) fifo_mem[fifo_wr[9:0]] <= rd_data;
    if (fifo_read)  fifo_q <= fifo_mem[fifo_rd[9:0]];
  end

  // Fetcher
  typedef enum logic [3:0] {
    F_IDLE, F_CHECK, F_CHECK_WAIT, F_CHECK_DATA, F_CHECK_MATCH, F_COMPARE, F_FETCH, F_ISSUE, F_NEXT
  } fstate_e;

  (* fsm_encoding = "one-hot" *) fstate_e fstate;
  logic        fetch_ptr;
  logic [1:0]  fetched;
  logic        entry;
  logic [POS_BITS-1:0] pos, stop;
  logic [POS_BITS-1:0] remaining;
  logic [13:0] payload;
  logic [13:0] frame_bytes;
  logic        frame_last;
  logic [31:0] slot_generation, expected_generation;
  logic        generation_ok;
  logic [11:0] frame_words;
  logic [17:0] frame_burst;
  logic [5:0]  frame_skip;
  logic        issue;
  burst_addr_t issue_addr;
  logic [5:0]  issue_skip;
  logic [6:0]  issue_take;
  logic [6:0]  burst_take;

  // SDRAM client state, kept through an Ethernet reset until its burst ends
  logic        client_busy;
  // The fetcher's own copy of the busy flag, set by the issue and cleared a clock after
  // the burst's done. The client sits by the SDRAM controller, 40 to 60 tiles from the
  // fetcher, and with client_busy in the fetch condition that flag steered the fetcher's
  // state and address enables across that distance.
  logic        rd_done_q;
  logic        fetch_busy;
  // Room for a whole burst in the FIFO, registered. While the fetcher may issue, no burst
  // is open, so the count only falls and a flag a clock old never gives more room than
  // there is.
  logic        fifo_room;
  logic        discard;
  logic [5:0]  skip_left;
  logic [6:0]  take_left;
  logic        skip_done, take_open;    // skip_left == 0 and take_left != 0, kept as flags

  // The payload follows the register while idle and holds through a fetch. It is
  // kept within the register's range, so a payload that is still crossing after a
  // reset can never make an empty frame. The range is applied in a register of its
  // own, so the payload flops take only the state as their enable and no clear
  // formed in logic, which reached a flop across the die in 4.4 ns (run r43).
  logic [13:0] payload_ranged;

  always_ff @(posedge clk) begin
    if (frame_payload < 14'd1024)      payload_ranged <= 14'd1024;
    else if (frame_payload > 14'd8192) payload_ranged <= 14'd8192;
    else                               payload_ranged <= {frame_payload[13:3], 3'd0};
    if (fstate == F_IDLE)
      payload <= payload_ranged;
  end

  always_ff @(posedge clk) begin
    desc_push <= 1'b0;
    gen_rd_en <= 1'b0;
    issue     <= 1'b0;

    // A new entry clears its flag first, so a fetch that starts in the same clock keeps it set
    for (int e = 0; e < 2; e++)
      if (q_push[e]) fetched[e] <= 1'b0;

    case (fstate)
      F_IDLE: if (q_valid[fetch_ptr] && !fetched[fetch_ptr]) begin
        entry             <= fetch_ptr;
        fetched[fetch_ptr] <= 1'b1;
        pos               <= q_offset[fetch_ptr][POS_BITS-1:0];
        stop              <= q_offset[fetch_ptr][POS_BITS-1:0] + q_length[fetch_ptr][POS_BITS-1:0];
        fstate            <= F_CHECK;
      end

      F_CHECK: if (desc_count < 4'd7) begin
        gen_rd_en   <= 1'b1;
        gen_rd_slot <= q_slot[entry];
        remaining   <= stop - pos;
        fstate      <= F_CHECK_WAIT;
      end
      F_CHECK_WAIT: begin
        frame_bytes <= (remaining < POS_BITS'(payload)) ? remaining[13:0] : payload;
        frame_last  <= remaining <= POS_BITS'(payload);
        fstate      <= F_CHECK_DATA;
      end
      F_CHECK_DATA: begin
        slot_generation     <= gen_rd_data;
        expected_generation <= q_generation[entry];
        fstate              <= F_CHECK_MATCH;
      end
      F_CHECK_MATCH: begin
        generation_ok <= slot_generation == expected_generation;
        fstate        <= F_COMPARE;
      end

      // A generation that changed under the lease gives an error frame and ends the burst
      F_COMPARE: begin
        desc_push <= 1'b1;
        if (!generation_ok) begin
          desc_in <= '{entry: entry, offset: pos, bytes: 14'd0, last: 1'b1, error: 1'b1};
          fstate  <= F_NEXT;
        end else begin
          desc_in     <= '{entry: entry, offset: pos, bytes: frame_bytes, last: frame_last, error: 1'b0};
          frame_words <= 12'(frame_bytes >> 2);
          frame_burst <= 18'(pos >> 8);
          frame_skip  <= pos[7:2];
          fstate      <= F_FETCH;
        end
      end

      F_FETCH: begin
        if (frame_words == 12'd0) begin
          pos    <= pos + POS_BITS'(frame_bytes);
          fstate <= frame_last ? F_NEXT : F_CHECK;
        end else if (!fetch_busy && !issue && fifo_room) begin
          fstate <= F_ISSUE;
        end
      end

      // One burst of the frame: the words from frame_skip on, up to the frame's end
      F_ISSUE: begin
        issue       <= 1'b1;
        issue_skip  <= frame_skip;
        issue_take  <= burst_take;
        frame_words <= frame_words - 12'(burst_take);
        frame_burst <= frame_burst + 1'b1;
        frame_skip  <= '0;
        fstate      <= F_FETCH;
      end

      F_NEXT: begin
        fetch_ptr <= !fetch_ptr;
        fstate    <= F_IDLE;
      end

      default: fstate <= F_IDLE;
    endcase

    if (reset_ro || q_flushing) begin
      fstate    <= F_IDLE;
      fetch_ptr <= q_wr_ptr;
      fetched   <= '0;
      desc_push <= 1'b0;
      issue     <= 1'b0;
    end
  end

  // The controller raises rd_done a clock or more after the burst's last word, so when
  // fetch_busy falls, two clocks after rd_done, every word of the burst has been written
  // and counted in fifo_words (a clock late, through `written`)
  always_ff @(posedge clk) begin
    rd_done_q  <= rd_done;
    fetch_busy <= !rst && (issue || (fetch_busy && !rd_done_q));
  end

  // Address and length of the next burst, formed every clock. The frame's position only
  // moves at the end of F_ISSUE, so the values that F_ISSUE and the issue after it read
  // are those of the burst being issued, and the fetch decision steers no enable here.
  always_ff @(posedge clk) begin
    burst_take <= (12'(7'd64 - 7'(frame_skip)) > frame_words) ? 7'(frame_words) : 7'd64 - 7'(frame_skip);
    issue_addr <= q_base[entry] + frame_burst;
  end

  // SDRAM read client: one burst at a time, words outside the frame dropped
  // The reset clears every register that a write or read moves, so neither is gated by it
  assign fifo_write = rd_data_valid && client_busy && !discard && skip_done && take_open;

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_req      <= 1'b1;
      rd_addr     <= issue_addr;
      client_busy <= 1'b1;
      skip_left   <= issue_skip;
      take_left   <= issue_take;
      skip_done   <= issue_skip == 6'd0;
      take_open   <= issue_take != 7'd0;
    end
    if (rd_req && rd_grant) rd_req <= 1'b0;
    if (rd_data_valid && client_busy) begin
      if (!skip_done) begin
        skip_left <= skip_left - 1'b1;
        skip_done <= skip_left == 6'd1;
      end else if (take_open) begin
        take_left <= take_left - 1'b1;
        take_open <= take_left != 7'd1;
      end
    end
    if (rd_done) begin
      client_busy <= 1'b0;
      discard     <= 1'b0;
    end
    if (eth_reset && client_busy && !rd_done) discard <= 1'b1;
    if (rst) begin
      rd_req      <= 1'b0;
      client_busy <= 1'b0;
      discard     <= 1'b0;
    end
  end

  // Words to bytes, through two registers after the block RAM
  logic [1:0][31:0] held;
  logic [1:0]  held_count;
  logic        read_pending, read_arrived;
  logic [31:0] fifo_word;
  logic [1:0]  byte_index;
  logic        byte_taken, word_done;
  logic        stream_ready;

  assign byte_taken    = held_count != 2'd0 && stream_ready;
  assign word_done     = byte_taken && byte_index == 2'd3;
  assign fifo_read     = fifo_filled && !read_pending && !read_arrived && !held_count[1];

  // Words written to the FIFO, a clock late (fifo_write of the clock before). The count
  // and the filled flag follow written words a clock late, which only holds a read back
  // a clock: the write address moves with fifo_write itself.
  logic written;

  always_ff @(posedge clk) begin
    written <= fifo_write;
    if (fifo_write) fifo_wr <= fifo_wr + 1'b1;
    if (fifo_read)  fifo_rd <= fifo_rd + 1'b1;
    fifo_words <= fifo_words + 11'(written) - 11'(fifo_read);
    fifo_room  <= fifo_words <= 11'(FIFO_WORDS - 64);
    // Kept equal to fifo_words != 0 without a compare on the count's next value
    if (written && !fifo_read)      fifo_filled <= 1'b1;
    else if (!written && fifo_read) fifo_filled <= fifo_words != 11'd1;
    // The block RAM's word is registered once before use
    read_pending <= fifo_read;
    read_arrived <= read_pending;
    fifo_word    <= fifo_q;
    if (byte_taken) byte_index <= byte_index + 1'b1;

    case ({read_arrived, word_done})
      2'b10: begin
        held[held_count[0]] <= fifo_word;
        held_count <= held_count + 1'b1;
      end
      2'b01: begin
        held[0]    <= held[1];
        held_count <= held_count - 1'b1;
      end
      2'b11: begin
        if (held_count == 2'd1) held[0] <= fifo_word;
        else begin
          held[0] <= held[1];
          held[1] <= fifo_word;
        end
      end
      default: ;
    endcase

    if (reset_ro) begin
      written      <= 1'b0;
      fifo_wr      <= '0;
      fifo_rd      <= '0;
      fifo_words   <= '0;
      fifo_room    <= 1'b0;
      fifo_filled  <= 1'b0;
      read_pending <= 1'b0;
      read_arrived <= 1'b0;
      held_count   <= '0;
      byte_index   <= '0;
    end
  end

  // Frames: offered when their payload, or 2,048 bytes of it, is buffered
  logic [13:0] buffered;        // bytes written and not yet sent
  logic [14:0] owed;            // bytes of taken frames not yet sent
  logic        owing;           // owed is above zero, as a flop
  logic [1:0]  closing;         // taken last frames whose bytes are still going out
  logic        frame_take;
  logic [13:0] start_level;
  logic signed [15:0] spare, spare_q;
  logic        take_hold;
  logic [13:0] start_level_q;
  logic        head_error_q, head_seen;

  assign frame_take  = ro_frame_valid && ro_frame_take;
  assign desc_pop    = frame_take;
  assign start_level = desc_head.bytes < START_LEVEL ? desc_head.bytes : START_LEVEL;
  assign spare       = $signed({2'b00, buffered}) - $signed({1'b0, owed});

  always_comb begin
    ro_frame.host          = q_host[desc_head.entry];
    ro_frame.slot          = 16'(q_slot[desc_head.entry]);
    ro_frame.generation    = q_generation[desc_head.entry];
    ro_frame.offset        = 32'(desc_head.offset);
    ro_frame.seq_low       = q_sequence[desc_head.entry];
    ro_frame.last          = desc_head.last;
    ro_frame.error         = desc_head.error;
    ro_frame.payload_bytes = desc_head.bytes;
  end

  always_ff @(posedge clk) begin
    // Written words are counted a clock late, because the read client sits by the SDRAM
    // controller, 60 tiles away. That only holds a frame back, and a byte leaves the FIFO
    // at least four clocks after its word was written, so the count never goes below zero.
    buffered <= buffered + (written ? 14'd4 : 14'd0) - 14'(byte_taken);
    owed     <= owed - 15'(byte_taken) + (frame_take ? 15'(desc_head.bytes) : 15'd0);
    // The next owed is above zero unless the last owed byte goes now, and a byte goes
    // only while owing, so this needs no adder
    owing    <= (frame_take && desc_head.bytes != 14'd0) || owed[14:1] != 14'd0 || (owed[0] && !byte_taken);

    // A burst ends when every byte of its last frame has gone out
    burst_end <= owed == 15'd0 && closing != 2'd0 && !burst_end;
    closing   <= closing + 2'(frame_take && desc_head.last) - 2'(burst_end);

    // Spare bytes and the head's start level are registered, so a frame waits two
    // clocks after a take, and a head waits a clock after it arrives
    spare_q       <= spare;
    start_level_q <= start_level;
    head_error_q  <= desc_head.error;
    head_seen     <= desc_count != 4'd0;
    take_hold     <= frame_take;
    ro_frame_valid <= desc_count != 4'd0 && head_seen && !frame_take && !take_hold
                      && (head_error_q || spare_q >= $signed({2'b00, start_level_q}));

    if (reset_ro) begin
      buffered       <= '0;
      owed           <= '0;
      owing          <= 1'b0;
      closing        <= '0;
      burst_end      <= 1'b0;
      head_seen      <= 1'b0;
      ro_frame_valid <= 1'b0;
    end
  end

  // Byte slice to the transmitter, which sits at the PHY pins. Its ready is a flop,
  // so the transmitter's ready only steers the slice. The slice takes bytes of taken
  // frames only, while owed, the bytes of taken frames not yet handed out, is above zero.
  logic [7:0] skid_byte;
  logic       skid_valid;

  assign stream_ready = !skid_valid && owing;

  // Both flags are written through their data inputs. With the Ethernet reset on its LSR,
  // skid_valid was placed by the reset copy, 121 tiles away (run r35, seed 4).
  logic stream_move;

  assign stream_move = !ro_data_valid || ro_data_ready;

  always_ff @(posedge clk) begin
    ro_data_valid <= !reset_ro && ((ro_data_valid && !ro_data_ready) || skid_valid || byte_taken);
    skid_valid    <= !reset_ro && !stream_move && (skid_valid || byte_taken);
    if (stream_move)
      ro_data <= skid_valid ? skid_byte : held[0][8*byte_index +: 8];
    if (!skid_valid)
      skid_byte <= held[0][8*byte_index +: 8];
  end

endmodule
