// Masked pattern compare, error, edge and level candidates, and holdoff.
// Candidate times are kept relative to the start of their data block, so the
// compares are narrow and the full sample index is formed only at the output.
// The pattern is turned into history order while its apply travels down the
// chain, because a pattern entry index depends on the pattern length.
// A block can give up to four candidates (level mode), which pass the holdoff
// in time order and come out as one event slot each.
// In sequence mode both halves of the history hold the newest eight symbols.
// The lower half is compared with pattern A and the upper half with B, and the
// window that each A match opens decides whether B is a candidate.
module pattern_qualifier
  import dso_pkg::*;
#(
  parameter int ENTRY_LAG       = LAT_CORR_FILTER + LAT_EDGE + LAT_LOOP + LAT_SYMBOL,
  parameter bit SEQUENCE_OPTION = 1'b1
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [60:0]      block_index,
  input  logic             settings_load,
  input  chan_settings_t   settings,

  input  blk_tag_t         in_tag,
  input  symbol_rec_t      in_symbol,
  input  logic             in_lock,
  input  logic             in_lock_late,
  input  edge_rec_t [2:0]  in_edges,

  output blk_tag_t         out_tag,
  output trig_event_t [3:0] out_events,
  output logic [3:0][11:0] out_offsets,
  output logic [2:0]       inc_match,
  output logic             inc_a_match,
  output logic             inc_code_err,
  output logic             inc_disp_err
);

  // Times relative to a block take 30 bits in 1/256 sample, which hold a level
  // deadline of 2^20 samples
  localparam int          HISTORY   = 16;
  localparam logic [29:0] BLOCK_END = 30'd1792;   // sample 7 of the block, 1/256 sample
  localparam logic [29:0] BLOCK     = 30'd2048;

  typedef struct packed {
    logic       valid;
    logic       code_err;
    logic [8:0] value;
  } history_t;

  // Option strap. Its value is the flop's set or reset kind, so the images with
  // and without the option have one netlist apart from that kind.
  logic option;

`ifdef STRAP_CELLS
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"),
               .REGSET(SEQUENCE_OPTION ? "SET" : "RESET"))
    u_option (.CLK(clk), .LSR(rst), .DI(option), .Q(option));
`else
  always_ff @(posedge clk)
    if (rst) option <= SEQUENCE_OPTION;
`endif

  // Pattern in history order, entry j against the symbol j places back. The
  // entries are shifted in one per clock, last entry first, so the copy is
  // complete 16 clocks after the load, well before the apply reaches Q1.
  // In sequence mode places 0 to 7 take A's entries and places 8 to 15 B's.
  logic [HISTORY-1:0][8:0] prep_value, prep_mask;
  logic [HISTORY-1:0]      prep_enable;
  logic [4:0]              prep_count;
  logic signed [5:0]       prep_entry;
  logic                    prep_upper, prep_empty;
  logic [HISTORY-1:0][8:0] pattern_value, pattern_mask;
  logic [HISTORY-1:0]      pattern_enable;
  logic [4:0]              length;
  logic                    sequence_load;

  assign length = (settings.pat_length == 5'd0) ? 5'd1
                : (settings.pat_length > 5'd16) ? 5'd16 : settings.pat_length;
  assign sequence_load = option && settings.mode == MODE_SEQUENCE;
  assign prep_empty    = prep_entry < 0 || (prep_upper && !prep_entry[3]);

  always_ff @(posedge clk) begin
    if (settings_load) begin
      prep_count <= 5'd16;
      prep_entry <= sequence_load ? 6'(settings.seq_a_length) - 6'd1 : 6'(length) - 6'd1;
      prep_upper <= 1'b0;
    end else if (prep_count != 5'd0) begin
      prep_value  <= {prep_empty ? 9'd0 : settings.pat_value[prep_entry[3:0]], prep_value[HISTORY-1:1]};
      prep_mask   <= {prep_empty ? 9'd0 : settings.pat_mask[prep_entry[3:0]], prep_mask[HISTORY-1:1]};
      prep_enable <= {!prep_empty, prep_enable[HISTORY-1:1]};
      prep_count  <= prep_count - 1'b1;
      prep_entry  <= prep_entry - 1'b1;
      if (sequence_load && prep_count == 5'd9) begin
        prep_entry <= 6'(settings.seq_b_length) + 6'd7;
        prep_upper <= 1'b1;
      end
    end
    if (rst) prep_count <= '0;
  end

  // Q1: history, edges, times relative to the block
  history_t [HISTORY-1:0] history;
  history_t               entering;
  logic                   clear_pending;
  logic                   run_start, clear_now, push;
  logic [31:0]            block_start;
  edge_rec_t [2:0]        edges;
  logic                   sequence_copy, sequence_now, reshape;

  // An apply that sets the mode, PA or PB with sequence mode before or after it
  // clears the history, because the two halves hold different symbols in the
  // other modes
  assign sequence_now = in_tag.apply ? sequence_load : sequence_copy;
  assign reshape      = in_tag.apply && settings.seq_shape_written && (sequence_copy || sequence_load);
  assign run_start    = !in_tag.valid || in_tag.first;
  assign clear_now    = run_start || clear_pending || (in_lock && !in_lock_late) || reshape;
  assign push         = in_tag.valid && in_symbol.valid;
  assign block_start  = {in_tag.blk, 11'd0};
  assign entering     = '{valid: 1'b1, code_err: in_symbol.code_err, value: {in_symbol.k, in_symbol.data}};

  // The edge detector fills the slots in order, so the valid edges come first.
  // Only the valid flag of an edge is gated, as every use of an edge tests it.
  always_comb begin
    edges = in_edges;
    for (int k = 0; k < 3; k++) edges[k].valid = in_tag.valid && in_edges[k].valid;
  end

  blk_tag_t          tag_1;
  logic              run_start_1, symbol_1, code_err_1, disp_err_1, close_1;
  logic [29:0]       symbol_time_1;
  logic [2:0]        edge_valid_1, edge_rising_1;
  logic [2:0][29:0]  edge_time_1;

  always_ff @(posedge clk) begin
    if (clear_now) begin
      for (int j = 0; j < HISTORY; j++) history[j] <= '0;
      if (push) history[0] <= entering;
      if (push && sequence_now) history[HISTORY/2] <= entering;
    end else if (push) begin
      history <= {history[HISTORY-2:0], entering};
      if (sequence_now) history[HISTORY/2] <= entering;
    end
    clear_pending <= in_tag.valid && in_lock && in_lock_late;
    sequence_copy <= sequence_now;

    // Every history clear and every apply of a sequence setting closes the window
    close_1 <= clear_now || (in_tag.apply && settings.seq_written);

    if (in_tag.apply) begin
      pattern_value  <= prep_value;
      pattern_mask   <= prep_mask;
      pattern_enable <= prep_enable;
    end

    tag_1         <= in_tag;
    run_start_1   <= run_start;
    symbol_1      <= push;
    code_err_1    <= push && in_symbol.code_err;
    disp_err_1    <= push && in_symbol.disp_err;
    symbol_time_1 <= 30'(in_symbol.stop - block_start);
    for (int k = 0; k < 3; k++) begin
      edge_valid_1[k]  <= edges[k].valid;
      edge_rising_1[k] <= edges[k].rising;
      edge_time_1[k]   <= 30'(edges[k].stamp - block_start);
    end

    if (rst) begin
      for (int j = 0; j < HISTORY; j++) history[j] <= '0;
      clear_pending  <= 1'b0;
      sequence_copy  <= 1'b0;
      pattern_value  <= '0;
      pattern_mask   <= '0;
      pattern_enable <= '0;
      pattern_value[0] <= RESET_PAT_VALUE;
      pattern_mask[0]  <= RESET_PAT_MASK;
      pattern_enable[0] <= 1'b1;
      tag_1        <= '0;
      symbol_1     <= 1'b0;
      code_err_1   <= 1'b0;
      disp_err_1   <= 1'b0;
      edge_valid_1 <= '0;
    end
  end

  // Q2: pattern compare, level deadlines, edge-to-edge level decisions
  logic [19:0]      level_time_copy, level_time;
  logic             level_pol_copy, level_pol;
  logic [1:0]       edge_pol_copy, edge_pol;
  logic [HISTORY-1:0] entry_ok;
  logic [2:0][29:0] deadline;
  logic [2:0]       selected, ends_here, edge_candidate;
  logic [2:1]       fires_before;

  assign level_time = tag_1.apply ? settings.level_time : level_time_copy;
  assign level_pol  = tag_1.apply ? settings.level_pol  : level_pol_copy;
  assign edge_pol   = tag_1.apply ? settings.edge_pol   : edge_pol_copy;

  always_comb begin
    for (int j = 0; j < HISTORY; j++) begin
      entry_ok[j] = !pattern_enable[j]
                 || (history[j].valid && !history[j].code_err
                     && ((history[j].value ^ pattern_value[j]) & pattern_mask[j]) == 9'd0);
    end
    for (int k = 0; k < 3; k++) begin
      deadline[k]       = edge_time_1[k] + {2'd0, level_time, 8'd0};
      selected[k]       = edge_valid_1[k] && edge_rising_1[k] == level_pol;
      ends_here[k]      = $signed(deadline[k]) <= $signed(BLOCK_END);
      edge_candidate[k] = edge_valid_1[k] && (edge_rising_1[k] ? edge_pol[0] : edge_pol[1]);
    end
    for (int k = 1; k < 3; k++) begin
      logic signed [30:0] gap;
      gap             = 31'($signed(deadline[k-1])) - 31'($signed(edge_time_1[k]));
      fires_before[k] = selected[k-1] && edge_valid_1[k] && gap < 0;
    end
  end

  blk_tag_t          tag_2;
  logic              run_start_2, code_err_2, disp_err_2, symbol_2, close_2, match_a_2, match_b_2;
  logic [29:0]       symbol_time_2;
  logic [2:0]        edge_valid_2, selected_2, ends_here_2, edge_candidate_2;
  logic [2:1]        fires_before_2;
  logic [2:0][29:0]  edge_time_2, deadline_2;
  logic [60:0]       data_block_2;

  always_ff @(posedge clk) begin
    level_time_copy <= level_time;
    level_pol_copy  <= level_pol;
    edge_pol_copy   <= edge_pol;

    tag_2            <= tag_1;
    run_start_2      <= run_start_1;
    code_err_2       <= code_err_1;
    disp_err_2       <= disp_err_1;
    symbol_2         <= symbol_1;
    close_2          <= close_1;
    match_a_2        <= symbol_1 && &entry_ok[HISTORY/2-1:0];
    match_b_2        <= symbol_1 && &entry_ok[HISTORY-1:HISTORY/2];
    symbol_time_2    <= symbol_time_1;
    edge_valid_2     <= edge_valid_1;
    selected_2       <= selected;
    ends_here_2      <= ends_here;
    edge_candidate_2 <= edge_candidate;
    fires_before_2   <= fires_before;
    edge_time_2      <= edge_time_1;
    deadline_2       <= deadline;

    // Data block of the block that reaches Q3 next clock, from the tag and the entry index
    data_block_2 <= block_index - 61'(ENTRY_LAG + 1);

    if (rst) begin
      level_time_copy <= RESET_LEVEL_TIME;
      level_pol_copy  <= RESET_LEVEL_POL;
      edge_pol_copy   <= RESET_EDGE_POL;
      tag_2           <= '0;
      code_err_2      <= 1'b0;
      disp_err_2      <= 1'b0;
      symbol_2        <= 1'b0;
      match_a_2       <= 1'b0;
      match_b_2       <= 1'b0;
      edge_valid_2    <= '0;
      selected_2      <= '0;
      edge_candidate_2 <= '0;
      fires_before_2  <= '0;
    end
  end

  // Q3: level state and the candidates of the mode
  trig_mode_e       mode_copy, mode;
  logic             pending_valid, pending_valid_next;
  logic [29:0]      pending_deadline, pending_deadline_next;
  logic [3:0]       candidate_valid;
  logic [3:0][29:0] candidate_time;
  logic             pending_live, old_fires, has_edges, last_selected, last_ends;
  logic [29:0]      last_deadline;
  logic signed [21:0] wrap_gap;
  logic [60:0]      data_block;

  assign mode = tag_2.apply ? settings.mode : mode_copy;

  // Sequence window. Its settings are copied when the apply passes Q2, one
  // clock ahead of their use, as they hold still from the apply on.
  logic [3:0]  b_length;
  logic        count_kind;
  logic [27:0] limit;

  always_ff @(posedge clk) begin
    if (tag_1.apply) begin
      b_length   <= settings.seq_b_length;
      count_kind <= settings.seq_limit_kind;
      limit      <= settings.seq_limit;
    end
    if (rst) begin
      b_length   <= RESET_SEQ_B_LENGTH;
      count_kind <= 1'b0;
      limit      <= RESET_SEQ_LIMIT;
    end
  end

  // The window counter counts blocks (time limit) or symbols (count limit).
  // With the time limit the window ends at E = tA + 256 Wt from the start of
  // A's block; the counter takes the whole blocks of E and window_end the rest.
  // One block later the end lies (counter - 1) blocks and window_end into the
  // block, so B ends inside the window when its block-relative time is at most
  // that. The counter's borrow closes the window after the last block that a
  // B can still meet, since B ends no earlier than 1 sample before its block.
  logic        window_open, sequence_mode, a_match, b_after_a, within_limit, sequence_candidate;
  logic        window_step, window_close;
  logic [25:0] window_count, window_load;
  logic [26:0] window_less;
  logic [10:0] window_end;
  logic [3:0]  since_a;
  logic [28:0] end_blocks;
  logic [20:0] end_gap;

  assign sequence_mode = option && mode == MODE_SEQUENCE;
  assign a_match       = sequence_mode && match_a_2;
  assign window_less   = {1'b0, window_count} - 27'd1;
  assign b_after_a     = since_a >= b_length;

  // The end compare is written as the sign of a difference, because the
  // relational operator maps to a carry chain and much extra logic
  assign end_gap = {window_less[8], window_less[8:0], window_end} - {symbol_time_2[19], symbol_time_2[19:0]};

  always_comb begin
    if (count_kind)
      within_limit = !window_less[26];
    else
      within_limit = window_count[25:8] != 18'd0 || !end_gap[20];
    sequence_candidate = sequence_mode && match_b_2 && window_open && !close_2 && b_after_a && within_limit;

    window_step  = window_open && (count_kind ? symbol_2 : 1'b1);
    window_close = close_2 || sequence_candidate || (window_step && window_less[26]);

    end_blocks  = 29'($signed(symbol_time_2[19:8])) + {1'b0, limit};
    window_load = count_kind ? {10'd0, limit[27:16] != 12'd0 ? 16'hFFFF : limit[15:0]} : end_blocks[28:3];
  end

  always_ff @(posedge clk) begin
    if (window_step) window_count <= window_less[25:0];
    if (window_open && symbol_2 && since_a != 4'd8) since_a <= since_a + 1'b1;
    if (window_close) window_open <= 1'b0;
    if (a_match) begin
      window_open  <= 1'b1;
      window_count <= window_load;
      window_end   <= {end_blocks[2:0], symbol_time_2[7:0]};
      since_a      <= 4'd1;
    end
    if (rst) window_open <= 1'b0;
  end

  always_comb begin
    has_edges = edge_valid_2[0];
    if (edge_valid_2[2]) begin
      last_selected = selected_2[2];
      last_ends     = ends_here_2[2];
      last_deadline = deadline_2[2];
    end else if (edge_valid_2[1]) begin
      last_selected = selected_2[1];
      last_ends     = ends_here_2[1];
      last_deadline = deadline_2[1];
    end else begin
      last_selected = selected_2[0];
      last_ends     = ends_here_2[0];
      last_deadline = deadline_2[0];
    end

    pending_live = pending_valid && !run_start_2;
    old_fires = pending_live
             && (has_edges ? $signed(pending_deadline) < $signed(edge_time_2[0])
                           : $signed(pending_deadline) <= $signed(BLOCK_END));

    if (has_edges) begin
      pending_valid_next    = last_selected && !last_ends;
      pending_deadline_next = last_deadline - BLOCK;
    end else begin
      pending_valid_next    = pending_live && !old_fires;
      pending_deadline_next = pending_deadline - BLOCK;
    end

    candidate_valid = '0;
    candidate_time  = '0;
    case (mode)
      MODE_PATTERN, MODE_CODE_ERR, MODE_DISP_ERR, MODE_ANY_ERR, MODE_SEQUENCE: begin
        candidate_time[0] = symbol_time_2;
        case (mode)
          MODE_PATTERN:  candidate_valid[0] = match_a_2 && match_b_2;
          MODE_SEQUENCE: candidate_valid[0] = sequence_candidate;
          MODE_CODE_ERR: candidate_valid[0] = code_err_2;
          MODE_DISP_ERR: candidate_valid[0] = disp_err_2;
          default:       candidate_valid[0] = code_err_2 || disp_err_2;
        endcase
      end
      MODE_EDGE: begin
        for (int k = 0; k < 3; k++) begin
          candidate_valid[k] = edge_candidate_2[k];
          candidate_time[k]  = edge_time_2[k];
        end
      end
      MODE_LEVEL: begin
        candidate_valid = {has_edges && last_selected && last_ends, fires_before_2, old_fires};
        candidate_time  = {last_deadline, deadline_2[1], deadline_2[0], pending_deadline};
      end
      default: ;
    endcase

    // Full data block from the tag, with the entry index giving the upper bits
    data_block = {data_block_2[60:21], tag_2.blk};
    wrap_gap   = $signed({1'b0, data_block_2[20:0]}) - $signed({1'b0, tag_2.blk});
    if (wrap_gap < 0) data_block[60:21] = data_block_2[60:21] - 1'b1;
  end

  // Holdoff compares that do not depend on the previous event
  logic [23:0]      holdoff_copy, holdoff;
  logic [3:0][33:0] threshold, moved;
  logic [3:0][3:0]  too_close;

  assign holdoff = tag_2.apply ? settings.holdoff : holdoff_copy;

  // Candidates that share a block lie within it, so their spacing is below 2^12
  // in size. With a holdoff under 16 samples, the spacing less the holdoff is then
  // exact in the low 14 bits of one threshold less the other time.
  always_comb begin
    too_close = '0;
    for (int i = 0; i < 4; i++) begin
      threshold[i] = 34'($signed(candidate_time[i])) - {2'd0, holdoff, 8'd0};
      moved[i]     = 34'($signed(candidate_time[i])) - 34'(BLOCK);
      for (int j = 0; j < i; j++) begin
        logic signed [13:0] gap;
        gap             = $signed(threshold[i][13:0]) - $signed(candidate_time[j][13:0]);
        too_close[i][j] = holdoff[23:4] != 20'd0 || gap < 0;
      end
    end
  end

  blk_tag_t         tag_3;
  trig_mode_e       mode_3;
  logic [3:0][33:0] threshold_3, moved_3;
  logic [3:0][3:0]  too_close_3;
  logic             run_start_3, code_err_3, disp_err_3, a_match_3;
  logic [3:0]       candidate_valid_3;
  logic [3:0][29:0] candidate_time_3;
  logic [60:0]      data_block_3;

  always_ff @(posedge clk) begin
    mode_copy        <= mode;
    pending_valid    <= pending_valid_next;
    pending_deadline <= pending_deadline_next;

    holdoff_copy      <= holdoff;
    threshold_3       <= threshold;
    moved_3           <= moved;
    too_close_3       <= too_close;
    tag_3             <= tag_2;
    mode_3            <= mode;
    run_start_3       <= run_start_2;
    code_err_3        <= code_err_2;
    disp_err_3        <= disp_err_2;
    a_match_3         <= a_match;
    candidate_valid_3 <= candidate_valid;
    candidate_time_3  <= candidate_time;
    data_block_3      <= data_block;

    if (rst) begin
      mode_copy         <= MODE_OFF;
      holdoff_copy      <= '0;
      pending_valid     <= 1'b0;
      tag_3             <= '0;
      code_err_3        <= 1'b0;
      disp_err_3        <= 1'b0;
      a_match_3         <= 1'b0;
      candidate_valid_3 <= '0;
    end
  end

  // Q4: holdoff and the events
  logic               previous_valid, previous_live, previous_valid_next;
  logic [33:0]        previous_time, previous_time_next;
  logic [3:0]         qualified, against_previous;
  logic               any_qualified;
  logic [2:0]         last;
  logic [3:0][63:0]   index;

  assign previous_live = previous_valid && !run_start_3;

  always_comb begin
    // A candidate is held off while its time less the holdoff is before the previous event
    for (int i = 0; i < 4; i++)
      against_previous[i] = previous_live && $signed(threshold_3[i]) < $signed(previous_time);

    // Holdoff in candidate order, each qualified event restarting it
    last = 3'd4;
    for (int i = 0; i < 4; i++) begin
      qualified[i] = candidate_valid_3[i]
                  && !(last == 3'd4 ? against_previous[i] : too_close_3[i][last[1:0]]);
      if (qualified[i]) last = 3'(i);
    end
    any_qualified = |qualified;

    // Every candidate is extended to a full index in parallel with the holdoff
    for (int i = 0; i < 4; i++)
      index[i] = {data_block_3, 3'd0} + 64'($signed(candidate_time_3[i][29:8]));

    // An event more than 2^24 samples back can hold off no candidate
    previous_valid_next = previous_live;
    previous_time_next  = previous_time - 34'(BLOCK);
    if (any_qualified) begin
      previous_valid_next = 1'b1;
      previous_time_next  = moved_3[last[1:0]];
    end else if (previous_time_next[33] && !previous_time_next[32]) begin
      previous_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    previous_valid <= previous_valid_next;
    previous_time  <= previous_time_next;

    out_tag <= tag_3;
    for (int i = 0; i < 4; i++) begin
      out_events[i].valid <= qualified[i];
      out_events[i].mode  <= mode_3;
      out_events[i].index <= index[i];
      out_events[i].frac  <= candidate_time_3[i][7:0];
      out_offsets[i]      <= candidate_time_3[i][19:8];
    end
    inc_match    <= 3'(qualified[0]) + 3'(qualified[1]) + 3'(qualified[2]) + 3'(qualified[3]);
    inc_a_match  <= a_match_3;
    inc_code_err <= code_err_3;
    inc_disp_err <= disp_err_3;

    if (rst) begin
      previous_valid <= 1'b0;
      previous_time  <= '0;
      out_tag        <= '0;
      for (int i = 0; i < 4; i++) out_events[i].valid <= 1'b0;
      inc_match      <= '0;
      inc_a_match    <= 1'b0;
      inc_code_err   <= 1'b0;
      inc_disp_err   <= 1'b0;
    end
  end

endmodule
