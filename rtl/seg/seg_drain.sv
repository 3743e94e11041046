// Segment drain. Once all four rings are seen frozen and the manager holds a slot,
// it copies the trigger record, counts the events inside the record window, and
// writes the header and the four records into the slot as one byte stream cut
// into 256-byte bursts. The channel status of the header is known only after the
// records have been read, so the first burst is built and written a second time
// at the end. Then it reports completion and re-arms the trigger.
module seg_drain
  import dso_pkg::*;
  import sys_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Trigger core, static while frozen
  input  logic [3:0]            ring_frozen,
  output logic [3:0]            ring_rd_en,
  output logic [3:0][12:0]      ring_rd_addr,
  input  logic [3:0][63:0]      ring_rd_data,
  input  logic [3:0][1:0]       ring_rd_valid,
  output logic [3:0]            sym_rd_en,
  output logic [3:0][8:0]       sym_rd_addr,
  input  logic [3:0][71:0]      sym_rd_data,
  input  logic [3:0][8:0]       sym_next,
  input  logic [3:0]            sym_wrapped,
  output logic                  evt_rd_en,
  output logic [7:0]            evt_rd_addr,
  input  event_rec_t            evt_rd_data,
  input  logic [7:0]            evt_next,
  input  logic                  evt_wrapped,
  input  logic [63:0]           seg_trigger_index,
  input  logic [7:0]            seg_trigger_frac,
  input  logic [2:0]            seg_trigger_source,
  input  logic [2:0]            seg_trigger_mode,
  input  logic [16:0]           seg_pre,
  input  logic [16:0]           seg_length,
  input  logic [4:0]            seg_pattern_length,
  input  logic [15:0][10:0]     seg_matched,
  input  logic [3:0][2:0]       seg_flags,
  input  logic [31:0]           seg_distance,

  // Segment manager
  input  logic                  alloc_valid,
  input  logic                  alloc_deferred,
  output logic                  take_req,
  input  logic [8:0]            alloc_slot,
  input  logic [31:0]           alloc_generation,
  input  burst_addr_t           alloc_base,
  input  logic [7:0]            stride,
  input  logic                  clear_pending,
  output logic                  drain_busy,
  output logic                  complete_req,
  output logic                  complete_dropped,
  output logic [15:0]           complete_size,
  input  logic                  complete_ack,

  // Re-arm
  input  logic                  rearm_enable,
  output logic                  drain_ready,
  output logic                  rearm,

  // SDRAM write client
  output logic                  wr_req,
  output burst_addr_t           wr_addr,
  input  logic                  wr_grant,
  input  logic                  wr_data_en,
  output logic [31:0]           wr_data,
  input  logic                  wr_done
);

  localparam int REARM_DELAY = 16;
  localparam int FIFO_DEPTH  = 8;

  // Freeze, through two flops per ring
  logic [3:0] frozen;

  for (genvar c = 0; c < 4; c++) begin : g_frozen
    sync_bit u_sync (.clk, .rst, .d(ring_frozen[c]), .q(frozen[c]));
  end

  // Copy of the trigger record
  logic [63:0]       trigger_index;
  logic [7:0]        trigger_frac;
  logic [2:0]        trigger_source, trigger_mode;
  logic [16:0]       pre, length;
  logic [4:0]        pattern_length;
  logic [15:0][10:0] matched;
  logic [3:0][2:0]   flags;
  logic [31:0]       distance;
  logic [3:0][8:0]   symbol_next;
  logic [3:0]        symbol_wrapped;
  logic [7:0]        event_next;
  logic              event_wrapped;
  logic [8:0]        slot;
  logic [31:0]       generation;
  burst_addr_t       base;

  logic [63:0]       record_start, record_end;
  logic              record_wraps;
  logic              record_fits;
  logic [7:0]        slot_stride;
  logic [17:0]       record_size, slot_room;
  logic              carry;

  // Sizes
  logic [8:0]        event_count;
  logic [6:0]        share;
  logic [3:0][8:0]   symbol_count;
  logic [9:0]        symbol_total;
  logic [13:0]       header_bytes;
  logic [18:0]       total_bytes;
  logic [10:0]       burst_total;

  // Channel status
  logic [3:0]        invalid_seen;
  logic [3:0][16:0]  invalid_count;     // at most the record length
  logic [3:0][16:0]  invalid_pos;
  logic [3:0][63:0]  first_invalid;
  logic [16:0]       invalid_operand;
  logic [31:0]       invalid_low;
  logic [3:0]        invalid_item;      // by channel
  logic              streaming;         // state is D_STREAM

  typedef enum logic [4:0] {
    D_IDLE, D_TAKE, D_CAPTURE, D_START_HIGH, D_END_HIGH, D_CHECK, D_EVENT_SCAN, D_SHARE, D_SIZE,
    D_SETTLE, D_STREAM, D_FIRST_INVALID, D_REWRITE, D_COMPLETE, D_REARM, D_WAIT_UNFREEZE
  } dstate_e;

  (* fsm_encoding = "one-hot" *) dstate_e state;

  // Generator: one item of up to 8 stream bytes a clock
  typedef enum logic [2:0] {G_FIXED, G_EVENT, G_SYMBOL, G_RECORD, G_PAD, G_DONE} gphase_e;
  localparam logic [1:0] K_FIXED  = 2'd0;
  localparam logic [1:0] K_EVENT  = 2'd1;
  localparam logic [1:0] K_SYMBOL = 2'd2;
  localparam logic [1:0] K_RING   = 2'd3;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic        half;
    logic [1:0]  chan;
    logic [3:0]  bytes;
    logic [2:0]  shift;
    logic        first;      // first word of a record
    logic        single;     // first word that is also the last
    logic [16:0] pos;        // record byte of the item's first byte
  } item_t;

  gphase_e     phase;
  logic        generating;
  logic [4:0]  fixed_index;
  logic        fixed_last;
  logic [8:0]  gen_left;
  logic        gen_left_zero, gen_left_one;
  logic [3:0]  symbol_empty, symbol_one;
  logic        events_found, events_one;
  logic [8:0]  symbol_below;
  logic        gen_half;
  logic [1:0]  gen_chan;
  logic [8:0]  gen_symbol_addr;
  logic [12:0] gen_word_addr;
  logic [13:0] gen_words_left;
  logic        gen_first, gen_last;
  logic [16:0] gen_pos;

  // Record geometry, the same for every channel
  logic [13:0] record_words;
  logic [3:0]  first_bytes, last_bytes;
  logic [7:0]  pad_total;         // zeros after the last record, less than a burst
  logic [4:0]  pad_words;
  logic [2:0]  pad_tail;
  logic        pad_words_zero, pad_tail_zero;
  item_t       issue, read_wait, stage0, stage1, stage2;
  logic [19:0] issue_fixed_hot;     // fixed chunk of the item, none for padding
  logic [19:0] wait_fixed_hot;
  logic [3:0][63:0] stage0_group;
  logic [63:0] stage1_fixed, stage2_chunk;
  logic [7:0]  stage2_shift;          // one-hot, by bytes
  logic        stage3_valid;
  logic [3:0]  stage3_bytes;
  logic [63:0] stage3_chunk;
  logic [1:0]  stream_phase;        // stream position of the next item, mod 4

  // Events inside the record window, by address in the event copy. The
  // generator fetches each match address before its first item issues, so that
  // evt_rd_addr is loaded straight from this EBR and the EBR output never runs
  // through logic to the far event copy in the same clock. A fetch during the
  // scan's writes is repeated before the generator starts, so no bypass is built
  // for a read that meets a write.
  (* ram_style = "block", no_rw_check *) logic [7:0] event_match [256];
  logic [7:0]  match_addr, match_index;
  logic        match_read, match_fetch;
  logic [7:0]  event_scan_addr;
  logic [8:0]  event_scan_left;
  logic [4:0]  event_pipe;
  logic [4:0][7:0] event_pipe_addr;
  logic        start_hi_gt, start_lo_ge, end_hi_lt, end_lo_lt;
  logic [1:0]  start_hi_eq, end_hi_eq;     // by 16-bit halves

  // Read data, registered per channel before any logic
  logic [3:0][63:0] ring_word;
  logic [3:0][1:0]  ring_valid;
  logic [3:0][52:0] symbol_word;
  event_rec_t       event_word;
  logic [1:0]       symbol_tag;

  // Item queue into the byte accumulator
  logic [99:0] fifo_mem [FIFO_DEPTH];
  logic [2:0]  fifo_wr, fifo_rd;
  logic [3:0]  fifo_count;
  logic        fifo_push, fifo_pop;
  logic [95:0] fifo_chunk;
  logic [3:0]  fifo_bytes;
  logic [3:0]  outstanding;
  logic        advance;           // generating and room, both registered a clock ahead

  assign fifo_chunk  = fifo_mem[fifo_rd][95:0];
  assign fifo_bytes  = fifo_mem[fifo_rd][99:96];
  assign outstanding = fifo_count + 4'(issue.valid) + 4'(read_wait.valid) + 4'(stage0.valid) + 4'(stage1.valid)
                       + 4'(stage2.valid) + 4'(stage3_valid);

  // Byte accumulator
  logic [15:0][7:0] acc;
  logic [4:0]  acc_level;
  logic        acc_pop, acc_take;
  logic [4:0]  level_added, level_popped, level_added_popped;

  // Burst buffers
  // The send side reads only full buffers, which the fill side never writes, so no bypass is built
  (* ram_style = "block", no_rw_check *) logic [31:0] burst_buffer [128];
  logic [1:0]  buffer_full;
  logic        fill_buffer, send_buffer;
  logic [5:0]  fill_index, send_index;
  logic        fill_last;
  logic        sink_ready;
  logic        sending;
  logic [10:0] burst_index, burst_after;
  logic [10:0] bursts_done;

  // Stream reset between passes, and the end of the first pass
  logic        stream_reset;
  logic        stream_done;

  always_ff @(posedge clk)
    stream_done <= state == D_STREAM && phase == G_DONE && !issue.valid && !read_wait.valid && !stage0.valid
                   && !stage1.valid && !stage2.valid && !stage3_valid && fifo_count == 4'd0 && acc_level == 5'd0
                   && bursts_done == burst_total && !stream_done;

  // Fixed part of the header, 20 chunks of 8 bytes
  function automatic logic [63:0] status_chunk(input int c);
    return {15'd0, invalid_count[c], 24'd0, 4'd0, flags[c][0], flags[c][1], flags[c][2], !invalid_seen[c]};
  endfunction

  function automatic logic [63:0] matched_chunk(input int group);
    return {5'd0, matched[4 * group + 3], 5'd0, matched[4 * group + 2],
            5'd0, matched[4 * group + 1], 5'd0, matched[4 * group]};
  endfunction

  // The 20 chunks are selected from four registered groups of five
  function automatic logic [63:0] fixed_chunk(input int index);
    case (index)
      0:       return {2'd0, header_bytes, 16'd1, 32'h4B53_4547};
      1:       return {generation, 23'd0, slot};
      2:       return trigger_index;
      3:       return {15'd0, pre, 3'd0, pattern_length, 5'd0, trigger_mode, 5'd0, trigger_source, trigger_frac};
      4:       return {distance, 15'd0, length};
      5:       return record_start;
      6:       return matched_chunk(0);
      7:       return matched_chunk(1);
      8:       return matched_chunk(2);
      9:       return matched_chunk(3);
      10:      return status_chunk(0);
      11:      return first_invalid[0];
      12:      return status_chunk(1);
      13:      return first_invalid[1];
      14:      return status_chunk(2);
      15:      return first_invalid[2];
      16:      return status_chunk(3);
      17:      return first_invalid[3];
      18:      return {22'd0, symbol_total, 23'd0, event_count};
      default: return 64'd0;
    endcase
  endfunction

  // The chunk is named by a one-hot index, so each group is an AND-OR of five
  function automatic logic [63:0] fixed_group(input int group, input logic [19:0] hot);
    logic [63:0] value;
    value = '0;
    for (int k = 5 * group; k < 5 * group + 5; k++)
      value = value | ({64{hot[k]}} & fixed_chunk(k));
    return value;
  endfunction

  // First half of a symbol from the upper part of its word, {disp_err, code_err, k, data,
  // code}. The second half is the lower 32 bits and the channel comes from symbol_tag.
  function automatic logic [63:0] symbol_low(input logic [52:32] word);
    return {16'd0, 5'd0, word[51], word[52], word[50], word[49:42], 6'd0, word[41:32], 16'd0};
  endfunction

  function automatic logic [63:0] event_chunk(input event_rec_t word);
    return {word.value, 5'd0, word.channel, 3'd0, word.kind, 8'd0, word.field} | word.index;
  endfunction

  // Drain control
  logic [3:0]  rearm_timer;
  logic        rearm_sent;
  logic [2:0]  invalid_step;
  logic [2:0]  settle;
  logic        frozen_all, frozen_any;

  assign frozen_all = &frozen;
  assign frozen_any = |frozen;
  assign drain_busy = !(state == D_IDLE || state == D_REARM || state == D_WAIT_UNFREEZE);
  assign take_req   = state == D_TAKE;

  always_ff @(posedge clk) begin
    complete_req <= complete_req && !complete_ack;
    drain_ready  <= alloc_valid && !clear_pending
                    && ((state == D_IDLE && !frozen_any) || state == D_WAIT_UNFREEZE);
    stream_reset <= 1'b0;

    case (state)
      D_IDLE: begin
        rearm_sent <= 1'b0;
        if (frozen_all && alloc_valid && !clear_pending) state <= alloc_deferred ? D_TAKE : D_CAPTURE;
      end

      // An overwrite victim is taken only now, and may be another slot by then
      D_TAKE: if (alloc_valid && !alloc_deferred) state <= D_CAPTURE;

      D_CAPTURE: begin
        trigger_index  <= seg_trigger_index;
        trigger_frac   <= seg_trigger_frac;
        trigger_source <= seg_trigger_source;
        trigger_mode   <= seg_trigger_mode;
        pre            <= seg_pre;
        length         <= seg_length;
        pattern_length <= seg_pattern_length;
        matched        <= seg_matched;
        flags          <= seg_flags;
        distance       <= seg_distance;
        symbol_next    <= sym_next;
        symbol_wrapped <= sym_wrapped;
        event_next     <= evt_next;
        event_wrapped  <= evt_wrapped;
        slot           <= alloc_slot;
        generation     <= alloc_generation;
        base           <= alloc_base;
        slot_stride    <= stride;
        {carry, record_start[31:0]} <= {1'b0, seg_trigger_index[31:0]} - 33'(seg_pre);
        state <= D_START_HIGH;
      end
      D_START_HIGH: begin
        record_start[63:32] <= trigger_index[63:32] - 32'(carry);
        {carry, record_end[31:0]} <= {1'b0, record_start[31:0]} + 33'(length);
        record_size <= 18'(length);
        slot_room   <= {1'b0, slot_stride - 8'd4, 9'd0};
        state <= D_END_HIGH;
      end
      D_END_HIGH: begin
        {record_wraps, record_end[63:32]} <= {1'b0, record_start[63:32]} + 33'(carry);
        record_fits       <= record_size <= slot_room;
        state <= D_CHECK;
      end

      // A record that does not fit the slot is dropped
      D_CHECK: begin
        event_scan_addr <= event_wrapped ? event_next : 8'd0;
        event_scan_left <= event_wrapped ? 9'd256 : 9'(event_next);
        if (!record_fits) begin
          complete_dropped <= 1'b1;
          complete_size    <= '0;
          complete_req     <= 1'b1;
          state            <= D_COMPLETE;
        end else begin
          complete_dropped <= 1'b0;
          state            <= D_EVENT_SCAN;
        end
      end

      D_EVENT_SCAN: begin
        if (event_scan_left != 9'd0) begin
          event_scan_addr <= event_scan_addr + 1'b1;
          event_scan_left <= event_scan_left - 1'b1;
        end else if (event_pipe == 5'd0 && !evt_rd_en) begin
          state <= D_SHARE;
        end
      end

      // Symbol room left by the events, shared equally by the channels
      D_SHARE: begin
        share <= 7'((10'd502 - 10'(event_count)) >> 2);
        state <= D_SIZE;
      end
      D_SIZE: begin
        for (int c = 0; c < 4; c++) begin
          logic [9:0] avail;
          avail = symbol_wrapped[c] ? 10'd512 : 10'(symbol_next[c]);
          symbol_count[c] <= (10'(share) < avail) ? 9'(share) : avail[8:0];
        end
        settle <= '0;
        state  <= D_SETTLE;
      end

      // Totals settle through their registers
      D_SETTLE: begin
        settle <= settle + 1'b1;
        if (settle == 3'd5) state <= D_STREAM;
      end

      D_STREAM: if (stream_done) begin
        invalid_step    <= '0;
        invalid_operand <= invalid_pos[0];
        state        <= D_FIRST_INVALID;
      end

      // First invalid sample as an index, in two halves per channel
      // Channel by channel, each result shifted in from the top
      D_FIRST_INVALID: begin
        invalid_step <= invalid_step + 1'b1;
        if (!invalid_step[0]) begin
          {carry, invalid_low} <= {1'b0, record_start[31:0]} + 33'(invalid_operand);
        end else begin
          first_invalid   <= {{record_start[63:32] + 32'(carry), invalid_low}, first_invalid[3:1]};
          invalid_operand <= invalid_pos[invalid_step[2:1] + 2'd1];
        end
        if (invalid_step == 3'd7) begin
          for (int c = 0; c < 4; c++)
            if (!invalid_seen[c]) first_invalid[c] <= '1;
          stream_reset <= 1'b1;
          state        <= D_REWRITE;
        end
      end

      D_REWRITE: if (!stream_reset && bursts_done == 11'd1) begin
        stream_reset  <= 1'b1;
        complete_size <= 16'((total_bytes + 19'd7) >> 3);
        complete_req  <= 1'b1;
        state         <= D_COMPLETE;
      end

      D_COMPLETE: if (complete_ack) state <= D_REARM;

      D_REARM: begin
        rearm_timer <= '0;
        if (alloc_valid && !clear_pending) state <= D_WAIT_UNFREEZE;
      end

      // The re-arm toggle follows drain_ready, so that the trigger domain sees them
      // in that order. The state is left once the toggle has gone and the rings
      // show unfrozen, which only an arm does, from us or from the host. The toggle
      // has no reset, so a reset of this domain is never taken for a re-arm.
      D_WAIT_UNFREEZE: begin
        if (!drain_ready) rearm_timer <= '0;
        else if (rearm_timer != 4'(REARM_DELAY - 1)) rearm_timer <= rearm_timer + 1'b1;
        else if (!rearm_sent) begin
          rearm_sent <= 1'b1;
          if (rearm_enable) rearm <= !rearm;
        end
        if (!frozen_any && rearm_sent) state <= D_IDLE;
      end

      default: state <= D_IDLE;
    endcase

    if (rst) begin
      state            <= D_IDLE;
      complete_req     <= 1'b0;
      complete_dropped <= 1'b0;
      complete_size    <= '0;
      drain_ready      <= 1'b0;
      rearm_sent       <= 1'b0;
      rearm_timer      <= '0;
      stream_reset     <= 1'b0;
    end
  end

  // Totals, registered after the symbol counts
  logic [17:0] span;

  always_ff @(posedge clk) begin
    span         <= 18'(record_start[2:0]) + 18'(length);
    record_words <= 14'((span + 18'd7) >> 3);
    if (span <= 18'd8) first_bytes <= 4'(length);
    else               first_bytes <= 4'd8 - 4'(record_start[2:0]);
    last_bytes   <= 4'(span[2:0]) == 4'd0 ? 4'd8 : 4'(span[2:0]);
    for (int c = 0; c < 4; c++) begin
      symbol_empty[c] <= symbol_count[c] == 9'd0;
      symbol_one[c]   <= symbol_count[c] == 9'd1;
    end
    events_found <= event_count != 9'd0;
    events_one   <= event_count == 9'd1;
    symbol_total <= 10'(symbol_count[0]) + 10'(symbol_count[1]) + 10'(symbol_count[2]) + 10'(symbol_count[3]);
    header_bytes <= 14'd160 + {10'(event_count) + symbol_total, 4'd0};
    total_bytes  <= 19'(header_bytes) + {length, 2'd0};
    burst_total  <= 11'((total_bytes + 19'd255) >> 8);
    pad_total    <= 8'({burst_total, 8'd0} - total_bytes);
  end

  // Event window scan: read, output register, register, compare halves, combine
  logic after_start, before_end;

  assign after_start = start_hi_gt || (&start_hi_eq && start_lo_ge);
  assign before_end  = end_hi_lt || (&end_hi_eq && end_lo_lt);

  always_ff @(posedge clk) begin
    event_pipe      <= {event_pipe[3:0], state == D_EVENT_SCAN && event_scan_left != 9'd0};
    event_pipe_addr <= {event_pipe_addr[3:0], event_scan_addr};
    start_hi_gt     <= event_word.index[63:32] > record_start[63:32];
    start_hi_eq     <= {event_word.index[63:48] == record_start[63:48], event_word.index[47:32] == record_start[47:32]};
    start_lo_ge     <= event_word.index[31:0] >= record_start[31:0];
    end_hi_lt       <= event_word.index[63:32] < record_end[63:32];
    end_hi_eq       <= {event_word.index[63:48] == record_end[63:48], event_word.index[47:32] == record_end[47:32]};
    end_lo_lt       <= event_word.index[31:0] < record_end[31:0];
    // A record across the carry of 2^64 ends below its start, so an event then
    // lies inside when it is at or after the start or before the end
    if (event_pipe[4] && (record_wraps ? after_start || before_end : after_start && before_end)) begin
      event_match[event_count[7:0]] <= event_pipe_addr[4];
      event_count <= event_count + 1'b1;
    end
    if (state == D_CHECK) event_count <= '0;
  end

  // Item generator
  always_ff @(posedge clk) begin
    ring_rd_en      <= '0;
    sym_rd_en       <= '0;
    evt_rd_en       <= 1'b0;
    issue_fixed_hot <= '0;

    if (state == D_EVENT_SCAN && event_scan_left != 9'd0) evt_rd_en <= 1'b1;
    evt_rd_addr <= generating ? match_addr : event_scan_addr;

    // The symbol pointer stays one above the next address, and its first value is
    // loaded while it is not yet in use, off the item's enable
    if (phase == G_FIXED || phase == G_EVENT) gen_symbol_addr <= symbol_next[0];

    if (advance) begin
      case (phase)
        G_FIXED: begin
          issue_fixed_hot <= 20'd1 << fixed_index;
          fixed_index <= fixed_index + 1'b1;
          fixed_last  <= fixed_index == 5'd18;
          if (fixed_last) begin
            gen_half  <= 1'b0;
            phase     <= events_found ? G_EVENT : G_SYMBOL;
            gen_left  <= events_found ? event_count : symbol_count[0];
            gen_left_zero <= !events_found && symbol_empty[0];
            gen_left_one  <= events_found ? events_one : symbol_one[0];
            gen_chan  <= '0;
          end
        end

        G_EVENT: begin
          evt_rd_en   <= 1'b1;
          gen_half    <= !gen_half;
          if (gen_half) begin
            gen_left  <= gen_left - 1'b1;
            gen_left_zero <= gen_left_one;
            gen_left_one  <= gen_left == 9'd2;
            if (gen_left_one) begin
              phase           <= G_SYMBOL;
              gen_left        <= symbol_count[0];
              gen_left_zero   <= symbol_empty[0];
              gen_left_one    <= symbol_one[0];
              gen_chan        <= '0;
            end
          end
        end

        // Symbols, newest first, channel by channel
        G_SYMBOL: begin
          if (gen_left_zero) begin
            gen_half  <= 1'b0;
            if (gen_chan == 2'd3) begin
              phase         <= G_RECORD;
              gen_chan      <= '0;
              gen_word_addr  <= record_start[15:3];
              gen_words_left <= record_words;
              gen_last       <= record_words == 14'd1;
              gen_pos        <= '0;
            end else begin
              gen_chan        <= gen_chan + 1'b1;
              gen_left        <= symbol_count[gen_chan + 1'b1];
              gen_left_zero   <= symbol_empty[gen_chan + 1'b1];
              gen_left_one    <= symbol_one[gen_chan + 1'b1];
              gen_symbol_addr <= symbol_next[gen_chan + 1'b1];
            end
          end else begin
            sym_rd_en[gen_chan]   <= 1'b1;
            sym_rd_addr[gen_chan] <= symbol_below;
            gen_half <= !gen_half;
            if (gen_half) begin
              gen_left        <= gen_left - 1'b1;
              gen_left_zero   <= gen_left_one;
              gen_left_one    <= gen_left == 9'd2;
              gen_symbol_addr <= symbol_below;
            end
          end
        end

        // Records: ring words from the one that holds record_start
        G_RECORD: begin
          logic [3:0] item_bytes;
          item_bytes = gen_first ? first_bytes : gen_last ? last_bytes : 4'd8;
          ring_rd_en[gen_chan]   <= 1'b1;
          ring_rd_addr[gen_chan] <= gen_word_addr;
          gen_word_addr  <= gen_word_addr + 1'b1;
          gen_words_left <= gen_words_left - 1'b1;
          gen_last       <= gen_words_left == 14'd2;
          gen_pos        <= gen_pos + 17'(item_bytes);
          if (gen_last) begin
            gen_word_addr  <= record_start[15:3];
            gen_words_left <= record_words;
            gen_last       <= record_words == 14'd1;
            gen_pos        <= '0;
            gen_chan      <= gen_chan + 1'b1;
            if (gen_chan == 2'd3) begin
              phase          <= G_PAD;
              pad_words      <= pad_total[7:3];
              pad_tail       <= pad_total[2:0];
              pad_words_zero <= pad_total[7:3] == 5'd0;
              pad_tail_zero  <= pad_total[2:0] == 3'd0;
            end
          end
        end

        // Zeros up to the end of the last burst, whole words first
        G_PAD: begin
          if (pad_words_zero && pad_tail_zero) begin
            phase       <= G_DONE;
          end else if (!pad_words_zero) begin
            pad_words      <= pad_words - 1'b1;
            pad_words_zero <= pad_words == 5'd1;
          end else begin
            pad_tail_zero <= 1'b1;
          end
        end

        default: ;
      endcase
    end

    if (stream_reset || rst || !generating) begin
      phase         <= G_FIXED;
      fixed_index   <= '0;
      fixed_last    <= 1'b0;
      gen_half      <= 1'b0;
      gen_chan      <= '0;
      gen_pos       <= '0;
    end
  end

  // First word of a record, written through the data input. Set at the end of the
  // symbols and by a record's last word, and cleared by any other record word; with that
  // set and clear as a reset and an enable of its own, the flop shared a slice with no
  // other flop and was placed 100 tiles from the generator (run r33, seed 4).
  logic gen_first_set, gen_record_step;

  assign gen_first_set   = advance && phase == G_SYMBOL && gen_left_zero && gen_chan == 2'd3;
  assign gen_record_step = advance && phase == G_RECORD;

  always_ff @(posedge clk)
    gen_first <= gen_first_set || (gen_record_step && gen_last) || (!gen_record_step && gen_first);

  // The item of the generator's step. It is masked with advance through the data
  // inputs, because as a flop reset its clear was merged with the phase decode into
  // LUTs that the phase logic then shared on the way to the LSR pins.
  always_ff @(posedge clk) begin
    item_t item;

    item.valid = !stream_reset && !rst && phase != G_DONE && !(phase == G_SYMBOL && gen_left_zero)
                 && !(phase == G_PAD && pad_words_zero && pad_tail_zero);
    case (phase)
      G_EVENT:  item.kind = K_EVENT;
      G_SYMBOL: item.kind = gen_left_zero ? K_FIXED : K_SYMBOL;
      G_RECORD: item.kind = K_RING;
      default:  item.kind = K_FIXED;
    endcase
    item.half  = gen_half;
    item.chan  = gen_chan;
    item.bytes = 4'd8;
    if (phase == G_RECORD) item.bytes = gen_first ? first_bytes : gen_last ? last_bytes : 4'd8;
    if (phase == G_PAD && pad_words_zero && !pad_tail_zero) item.bytes = 4'(pad_tail);
    item.shift = phase == G_RECORD && gen_first ? record_start[2:0] : 3'd0;
    item.first = phase == G_RECORD && gen_first;
    item.single = phase == G_RECORD && gen_first && gen_last;
    item.pos   = gen_pos;

    issue <= item_t'(item & {$bits(item_t){advance}});
  end

  // The generator runs in D_STREAM and in D_REWRITE outside its reset clock. We
  // register that from the transitions, to keep the state decode off its enables.
  logic generating_next;

  always_comb begin
    case (state)
      D_SETTLE:  generating_next = settle == 3'd5;
      D_STREAM:  generating_next = !stream_done;
      D_REWRITE: generating_next = stream_reset || bursts_done != 11'd1;
      default:   generating_next = 1'b0;
    endcase
    if (rst) generating_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    generating <= generating_next;
    streaming  <= !rst && ((state == D_SETTLE && settle == 3'd5) || (state == D_STREAM && !stream_done));

    // Room is a clock late, so it keeps two entries spare for the item issued meanwhile
    advance <= generating_next && outstanding < 4'(FIFO_DEPTH - 2);
  end

  assign symbol_below = gen_symbol_addr - 1'b1;

  // Match address fetch. The first event's address is fetched while the fixed
  // chunks issue, and the next one with the second half of each event.
  assign match_read  = advance && phase == G_EVENT;
  assign match_fetch = phase != G_EVENT || (match_read && gen_half);

  always_ff @(posedge clk) begin
    if (match_fetch) match_addr <= event_match[match_index];
    if (phase != G_EVENT) match_index <= '0;
    else if (match_read && !gen_half) match_index <= match_index + 1'b1;
  end

  // Read data and item pipeline. Every source RAM has an output register, so the
  // data of a read arrive two clocks after its enable, while the item is in stage0.
  // The read data is registered per channel before any logic, and a register is
  // loaded only when its read was made for the item. Every other word is held at
  // zero, and every other valid bit at one, so that stage1 needs no decode of its
  // item: the chunk is an OR of the registers and a ring word is invalid when one of
  // its two valid bits is low.
  logic [3:0] ring_pending, symbol_pending;
  logic       event_pending;
  logic [3:0] ring_read, symbol_read;     // made for the item in stage0
  logic       event_read;

  // Kept as nets so that the mapper builds the OR in two levels instead of a chain
  (* keep *) logic [63:0] ring_any, symbol_high_any, symbol_low_any, other_any;

  always_comb begin
    ring_any        = ring_word[0] | ring_word[1] | ring_word[2] | ring_word[3];
    symbol_high_any = '0;
    symbol_low_any  = '0;
    for (int c = 0; c < 4; c++) begin
      symbol_high_any = symbol_high_any | 64'(symbol_word[c][31:0]);
      symbol_low_any  = symbol_low_any | symbol_low(symbol_word[c][52:32]);
    end
    other_any = stage1_fixed | event_chunk(event_word) | 64'(symbol_tag);
  end

  always_ff @(posedge clk) begin
    ring_pending   <= ring_rd_en;
    symbol_pending <= sym_rd_en;
    event_pending  <= evt_rd_en;
    ring_read      <= ring_pending;
    symbol_read    <= symbol_pending;
    event_read     <= event_pending;

    for (int c = 0; c < 4; c++) begin
      ring_word[c]          <= ring_read[c] ? ring_rd_data[c] : '0;
      symbol_word[c][31:0]  <= symbol_read[c] && stage0.half ? sym_rd_data[c][31:0] : '0;
      symbol_word[c][52:32] <= symbol_read[c] && !stage0.half ? sym_rd_data[c][52:32] : '0;
      ring_valid[c][1]      <= ring_read[c] && stage0.valid && stage0.first && !stage0.single
                               ? ring_rd_valid[c][1] : 1'b1;
      ring_valid[c][0]      <= ring_read[c] && stage0.valid && (!stage0.first || stage0.single)
                               ? ring_rd_valid[c][0] : 1'b1;
    end
    symbol_tag <= stage0.kind == K_SYMBOL && !stage0.half ? stage0.chan : 2'd0;

    // The scan's reads have no item in stage0, so half is clear and the index is loaded
    event_word <= evt_rd_data;
    if (!event_read || stage0.half) event_word.index <= '0;
    if (!event_read || !stage0.half) begin
      event_word.channel <= '0;
      event_word.kind    <= event_kind_e'(5'd0);
      event_word.field   <= '0;
      event_word.value   <= '0;
    end

    read_wait      <= issue;
    wait_fixed_hot <= issue_fixed_hot;
    stage0         <= read_wait;
    for (int g = 0; g < 4; g++) stage0_group[g] <= fixed_group(g, wait_fixed_hot);
    stage1       <= stage0;
    stage1_fixed <= stage0_group[0] | stage0_group[1] | stage0_group[2] | stage0_group[3];

    // Select and format
    stage2       <= stage1;
    stage2_shift <= 8'd1 << stage1.shift;
    stage2_chunk <= ring_any | symbol_high_any | symbol_low_any | other_any;

    // Valid state of the samples, first pass only, counted a clock later. The valid
    // registers sit at the rings and take no reset, because they return to ones a
    // clock after the pipeline empties and streaming is low until long after that.
    for (int c = 0; c < 4; c++) invalid_item[c] <= streaming && !(&ring_valid[c]);
    for (int c = 0; c < 4; c++) begin
      if (invalid_item[c]) begin
        invalid_count[c] <= invalid_count[c] + 17'(stage2.bytes);
        if (!invalid_seen[c]) begin
          invalid_seen[c] <= 1'b1;
          invalid_pos[c]  <= stage2.pos;
        end
      end
    end
    if (state == D_CHECK) begin
      invalid_seen  <= '0;
      invalid_count <= '0;
      invalid_pos   <= '0;
    end

    if (stream_reset || rst) begin
      read_wait.valid <= 1'b0;
      stage0.valid <= 1'b0;
      stage1.valid <= 1'b0;
      stage2.valid <= 1'b0;
    end
  end

  // Align the first word of a record, then turn the item by its stream position
  // within a 32-bit word. The accumulator's fill level has that same position,
  // because it empties in whole words, so the accumulator only shifts by words.
  assign fifo_push = stage3_valid;

  // The alignment shift is one-hot, and its pairs are kept as nets for the same reason as the OR
  (* keep *) logic [3:0][63:0] shift_pair;

  always_comb
    for (int m = 0; m < 4; m++)
      shift_pair[m] = ({64{stage2_shift[2 * m]}} & (stage2_chunk >> (16 * m)))
                      | ({64{stage2_shift[2 * m + 1]}} & (stage2_chunk >> (16 * m + 8)));

  always_ff @(posedge clk) begin
    stage3_valid <= stage2.valid;
    stage3_bytes <= stage2.bytes;
    stage3_chunk <= shift_pair[0] | shift_pair[1] | shift_pair[2] | shift_pair[3];
    if (stage3_valid) stream_phase <= stream_phase + stage3_bytes[1:0];
    if (stream_reset || rst) begin
      stage3_valid <= 1'b0;
      stream_phase <= '0;
    end
  end

  logic unused;
  assign unused = ^{stage2.kind, stage2.half, stage2.chan, stage2.shift, stage2.first, stage2.single};

  always_ff @(posedge clk) begin
    if (fifo_push) fifo_mem[fifo_wr] <= {stage3_bytes, {32'd0, stage3_chunk} << {stream_phase, 3'd0}};
  end

  always_ff @(posedge clk) begin
    if (fifo_push) fifo_wr <= fifo_wr + 1'b1;
    if (fifo_pop)  fifo_rd <= fifo_rd + 1'b1;
    fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    if (stream_reset || rst) begin
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_count <= '0;
    end
  end

  // Byte accumulator: four bytes out a clock, up to eight in. Both outcomes of the
  // pop are built from registers, and the pop only selects between them.
  logic [19:0][7:0] item_placed;
  logic [15:0][7:0] acc_stay, acc_shift;

  // The level compares are written out as gates, which keeps them off the carry chains
  logic level_ge4, level_le8, level_le12;

  assign level_ge4   = |acc_level[4:2];
  assign level_le8   = !acc_level[4] && (!acc_level[3] || acc_level[2:0] == 3'd0);
  assign level_le12  = !acc_level[4] && !(acc_level[3] && acc_level[2] && acc_level[1:0] != 2'd0);
  assign acc_pop     = level_ge4 && sink_ready;
  assign acc_take    = fifo_count != 4'd0 && (acc_pop ? level_le12 : level_le8);
  assign fifo_pop    = acc_take;

  // All four next levels are formed beside the pop and take decisions, which
  // then only select one, so no carry chain follows them
  assign level_added        = acc_level + 5'(fifo_bytes);
  assign level_popped       = {acc_level[4:2] - 3'd1, acc_level[1:0]};
  assign level_added_popped = {level_added[4:2] - 3'd1, level_added[1:0]};
  assign item_placed = {64'd0, fifo_chunk} << {acc_level[3:2], 5'd0};

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      acc_stay[j]  = (5'(j) < acc_level) ? acc[j] : item_placed[j];
      acc_shift[j] = (j < 12 && 5'(j + 4) < acc_level) ? acc[(j + 4) % 16] : item_placed[j + 4];
    end
  end

  always_ff @(posedge clk) begin
    acc       <= acc_pop ? acc_shift : acc_stay;
    acc_level <= acc_take ? (acc_pop ? level_added_popped : level_added) : (acc_pop ? level_popped : acc_level);
    if (stream_reset || rst) acc_level <= '0;
  end

  // Burst buffers, filled from the accumulator and sent to the controller. The
  // sink is ready when the buffer being filled is empty; that is registered from
  // the next state of the buffers. The second pass fills one buffer only, the
  // first burst of the slot.
  logic rewrite_mode;
  logic restart;

  assign restart = stream_reset || state == D_CHECK || rst;

  // Send queue. The controller's data enable sits beside the SDRAM pins, so it
  // only loads wr_data from a queue register and steps the read pointer. The
  // queue is refilled from the full buffer, and the buffers are freed from the
  // enable registered once, so no fill logic waits for it.
  (* ram_style = "registers" *) logic [31:0] send_queue [4];
  logic [1:0]  queue_wr, queue_rd;
  logic [2:0]  queue_level;       // words read from the buffers, less the takes seen
  logic        queue_taken;
  logic        send_read, send_loaded;
  logic [31:0] send_word;
  logic        read_buffer;
  logic [5:0]  read_index;

  // The level runs a clock behind the takes, so a read at a level of 3 still finds room
  assign send_read = buffer_full[read_buffer] && queue_level != 3'd4;

  always_ff @(posedge clk) begin
    if (acc_pop) burst_buffer[{fill_buffer, fill_index}] <= acc[3:0];
    // Read in every clock, so that the block RAM's output goes to send_word with no hold multiplexer
    send_word <= burst_buffer[{read_buffer, read_index}];
  end

  always_ff @(posedge clk) begin
    send_loaded <= send_read;
    queue_taken <= wr_data_en;
    if (send_loaded) begin
      send_queue[queue_wr] <= send_word;
      queue_wr <= queue_wr + 1'b1;
    end
    if (wr_data_en) begin
      wr_data  <= send_queue[queue_rd];
      queue_rd <= queue_rd + 1'b1;
    end
    queue_level <= queue_level + 3'(send_read) - 3'(queue_taken);
    if (send_read) begin
      read_index <= read_index + 1'b1;
      if (read_index == 6'd63) read_buffer <= !read_buffer;
    end

    if (restart) begin
      send_loaded <= 1'b0;
      queue_taken <= 1'b0;
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_level <= '0;
      read_buffer <= 1'b0;
      read_index  <= '0;
    end
  end

  // Buffer state and requests. The request condition is formed a clock ahead
  // (burst_ready) from the next values of its registers, so wr_req follows from that
  // flag and the grant alone and can sit toward the controller. The drain's own
  // logic uses its copy (requesting), a flop of its own that synthesis keeps apart.
  (* keep *) logic requesting;
  logic burst_ready;

  always_ff @(posedge clk) begin
    logic [1:0]  full_next;
    logic        fill_next;
    logic        send_end;
    logic        send_buffer_next;
    logic [10:0] bursts_wanted_next;
    logic        more_bursts;

    // A buffer is ready whenever its last word is due, so the pop needs no check here
    full_next = buffer_full;
    fill_next = fill_buffer;
    if (level_ge4 && fill_last) begin
      full_next[fill_buffer] = 1'b1;
      fill_next = !fill_buffer;
    end
    send_end = queue_taken && send_index == 6'd63;
    if (send_end) full_next[send_buffer] = 1'b0;
    if (restart) full_next = 2'b00;

    // The burst index after a send is kept beside it, so the end of a send only
    // selects between two compares and no carry chain follows it
    send_buffer_next   = restart ? 1'b0 : send_buffer ^ send_end;
    bursts_wanted_next = state == D_REWRITE ? 11'd1 : burst_total;
    if (restart)       more_bursts = bursts_wanted_next != 11'd0;
    else if (send_end) more_bursts = burst_after != bursts_wanted_next;
    else               more_bursts = burst_index != bursts_wanted_next;

    rewrite_mode <= state == D_REWRITE;
    buffer_full  <= full_next;
    fill_buffer  <= restart ? 1'b0 : fill_next;
    sink_ready   <= restart || (!full_next[fill_next] && !(rewrite_mode && fill_next));

    if (acc_pop) begin
      fill_index <= fill_index + 1'b1;
      fill_last  <= fill_index == 6'd62;
    end

    // A grant only answers a request, and a request is raised only while no burst
    // is sent, so the flag needs no term for the grant. It is don't-care while the
    // request is up.
    burst_ready <= !rst && !requesting && !(sending && !send_end) && full_next[send_buffer_next] && more_bursts;

    // Both request flags are written through their data inputs. As a set and clear
    // of its own, the copy's clear took a detour of 8 ns into its LSR by the
    // controller (run r34, seed 1).
    wr_req     <= !rst && (wr_req ? !wr_grant : burst_ready);
    requesting <= !rst && (requesting ? !wr_grant : burst_ready);
    if (!requesting && burst_ready)
      wr_addr <= base + burst_addr_t'(burst_index);
    if (requesting && wr_grant)
      sending <= 1'b1;
    if (queue_taken) send_index <= send_index + 1'b1;
    if (send_end) sending <= 1'b0;
    send_buffer <= send_buffer_next;
    if (send_end) begin
      burst_index <= burst_after;
      burst_after <= burst_after + 1'b1;
    end
    if (wr_done) bursts_done <= bursts_done + 1'b1;

    if (restart) begin
      fill_index  <= '0;
      fill_last   <= 1'b0;
      send_index  <= '0;
      burst_index <= '0;
      burst_after <= 11'd1;
      bursts_done <= '0;
    end
    if (rst)
      sending <= 1'b0;
  end

endmodule
