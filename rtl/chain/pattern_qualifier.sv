// Masked pattern compare, error, edge and level candidates, and holdoff.
// Candidate times are kept relative to the start of their data block, so the
// compares are narrow and the full sample index is formed only at the output.
// The pattern is turned into history order while its apply travels down the
// chain, because a pattern entry index depends on the pattern length.
// A block can give up to four candidates (level mode), which pass the holdoff
// in time order and come out as one event slot each.
module pattern_qualifier
  import dso_pkg::*;
#(
  parameter int ENTRY_LAG = LAT_CORR_FILTER + LAT_EDGE + LAT_LOOP + LAT_SYMBOL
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
  output logic             inc_code_err,
  output logic             inc_disp_err
);

  localparam int          HISTORY   = 16;
  localparam logic [31:0] BLOCK_END = 32'd1792;   // sample 7 of the block, 1/256 sample
  localparam logic [31:0] BLOCK     = 32'd2048;

  typedef struct packed {
    logic       valid;
    logic       code_err;
    logic [8:0] value;
  } history_t;

  // Pattern in history order, entry j against the symbol j places back
  logic [HISTORY-1:0][8:0] prep_value, prep_mask;
  logic [HISTORY-1:0]      prep_enable;
  logic [3:0]              prep_shift;
  logic [HISTORY-1:0][8:0] pattern_value, pattern_mask;
  logic [HISTORY-1:0]      pattern_enable;
  logic [4:0]              length;

  assign length = (settings.pat_length == 5'd0) ? 5'd1
                : (settings.pat_length > 5'd16) ? 5'd16 : settings.pat_length;

  always_ff @(posedge clk) begin
    if (settings_load) begin
      for (int k = 0; k < HISTORY; k++) begin
        prep_value[k]  <= settings.pat_value[HISTORY - 1 - k];
        prep_mask[k]   <= settings.pat_mask[HISTORY - 1 - k];
        prep_enable[k] <= 5'(k) < length;
      end
      prep_shift <= 4'(5'd16 - length);
    end else if (prep_shift != 4'd0) begin
      prep_value <= {9'd0, prep_value[HISTORY-1:1]};
      prep_mask  <= {9'd0, prep_mask[HISTORY-1:1]};
      prep_shift <= prep_shift - 1'b1;
    end
    if (rst) prep_shift <= '0;
  end

  // Q1: history, compacted edges, times relative to the block
  history_t [HISTORY-1:0] history;
  logic                   clear_pending;
  logic                   run_start, clear_now, push;
  logic [31:0]            block_start;
  edge_rec_t [2:0]        edges;

  assign run_start   = !in_tag.valid || in_tag.first;
  assign clear_now   = run_start || clear_pending || (in_lock && !in_lock_late);
  assign push        = in_tag.valid && in_symbol.valid;
  assign block_start = {in_tag.blk, 11'd0};

  always_comb begin
    edges = '0;
    if (in_edges[0].valid) begin
      edges[0] = in_edges[0];
      if (in_edges[1].valid) begin
        edges[1] = in_edges[1];
        edges[2] = in_edges[2];
      end else begin
        edges[1] = in_edges[2];
      end
    end else if (in_edges[1].valid) begin
      edges[0] = in_edges[1];
      edges[1] = in_edges[2];
    end else begin
      edges[0] = in_edges[2];
    end
    if (!in_tag.valid) edges = '0;
  end

  blk_tag_t          tag_1;
  logic              run_start_1, symbol_1, code_err_1, disp_err_1;
  logic [31:0]       symbol_time_1;
  logic [2:0]        edge_valid_1, edge_rising_1;
  logic [2:0][31:0]  edge_time_1;

  always_ff @(posedge clk) begin
    if (clear_now) begin
      for (int j = 0; j < HISTORY; j++) history[j] <= '0;
      if (push) history[0] <= '{valid: 1'b1, code_err: in_symbol.code_err, value: {in_symbol.k, in_symbol.data}};
    end else if (push) begin
      history <= {history[HISTORY-2:0], history_t'{valid: 1'b1, code_err: in_symbol.code_err,
                                                   value: {in_symbol.k, in_symbol.data}}};
    end
    clear_pending <= in_tag.valid && in_lock && in_lock_late;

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
    symbol_time_1 <= in_symbol.stop - block_start;
    for (int k = 0; k < 3; k++) begin
      edge_valid_1[k]  <= edges[k].valid;
      edge_rising_1[k] <= edges[k].rising;
      edge_time_1[k]   <= edges[k].stamp - block_start;
    end

    if (rst) begin
      for (int j = 0; j < HISTORY; j++) history[j] <= '0;
      clear_pending  <= 1'b0;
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
  logic [2:0][31:0] deadline;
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
      deadline[k]       = edge_time_1[k] + {4'd0, level_time, 8'd0};
      selected[k]       = edge_valid_1[k] && edge_rising_1[k] == level_pol;
      ends_here[k]      = $signed(deadline[k]) <= $signed(BLOCK_END);
      edge_candidate[k] = edge_valid_1[k] && (edge_rising_1[k] ? edge_pol[0] : edge_pol[1]);
    end
    for (int k = 1; k < 3; k++)
      fires_before[k] = selected[k-1] && edge_valid_1[k] && $signed(deadline[k-1]) < $signed(edge_time_1[k]);
  end

  blk_tag_t          tag_2;
  logic              run_start_2, code_err_2, disp_err_2, match_2;
  logic [31:0]       symbol_time_2;
  logic [2:0]        edge_valid_2, selected_2, ends_here_2, edge_candidate_2;
  logic [2:1]        fires_before_2;
  logic [2:0][31:0]  edge_time_2, deadline_2;
  logic [60:0]       data_block_2;

  always_ff @(posedge clk) begin
    level_time_copy <= level_time;
    level_pol_copy  <= level_pol;
    edge_pol_copy   <= edge_pol;

    tag_2            <= tag_1;
    run_start_2      <= run_start_1;
    code_err_2       <= code_err_1;
    disp_err_2       <= disp_err_1;
    match_2          <= symbol_1 && &entry_ok;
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
      match_2         <= 1'b0;
      edge_valid_2    <= '0;
      selected_2      <= '0;
      edge_candidate_2 <= '0;
      fires_before_2  <= '0;
    end
  end

  // Q3: level state and the candidates of the mode
  trig_mode_e       mode_copy, mode;
  logic             pending_valid, pending_valid_next;
  logic [31:0]      pending_deadline, pending_deadline_next;
  logic [3:0]       candidate_valid;
  logic [3:0][31:0] candidate_time;
  logic             pending_live, old_fires, has_edges, last_selected, last_ends;
  logic [31:0]      last_deadline;
  logic [60:0]      data_block;

  assign mode = tag_2.apply ? settings.mode : mode_copy;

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
      MODE_PATTERN, MODE_CODE_ERR, MODE_DISP_ERR, MODE_ANY_ERR: begin
        candidate_time[0] = symbol_time_2;
        case (mode)
          MODE_PATTERN:  candidate_valid[0] = match_2;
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
    if (tag_2.blk > data_block_2[20:0]) data_block[60:21] = data_block_2[60:21] - 1'b1;
  end

  // Holdoff compares that do not depend on the previous event
  logic [23:0]      holdoff_copy, holdoff;
  logic [3:0][34:0] threshold, moved;
  logic [3:0][3:0]  too_close;
  logic [12:0]      spacing;

  assign holdoff = tag_2.apply ? settings.holdoff : holdoff_copy;

  // Candidates that share a block lie within it, so 13 bits of their spacing are exact
  always_comb begin
    too_close = '0;
    for (int i = 0; i < 4; i++) begin
      threshold[i] = 35'($signed(candidate_time[i])) - {3'd0, holdoff, 8'd0};
      moved[i]     = 35'($signed(candidate_time[i])) - 35'(BLOCK);
      for (int j = 0; j < i; j++) begin
        spacing = candidate_time[i][12:0] - candidate_time[j][12:0];
        too_close[i][j] = holdoff[23:4] != 20'd0 || $signed(spacing) < $signed({1'b0, holdoff[3:0], 8'd0});
      end
    end
  end

  blk_tag_t         tag_3;
  trig_mode_e       mode_3;
  logic [3:0][34:0] threshold_3, moved_3;
  logic [3:0][3:0]  too_close_3;
  logic             run_start_3, code_err_3, disp_err_3;
  logic [3:0]       candidate_valid_3;
  logic [3:0][31:0] candidate_time_3;
  logic [20:0]      data_block_3;
  logic [39:0]      block_high_3, block_high_up_3, block_high_down_3;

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
    candidate_valid_3 <= candidate_valid;
    candidate_time_3  <= candidate_time;
    data_block_3      <= data_block[20:0];
    block_high_3      <= data_block[60:21];
    block_high_up_3   <= data_block[60:21] + 1'b1;
    block_high_down_3 <= data_block[60:21] - 1'b1;

    if (rst) begin
      mode_copy         <= MODE_OFF;
      holdoff_copy      <= '0;
      pending_valid     <= 1'b0;
      tag_3             <= '0;
      code_err_3        <= 1'b0;
      disp_err_3        <= 1'b0;
      candidate_valid_3 <= '0;
    end
  end

  // Q4: holdoff and the events
  logic               previous_valid, previous_live, previous_valid_next;
  logic [34:0]        previous_time, previous_time_next;
  logic [3:0]         qualified, against_previous;
  logic               any_qualified;
  logic [2:0]         last;
  logic [3:0][24:0]   low_sum;
  logic [3:0][39:0]   high;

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
    for (int i = 0; i < 4; i++) begin
      low_sum[i] = {1'b0, data_block_3[20:0], 3'd0}
                 + {candidate_time_3[i][31], candidate_time_3[i][31:8]};
      high[i] = block_high_3;
      if (!candidate_time_3[i][31] && low_sum[i][24]) high[i] = block_high_up_3;
      if (candidate_time_3[i][31] && low_sum[i][24]) high[i] = block_high_down_3;
    end

    previous_valid_next = previous_live;
    previous_time_next  = previous_time - 35'(BLOCK);
    if (any_qualified) begin
      previous_valid_next = 1'b1;
      previous_time_next  = moved_3[last[1:0]];
    end else if (previous_time_next[34] && !previous_time_next[33]) begin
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
      out_events[i].index <= {high[i], low_sum[i][23:0]};
      out_events[i].frac  <= candidate_time_3[i][7:0];
      out_offsets[i]      <= candidate_time_3[i][19:8];
    end
    inc_match    <= 3'(qualified[0]) + 3'(qualified[1]) + 3'(qualified[2]) + 3'(qualified[3]);
    inc_code_err <= code_err_3;
    inc_disp_err <= disp_err_3;

    if (rst) begin
      previous_valid <= 1'b0;
      previous_time  <= '0;
      out_tag        <= '0;
      for (int i = 0; i < 4; i++) out_events[i].valid <= 1'b0;
      inc_match      <= '0;
      inc_code_err   <= 1'b0;
      inc_disp_err   <= 1'b0;
    end
  end

endmodule
