// Trigger-domain side of the register path. It takes the ordered commands from
// the control domain, keeps each channel's settings, tags the block at which an
// apply takes effect, and writes every change that reaches a chain into the
// event list with the sample index at which it took effect. After an apply the
// command stream is held until the tagged block has left the chain, so the
// settings a stage copies never change under it. An arm, from the host or
// from the drain's re-arm, is taken only while not armed, while the drain is
// ready for a record and while no accepted record waits for the drain.
// Every entry goes out on event_valid, to the event list and to the drain's
// event copy, whether or not the list has room for it.
// The combiner registers the system commands once more, so they take effect,
// and are listed, at the block after the one that enters with their request.
module trig_apply
  import dso_pkg::*;
#(
  parameter logic [63:0] INDEX_START = 64'd0
) (
  input  logic                  clk,
  input  logic                  rst,
  // Reset of each channel's settings, a copy of rst that leaves reset with it
  input  logic [3:0]            rst_settings,

  // Commands from the control domain
  input  logic                  cmd_empty,
  input  logic [45:0]           cmd_data,
  output logic                  cmd_pop,

  // Samples from the capture units, for the block entering this clock
  input  logic [3:0][7:0][7:0]  chan_x,
  input  logic [3:0]            chan_valid,
  input  logic [3:0]            retrain_pulse,

  // Time base
  output logic [60:0]           block_index,

  // To the chains, registered and aligned with chain_index
  output logic [60:0]           chain_index,
  output blk_tag_t [3:0]        chain_tag,
  output logic [3:0][7:0][7:0]  chain_x,
  output chan_settings_t [3:0]  settings,
  output logic [3:0]            tbl_we,
  output logic [9:0]            tbl_addr,
  output logic [7:0]            tbl_wdata,

  // To the combiner, in force there one clock later
  output logic [16:0]           sys_pre,
  output logic [16:0]           sys_length,
  output logic [3:0]            sys_sources,
  output logic                  arm_req,
  output logic                  force_req,
  input  logic                  armed,
  input  logic                  arm_enable,
  // Every ring frozen, as the drain's synchronizers take it
  input  logic                  record_frozen,
  // Re-arm toggle of the drain, synchronized; refusals flip rearm_refused
  input  logic                  rearm_toggle,
  output logic                  rearm_refused,
  input  logic                  accept,
  input  logic [63:0]           accept_index,
  input  logic [7:0]            accept_frac,
  input  logic [2:0]            accept_source,
  input  logic [2:0]            accept_mode,
  // Distance of an accepted sequence trigger, from the second clock after accept on
  input  logic [31:0]           sequence_distance,

  // Event list and event copy
  output logic                  event_valid,
  output event_rec_t            event_rec,
  input  logic                  event_full
);

  localparam logic [2:0] CMD_SET   = 3'd1;
  localparam logic [2:0] CMD_APPLY = 3'd2;
  localparam logic [2:0] CMD_TABLE = 3'd3;
  localparam logic [2:0] CMD_SYS   = 3'd4;
  localparam logic [2:0] CMD_ARM   = 3'd5;
  localparam logic [2:0] CMD_FORCE = 3'd6;

  // The tagged block leaves the qualifier DECISION_LATENCY clocks after it enters
  localparam int APPLY_HOLD = DECISION_LATENCY + 4;

  // Block at which a system command takes effect in the combiner
  logic [60:0] system_block;

  assign system_block = block_index + 1'b1;

  logic [2:0]  cmd_kind;
  logic        cmd_system;
  logic [1:0]  cmd_chan;
  logic [7:0]  cmd_field;
  logic [31:0] cmd_value;

  assign cmd_kind  = cmd_data[45:43];
  assign cmd_system = cmd_data[42];
  assign cmd_chan  = cmd_data[41:40];
  assign cmd_field = cmd_data[39:32];
  assign cmd_value = cmd_data[31:0];

  // Time base
  always_ff @(posedge clk) begin
    if (rst) block_index <= INDEX_START[63:3];
    else     block_index <= block_index + 1'b1;
  end

  // Settings fields written by one command
  typedef struct packed {
    logic        offset;
    logic        threshold;
    logic        hysteresis;
    logic        corr_bank;
    logic        period;
    logic        kp;
    logic        ki;
    logic        invert;
    logic        lock_count;
    logic        mode;
    logic        edge_pol;
    logic        level_time;
    logic        level_pol;
    logic        holdoff;
    logic        pat_length;
    logic        seq_a_length;
    logic        seq_b_length;
    logic        seq_limit_kind;
    logic        seq_limit;
    logic        tap0_eff;
    logic        tap1_eff;
    logic [15:0] pat_value;
    logic [15:0] pat_mask;
  } field_write_t;

  function automatic field_write_t decode_field(input logic [7:0] field);
    field_write_t write;
    write = '0;
    case (field)
      8'h01: write.offset     = 1'b1;
      8'h05: write.threshold  = 1'b1;
      8'h06: write.hysteresis = 1'b1;
      8'h07: write.corr_bank  = 1'b1;
      8'h08: write.period     = 1'b1;
      8'h09: write.kp         = 1'b1;
      8'h0A: write.ki         = 1'b1;
      8'h0B: write.invert     = 1'b1;
      8'h0C: write.lock_count = 1'b1;
      8'h0D: write.mode       = 1'b1;
      8'h0E: write.edge_pol   = 1'b1;
      8'h0F: write.level_time = 1'b1;
      8'h10: write.level_pol  = 1'b1;
      8'h11: write.holdoff    = 1'b1;
      8'h12: write.pat_length = 1'b1;
      8'h13: write.seq_a_length   = 1'b1;
      8'h14: write.seq_b_length   = 1'b1;
      8'h15: write.seq_limit_kind = 1'b1;
      8'h16: write.seq_limit      = 1'b1;
      8'h50: write.tap0_eff   = 1'b1;
      8'h51: write.tap1_eff   = 1'b1;
      default: begin
        if (field[7:4] == 4'h2) write.pat_value[field[3:0]] = 1'b1;
        if (field[7:4] == 4'h3) write.pat_mask[field[3:0]]  = 1'b1;
      end
    endcase
    return write;
  endfunction

  function automatic chan_settings_t reset_settings();
    chan_settings_t value;
    value.offset     = RESET_OFFSET;
    value.tap0_eff   = 18'(RESET_TAP0);
    value.tap1_eff   = 18'(RESET_TAP1);
    value.threshold  = RESET_THRESHOLD;
    value.hysteresis = RESET_HYSTERESIS;
    value.corr_bank  = 1'b0;
    value.period     = RESET_PERIOD;
    value.kp         = RESET_KP;
    value.ki         = RESET_KI;
    value.invert     = 1'b0;
    value.lock_count = RESET_LOCK_COUNT;
    value.mode       = MODE_OFF;
    value.edge_pol   = RESET_EDGE_POL;
    value.level_time = RESET_LEVEL_TIME;
    value.level_pol  = RESET_LEVEL_POL;
    value.holdoff    = '0;
    value.pat_length = RESET_PAT_LENGTH;
    value.seq_a_length      = RESET_SEQ_A_LENGTH;
    value.seq_b_length      = RESET_SEQ_B_LENGTH;
    value.seq_limit_kind    = 1'b0;
    value.seq_limit         = RESET_SEQ_LIMIT;
    value.seq_written       = 1'b0;
    value.seq_shape_written = 1'b0;
    for (int e = 0; e < 16; e++) begin
      value.pat_value[e] = RESET_PAT_VALUE;
      value.pat_mask[e]  = RESET_PAT_MASK;
    end
    return value;
  endfunction

  // Replay buffer of the fields of the apply in progress
  (* ram_style = "block", no_rw_check *) logic [39:0] replay_mem [64];
  logic [39:0] replay_word;
  logic [5:0]  replay_count, replay_pos;
  logic        replaying;
  logic [60:0] apply_block;
  logic [1:0]  apply_chan;
  logic [5:0]  hold_count;
  logic        filter_change;
  logic [3:0]  flush_block;

  // Command processing
  logic        cmd_event_valid;
  logic        replaying_event;
  event_rec_t  cmd_event;

  logic cmd_slot_busy;
  logic replay_free;
  logic [3:0] valid_seen;

  // A re-arm waits for the command event slot and goes ahead of the next command
  logic rearm_pending, rearm_take;
  logic rearm_last, rearm_primed, rearm_change, rearm;

  logic [1:0] primed_count;

  assign rearm_change = rearm_toggle != rearm_last;
  assign rearm        = rearm_change && rearm_primed && !rst;

  // A toggle seen in a reset or in the four clocks after it, and one still
  // waiting when a reset comes, is refused. By the fifth clock the drain's
  // ready has passed its synchronizer, so a re-arm taken is never lost to a
  // ready that has not yet arrived. The refusal toggle has no reset, because it
  // must report the refusal across the reset that caused it.
  always_ff @(posedge clk) begin
    rearm_last <= rearm_toggle;
    if (rst)                    primed_count <= '0;
    else if (primed_count != 3) primed_count <= primed_count + 1'b1;
    rearm_primed <= primed_count == 3 && !rst;
    if ((rearm_change && !rearm) || (rst && rearm_pending)) rearm_refused <= !rearm_refused;
  end

  // Arm gate. An arm is ignored while armed, from its request until the
  // combiner shows armed, and from an acceptance until the drain has taken the
  // record. The drain shows that by its ready falling once every ring has been
  // frozen for longer than the round trip through both synchronizers, so an arm
  // never cancels a record.
  localparam int CLAIM_CLOCKS = 12;

  logic [1:0] arm_flight;
  logic [3:0] frozen_age;
  logic       record_open, arm_open;

  assign arm_open = arm_enable && !armed && !accept && !record_open && !arm_req && !(|arm_flight);

  always_ff @(posedge clk) begin
    arm_flight <= {arm_flight[0], arm_req};
    if (!record_frozen)                       frozen_age <= '0;
    else if (frozen_age != 4'(CLAIM_CLOCKS)) frozen_age <= frozen_age + 1'b1;

    if (accept)                                                  record_open <= 1'b1;
    else if (frozen_age == 4'(CLAIM_CLOCKS) && !arm_enable) record_open <= 1'b0;

    // A record held frozen through a reset stays claimed until the drain's
    // ready has been seen low again
    if (rst) begin
      arm_flight  <= '0;
      frozen_age  <= '0;
      if (!record_frozen) record_open <= 1'b0;
    end
  end

  assign rearm_take = rearm_pending && !replaying && !cmd_slot_busy && !cmd_event_valid;
  assign cmd_pop = !cmd_empty && !replaying && hold_count == 0 && !cmd_slot_busy && !cmd_event_valid && !rearm_take;

  always_ff @(posedge clk) begin
    tbl_we          <= '0;
    arm_req         <= 1'b0;
    force_req       <= 1'b0;
    cmd_event_valid <= 1'b0;
    replaying_event <= 1'b0;
    flush_block     <= '0;

    if (rst) begin
      sys_pre       <= RESET_PRE;
      sys_length    <= RESET_LENGTH;
      sys_sources   <= RESET_SOURCES;
      replay_count  <= '0;
      replay_pos    <= '0;
      replaying     <= 1'b0;
      hold_count    <= '0;
      filter_change <= 1'b0;
      rearm_pending <= 1'b0;
    end else begin
      if (hold_count != 0) hold_count <= hold_count - 1'b1;
      if (rearm) rearm_pending <= 1'b1;
      if (rearm_take) rearm_pending <= rearm;

      if (replaying) begin
        if (replay_pos == replay_count) begin
          replaying <= 1'b0;
          replay_count <= '0;
          replay_pos <= '0;
        end else if (replay_free) begin
          cmd_event_valid <= 1'b1;
          replaying_event <= 1'b1;
          cmd_event <= '{index: {apply_block, 3'd0}, channel: {1'b0, apply_chan}, kind: EV_SET,
                         field: replay_word[39:32], value: replay_word[31:0]};
          replay_pos <= replay_pos + 1'b1;
        end
      end else if (cmd_pop || rearm_take) begin
        case (rearm_take ? CMD_ARM : cmd_kind)
          CMD_SET: begin
            if (cmd_field == 8'h01 || cmd_field == 8'h50 || cmd_field == 8'h51) filter_change <= 1'b1;
            if (cmd_field < 8'h50) begin
              replay_mem[replay_count] <= {cmd_field, cmd_value};
              replay_count <= replay_count + 1'b1;
            end
          end

          CMD_APPLY: begin
            apply_block <= system_block;
            apply_chan <= cmd_chan;
            flush_block[cmd_chan] <= filter_change;
            filter_change <= 1'b0;
            replaying <= 1'b1;
            hold_count <= 6'(APPLY_HOLD);
          end

          CMD_TABLE: begin
            tbl_we[cmd_chan] <= 1'b1;
            tbl_addr <= cmd_value[17:8];
            tbl_wdata <= cmd_value[7:0];
          end

          CMD_SYS: if (cmd_system) begin
            if (cmd_field == SET_PRE)     sys_pre <= cmd_value[16:0];
            if (cmd_field == SET_LENGTH)  sys_length <= cmd_value[16:0];
            if (cmd_field == SET_SOURCES) sys_sources <= cmd_value[3:0];
            cmd_event_valid <= 1'b1;
            cmd_event <= '{index: {system_block, 3'd0}, channel: 3'd4, kind: EV_SET, field: cmd_field, value: cmd_value};
          end

          CMD_ARM: if (arm_open) begin
            arm_req <= 1'b1;
            cmd_event_valid <= 1'b1;
            cmd_event <= '{index: {system_block, 3'd0}, channel: 3'd4, kind: EV_ARM, field: 8'd0, value: 32'd0};
          end

          CMD_FORCE: if (armed) begin
            force_req <= 1'b1;
            cmd_event_valid <= 1'b1;
            cmd_event <= '{index: {system_block, 3'd0}, channel: 3'd4, kind: EV_FORCE, field: 8'd0, value: 32'd0};
          end

          default: ;
        endcase
      end
    end
  end

  // Settings write
  // A SET is decoded into per-channel field strobes in the clock of its pop and
  // written from them one clock later, because the enable of about 1,800
  // settings flops spread over the die cannot also carry the command decode.
  field_write_t [3:0]       set_write;
  logic         [3:0][31:0] set_value;

  // An apply marker is taken in the clock after its pop, so the tagged block is
  // the one that enters the chain registers in that clock.
  logic [3:0] apply_now;
  logic       apply_pending;

  // Sequence settings written since the channel's last apply. The apply hands
  // them to the chain as two flags, which then hold until the next apply.
  logic [3:0] sequence_set, shape_set;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      set_write[c] <= '0;
      if (cmd_chan == 2'(c)) set_value[c] <= cmd_value;
      if (!rst && cmd_pop && cmd_kind == CMD_SET && cmd_chan == 2'(c)) set_write[c] <= decode_field(cmd_field);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst_settings[c]) begin
        settings[c] <= reset_settings();
      end else begin
        if (set_write[c].offset)     settings[c].offset     <= set_value[c][7:0];
        if (set_write[c].threshold)  settings[c].threshold  <= set_value[c][15:0];
        if (set_write[c].hysteresis) settings[c].hysteresis <= set_value[c][15:0];
        if (set_write[c].corr_bank)  settings[c].corr_bank  <= set_value[c][0];
        if (set_write[c].period)     settings[c].period     <= set_value[c];
        if (set_write[c].kp)         settings[c].kp         <= set_value[c][3:0];
        if (set_write[c].ki)         settings[c].ki         <= set_value[c][4:0];
        if (set_write[c].invert)     settings[c].invert     <= set_value[c][0];
        if (set_write[c].lock_count) settings[c].lock_count <= set_value[c][3:0];
        if (set_write[c].mode)       settings[c].mode       <= trig_mode_e'(set_value[c][2:0]);
        if (set_write[c].edge_pol)   settings[c].edge_pol   <= set_value[c][1:0];
        if (set_write[c].level_time) settings[c].level_time <= set_value[c][19:0];
        if (set_write[c].level_pol)  settings[c].level_pol  <= set_value[c][0];
        if (set_write[c].holdoff)    settings[c].holdoff    <= set_value[c][23:0];
        if (set_write[c].pat_length) settings[c].pat_length <= set_value[c][4:0];
        if (set_write[c].seq_a_length)   settings[c].seq_a_length   <= set_value[c][3:0];
        if (set_write[c].seq_b_length)   settings[c].seq_b_length   <= set_value[c][3:0];
        if (set_write[c].seq_limit_kind) settings[c].seq_limit_kind <= set_value[c][0];
        if (set_write[c].seq_limit)      settings[c].seq_limit      <= set_value[c][27:0];
        if (set_write[c].tap0_eff)   settings[c].tap0_eff   <= set_value[c][17:0];
        if (set_write[c].tap1_eff)   settings[c].tap1_eff   <= set_value[c][17:0];
        for (int e = 0; e < 16; e++) begin
          if (set_write[c].pat_value[e]) settings[c].pat_value[e] <= set_value[c][8:0];
          if (set_write[c].pat_mask[e])  settings[c].pat_mask[e]  <= set_value[c][8:0];
        end

        if (set_write[c].mode || set_write[c].seq_a_length || set_write[c].seq_b_length) shape_set[c] <= 1'b1;
        if (set_write[c].mode || set_write[c].seq_a_length || set_write[c].seq_b_length
            || set_write[c].seq_limit_kind || set_write[c].seq_limit) sequence_set[c] <= 1'b1;
        if (apply_now[c]) begin
          settings[c].seq_written       <= sequence_set[c];
          settings[c].seq_shape_written <= shape_set[c];
          sequence_set[c]               <= 1'b0;
          shape_set[c]                  <= 1'b0;
        end
      end
      if (rst_settings[c]) begin
        sequence_set[c] <= 1'b0;
        shape_set[c]    <= 1'b0;
      end
    end
  end

  // The replay buffer has a registered read at the current position. A replayed
  // entry holds the command event slot in the next clock, so the word has
  // caught up before the next entry is taken. Outside a replay the position
  // rests at zero, so an apply finds its first entry waiting.
  always_ff @(posedge clk) begin
    replay_word <= replay_mem[replay_pos];
  end

  always_ff @(posedge clk) begin
    if (rst) apply_pending <= 1'b0;
    else     apply_pending <= cmd_pop && cmd_kind == CMD_APPLY;
  end

  always_comb begin
    apply_now = '0;
    if (apply_pending) apply_now[apply_chan] = 1'b1;
  end

  // Chain input registers
  logic [3:0] valid_prev;

  always_ff @(posedge clk) begin
    chain_x <= chan_x;
    chain_index <= block_index;
    if (rst) begin
      chain_tag <= '0;
      valid_prev <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic valid_now;
        valid_now = chan_valid[c] && !(apply_now[c] && flush_block[c]);
        chain_tag[c].valid <= valid_now;
        chain_tag[c].first <= valid_now && !valid_prev[c];
        chain_tag[c].apply <= apply_now[c];
        chain_tag[c].blk   <= block_index[20:0];
        valid_prev[c] <= valid_now;
      end
    end
  end

  // Every event source holds one pending entry, and the list takes one entry
  // per clock, pending entries first. A source that raises again while its
  // entry waits loses the event, which is counted and reported by a drop event.
  // The drop event carries the count as it stands when the entry is sent.
  // Replayed settings wait for the pending entries, because an apply that
  // flushes the filter raises INVALID and VALID in consecutive clocks.
  localparam int SOURCES = 12;
  localparam int SOURCE_SEQUENCE = 9;
  localparam int SOURCE_COMMAND = 11;

  event_rec_t          pending [SOURCES];
  logic [SOURCES-1:0]  pending_valid;
  logic [15:0]         lost;
  logic [SOURCES-1:0]  raise;
  event_rec_t          raised [SOURCES];
  logic                grant_any;
  logic [SOURCES-1:0]  grant;
  event_rec_t          granted;
  logic [SOURCES-1:0]  overrun;
  logic [3:0]          lost_count;

  // An entry is sent whether or not the list has room, so neither the replay nor
  // the command slot ever waits for the host to read the list. Only DROP waits
  // for room, because it would report its own loss, and the replay does not
  // wait for it. DROP looks at the full flag of the clock before, which keeps
  // the list's pointer compare out of the grant; a DROP sent into a list that
  // has just filled is refused and hands its count on.
  localparam int SOURCE_DROP = 10;

  logic [SOURCES-1:0] grantable, replay_waits;
  logic               refused, full_before;
  logic [15:0]        refused_reported;

  always_ff @(posedge clk) full_before <= event_full;

  // A replayed entry is also held in a clock in which a source raises, because
  // that entry would wait behind it and could be raised again in its clock.
  logic replay_write;

  assign replay_waits  = pending_valid & ~(SOURCES'(1) << SOURCE_DROP);
  assign cmd_slot_busy = pending_valid[SOURCE_COMMAND];
  assign replay_free   = !(|replay_waits) && !cmd_event_valid && !(|(raise & ~(SOURCES'(1) << SOURCE_DROP)));
  assign replay_write  = cmd_event_valid && replaying_event;

  always_comb begin
    raise = '0;
    for (int c = 0; c < 4; c++) begin
      raise[c] = chain_tag[c].valid != valid_seen[c];
      raised[c] = '{index: {chain_index, 3'd0}, channel: 3'(c),
                    kind: chain_tag[c].valid ? EV_VALID : EV_INVALID, field: 8'd0, value: 32'd0};
      raise[4 + c] = retrain_pulse[c];
      raised[4 + c] = '{index: {block_index, 3'd0}, channel: 3'(c), kind: EV_RETRAIN, field: 8'd0, value: 32'd0};
    end
    raise[8] = accept;
    raised[8] = '{index: accept_index, channel: accept_source, kind: EV_TRIGGER, field: accept_frac,
                  value: {25'd0, accept_mode, 1'b0, accept_source}};
    // The SEQUENCE entry is raised with the TRIGGER entry and comes next in
    // priority, so it is sent a clock after it at the earliest. The distance is
    // ready by then and is taken at the grant.
    raise[SOURCE_SEQUENCE] = accept && accept_mode == MODE_SEQUENCE && !accept_source[2];
    raised[SOURCE_SEQUENCE] = '{index: accept_index, channel: accept_source, kind: EV_SEQUENCE, field: 8'd0,
                                value: 32'd0};
    raise[SOURCE_DROP] = lost != 0 && !pending_valid[SOURCE_DROP];
    raised[SOURCE_DROP] = '{index: {block_index, 3'd0}, channel: 3'd4, kind: EV_DROP, field: 8'd0,
                            value: {16'd0, lost}};
    raise[SOURCE_COMMAND] = cmd_event_valid && !replaying_event;
    raised[SOURCE_COMMAND] = cmd_event;

    // Lowest pending source first
    grantable = pending_valid;
    grantable[SOURCE_DROP] = pending_valid[SOURCE_DROP] && !full_before;
    grant = grantable & (~grantable + 1'b1);
    grant_any = |grant;
    granted = '0;
    for (int s = 0; s < SOURCES; s++) if (grant[s]) granted = granted | pending[s];
    if (grant[SOURCE_DROP]) granted.value = {16'd0, lost};
    if (grant[SOURCE_SEQUENCE]) granted.value = sequence_distance;

    // A source that raises while its entry waits, and is not sent now, loses the event.
    // A replayed entry takes the write from any grant. The list drops an entry sent
    // while it is full, and a dropped DROP entry hands its count on to the next one.
    overrun = raise & pending_valid & ~(replay_write ? '0 : grant);
    refused = event_valid && event_full;
    refused_reported = refused && event_rec.kind == EV_DROP ? event_rec.value[15:0] : 16'd0;
    lost_count = 4'(refused);
    for (int s = 0; s < SOURCES; s++) lost_count = lost_count + 4'(overrun[s]);
  end

  always_ff @(posedge clk) begin
    event_valid <= 1'b0;
    if (rst) begin
      pending_valid <= '0;
      lost <= '0;
    end else begin
      if (replay_write) begin
        event_valid <= 1'b1;
        event_rec <= cmd_event;
      end else if (grant_any) begin
        event_valid <= 1'b1;
        event_rec <= granted;
      end

      for (int s = 0; s < SOURCES; s++) begin
        if (grant[s] && !replay_write) pending_valid[s] <= 1'b0;
        if (raise[s] && !overrun[s]) begin
          pending_valid[s] <= 1'b1;
          pending[s] <= raised[s];
        end
      end

      if (grant[SOURCE_DROP] && !replay_write)
        lost <= 16'(lost_count) + refused_reported;
      else
        lost <= lost + 16'(lost_count) + refused_reported;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) valid_seen <= '0;
    else for (int c = 0; c < 4; c++) valid_seen[c] <= chain_tag[c].valid;
  end

endmodule
