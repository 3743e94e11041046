// Trigger-side register path: arms are taken, with their ARM entry, only while
// the drain is ready, a re-arm never overtakes or loses a command, a re-arm in a
// reset is refused and reported, a full event list holds up neither commands nor
// the entries for the event copy, and an apply hands its chain every setting
// popped before it and none popped after it. The SEQUENCE entry of a sequence
// trigger follows its TRIGGER entry.
module tb_trig_apply;
  import dso_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #8 clk = ~clk;

  localparam logic [2:0] CMD_SET   = 3'd1;
  localparam logic [2:0] CMD_APPLY = 3'd2;
  localparam logic [2:0] CMD_SYS   = 3'd4;
  localparam logic [2:0] CMD_ARM   = 3'd5;

  logic        cmd_empty, cmd_pop;
  logic [45:0] cmd_data;
  logic        arm_req, arm_enable, rearm, rearm_refused, event_valid, event_full;
  event_rec_t  event_rec;
  logic [60:0] block_index, chain_index;
  blk_tag_t [3:0]       chain_tag;
  chan_settings_t [3:0] settings;
  logic                 accept = 1'b0;
  logic [63:0]          accept_index = '0;
  logic [2:0]           accept_source = '0, accept_mode = '0;
  logic [31:0]          sequence_distance = '0;

  trig_apply dut (
    .clk, .rst, .rst_settings({4{rst}}), .cmd_empty, .cmd_data, .cmd_pop,
    .chan_x('0), .chan_valid(4'hF), .retrain_pulse(4'h0),
    .block_index, .chain_index, .chain_tag, .chain_x(), .settings, .tbl_we(), .tbl_addr(), .tbl_wdata(),
    .sys_pre(), .sys_length(), .sys_sources(), .arm_req, .force_req(), .armed(1'b0), .arm_enable,
    .record_frozen(1'b0),
    .rearm_toggle(rearm), .rearm_refused,
    .accept, .accept_index, .accept_frac(8'h5A), .accept_source, .accept_mode,
    .sequence_distance,
    .event_valid, .event_rec, .event_full
  );

  // Command FIFO
  logic [45:0] queue [$];

  assign cmd_empty = queue.size() == 0;
  assign cmd_data  = cmd_empty ? '0 : queue[0];

  // Popped commands, with their clock and whether the domain was in reset
  int          clock = 0;
  logic [45:0] popped [$];
  int          popped_clock [$];
  logic        popped_in_reset [$];
  logic        reset_at_pop = 1'b0;

  always @(posedge clk) begin
    clock++;
    if (cmd_pop) begin
      popped.push_back(queue.pop_front());
      popped_clock.push_back(clock);
      popped_in_reset.push_back(rst);
      if (reset_at_pop) rst <= 1'b1;
    end
  end

  // Settings that each chain copies with its apply tag
  // The chain registers the tag and the settings in the same clock, so the
  // settings are taken here beside the tag. They must then stay put until the
  // tagged block has been decided, because later stages copy them as it passes.
  chan_settings_t applied [4];
  logic [60:0]    applied_block [4];
  int             applies [4] = '{default: 0};
  int             watch [4] = '{default: 0};
  int             unsettled [4] = '{default: 0};

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        watch[c] = 0;
      end else begin
        if (watch[c] != 0) begin
          if (settings[c] != applied[c]) unsettled[c]++;
          watch[c]--;
        end
        if (chain_tag[c].apply) begin
          applied[c] = settings[c];
          applied_block[c] = chain_index;
          applies[c]++;
          watch[c] = DECISION_LATENCY;
        end
      end
    end
  end

  int arms = 0, errors = 0;

  // Replay order. The replay reads its first word in the clock after the apply's pop, and
  // a SET written in the clock of its pop is in the buffer by then, one clock to spare.
  // Every word that the replay takes must be the SET popped for its position, and must
  // have been read at least one clock after that pop.
  logic [39:0] group [$];
  int          group_clock [$];
  logic [39:0] replay_expected [$];
  int          replay_expected_clock [$];
  int          replay_checked = 0;
  int          replay_margin_min = 1 << 30;
  int          replay_margin_tight = 0;
  int          replay_clock = 0;

  always @(posedge clk) begin
    replay_clock++;
    if (rst) begin
      group.delete();
      group_clock.delete();
    end else if (cmd_pop && !dut.rearm_take && !dut.replaying) begin
      if (cmd_data[45:43] == CMD_SET && cmd_data[39:32] < 8'h50) begin
        group.push_back(cmd_data[39:0]);
        group_clock.push_back(replay_clock);
      end
      if (cmd_data[45:43] == CMD_APPLY) begin
        replay_expected = group;
        replay_expected_clock = group_clock;
        group.delete();
        group_clock.delete();
      end
    end

    // The word taken now was read at the edge before this one
    if (!rst && dut.replaying && dut.replay_pos != dut.replay_count && dut.replay_free) begin
      int position, margin;
      position = int'(dut.replay_pos);
      replay_checked++;
      if (position >= replay_expected.size()) begin
        $display("FAIL: replay order, position %0d taken with %0d SETs in the apply", position,
                 replay_expected.size());
        errors++;
      end else begin
        margin = replay_clock - 1 - replay_expected_clock[position];
        if (margin < replay_margin_min) replay_margin_min = margin;
        if (margin == 1) replay_margin_tight++;
        if (dut.replay_word != replay_expected[position] || margin < 1) begin
          $display("FAIL: replay order, position %0d read %0d clocks after the pop of its SET gave 0x%010h, expected 0x%010h",
                   position, margin, dut.replay_word, replay_expected[position]);
          errors++;
        end
      end
    end
  end
  event_rec_t entries [$];

  always @(posedge clk) begin
    if (!rst && arm_req) arms++;
    if (!rst && event_valid) entries.push_back(event_rec);
  end

  task automatic check(input string what, input logic condition);
    if (!condition) begin
      $display("FAIL: %s", what);
      errors++;
    end
  endtask

  task automatic pulse_rearm();
    @(posedge clk);
    rearm <= !rearm;
  endtask

  function automatic int count(input event_kind_e kind);
    int n = 0;
    foreach (entries[i]) if (entries[i].kind == kind) n++;
    return n;
  endfunction

  function automatic logic [45:0] set_command(input logic [1:0] channel, input logic [7:0] field,
                                              input logic [31:0] value);
    return {CMD_SET, 1'b0, channel, field, value};
  endfunction

  function automatic logic [45:0] apply_command(input logic [1:0] channel);
    return {CMD_APPLY, 1'b0, channel, 8'd0, 32'd0};
  endfunction

  function automatic logic is_set_entry(input event_rec_t entry, input logic [2:0] channel,
                                        input logic [7:0] field, input logic [31:0] value, input logic [60:0] block);
    return entry.kind == EV_SET && entry.channel == channel && entry.field == field && entry.value == value
           && entry.index == {block, 3'd0};
  endfunction

  chan_settings_t [3:0] after_reset, previous;
  chan_settings_t       expected;
  int                   previous_applies [4];

  // A case starts between clock edges, so its pushes never race a pop
  task automatic start_case();
    @(negedge clk);
    entries.delete();
    popped.delete();
    popped_clock.delete();
    popped_in_reset.delete();
    previous = settings;
    previous_applies = applies;
  endtask

  initial begin
    arm_enable = 1'b0;
    rearm = 1'b0;
    event_full = 1'b0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    after_reset = settings;

    // Neither arm is taken while the drain is not ready
    queue.push_back({CMD_ARM, 3'd4, 8'd0, 32'd0});
    pulse_rearm();
    repeat (10) @(posedge clk);
    check("no arm while not ready", arms == 0 && count(EV_ARM) == 0 && queue.size() == 0);

    // Both are taken when ready, each with its entry
    arm_enable = 1'b1;
    queue.push_back({CMD_ARM, 3'd4, 8'd0, 32'd0});
    repeat (10) @(posedge clk);
    pulse_rearm();
    repeat (10) @(posedge clk);
    check("host arm and re-arm taken", arms == 2 && count(EV_ARM) == 2);

    // A re-arm that meets a system setting in the same clock: both are taken, each with its entry
    entries.delete();
    @(posedge clk);
    rearm <= !rearm;
    @(posedge clk);
    queue.push_back({CMD_SYS, 3'd4, SET_PRE, 32'd100});
    repeat (10) @(posedge clk);
    check("re-arm and setting both taken", arms == 3 && count(EV_ARM) == 1 && count(EV_SET) == 1);

    // A re-arm during an apply waits for its entries and is taken after them
    entries.delete();
    queue.push_back({CMD_SET, 1'b0, 2'd1, 8'h0D, 32'd1});
    queue.push_back({CMD_SET, 1'b0, 2'd1, 8'h12, 32'd4});
    queue.push_back({CMD_APPLY, 1'b0, 2'd1, 8'd0, 32'd0});
    repeat (3) @(posedge clk);
    pulse_rearm();
    repeat (60) @(posedge clk);
    check("re-arm after an apply", arms == 4 && entries.size() == 3 && entries[2].kind == EV_ARM
          && entries[0].kind == EV_SET && entries[1].kind == EV_SET);
    check("replayed fields in order", entries[0].field == 8'h0D && entries[0].value == 32'd1
          && entries[1].field == 8'h12 && entries[1].value == 32'd4 && entries[0].channel == 3'd1);
    check("an apply with MODE flags a sequence setting and a shape change",
          applied[1].seq_written && applied[1].seq_shape_written);

    // A second apply replays its own fields only
    entries.delete();
    queue.push_back({CMD_SET, 1'b0, 2'd2, 8'h25, 32'h1BC});
    queue.push_back({CMD_APPLY, 1'b0, 2'd2, 8'd0, 32'd0});
    repeat (60) @(posedge clk);
    check("second apply", entries.size() == 1 && entries[0].field == 8'h25 && entries[0].value == 32'h1BC
          && entries[0].channel == 3'd2);

    // Two settings and an apply popped on consecutive clocks, then a setting for the next apply
    start_case();
    queue.push_back(set_command(2'd0, SET_THRESHOLD, 32'h0123));
    queue.push_back(set_command(2'd0, SET_HYSTERESIS, 32'h0045));
    queue.push_back(apply_command(2'd0));
    queue.push_back(set_command(2'd0, SET_HYSTERESIS, 32'h0067));
    repeat (60) @(posedge clk);
    check("back-to-back pops", popped.size() == 4 && popped[2] == apply_command(2'd0)
          && popped_clock[1] == popped_clock[0] + 1 && popped_clock[2] == popped_clock[1] + 1);
    expected = previous[0];
    expected.threshold = 16'h0123;
    expected.hysteresis = 16'h0045;
    check("apply takes both settings", applies[0] == previous_applies[0] + 1 && applied[0] == expected);
    check("later setting held until the block is decided", unsettled[0] == 0);
    check("apply entries", entries.size() == 2
          && is_set_entry(entries[0], 3'd0, SET_THRESHOLD, 32'h0123, applied_block[0])
          && is_set_entry(entries[1], 3'd0, SET_HYSTERESIS, 32'h0045, applied_block[0]));
    check("other channels untouched", settings[1] == previous[1] && settings[2] == previous[2]
          && settings[3] == previous[3]);

    // The same field twice, closed by the next apply, which also takes the held setting
    start_case();
    queue.push_back(set_command(2'd0, SET_THRESHOLD, 32'h0200));
    queue.push_back(set_command(2'd0, SET_THRESHOLD, 32'h0300));
    queue.push_back(apply_command(2'd0));
    repeat (60) @(posedge clk);
    check("back-to-back pops, same field", popped.size() == 3 && popped[2] == apply_command(2'd0)
          && popped_clock[1] == popped_clock[0] + 1 && popped_clock[2] == popped_clock[1] + 1);
    expected.threshold = 16'h0300;
    expected.hysteresis = 16'h0067;
    check("apply takes the last write of a field", applies[0] == previous_applies[0] + 1 && applied[0] == expected);
    check("settings held after the second apply", unsettled[0] == 0);
    check("second apply entries", entries.size() == 3
          && is_set_entry(entries[0], 3'd0, SET_HYSTERESIS, 32'h0067, applied_block[0])
          && is_set_entry(entries[2], 3'd0, SET_THRESHOLD, 32'h0300, applied_block[0]));

    // Settings of two channels on consecutive clocks, each applied to its own chain
    // The register path closes every channel's group with that channel's marker,
    // so this order never reaches the event list and only the settings are checked.
    start_case();
    queue.push_back(set_command(2'd1, SET_HOLDOFF, 32'h1000));
    queue.push_back(set_command(2'd2, SET_HOLDOFF, 32'h2000));
    queue.push_back(apply_command(2'd2));
    queue.push_back(apply_command(2'd1));
    repeat (100) @(posedge clk);
    check("back-to-back pops, two channels", popped.size() == 4
          && popped_clock[1] == popped_clock[0] + 1 && popped_clock[2] == popped_clock[1] + 1);
    expected = previous[2];
    expected.holdoff = 24'h2000;
    check("apply of the second channel", applies[2] == previous_applies[2] + 1 && applied[2] == expected);
    expected = previous[1];
    expected.holdoff = 24'h1000;
    expected.seq_written = 1'b0;
    expected.seq_shape_written = 1'b0;
    check("apply of the first channel", applies[1] == previous_applies[1] + 1 && applied[1] == expected);
    check("two channels held", unsettled[1] == 0 && unsettled[2] == 0);
    check("channels without a setting untouched", settings[0] == previous[0] && settings[3] == previous[3]
          && applies[0] == previous_applies[0] && applies[3] == previous_applies[3]);

    // Sequence settings: the limit alone flags a sequence setting, PB also a shape change
    start_case();
    queue.push_back(set_command(2'd3, SET_SEQ_LIMIT, 32'h0ABC_DEF1));
    queue.push_back(apply_command(2'd3));
    repeat (60) @(posedge clk);
    check("sequence limit applied", applied[3].seq_limit == 28'hABC_DEF1
          && applied[3].seq_written && !applied[3].seq_shape_written);
    start_case();
    queue.push_back(set_command(2'd3, SET_SEQ_A_LENGTH, 32'd3));
    queue.push_back(set_command(2'd3, SET_SEQ_B_LENGTH, 32'd8));
    queue.push_back(set_command(2'd3, SET_SEQ_LIMIT_KIND, 32'd1));
    queue.push_back(apply_command(2'd3));
    repeat (60) @(posedge clk);
    check("sequence lengths and kind applied", applied[3].seq_a_length == 4'd3 && applied[3].seq_b_length == 4'd8
          && applied[3].seq_limit_kind && applied[3].seq_written && applied[3].seq_shape_written);
    check("sequence entries", entries.size() == 3 && is_set_entry(entries[1], 3'd3, SET_SEQ_B_LENGTH, 32'd8,
                                                                    applied_block[3]));
    start_case();
    queue.push_back(set_command(2'd3, SET_PAT_VALUE, 32'h0BC));
    queue.push_back(apply_command(2'd3));
    repeat (60) @(posedge clk);
    check("a pattern value alone flags no sequence setting", !applied[3].seq_written && !applied[3].seq_shape_written);

    // A sequence trigger: TRIGGER, then SEQUENCE with the trigger index, source and distance
    start_case();
    @(posedge clk);
    accept <= 1'b1;
    accept_index <= 64'h0123_4567_89AB_CDE5;
    accept_source <= 3'd2;
    accept_mode <= MODE_SEQUENCE;
    @(posedge clk);
    accept <= 1'b0;
    @(posedge clk);
    sequence_distance <= 32'h0765_4321;
    repeat (5) @(posedge clk);
    check("TRIGGER and SEQUENCE entries", entries.size() == 2 && entries[0].kind == EV_TRIGGER
          && entries[0].value == 32'h72 && entries[1].kind == EV_SEQUENCE && entries[1].index == 64'h0123_4567_89AB_CDE5
          && entries[1].channel == 3'd2 && entries[1].field == 8'd0 && entries[1].value == 32'h0765_4321);

    // Settings around a reset: one popped just before it, one popped in its last clock
    start_case();
    reset_at_pop = 1'b1;
    queue.push_back(set_command(2'd3, SET_MODE, 32'd5));
    wait (rst);
    reset_at_pop = 1'b0;
    repeat (2) @(negedge clk);
    check("reset values in the reset", settings == after_reset);
    @(negedge clk);
    queue.push_back(set_command(2'd3, SET_HOLDOFF, 32'h1234));
    @(negedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);
    check("pops around the reset", popped.size() == 2 && !popped_in_reset[0] && popped_in_reset[1]);
    check("no write across the reset", settings == after_reset);

    // Full event list: commands, the replay and the re-arm go on, every entry still comes
    // out for the event copy, and DROP reports the entries sent while full once there is room
    repeat (60) @(posedge clk);
    start_case();
    event_full = 1'b1;
    queue.push_back({CMD_SYS, 3'd4, SET_PRE, 32'd300});
    queue.push_back(set_command(2'd1, SET_THRESHOLD, 32'h0456));
    queue.push_back(apply_command(2'd1));
    queue.push_back({CMD_ARM, 3'd4, 8'd0, 32'd0});
    repeat (3) @(posedge clk);
    pulse_rearm();
    repeat (80) @(posedge clk);
    check("commands taken while the list is full", queue.size() == 0 && arms == 6);
    check("entries sent while the list is full", entries.size() == 4 && count(EV_SET) == 2
          && count(EV_ARM) == 2 && count(EV_DROP) == 0);
    @(negedge clk);
    event_full = 1'b0;
    repeat (5) @(posedge clk);
    check("one DROP for the entries the full list refused", entries.size() == 5
          && entries[4].kind == EV_DROP && entries[4].value == 32'd4);

    // A DROP sent into a list that fills again in that clock is refused, and the next
    // DROP carries its count and itself
    start_case();
    event_full = 1'b1;
    queue.push_back({CMD_SYS, 3'd4, SET_PRE, 32'd301});
    queue.push_back({CMD_SYS, 3'd4, SET_PRE, 32'd302});
    repeat (20) @(posedge clk);
    @(negedge clk);
    event_full = 1'b0;
    @(negedge clk);
    event_full = 1'b1;
    wait (event_valid);
    @(posedge clk);
    @(negedge clk);
    check("DROP sent as the list fills again", entries.size() == 3 && entries[2].kind == EV_DROP
          && entries[2].value == 32'd2);
    repeat (10) @(negedge clk);
    event_full = 1'b0;
    repeat (5) @(posedge clk);
    check("next DROP carries the refused one", entries.size() == 4 && entries[3].kind == EV_DROP
          && entries[3].value == 32'd3);

    // Re-arms around a reset: one in its first clock, one later in it, one in the clock
    // after it, and one still waiting behind an apply when the reset comes. None is
    // taken, each flips the refusal toggle, and one in normal operation does not.
    begin
      logic refused_before;
      int   arms_before;
      start_case();
      arms_before = arms;
      refused_before = rearm_refused;
      rst = 1'b1;
      rearm = !rearm;
      repeat (3) @(negedge clk);
      check("re-arm in the first clock of a reset refused", rearm_refused != refused_before);
      refused_before = rearm_refused;
      rearm = !rearm;
      repeat (3) @(negedge clk);
      check("re-arm in a reset refused", rearm_refused != refused_before);
      refused_before = rearm_refused;
      rst = 1'b0;
      rearm = !rearm;
      repeat (3) @(negedge clk);
      check("re-arm in the clock after a reset refused", rearm_refused != refused_before);
      refused_before = rearm_refused;
      for (int e = 0; e < 8; e++) queue.push_back(set_command(2'd0, 8'h20 + 8'(e), 32'(e)));
      queue.push_back(apply_command(2'd0));
      wait (dut.replaying);
      @(negedge clk);
      rearm = !rearm;
      repeat (2) @(negedge clk);
      check("re-arm waiting behind the apply", dut.rearm_pending);
      rst = 1'b1;
      repeat (3) @(negedge clk);
      check("waiting re-arm refused by the reset", rearm_refused != refused_before);
      rst = 1'b0;
      repeat (60) @(negedge clk);
      check("no arm from a refused re-arm", arms == arms_before && count(EV_ARM) == 0);
      refused_before = rearm_refused;
      pulse_rearm();
      repeat (10) @(negedge clk);
      check("re-arm after the reset taken, not refused", arms == arms_before + 1 && count(EV_ARM) == 1
            && rearm_refused == refused_before);
    end

    // One SET and its apply on consecutive clocks, so the replay reads the word one clock
    // after it was written
    start_case();
    queue.push_back(set_command(2'd3, SET_THRESHOLD, 32'h0A5A));
    queue.push_back(apply_command(2'd3));
    repeat (60) @(posedge clk);
    check("single SET and apply on consecutive clocks", popped.size() == 2
          && popped_clock[1] == popped_clock[0] + 1 && entries.size() == 1
          && is_set_entry(entries[0], 3'd3, SET_THRESHOLD, 32'h0A5A, applied_block[3]));
    check("replay order checked with one clock of margin", replay_checked > 0 && replay_margin_min == 1
          && replay_margin_tight > 0);
    $display("replay order: %0d words checked, %0d read one clock after their SET, none sooner",
             replay_checked, replay_margin_tight);

    foreach (unsettled[c]) check($sformatf("channel %0d held after every apply", c), unsettled[c] == 0);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: %0d arms, none while the drain was not ready, %0d applies with their settings",
             arms, applies.sum());
    $finish;
  end

endmodule
