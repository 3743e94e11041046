// Trigger record with a real chain and combiner: after every acceptance the
// matched symbols must be the decoded symbols that end at the trigger time,
// the flags must follow the retrain pulses and the chain status, and the rings
// are shown frozen only once the record is complete. The event copy is checked
// at the end with entries of its own. Sequence rounds check B's matched symbols
// and the A-to-B distance against the latest A before B.
module tb_trig_record;
  import dso_pkg::*;

  logic clk = 1'b0;
  logic sys_clk = 1'b0;
  logic rst = 1'b1;
  always #8 clk = ~clk;
  always #3 sys_clk = ~sys_clk;

  localparam logic [60:0] FIRST_BLOCK = 61'h0_0000_0000_07FF_F000;

  // Chain, combiner and record, wired as in the trigger core
  logic [60:0]       time_index, chain_index;
  blk_tag_t          in_tag;
  logic [7:0][7:0]   in_x;
  chan_settings_t    settings;
  trig_event_t [3:0] chain_decision;
  logic [3:0][11:0]  chain_offset;
  blk_tag_t          chain_tag;
  blk_tag_t          symbol_tag;
  symbol_rec_t       symbol;
  logic              status_acq, status_locked, chain_a_match;

  trig_chain u_chain (
    .clk, .rst, .block_index(chain_index), .in_tag, .in_x, .settings,
    .tbl_we(1'b0), .tbl_addr(10'd0), .tbl_wdata(8'd0),
    .decision(chain_decision), .decision_offset(chain_offset), .decision_tag(chain_tag),
    .tap_filter_tag(), .tap_filter(), .tap_edge_tag(), .tap_edges(), .tap_bit_tag(), .tap_bits(),
    .tap_symbol_tag(symbol_tag), .tap_symbol(symbol),
    .inc_overflow(), .inc_match(), .inc_a_match(chain_a_match), .inc_code_err(), .inc_disp_err(),
    .status_acq, .status_locked, .status_period(),
    .sym_freeze(1'b0), .sym_unfreeze(1'b0), .sym_frozen(), .sym_next_addr(), .sym_wrapped(),
    .sys_clk, .sym_rd_en(1'b0), .sym_rd_addr(9'd0), .sym_rd_data()
  );

  logic [3:0][3:0]        decision_valid;
  trig_mode_e [3:0][3:0]  decision_mode;
  logic [3:0][3:0][7:0]   decision_frac;
  logic [3:0][3:0][11:0]  decision_offset;
  blk_tag_t [3:0]         decision_tag;
  logic [3:0]             sources;
  logic [16:0]            pre, length;
  logic                   arm_req, force_req, arm, armed, accept;
  logic [3:0][3:0]        decision_held;
  logic [63:0]            trigger_index;
  logic [7:0]             trigger_frac;
  logic [2:0]             trigger_source;
  trig_mode_e             trigger_mode;
  logic                   ring_freeze, ring_unfreeze, frozen, idle;
  logic [16:0]            record_pre, record_length;
  logic [15:0]            record_last_block;

  for (genvar k = 0; k < 4; k++) begin : g_event
    assign decision_valid[0][k] = chain_decision[k].valid;
    assign decision_mode[0][k]  = chain_decision[k].mode;
    assign decision_frac[0][k]  = chain_decision[k].frac;
  end
  assign decision_valid[3:1]  = '0;
  assign decision_mode[3:1]   = '{default: MODE_OFF};
  assign decision_frac[3:1]   = '0;
  assign decision_offset[0] = chain_offset;
  assign decision_offset[3:1] = '0;
  assign decision_tag    = {4{chain_tag}};

  trig_combiner u_combiner (
    .clk, .rst, .block_index(chain_index), .decision_valid, .decision_mode, .decision_frac, .decision_offset,
    .decision_block_valid({4{chain_tag.valid}}),
    .sources, .pre, .length, .arm_req, .force_req, .arm, .armed, .recording(), .decision_held,
    .accept, .trigger_index, .trigger_frac, .trigger_source, .trigger_mode,
    .ring_we(), .ring_freeze, .ring_unfreeze, .frozen, .idle,
    .record_pre, .record_length, .record_last_block, .inc_drop()
  );

  logic [3:0]          retrain_pulse;
  logic [1:0]          frozen_line;
  logic [3:0]          ring_frozen;
  logic [4:0]          matched_length;
  logic [15:0][10:0]   matched;
  logic [3:0][2:0]     flags;
  logic [31:0]         distance, early_distance;
  logic [1:0]          accept_line;
  logic [4:0]          record_length_setting;
  int                  sequence_entries = 0;

  assign record_length_setting = settings.mode == MODE_SEQUENCE ? 5'(settings.seq_b_length) : settings.pat_length;
  // The distance must be ready in the second clock after accept, when the SEQUENCE entry can first be sent
  always @(posedge clk) begin
    accept_line <= rst ? 2'b00 : {accept_line[0], accept};
    if (accept_line[1]) begin
      early_distance = distance;
      if (trigger_mode == MODE_SEQUENCE) sequence_entries++;
    end
  end

  trig_record dut (
    .clk, .rst, .block_index(time_index[28:0]), .retrain_pulse,
    .chan_acq({3'd0, status_acq}), .chan_locked({3'd0, status_locked}),
    .symbol_tag({{3{$bits(blk_tag_t)'(0)}}, symbol_tag}), .symbol({{3{$bits(symbol_rec_t)'(0)}}, symbol}),
    .decision_tag, .decision_held, .pat_length({4{record_length_setting}}),
    .decision_a_match({3'd0, chain_a_match}), .decision_offset({36'd0, chain_offset[0]}),
    .arm, .accept, .trigger_index(trigger_index[31:0]), .trigger_source, .trigger_mode,
    .record_pre, .record_last_block, .frozen, .ring_frozen_in({4{frozen_line[1]}}),
    .ring_frozen, .matched_length, .matched, .flags, .distance
  );

  always_ff @(posedge clk) frozen_line <= rst ? 2'b00 : {frozen_line[0], frozen};

  // Line: K28.5 of either disparity, balanced data codes, and planted patterns and faults
  localparam logic [9:0] K28_MINUS = 10'b0011111010;
  localparam logic [9:0] K28_PLUS  = 10'b1100000101;
  localparam logic [9:0] BAD_CODE  = 10'b1111100001;
  localparam logic [5:0] SIX [18] = '{6'b110001, 6'b101001, 6'b011001, 6'b100101, 6'b010101, 6'b110100,
                                      6'b001101, 6'b101100, 6'b011100, 6'b100011, 6'b010011, 6'b110010,
                                      6'b001011, 6'b101010, 6'b011010, 6'b100110, 6'b010110, 6'b001110};
  localparam logic [3:0] FOUR [4] = '{4'b1001, 4'b0101, 4'b1010, 4'b0110};
  localparam int SIX_X [18] = '{3, 5, 6, 9, 10, 11, 12, 13, 14, 17, 18, 19, 20, 21, 22, 25, 26, 28};
  localparam int FOUR_Y [4] = '{1, 2, 5, 6};

  logic [9:0] codes [$];
  logic       line [$];
  logic [9:0] planted [16];
  bit         disparity_plus = 1'b0;

  function automatic logic [9:0] random_data();
    return {SIX[$urandom_range(17)], FOUR[$urandom_range(3)]};
  endfunction

  function automatic logic [9:0] comma(input bit wrong);
    logic [9:0] code;
    code = (disparity_plus ^ wrong) ? K28_PLUS : K28_MINUS;
    disparity_plus = code == K28_MINUS;
    return code;
  endfunction

  function automatic logic [7:0] sample_at(input int n);
    int bit_index;
    bit_index = n / 4;
    if (bit_index >= line.size()) return 8'd56;
    if (n % 4 == 0 && bit_index > 0 && line[bit_index] != line[bit_index - 1]) return 8'd128;
    return line[bit_index] ? 8'd200 : 8'd56;
  endfunction

  // Decoded symbols as they leave the decoder
  typedef struct {
    logic [10:0] entry;
    logic [31:0] stop;
  } seen_t;

  seen_t seen [$];
  int    errors = 0, rounds = 0, pattern_rounds = 0, long_patterns = 0, sequence_rounds = 0;

  always @(posedge clk) begin
    if (!rst && symbol.valid && symbol_tag.valid)
      seen.push_back('{entry: {symbol.code_err, symbol.disp_err, symbol.k, symbol.data}, stop: symbol.stop});
  end

  // Retrain pulses, with the sample index of their event and whether they came after the acceptance
  typedef struct {
    logic [63:0] index;
    bit          after;
  } pulse_t;

  pulse_t pulses [$];
  logic   retrain_now = 1'b0;
  bit     accept_seen = 1'b0;

  always_comb retrain_pulse = {3'd0, retrain_now};
  always @(posedge clk) begin
    if (retrain_now) pulses.push_back('{index: {time_index, 3'd0}, after: accept_seen});
    if (accept) accept_seen = 1'b1;
  end

  // Full indices of the events held since the arm, as the chain gave them, for the
  // index that the combiner rebuilds from its own block index
  trig_event_t [3:0] decision_last;
  logic [63:0]       held_indices [$];

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) if (decision_held[0][k]) held_indices.push_back(decision_last[k].index);
    decision_last = chain_decision;
  end

  task automatic check(input string what, input logic condition);
    if (!condition) begin
      $display("FAIL round %0d: %s", rounds, what);
      errors++;
    end
  endtask

  // Blocks enter every clock; time_index leads chain_index by one, as in trig_apply
  int block = 0;
  logic apply_next = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      chain_index <= time_index;
      time_index  <= time_index + 1'b1;
      in_tag <= '{valid: 1'b1, first: block == 0, apply: apply_next || block == 0, blk: time_index[20:0]};
      for (int s = 0; s < 8; s++) in_x[s] <= sample_at(8 * block + s);
      apply_next <= 1'b0;
      block++;
    end
  end

  // The pattern of a round is the tail of the planted sequence, decoded
  function automatic logic [8:0] decoded_value(input logic [9:0] code);
    for (int x = 0; x < 18; x++)
      for (int y = 0; y < 4; y++)
        if (code == {SIX[x], FOUR[y]}) return {1'b0, 3'(FOUR_Y[y]), 5'(SIX_X[x])};
    return 9'h1BC;
  endfunction

  task automatic apply(input trig_mode_e mode, input int pattern_length, input bit masked);
    @(posedge clk);
    settings.mode = mode;
    settings.pat_length = 5'(pattern_length);
    for (int e = 0; e < 16; e++) begin
      settings.pat_value[e] = e < pattern_length ? decoded_value(planted[16 - pattern_length + e]) : RESET_PAT_VALUE;
      settings.pat_mask[e]  = masked && e % 3 == 1 ? 9'h1E0 : 9'h1FF;
    end
    apply_next <= 1'b1;
    repeat (40) @(posedge clk);
  endtask

  // A is the planted sequence from a_first on and B its tail
  task automatic apply_sequence(input int a_length, input int b_length, input logic count, input int limit,
                                input int a_first = 0);
    @(posedge clk);
    settings.mode = MODE_SEQUENCE;
    settings.seq_a_length = 4'(a_length);
    settings.seq_b_length = 4'(b_length);
    settings.seq_limit_kind = count;
    settings.seq_limit = 28'(limit);
    settings.seq_written = 1'b1;
    settings.seq_shape_written = 1'b1;
    for (int e = 0; e < 8; e++) begin
      settings.pat_value[e]     = decoded_value(planted[(a_first + e) % 16]);
      settings.pat_value[8 + e] = decoded_value(planted[16 - b_length + e]);
    end
    settings.pat_mask = '1;
    apply_next <= 1'b1;
    repeat (40) @(posedge clk);
  endtask

  // The last A match that ends before the symbol at position last
  function automatic int last_a(input int last);
    int a_length;
    a_length = int'(settings.seq_a_length);
    for (int j = last - 1; j >= a_length - 1; j--) begin
      bit hit;
      hit = 1'b1;
      for (int i = 0; i < a_length; i++) begin
        int position;
        logic [10:0] entry, wanted;
        position = j - a_length + 1 + i;
        entry = seen[position].entry;
        wanted = {2'b00, settings.pat_value[i]};
        if (entry != wanted) hit = 1'b0;
      end
      if (hit) return j;
    end
    return -1;
  endfunction

  // One acquisition: arm, wait for the acceptance and the frozen rings, compare
  // Retrain pulses: every before_every clocks until the acceptance (0 none, negative once at
  // that many clocks after the arm), and once at after_at clocks after it (0 none)
  int flagged [2];

  task automatic acquire(input int before_every, input int after_at, input int expect_flag, input bit force_it,
                         input int force_lead = 0);
    int waited;
    bit expected_flag;
    logic [63:0] start, last;
    pulses.delete();
    accept_seen = 1'b0;
    sequence_entries = 0;
    @(posedge clk);
    held_indices.delete();
    arm_req <= 1'b1;
    @(posedge clk);
    arm_req <= 1'b0;
    if (force_it && force_lead > 0) begin
      repeat (100) @(posedge clk);
      retrain_now <= 1'b1;
      @(posedge clk);
      retrain_now <= 1'b0;
      // The combiner takes the force a clock after its request
      repeat (force_lead - 2) @(posedge clk);
    end
    if (force_it) force_req <= 1'b1;
    @(posedge clk);
    force_req <= 1'b0;
    waited = 0;
    while (!accept && waited < 20000) begin
      retrain_now <= before_every > 0 ? waited % before_every == 7 : before_every < 0 && waited == -before_every;
      @(posedge clk);
      waited++;
    end
    retrain_now <= 1'b0;
    check("accepted", accept);
    if (trigger_source == 3'd0) check("trigger index is that of a held event", trigger_index inside {held_indices});
    start = trigger_index - 64'(record_pre);
    last  = start + 64'(record_length) - 1;
    waited = 0;
    while (ring_frozen != 4'hF && waited < 20000) begin
      retrain_now <= after_at > 0 && waited == after_at - 1;
      @(posedge clk);
      waited++;
      check("rings shown frozen before the record is complete", !(ring_frozen != 0 && dut.copying));
    end
    repeat (after_at > waited ? after_at - waited : 0) @(posedge clk);
    retrain_now <= after_at > 0 && waited <= after_at - 1;
    @(posedge clk);
    retrain_now <= 1'b0;
    @(posedge clk);
    check("rings frozen", ring_frozen == 4'hF);

    // Matched symbols
    if (trigger_source == 3'd4) begin
      check("forced trigger has no matched symbols", matched_length == 0 && matched == '0);
    end else begin
      int found, count;
      found = -1;
      for (int i = 0; i < seen.size(); i++)
        if (seen[i].stop == {trigger_index[23:0], trigger_frac}) found = i;
      count = trigger_mode == MODE_PATTERN ? int'(settings.pat_length)
            : trigger_mode == MODE_SEQUENCE ? int'(settings.seq_b_length) : 1;
      check("trigger symbol found", found >= count - 1);
      check("matched length", matched_length == 5'(count));
      for (int e = 0; e < 16; e++) begin
        logic [10:0] expected;
        expected = e < count && found >= count - 1 ? seen[found - count + 1 + e].entry : 11'd0;
        if (matched[e] != expected) begin
          $display("FAIL round %0d: matched %0d is %h, symbol %h", rounds, e, matched[e], expected);
          errors++;
        end
        if (trigger_mode == MODE_PATTERN && e < count
            && ((matched[e][8:0] ^ settings.pat_value[e]) & settings.pat_mask[e]) != 0) begin
          $display("FAIL round %0d: matched %0d is %h against pattern %h", rounds, e, matched[e],
                   settings.pat_value[e]);
          errors++;
        end
      end
      if (trigger_mode == MODE_SEQUENCE) begin
        int a_end;
        logic [23:0] expected_distance;
        for (int e = 0; e < count; e++)
          check($sformatf("matched %0d is B's", e), matched[e] == {2'b00, settings.pat_value[8 + e]});
        a_end = last_a(found);
        check("an A before B", a_end >= 0 && found - a_end >= count);
        expected_distance = a_end >= 0 ? seen[found].stop[31:8] - seen[a_end].stop[31:8] : '0;
        if (distance != 32'(expected_distance) || early_distance != distance) begin
          $display("FAIL round %0d: distance %0d, %0d two clocks after accept, expected %0d", rounds, distance,
                   early_distance, expected_distance);
          errors++;
        end
        check("one distance per sequence trigger", sequence_entries == 1);
        sequence_rounds++;
      end else begin
        check("no distance outside sequence mode", distance == 0 && sequence_entries == 0);
      end
      if (trigger_mode == MODE_PATTERN) pattern_rounds++;
      if (trigger_mode == MODE_PATTERN && count >= 12) long_patterns++;
      if (trigger_mode == MODE_CODE_ERR) check("code error symbol", matched[0][10]);
      if (trigger_mode == MODE_DISP_ERR) check("disparity error symbol", matched[0][9]);
    end

    // Flags: acquired and locked on a clean line. A pulse up to the acceptance counts
    // from the record start on, a later one up to the record end.
    check("loop acquired and aligner locked", flags[0][1:0] == 2'b11);
    expected_flag = 1'b0;
    foreach (pulses[i])
      if (pulses[i].after ? pulses[i].index <= last : pulses[i].index >= start) expected_flag = 1'b1;
    if (flags[0][2] != expected_flag || (expect_flag >= 0 && flags[0][2] != expect_flag[0])) begin
      $display("FAIL round %0d: retrained flag %0d, expected %0d, record %0d to %0d, %0d pulses", rounds,
               flags[0][2], expected_flag, start, last, pulses.size());
      foreach (pulses[i]) $display("  pulse at %0d%s", pulses[i].index, pulses[i].after ? " after" : "");
      errors++;
    end
    if (pulses.size() != 0) flagged[flags[0][2]]++;
    rounds++;
  endtask

  // Event copy
  event_rec_t  copy_in, copy_out;
  logic        copy_valid, copy_restart, copy_stop, copy_rd_en, copy_wrapped;
  logic [7:0]  copy_next, copy_rd_addr;

  event_copy u_copy (
    .clk, .rst, .restart(copy_restart), .stop(copy_stop), .in_valid(copy_valid), .in_event(copy_in),
    .next_addr(copy_next), .wrapped(copy_wrapped),
    .sys_clk, .rd_en(copy_rd_en), .rd_addr(copy_rd_addr), .rd_data(copy_out)
  );

  function automatic event_rec_t event_of(input int n);
    return '{index: 64'hFFFF_FFF0_0000_0000 + 64'(n) * 64'h1_0000_0003, channel: 3'(n), kind: event_kind_e'(5'(n % 8 + 1)),
             field: 8'(n * 7), value: 32'(n) * 32'h9E37_79B9};
  endfunction

  task automatic event_copy_check();
    copy_valid = 1'b0;
    copy_restart = 1'b0;
    copy_stop = 1'b0;
    copy_rd_en = 1'b0;
    copy_rd_addr = '0;

    // Nothing is taken before an arm
    repeat (3) begin
      @(posedge clk);
      copy_valid <= 1'b1;
      copy_in <= event_of(999);
    end
    @(posedge clk);
    copy_valid <= 1'b0;
    @(posedge clk);
    check("event copy idle before an arm", copy_next == 0 && !copy_wrapped);

    // 333 entries after the arm wrap the copy, the freeze stops it
    copy_restart <= 1'b1;
    @(posedge clk);
    copy_restart <= 1'b0;
    for (int n = 0; n < 400; n++) begin
      copy_valid <= n % 3 != 2 || n > 200;
      copy_in <= event_of(n);
      @(posedge clk);
    end
    copy_stop <= 1'b1;
    copy_valid <= 1'b1;
    copy_in <= event_of(400);
    @(posedge clk);
    copy_stop <= 1'b0;
    copy_in <= event_of(401);
    @(posedge clk);
    copy_valid <= 1'b0;
    @(posedge clk);
    begin
      event_rec_t written [$];
      int total;
      for (int n = 0; n <= 400; n++) if (n % 3 != 2 || n > 200) written.push_back(event_of(n));
      total = written.size();
      check("event copy pointer", copy_next == 8'(total) && copy_wrapped);
      // One address a clock, each entry exactly two clocks after its address
      for (int step = 0; step < 258; step++) begin
        int a, position;
        @(negedge sys_clk);
        copy_rd_en <= step < 256;
        copy_rd_addr <= 8'(step);
        a = step - 2;
        if (a < 0) continue;
        position = total - 256 + (a - int'(copy_next) + 256) % 256;
        if (copy_out != written[position]) begin
          $display("FAIL: event copy address %0d holds %h", a, copy_out);
          errors++;
        end
      end
    end
  endtask

  initial begin
    // Lock on commas, then units of commas and random data with one planted
    // sequence, one disparity fault and one invalid code
    for (int s = 0; s < 16; s++) planted[s] = random_data();
    for (int s = 0; s < 60; s++) codes.push_back(s % 2 == 0 ? comma(0) : 10'b1010101010);
    for (int unit = 0; unit < 120; unit++) begin
      for (int g = 0; g < 6; g++) begin
        codes.push_back(comma(unit % 5 == 3 && g == 4));
        for (int d = 0; d < 7; d++) codes.push_back(random_data());
        if (g == 2) for (int s = 0; s < 16; s++) codes.push_back(planted[s]);
        if (g == 5 && unit % 4 == 1) codes.push_back(BAD_CODE);
      end
    end
    foreach (codes[s]) for (int i = 9; i >= 0; i--) line.push_back(codes[s][i]);

    settings = '0;
    settings.tap0_eff   = 18'sd16384;
    settings.threshold  = 16'sd2048;
    settings.period     = RESET_PERIOD;
    settings.kp         = RESET_KP;
    settings.ki         = RESET_KI;
    settings.lock_count = RESET_LOCK_COUNT;
    settings.mode       = MODE_OFF;
    settings.edge_pol   = RESET_EDGE_POL;
    settings.level_time = RESET_LEVEL_TIME;
    settings.level_pol  = RESET_LEVEL_POL;
    settings.pat_length = 5'd1;
    sources = 4'h1;
    pre = 17'd16;
    length = 17'd64;
    arm_req = 1'b0;
    force_req = 1'b0;
    in_tag = '0;
    in_x = '0;
    time_index = FIRST_BLOCK;
    chain_index = FIRST_BLOCK;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (600) @(posedge clk);

    // Pattern lengths 1 to 16, with and without masks
    for (int n = 1; n <= 16; n++) begin
      apply(MODE_PATTERN, n, n % 2 == 0);
      acquire(0, 0, 0, 1'b0);
    end

    // Retrain pulses in the pre-trigger part, before the record, after the acceptance inside
    // the record, between the record end and the freeze, and after the freeze
    pre = 17'd4000;
    length = 17'd4200;
    apply(MODE_PATTERN, 4, 1'b0);
    acquire(50, 0, 1, 1'b0);
    pre = 17'd64;
    length = 17'd128;
    acquire(-5, 0, -1, 1'b0);
    pre = 17'd16;
    length = 17'd2000;
    acquire(0, 100, 1, 1'b0);
    acquire(0, 232, 0, 1'b0);
    acquire(0, 400, 0, 1'b0);

    // Code errors, and a forced trigger alone
    pre = 17'd16;
    length = 17'd64;
    apply(MODE_CODE_ERR, 1, 1'b0);
    acquire(0, 0, 0, 1'b0);
    acquire(0, 0, 0, 1'b0);
    apply(MODE_DISP_ERR, 1, 1'b0);
    acquire(0, 0, 0, 1'b0);
    sources = 4'h0;
    acquire(0, 0, 0, 1'b1);

    // Forced triggers with a retrain one block before and at the block of the record start
    pre = 17'd13;
    acquire(0, 0, 0, 1'b1, 3);
    acquire(0, 0, 1, 1'b1, 2);

    // Sequence: A and B of several lengths, a time limit far beyond the planted run and a count
    // limit that just reaches B
    pre = 17'd16;
    length = 17'd64;
    sources = 4'h1;
    apply_sequence(3, 2, 1'b0, 1 << 20);
    acquire(0, 0, 0, 1'b0);
    apply_sequence(1, 8, 1'b0, 5000);
    acquire(0, 0, 0, 1'b0);
    apply_sequence(8, 8, 1'b1, 8);
    acquire(0, 0, 0, 1'b0);
    apply_sequence(4, 3, 1'b1, 12);
    acquire(0, 0, 0, 1'b0);

    // A = B, one data symbol: the symbol that fires B for the A before it opens a window of its own
    apply_sequence(1, 1, 1'b0, 100000, 15);
    acquire(0, 0, 0, 1'b0);
    acquire(0, 0, 0, 1'b0);

    check("a pattern of every length was accepted", pattern_rounds >= 16 && long_patterns >= 5);
    check("every sequence round accepted on a sequence trigger", sequence_rounds == 6);
    check("retrained flag seen set and clear", flagged[0] >= 2 && flagged[1] >= 2);
    event_copy_check();

    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: %0d records, %0d on patterns, %0d on sequences, matched symbols, distances and flags as decoded",
             rounds, pattern_rounds, sequence_rounds);
    $finish;
  end

endmodule
