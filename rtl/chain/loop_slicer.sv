// Bit slicer of the recovery loop. The first stage finds each bit's own edge and
// line state and works out the end that follows from an edge in the block, or the
// end from the centre, as an offset from the bit's centre. The second stage closes
// the end-time recurrence for bits that take their end from the previous bit, and
// converts the times to short time.
module loop_slicer
  import dso_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  blk_tag_t                                 in_tag,
  input  logic                                     acq_run,
  input  logic                                     acq_start,
  input  logic [1:0]                               count,
  input  logic [MAX_BITS-1:0][FINE_FRAC_BITS+2:0]  centres,
  input  logic signed [FINE_FRAC_BITS+10:0]        carry_floor,
  input  logic [FINE_FRAC_BITS+9:0]                period,
  input  logic [FINE_FRAC_BITS+8:0]                period_half,
  input  logic [MAX_EDGES-1:0][11:0]               edge_offset,
  input  logic [MAX_EDGES-1:0][FINE_FRAC_BITS+9:0] edge_error,
  input  logic [MAX_EDGES-1:0]                     edge_valid,
  input  logic [MAX_EDGES-1:0]                     edge_rising,
  input  logic [MAX_EDGES-1:0][1:0]                edge_slot,
  input  logic                                     invert,
  output blk_tag_t                                 out_tag,
  output bit_rec_t [MAX_BITS-1:0]                  out_bits
);

  // Only the bits of the block are placed here, so every centre C_j lies in
  // [0, U) and fits RW bits, C_0 - T + U lies in (U - 2^OW, 2U), and every end
  // lies in [C_j, C_j + T] below 2^OW. Values of the slots that hold no bit are
  // not used.
  localparam int RW = FINE_FRAC_BITS + 3;
  localparam int OW = FINE_FRAC_BITS + 10;
  localparam int LW = FINE_SHIFT;

  typedef logic [OW-1:0] offset_t;

  localparam logic signed [OW+1:0] BLOCK = (OW+2)'(SAMPLES_PER_BLK) << FINE_FRAC_BITS;

  // ---------------------------------------------------------------------------
  // Stage 3: own edges, line state, edge-based ends
  // ---------------------------------------------------------------------------

  // Edge times are (256 * pos - corr) << LW, so only the 12-bit offset is carried.
  // The pending edge is kept relative to the start of the block before, like the
  // end of the last bit, without its LW zero bits. It stops at -2^OW on its way
  // back, because from there on it is always early.
  localparam int HW = OW + 2 - LW;
  localparam logic [HW-1:0] BLOCK_HIGH = HW'(SAMPLES_PER_BLK) << FRAC_BITS;

  logic          pending_valid;
  logic [HW-1:0] pending_high;
  logic          line;

  // The anchor of a bit is the last edge before its centre. It is the own edge of
  // the latest bit that has one, or the pending edge when no edge of the block
  // comes first, and it also gives the line state. Whether an edge lies more than
  // a period before C_0 is compared for every candidate and selected with it.
  logic [MAX_EDGES-1:0] edge_early;
  logic                 pending_early;

  // Early test t < C_0 - T of an edge, as t + U < C_0 - T + U in 13 bits: t + U
  // lies in (1792, 3840] and is the edge offset with its top bit inverted, so a
  // limit outside [0, 4096) decides alone, and the limit's low LW bits round it up.
  logic [11:0] early_high;
  logic        early_round;
  logic        early_inside;

  assign early_high   = carry_floor[LW+11:LW];
  assign early_round  = carry_floor[LW-1:0] != '0;
  assign early_inside = carry_floor[OW:LW+12] == '0;

  // Every compare here is the sign of a difference, which maps to the carry chain
  // alone, where a relational operator also takes about a LUT4 per bit.
  for (genvar i = 0; i < MAX_EDGES; i++) begin : g_early
    logic signed [13:0] gap;
    assign gap           = $signed({1'b0, !edge_offset[i][11], edge_offset[i][10:0], 1'b0})
                           - $signed({1'b0, early_high, early_round});
    assign edge_early[i] = early_inside ? gap < 0 : !carry_floor[OW];
  end

  // Pending edge against C_0 - T, and its end offset p - (C_0 - T)
  logic signed [OW+1:0] pending_gap;

  assign pending_gap   = $signed({pending_high, LW'(0)}) - (OW+2)'(carry_floor);
  assign pending_early = pending_gap < 0;

  // End offsets. For an edge of slot k the end t + (j - k + 1) * T lies
  // e + T - (T >> 1) after C_j, with e its phase error. That value is in [0, T)
  // whenever the edge is an anchor and not early, so the low OW bits of e are
  // enough. An early anchor ends at C_j, and a bit without an anchor ends at
  // C_j + (T >> 1).
  offset_t [MAX_EDGES-1:0] edge_end;
  offset_t                 pending_end;
  offset_t                 half_end;

  // T - (T >> 1) is (T >> 1) plus the low bit of T, which goes in below the add
  for (genvar i = 0; i < MAX_EDGES; i++) begin : g_edge_end
    logic unused_low;
    assign {edge_end[i], unused_low} = {edge_error[i], 1'b1} + {1'b0, period_half, period[0]};
  end

  assign pending_end = pending_gap[OW-1:0];
  assign half_end    = offset_t'(period_half);

  // Each bit takes at most one of these ends and an early anchor takes none, so
  // the ends are combined as an AND-OR, which maps smaller than a priority mux.
  logic    [MAX_BITS-1:0]      anchored;
  logic    [MAX_BITS-1:0]      level;
  logic    [MAX_BITS-1:0][1:0] anchor;
  offset_t [MAX_BITS-1:0]      end_offset;

  always_comb begin
    for (int j = 0; j < MAX_BITS; j++) begin
      logic [MAX_EDGES-1:0] take_edge;
      logic                 take_pending;
      anchored[j]  = pending_valid;
      level[j]     = line;
      anchor[j]    = 2'd0;
      take_edge    = '0;
      take_pending = pending_valid && !pending_early;
      for (int i = 0; i < MAX_EDGES; i++)
        if (edge_valid[i] && edge_slot[i] <= 2'(j)) begin
          anchored[j]  = 1'b1;
          level[j]     = edge_rising[i];
          anchor[j]    = edge_slot[i];
          take_edge    = '0;
          take_edge[i] = !edge_early[i];
          take_pending = 1'b0;
        end
      end_offset[j] = ({OW{take_pending}} & pending_end) | ({OW{!anchored[j]}} & half_end);
      for (int i = 0; i < MAX_EDGES; i++)
        end_offset[j] = end_offset[j] | ({OW{take_edge[i]}} & edge_end[i]);
    end
  end

  logic signed [OW-1:0] first_start;

  assign first_start = $signed({(OW-RW)'(0), centres[0]}) - $signed({1'b0, period_half});

  // Pending edge and line state for the next block
  logic        last_valid;
  logic        last_rising;
  logic [11:0] last_offset;
  logic [1:0]  last_slot;

  always_comb begin
    last_valid  = 1'b0;
    last_rising = 1'b0;
    last_offset = edge_offset[0];
    last_slot   = edge_slot[0];
    for (int i = 0; i < MAX_EDGES; i++)
      if (edge_valid[i]) begin
        last_valid  = 1'b1;
        last_rising = edge_rising[i];
        last_offset = edge_offset[i];
        last_slot   = edge_slot[i];
      end
  end

  always_ff @(posedge clk) begin
    if (rst || !in_tag.valid) begin
      pending_valid <= 1'b0;
      pending_high  <= '0;
      line          <= 1'b0;
    end else if (acq_start) begin
      pending_valid <= 1'b1;
      pending_high  <= HW'($signed(last_offset));
      line          <= last_rising;
    end else if (acq_run) begin
      if (last_valid && last_slot == count) begin
        pending_valid <= 1'b1;
        pending_high  <= HW'($signed(last_offset));
      end else if (count == 2'd0) begin
        if (pending_high[HW-1:HW-2] != 2'b10) pending_high <= pending_high - BLOCK_HIGH;
      end else begin
        pending_valid <= 1'b0;
      end
      if (last_valid) line <= last_rising;
    end else begin
      pending_valid <= 1'b0;
    end
  end

  blk_tag_t                    tag_4;
  logic                        acq_run_4;
  logic                        acq_start_4;
  logic [1:0]                  count_4;
  logic [MAX_BITS-1:0]         value_4;
  logic [MAX_BITS-1:0]         anchored_4;
  logic [MAX_BITS-1:0][1:0]    anchor_4;
  offset_t [MAX_BITS-1:0]      end_offset_4;
  offset_t                     period_4;
  logic [MAX_BITS-1:0][RW-1:0] centres_4;
  logic signed [OW+1:0]        carry_floor_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_4       <= '0;
      acq_run_4   <= 1'b0;
      acq_start_4 <= 1'b0;
    end else begin
      tag_4       <= in_tag;
      acq_run_4   <= acq_run;
      acq_start_4 <= acq_start;
    end
    count_4       <= count;
    value_4       <= level ^ {MAX_BITS{invert}};
    anchored_4    <= anchored;
    anchor_4      <= anchor;
    end_offset_4  <= end_offset;
    period_4      <= period;
    centres_4     <= centres;
    carry_floor_4 <= (OW+2)'(carry_floor);
  end

  // ---------------------------------------------------------------------------
  // Stage 4: end-time recurrence and short times
  // ---------------------------------------------------------------------------

  // The end of the last bit is kept relative to the start of the block before,
  // so that the recurrence needs no rebasing subtract. The limits below carry the
  // block length instead. It stops at -2^OW on its way back, below every floor,
  // so the start of the next bit is taken from a copy that keeps its own block.
  logic signed [OW+1:0] end_last;
  logic                 end_far;
  logic signed [OW:0]   end_saved;
  logic [20:0]          blk_saved;
  logic [2:0]           run_prev;
  logic                 first_bit;

  assign end_far = end_last[OW+1:OW] == 2'b10;

  // Ends carried from the previous bit: end_prev + (j+1)*T clamped to [C_j, C_j + T].
  // The offset from C_j is the same for every bit.
  logic                 carry_low, carry_high;
  logic signed [OW+2:0] floor_gap, ceiling_gap;
  offset_t              carried;

  assign floor_gap   = (OW+3)'(end_last) - (OW+3)'(carry_floor_4);
  assign ceiling_gap = $signed({(OW+2-RW)'(0), 1'b1, centres_4[0]}) - (OW+3)'(end_last);
  assign carry_low   = floor_gap < 0;
  assign carry_high  = ceiling_gap < 0;

  always_comb begin
    if (carry_low)       carried = '0;
    else if (carry_high) carried = period_4;
    else                 carried = floor_gap[OW-1:0];
  end

  // Select each bit's end and run count
  offset_t [MAX_BITS-1:0]      bit_end;
  logic    [MAX_BITS-1:0][2:0] bit_run;

  always_comb begin
    for (int j = 0; j < MAX_BITS; j++) begin
      logic [3:0] extended;
      offset_t    offset;
      extended = 4'(run_prev) + 4'(j + 1);
      offset   = end_offset_4[j];
      if (anchored_4[j]) begin
        bit_run[j] = 3'(2'(j) - anchor_4[j]) + 3'd1;
      end else if (extended <= 4'd5) begin
        offset     = carried;
        bit_run[j] = extended[2:0];
      end else begin
        bit_run[j] = 3'd6;
      end
      bit_end[j] = offset_t'(centres_4[j]) + offset;
    end
  end

  offset_t    last_end;
  logic [2:0] last_run;

  always_comb begin
    case (count_4)
      2'd2:    begin last_end = bit_end[1]; last_run = bit_run[1]; end
      2'd3:    begin last_end = bit_end[2]; last_run = bit_run[2]; end
      default: begin last_end = bit_end[0]; last_run = bit_run[0]; end
    endcase
  end

  // Short time {index[23:0], fraction[7:0]} of a block-relative fine time
  function automatic short_time_t to_short(input logic [20:0] blk, input logic signed [OW:0] value);
    logic [20:0] upper;
    upper = blk + 21'($signed(value[OW:FINE_FRAC_BITS+3]));
    return {upper, value[FINE_FRAC_BITS+2:FINE_SHIFT]};
  endfunction

  always_ff @(posedge clk) begin
    if (rst || !tag_4.valid) begin
      end_last  <= '0;
      run_prev  <= 3'd1;
      first_bit <= 1'b0;
    end else if (acq_start_4) begin
      end_last  <= '0;
      run_prev  <= 3'd1;
      first_bit <= 1'b1;
    end else if (acq_run_4) begin
      if (count_4 == 2'd0) begin
        if (!end_far) end_last <= end_last - BLOCK;
      end else begin
        end_last  <= (OW+2)'(last_end);
        run_prev  <= last_run;
        first_bit <= 1'b0;
      end
    end
  end

  // Start of the next bit. Until the first bit after an acquisition it is
  // C_0 - (T >>> 1) of the next block, which is at stage 3 now, so the first bit
  // takes its start through the same conversion as every other.
  logic save_end, save_first;

  assign save_end   = acq_run_4 && count_4 != 2'd0;
  assign save_first = acq_start_4 || (first_bit && !save_end);

  always_ff @(posedge clk) begin
    if (rst || !tag_4.valid) begin
      end_saved <= '0;
      blk_saved <= '0;
    end else if (save_end) begin
      end_saved <= {1'b0, last_end};
      blk_saved <= tag_4.blk;
    end else if (save_first) begin
      end_saved <= (OW+1)'(first_start);
      blk_saved <= in_tag.blk;
    end
  end

  bit_rec_t [MAX_BITS-1:0] bits_next;

  for (genvar j = 0; j < MAX_BITS; j++) begin : g_bits
    assign bits_next[j].valid = acq_run_4 && 2'(j) < count_4;
    assign bits_next[j].value = value_4[j];
    assign bits_next[j].stop  = to_short(tag_4.blk, {1'b0, bit_end[j]});
    if (j == 0) begin : g_first
      assign bits_next[j].start = to_short(blk_saved, end_saved);
    end else begin : g_later
      assign bits_next[j].start = to_short(tag_4.blk, {1'b0, bit_end[j-1]});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tag  <= '0;
      out_bits <= '0;
    end else begin
      out_tag  <= tag_4;
      out_bits <= bits_next;
    end
  end

endmodule
