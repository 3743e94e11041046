// Trigger record for the segment drain: the matched symbols of the accepted
// trigger and the flags of every channel, held with the combiner's trigger
// fields until the next arm, also through a reset of this domain. Every symbol that enters a qualifier is also kept
// in a short ring of its channel, and a held event notes where its last symbol
// sits, so after the acceptance we copy the source's symbols out of its ring,
// one per clock. The rings are shown frozen only once that copy is complete.
// For a sequence trigger we also keep where each channel's last A match lies,
// and form the A-to-B distance from the A of the held event.
module trig_record
  import dso_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Time base of the event list, and the channel status
  input  logic [28:0]          block_index,
  input  logic [3:0]           retrain_pulse,
  input  logic [3:0]           chan_acq,
  input  logic [3:0]           chan_locked,

  // Decoded symbols, and the decisions that the combiner holds
  input  blk_tag_t [3:0]       symbol_tag,
  input  symbol_rec_t [3:0]    symbol,
  input  blk_tag_t [3:0]       decision_tag,
  input  logic [3:0][3:0]      decision_held,
  input  logic [3:0][4:0]      pat_length,
  input  logic [3:0]           decision_a_match,
  input  logic [3:0][11:0]     decision_offset,

  // Combiner
  input  logic                 arm,
  input  logic                 accept,
  input  logic [31:0]          trigger_index,
  input  logic [2:0]           trigger_source,
  input  logic [2:0]           trigger_mode,
  input  logic [16:0]          record_pre,
  input  logic [15:0]          record_last_block,
  input  logic                 frozen,
  input  logic [3:0]           ring_frozen_in,

  output logic [3:0]           ring_frozen,
  output logic [4:0]           matched_length,
  output logic [15:0][10:0]    matched,
  output logic [3:0][2:0]      flags,
  output logic [31:0]          distance
);

  // A symbol pushed in clock t is decided at t + HOLD_LAG - 1 and seen held one clock later
  localparam int HOLD_LAG  = LAT_CHAIN_PAD + LAT_QUALIFIER + 1;
  localparam int RING_LOG2 = 6;

  // Symbol rings and the address of each channel's held trigger symbol
  logic [3:0][RING_LOG2-1:0] write_ptr, lag_ptr, held_ptr;
  logic [3:0][HOLD_LAG-1:0]  push_line;
  logic [3:0][4:0]           length_now, held_length;
  logic [3:0]                push;
  logic [RING_LOG2-1:0]      read_ptr, read_addr;
  logic [3:0][10:0]          read_word;

  for (genvar c = 0; c < 4; c++) begin : g_ring
    (* ram_style = "block", no_rw_check *) logic [10:0] ring [1 << RING_LOG2];

    assign push[c] = symbol_tag[c].valid && symbol[c].valid;

    always_ff @(posedge clk) begin
      if (push[c]) ring[write_ptr[c]] <= {symbol[c].code_err, symbol[c].disp_err, symbol[c].k, symbol[c].data};
    end

    always_ff @(posedge clk) begin
      read_word[c] <= ring[read_addr];
    end

    // Pattern length of the decided block, switched by its apply tag like the qualifier's
    always_ff @(posedge clk) begin
      if (decision_tag[c].apply) length_now[c] <= pat_length[c];
      if (|decision_held[c]) begin
        held_ptr[c]    <= lag_ptr[c];
        held_length[c] <= length_now[c];
      end
      push_line[c] <= {push_line[c][HOLD_LAG-2:0], push[c]};
      if (push[c]) write_ptr[c] <= write_ptr[c] + 1'b1;
      if (push_line[c][HOLD_LAG-1]) lag_ptr[c] <= lag_ptr[c] + 1'b1;

      if (rst) begin
        length_now[c] <= RESET_PAT_LENGTH;
        push_line[c]  <= '0;
        write_ptr[c]  <= '0;
        lag_ptr[c]    <= '0;
      end
    end
  end

  // Copy of the source's matched symbols, first transmitted first
  logic [4:0] count, source_length;
  logic [1:0] source;
  logic [3:0] step;
  logic       copying, ready;

  always_comb begin
    source_length = held_length[trigger_source[1:0]];
    if (source_length == 5'd0)     source_length = 5'd1;
    else if (source_length > 5'd16) source_length = 5'd16;

    count = 5'd0;
    if (!trigger_source[2]) begin
      case (trigger_mode)
        MODE_PATTERN, MODE_SEQUENCE:                count = source_length;
        MODE_CODE_ERR, MODE_DISP_ERR, MODE_ANY_ERR: count = 5'd1;
        default:                                    count = 5'd0;
      endcase
    end
  end

  // The rings are read one clock ahead at the next copy address. A push to the
  // same address in the clock of the read is not seen, which could only touch a
  // copied symbol if its ring had wrapped since the trigger symbol was held. With
  // a symbol every third clock at most, the ring cannot wrap before the copy ends.
  always_comb begin
    read_addr = read_ptr;
    if (accept)       read_addr = held_ptr[trigger_source[1:0]] - RING_LOG2'(count) + 1'b1;
    else if (copying) read_addr = read_ptr + 1'b1;
  end

  always_ff @(posedge clk) begin
    read_ptr <= read_addr;
    if (accept) begin
      copying        <= 1'b1;
      ready          <= 1'b0;
      step           <= '0;
      source         <= trigger_source[1:0];
      matched_length <= count;
      matched        <= '0;
    end else if (copying) begin
      if (5'(step) < matched_length) matched[step] <= read_word[source];
      step     <= step + 1'b1;
      if (step == 4'd15) begin
        copying <= 1'b0;
        ready   <= 1'b1;
      end
    end

    // An arm ends the record, so the rings' late unfreeze cannot show it again
    if (arm) ready <= 1'b0;

    if (rst) begin
      copying <= 1'b0;
      ready   <= 1'b0;
    end
  end

  // Registered, because it leaves for the drain's synchronizers. Once every ring
  // shows frozen, the record is held until the next arm, through a reset of this
  // domain too: the drain may take it only after a slot has been found, so the
  // frozen flags and every field that it reads stay as they are until the arm.
  // The fields have no reset and change only at an acceptance, which needs an
  // arm first. The flags start from their configuration value (zero).
  logic held;

  assign held = &ring_frozen;

  always_ff @(posedge clk) begin
    if (arm)        ring_frozen <= '0;
    else if (!held) ring_frozen <= rst ? '0 : ring_frozen_in & {4{ready}};
  end

  // Flags. The last retrain before the acceptance counts when it is not older
  // than the record start, a later one while the record is still being written.
  // The record start lies at most 8,300 blocks back, so 14 bits of distance do.
  // The counters have no reset. Whatever they hold at power-up stands for a
  // retrain before the first arm, and a record always starts after its arm.
  localparam logic [13:0] SINCE_MAX = '1;

  logic [3:0][13:0] since_retrain;
  logic [13:0]      start_block, start_distance;
  logic             start_check, tracking;
  logic             after_last;
  logic [19:0]      record_start;

  assign record_start   = trigger_index[19:0] - {3'd0, record_pre};
  assign start_distance = block_index[13:0] + ~start_block;
  assign after_last     = $signed(record_last_block - block_index[15:0]) < 0;

  always_ff @(posedge clk) begin
    start_check <= accept;
    if (accept) begin
      start_block <= 14'((record_start + 20'd7) >> 3);
      tracking    <= 1'b1;
    end
    if (frozen || arm) tracking <= 1'b0;

    for (int c = 0; c < 4; c++) begin
      if (retrain_pulse[c])                   since_retrain[c] <= '0;
      else if (since_retrain[c] != SINCE_MAX) since_retrain[c] <= since_retrain[c] + 1'b1;

      if (accept) begin
        flags[c] <= {1'b0, chan_acq[c], chan_locked[c]};
      end else if (start_check) begin
        flags[c][2] <= since_retrain[c] <= start_distance
                    || (retrain_pulse[c] && !after_last);
      end else if (tracking && !frozen && retrain_pulse[c] && !after_last) begin
        flags[c][2] <= 1'b1;
      end
    end

    if (rst) begin
      start_check   <= 1'b0;
      tracking      <= 1'b0;
    end
  end

  // A position of each channel's last A match, one clock behind its decision,
  // so that in the clock of decision_held it is still that of the held B's
  // window, also when the B symbol completes an A of its own
  logic [28:0]      decided_block;
  logic [3:0]       a_match_late;
  logic [3:0][11:0] a_offset_late, a_offset, held_a_offset;
  logic [3:0][28:0] a_block, held_a_block;

  assign decided_block = block_index - 29'(DECISION_LATENCY + 2);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      a_match_late[c]  <= decision_a_match[c];
      a_offset_late[c] <= decision_offset[c];
      if (|decision_held[c]) begin
        held_a_block[c]  <= a_block[c];
        held_a_offset[c] <= a_offset[c];
      end
      if (a_match_late[c]) begin
        a_block[c]  <= decided_block;
        a_offset[c] <= a_offset_late[c];
      end
    end
    if (rst) a_match_late <= '0;
  end

  // Distance from the trigger index, one clock for A's index and one for the
  // difference, so it is ready two clocks after accept
  logic        sequence_step;
  logic [31:0] a_index;

  always_ff @(posedge clk) begin
    sequence_step <= accept && trigger_mode == MODE_SEQUENCE && !trigger_source[2];
    if (accept) begin
      a_index  <= {held_a_block[trigger_source[1:0]], 3'd0} + 32'($signed(held_a_offset[trigger_source[1:0]]));
      distance <= '0;
    end
    if (sequence_step) distance <= trigger_index - a_index;

    if (rst) sequence_step <= 1'b0;
  end

endmodule
