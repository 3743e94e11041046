// Comma alignment of the recovered bit stream.
// The first stage keeps the bit and start-time history and finds, for each of
// up to three new bits, the ten-bit window that ends with it and whether its last
// seven bits are a comma. Two commas are always at least three bits apart, so a
// block holds at most one, and the second stage runs the lock state once per
// block instead of once per bit.
module comma_align
  import dso_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  blk_tag_t        in_tag,
  input  bit_rec_t [2:0]  in_bits,
  input  chan_settings_t  settings,

  output blk_tag_t        out_tag,
  output logic            out_valid,
  output logic [9:0]      out_code,
  output short_time_t     out_start,
  output short_time_t     out_stop,
  output logic            out_lock,
  output logic            out_lock_late,
  output logic            out_locked
);

  localparam logic [6:0] COMMA_MINUS = 7'b0011111;
  localparam logic [6:0] COMMA_PLUS  = 7'b1100000;

  function automatic logic [3:0] add_mod10(input logic [3:0] value, input logic [3:0] step);
    logic [4:0] sum;
    sum = {1'b0, value} + {1'b0, step};
    return (sum >= 5'd10) ? 4'(sum - 5'd10) : sum[3:0];
  endfunction

  // Stage 1: history and comma search
  logic [9:0]        history;
  logic [2:0]        seen;
  logic [3:0]        position;
  short_time_t [8:0] start_history;

  logic              run_start;
  logic [9:0]        history_base;
  logic [2:0]        seen_base;
  logic [3:0]        position_base;
  logic [12:0]       stream;
  logic [1:0]        count;
  logic [2:0]        bit_valid;
  logic [2:0][9:0]   window;
  logic [2:0]        comma;

  assign run_start     = !in_tag.valid || in_tag.first;
  assign history_base  = run_start ? '0 : history;
  assign seen_base     = run_start ? '0 : seen;
  assign position_base = run_start ? '0 : position;

  // Bits arrive packed from slot 0
  always_comb begin
    for (int j = 0; j < 3; j++) bit_valid[j] = in_tag.valid && in_bits[j].valid;
    count  = 2'(bit_valid[0]) + 2'(bit_valid[1]) + 2'(bit_valid[2]);
    stream = {history_base, in_bits[0].value, in_bits[1].value, in_bits[2].value};
    for (int j = 0; j < 3; j++) begin
      window[j] = stream[11 - j -: 10];
      comma[j]  = bit_valid[j] && ({1'b0, seen_base} + 4'(j) >= 4'd6)
               && (window[j][6:0] == COMMA_MINUS || window[j][6:0] == COMMA_PLUS);
    end
  end

  blk_tag_t              tag_1;
  logic                  run_start_1;
  logic [2:0]            valid_1;
  logic [2:0][9:0]       window_1;
  logic [2:0][3:0]       position_1;
  short_time_t [2:0]     start_1, stop_1;
  logic [3:0]            lock_count;
  logic                  comma_any_1;
  logic [1:0]            comma_slot_1;
  logic [3:0]            comma_start_1, comma_end_1;
  logic [1:0]            comma_slot;
  logic [3:0]            comma_position;

  always_comb begin
    comma_slot = comma[0] ? 2'd0 : comma[1] ? 2'd1 : 2'd2;
    comma_position = add_mod10(position_base, 4'(comma_slot));
  end

  always_ff @(posedge clk) begin
    tag_1       <= in_tag;
    run_start_1 <= run_start;
    valid_1     <= bit_valid;
    window_1    <= window;
    for (int j = 0; j < 3; j++) begin
      position_1[j] <= add_mod10(position_base, 4'(j));
      start_1[j]    <= start_history[8 - j];
      stop_1[j]     <= in_bits[j].stop;
    end
    if (in_tag.apply) lock_count <= settings.lock_count;
    comma_any_1   <= |comma;
    comma_slot_1  <= comma_slot;
    comma_start_1 <= add_mod10(comma_position, 4'd4);
    comma_end_1   <= add_mod10(comma_position, 4'd3);

    case (count)
      2'd1: begin
        history       <= {history_base[8:0], in_bits[0].value};
        start_history <= {start_history[7:0], in_bits[0].start};
      end
      2'd2: begin
        history       <= {history_base[7:0], in_bits[0].value, in_bits[1].value};
        start_history <= {start_history[6:0], in_bits[0].start, in_bits[1].start};
      end
      2'd3: begin
        history       <= {history_base[6:0], in_bits[0].value, in_bits[1].value, in_bits[2].value};
        start_history <= {start_history[5:0], in_bits[0].start, in_bits[1].start, in_bits[2].start};
      end
      default: history <= history_base;
    endcase
    seen     <= ({1'b0, seen_base} + 4'(count) > 4'd6) ? 3'd6 : seen_base + 3'(count);
    position <= add_mod10(position_base, 4'(count));

    if (rst) begin
      tag_1      <= '0;
      valid_1    <= '0;
      comma_any_1 <= 1'b0;
      history    <= '0;
      seen       <= '0;
      position   <= '0;
      lock_count <= RESET_LOCK_COUNT;
    end
  end

  // Stage 2: lock state
  logic       locked, locked_next;
  logic [3:0] alignment, alignment_next, alignment_end, alignment_end_next;
  logic [3:0] candidate, candidate_next, candidate_end, candidate_end_next;
  logic [3:0] comma_count, comma_count_next;
  logic       locked_base;
  logic [3:0] alignment_base, alignment_end_base, candidate_base, count_base;
  logic [2:0] ends, after_comma;
  logic       found, lock_event, lock_late;
  logic [1:0] found_slot;

  always_comb begin
    locked_base        = run_start_1 ? 1'b0 : locked;
    alignment_base     = run_start_1 ? 4'd0 : alignment;
    alignment_end_base = run_start_1 ? 4'd9 : alignment_end;
    candidate_base     = run_start_1 ? 4'd0 : candidate;
    count_base         = run_start_1 ? 4'd0 : comma_count;

    locked_next        = locked_base;
    alignment_next     = alignment_base;
    alignment_end_next = alignment_end_base;
    candidate_next     = candidate_base;
    candidate_end_next = run_start_1 ? 4'd9 : candidate_end;
    comma_count_next   = count_base;
    lock_event         = 1'b0;

    if (comma_any_1) begin
      if (locked_base && comma_start_1 == alignment_base) begin
        comma_count_next = '0;
      end else begin
        if (comma_start_1 == candidate_base && count_base != 4'd0) begin
          comma_count_next = count_base + 1'b1;
        end else begin
          candidate_next     = comma_start_1;
          candidate_end_next = comma_end_1;
          comma_count_next   = 4'd1;
        end
        if (comma_count_next >= lock_count) begin
          locked_next        = 1'b1;
          alignment_next     = candidate_next;
          alignment_end_next = candidate_end_next;
          comma_count_next   = '0;
          lock_event         = 1'b1;
        end
      end
    end

    // Symbols end on the old alignment. After a lock the next end is three bits past the comma, outside this block.
    for (int j = 0; j < 3; j++) begin
      ends[j]        = valid_1[j] && locked_base && position_1[j] == alignment_end_base;
      after_comma[j] = lock_event && 2'(j) > comma_slot_1;
    end
    ends       = ends & ~after_comma;
    found      = |ends;
    found_slot = ends[0] ? 2'd0 : ends[1] ? 2'd1 : 2'd2;
    lock_late  = lock_event && found;
  end

  always_ff @(posedge clk) begin
    locked        <= locked_next;
    alignment     <= alignment_next;
    alignment_end <= alignment_end_next;
    candidate     <= candidate_next;
    candidate_end <= candidate_end_next;
    comma_count   <= comma_count_next;

    out_tag       <= tag_1;
    out_valid     <= found;
    out_code      <= window_1[found_slot];
    out_start     <= start_1[found_slot];
    out_stop      <= stop_1[found_slot];
    out_lock      <= lock_event;
    out_lock_late <= lock_late;
    out_locked    <= locked_next;

    if (rst) begin
      locked        <= 1'b0;
      alignment     <= '0;
      alignment_end <= 4'd9;
      candidate     <= '0;
      candidate_end <= 4'd9;
      comma_count   <= '0;
      out_tag    <= '0;
      out_valid  <= 1'b0;
      out_lock   <= 1'b0;
      out_locked <= 1'b0;
    end
  end

endmodule
