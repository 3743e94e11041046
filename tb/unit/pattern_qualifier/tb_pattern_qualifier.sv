// Pattern, error, edge, level and sequence candidates with holdoff, near a carry of the block tag.
// With OPTION = 0 the sequence phases must give no event and no A match.
module tb_pattern_qualifier #(
  parameter bit OPTION = 1'b1
);
  import dso_pkg::*;

  localparam int LAG = 24;
  localparam int BLOCKS = 720;
  localparam logic [60:0] FIRST_BLOCK = 61'h0_1234_5678_01FF_FFF0 >> 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [60:0]     block_index;
  logic            settings_load;
  chan_settings_t  settings;
  blk_tag_t        in_tag, out_tag;
  symbol_rec_t     in_symbol;
  logic            in_lock, in_lock_late;
  edge_rec_t [2:0] in_edges;
  logic            inc_code_err, inc_disp_err, inc_a_match;

  trig_event_t [3:0] out_events;
  logic [3:0][11:0]  out_offsets;
  logic [2:0]        inc_match;

  pattern_qualifier #(.ENTRY_LAG(LAG), .SEQUENCE_OPTION(OPTION)) dut (.*);

  // Stimulus per block, i counted from FIRST_BLOCK
  symbol_rec_t     symbols [BLOCKS];
  edge_rec_t [2:0] edges [BLOCKS];
  logic            valid [BLOCKS];
  logic            locks [BLOCKS];
  logic            apply [BLOCKS];
  chan_settings_t  phase_settings [BLOCKS];

  typedef struct { int block; trig_mode_e mode; logic [63:0] index; logic [7:0] frac; } expect_t;
  expect_t expected [$];

  function automatic logic [63:0] sample(input int i, input int offset);
    return {3'd0, FIRST_BLOCK + 61'(i)} * 8 + 64'($signed(offset));
  endfunction

  function automatic short_time_t short_of(input logic [63:0] index, input logic [7:0] frac);
    return {index[23:0], frac};
  endfunction

  task automatic put_symbol(input int i, input logic [8:0] value, input int end_offset, input logic [7:0] frac,
                            input logic code_err = 0, input logic disp_err = 0);
    symbols[i] = '{valid: 1'b1, code: 10'd0, k: value[8], data: value[7:0], code_err: code_err,
                   disp_err: disp_err, start: '0, stop: short_of(sample(i, end_offset), frac)};
  endtask

  task automatic put_edge(input int i, input int slot, input logic rising, input int position, input logic [7:0] corr);
    edges[i][slot] = '{valid: 1'b1, rising: rising, pos: 3'(position), raw: corr, corr: corr,
                       stamp: short_of(sample(i, position), 8'd0) - 32'(corr)};
  endtask

  task automatic expect_event(input int i, input trig_mode_e mode, input logic [63:0] index, input logic [7:0] frac);
    if (OPTION || mode != MODE_SEQUENCE) expected.push_back('{i, mode, index, frac});
  endtask

  int a_expected = 0;

  task automatic expect_a();
    if (OPTION) a_expected++;
  endtask

  // Sequence settings, each apply flagged as carrying a sequence setting and, with shape set, the mode, PA or PB
  function automatic chan_settings_t sequence_settings(input chan_settings_t base, input int a_length, input int b_length,
                                                       input logic count, input int limit, input logic shape);
    chan_settings_t value;
    value = base;
    value.mode = MODE_SEQUENCE;
    value.seq_a_length = 4'(a_length);
    value.seq_b_length = 4'(b_length);
    value.seq_limit_kind = count;
    value.seq_limit = 28'(limit);
    value.seq_written = 1'b1;
    value.seq_shape_written = shape;
    return value;
  endfunction

  task automatic new_phase(input int i, input chan_settings_t value);
    apply[i] = 1'b1;
    for (int j = i; j < BLOCKS; j++) phase_settings[j] = value;
  endtask

  int errors = 0;
  int seen = 0;
  int match_count = 0, code_errors = 0, a_count = 0;

  initial begin
    chan_settings_t s;
    for (int i = 0; i < BLOCKS; i++) begin
      symbols[i] = '0; edges[i] = '0; valid[i] = 1'b1; locks[i] = 1'b0; apply[i] = 1'b0;
    end

    // Pattern K28.5 D21.5, matched twice, once across the tag carry with a long last symbol
    s = '0;
    s.mode = MODE_PATTERN;
    s.pat_length = 5'd2;
    s.pat_value[0] = 9'h1BC; s.pat_mask[0] = 9'h1FF;
    s.pat_value[1] = 9'h0B5; s.pat_mask[1] = 9'h1FF;
    s.level_time = 20'd12;
    for (int j = 0; j < BLOCKS; j++) phase_settings[j] = s;
    new_phase(0, s);
    put_symbol(2, 9'h1BC, 3, 8'h40);
    put_symbol(3, 9'h0B5, 5, 8'h10);
    expect_event(3, MODE_PATTERN, sample(3, 5), 8'h10);
    put_symbol(5, 9'h0B5, 6, 8'h00);
    put_symbol(6, 9'h1BC, 2, 8'h00, 1'b1);
    put_symbol(7, 9'h1BC, 7, 8'h00);
    put_symbol(8, 9'h0B5, 307, 8'h80);
    expect_event(8, MODE_PATTERN, sample(8, 307), 8'h80);
    put_symbol(9, 9'h1BC, 4, 8'h00);
    locks[10] = 1'b1;
    put_symbol(11, 9'h0B5, 4, 8'h00);

    // A symbol before an invalid block is forgotten
    put_symbol(13, 9'h1BC, 1, 8'h00);
    valid[14] = 1'b0;
    put_symbol(15, 9'h0B5, 1, 8'h00);

    // Masked compare: data bits 4:0 only, K ignored
    s.pat_mask[0] = 9'h01F;
    new_phase(40, s);
    put_symbol(41, 9'h0BC, 0, 8'h00);
    put_symbol(42, 9'h0B5, -1, 8'h20);
    expect_event(42, MODE_PATTERN, sample(42, -1), 8'h20);

    // New pattern of three whose first two symbols came before the apply
    s.pat_length = 5'd3;
    s.pat_value[0] = 9'h0B5; s.pat_mask[0] = 9'h1FF;
    s.pat_value[1] = 9'h1BC; s.pat_mask[1] = 9'h1FF;
    s.pat_value[2] = 9'h0B5; s.pat_mask[2] = 9'h1FF;
    put_symbol(66, 9'h0B5, 2, 8'h00);
    put_symbol(68, 9'h1BC, 2, 8'h00);
    new_phase(70, s);
    put_symbol(70, 9'h0B5, 2, 8'h07);
    expect_event(70, MODE_PATTERN, sample(70, 2), 8'h07);

    // Code errors only
    s.mode = MODE_CODE_ERR;
    new_phase(100, s);
    put_symbol(101, 9'h000, 3, 8'h00, 1'b1);
    expect_event(101, MODE_CODE_ERR, sample(101, 3), 8'h00);
    put_symbol(102, 9'h1BC, 3, 8'h00, 1'b0, 1'b1);

    // Rising edges with a holdoff of 20 samples; two edges in one block give one event
    s.mode = MODE_EDGE;
    s.edge_pol = 2'b01;
    s.holdoff = 24'd20;
    new_phase(130, s);
    put_edge(131, 0, 1'b1, 3, 8'h30);
    expect_event(131, MODE_EDGE, sample(131, 2), 8'hD0);
    put_edge(132, 0, 1'b0, 1, 8'h00);
    put_edge(132, 1, 1'b1, 5, 8'h00);
    put_edge(134, 0, 1'b1, 3, 8'h00);
    put_edge(134, 1, 1'b1, 6, 8'h00);
    expect_event(134, MODE_EDGE, sample(134, 3), 8'h00);
    put_edge(138, 0, 1'b1, 0, 8'h10);
    put_edge(138, 2, 1'b1, 4, 8'h00);
    put_edge(138, 1, 1'b1, 7, 8'h00);
    expect_event(138, MODE_EDGE, sample(138, -1), 8'hF0);

    // Level high for 12 samples, once cut short by a falling edge
    s.mode = MODE_LEVEL;
    s.holdoff = 24'd0;
    s.level_pol = 1'b1;
    new_phase(160, s);
    put_edge(161, 0, 1'b1, 4, 8'h40);
    expect_event(163, MODE_LEVEL, sample(161, 3) + 12, 8'hC0);
    put_edge(167, 0, 1'b1, 2, 8'h00);
    put_edge(168, 0, 1'b0, 6, 8'h00);
    put_edge(171, 0, 1'b1, 1, 8'h00);
    put_edge(172, 0, 1'b0, 6, 8'h00);
    expect_event(172, MODE_LEVEL, sample(171, 13), 8'h00);

    // Without holdoff, two enabled edges in one block give two events
    s.mode = MODE_EDGE;
    s.edge_pol = 2'b11;
    new_phase(190, s);
    put_edge(191, 0, 1'b0, 2, 8'h00);
    put_edge(191, 1, 1'b1, 6, 8'h00);
    expect_event(191, MODE_EDGE, sample(191, 2), 8'h00);
    expect_event(191, MODE_EDGE, sample(191, 6), 8'h00);
    put_edge(192, 0, 1'b1, 1, 8'h00);
    expect_event(192, MODE_EDGE, sample(192, 1), 8'h00);

    // A holdoff of 3 samples counts from the last qualified edge of the block, not the last edge
    s.holdoff = 24'd3;
    new_phase(200, s);
    put_edge(201, 0, 1'b1, 1, 8'h00);
    put_edge(201, 1, 1'b0, 3, 8'h00);
    put_edge(201, 2, 1'b1, 6, 8'h00);
    expect_event(201, MODE_EDGE, sample(201, 1), 8'h00);
    expect_event(201, MODE_EDGE, sample(201, 6), 8'h00);

    // Sequence phases lie 40 blocks apart, as the settings of an apply hold still
    // until its block has left the qualifier.
    // A = K28.5 D21.5, B = D10.2. B ending exactly Wt = 26 samples after A fires,
    // 1/256 sample later it does not, and a candidate closes the window.
    s.holdoff = 24'd0;
    s.pat_value[0] = 9'h1BC; s.pat_mask[0] = 9'h1FF;
    s.pat_value[1] = 9'h0B5; s.pat_mask[1] = 9'h1FF;
    s.pat_value[8] = 9'h04A; s.pat_mask[8] = 9'h1FF;
    s = sequence_settings(s, 2, 1, 1'b0, 26, 1'b1);
    new_phase(230, s);
    put_symbol(232, 9'h1BC, 1, 8'h00);
    put_symbol(233, 9'h0B5, 3, 8'h40);
    expect_a();
    put_symbol(236, 9'h04A, 5, 8'h40);
    expect_event(236, MODE_SEQUENCE, sample(236, 5), 8'h40);
    put_symbol(238, 9'h04A, 5, 8'h40);
    put_symbol(240, 9'h1BC, 1, 8'h00);
    put_symbol(241, 9'h0B5, 3, 8'h40);
    expect_a();
    put_symbol(244, 9'h04A, 5, 8'h41);
    put_symbol(246, 9'h04A, 0, 8'h00);

    // B of two symbols must begin after A ended: D21.5 D10.2 right after A borrows A's last symbol
    s.pat_value[8] = 9'h0B5;
    s.pat_value[9] = 9'h04A; s.pat_mask[9] = 9'h1FF;
    s = sequence_settings(s, 2, 2, 1'b0, 1000, 1'b1);
    new_phase(270, s);
    put_symbol(272, 9'h1BC, 1, 8'h00);
    put_symbol(273, 9'h0B5, 1, 8'h00);
    expect_a();
    put_symbol(274, 9'h04A, 1, 8'h00);
    put_symbol(276, 9'h0B5, 1, 8'h00);
    put_symbol(277, 9'h04A, 2, 8'h10);
    expect_event(277, MODE_SEQUENCE, sample(277, 2), 8'h10);

    // A = B = D10.2: each symbol fires B for the A before it and opens a window of its own.
    // A lock, an invalid block and an apply of the limit each close the window.
    s.pat_value[0] = 9'h04A;
    s.pat_value[8] = 9'h04A;
    s = sequence_settings(s, 1, 1, 1'b0, 1000, 1'b1);
    new_phase(310, s);
    put_symbol(312, 9'h04A, 1, 8'h00);
    expect_a();
    put_symbol(314, 9'h04A, 1, 8'h00);
    expect_event(314, MODE_SEQUENCE, sample(314, 1), 8'h00);
    expect_a();
    put_symbol(316, 9'h04A, 1, 8'h00);
    expect_event(316, MODE_SEQUENCE, sample(316, 1), 8'h00);
    expect_a();
    locks[317] = 1'b1;
    put_symbol(318, 9'h04A, 1, 8'h00);
    expect_a();
    valid[320] = 1'b0;
    put_symbol(322, 9'h04A, 1, 8'h00);
    expect_a();
    put_symbol(324, 9'h04A, 1, 8'h00);
    expect_event(324, MODE_SEQUENCE, sample(324, 1), 8'h00);
    expect_a();
    s = sequence_settings(s, 1, 1, 1'b0, 1000, 1'b0);
    new_phase(350, s);
    put_symbol(352, 9'h04A, 1, 8'h00);
    expect_a();
    put_symbol(354, 9'h04A, 1, 8'h00);
    expect_event(354, MODE_SEQUENCE, sample(354, 1), 8'h00);
    expect_a();

    // Count limit of 2 symbols: B as the second symbol after A fires, as the third it does not
    s.pat_value[0] = 9'h1BC;
    s = sequence_settings(s, 1, 1, 1'b1, 2, 1'b1);
    new_phase(390, s);
    put_symbol(392, 9'h1BC, 1, 8'h00);
    expect_a();
    put_symbol(394, 9'h0B5, 1, 8'h00);
    put_symbol(396, 9'h04A, 1, 8'h00);
    expect_event(396, MODE_SEQUENCE, sample(396, 1), 8'h00);
    put_symbol(398, 9'h1BC, 1, 8'h00);
    expect_a();
    put_symbol(400, 9'h0B5, 1, 8'h00);
    put_symbol(402, 9'h0B5, 1, 8'h00);
    put_symbol(404, 9'h04A, 1, 8'h00);
    put_symbol(406, 9'h04A, 1, 8'h00);

    // Time limit of 300 samples, 37 blocks on
    s = sequence_settings(s, 1, 1, 1'b0, 300, 1'b0);
    new_phase(430, s);
    put_symbol(432, 9'h1BC, 2, 8'h80);
    expect_a();
    put_symbol(469, 9'h04A, 6, 8'h80);
    expect_event(469, MODE_SEQUENCE, sample(469, 6), 8'h80);
    put_symbol(472, 9'h1BC, 2, 8'h80);
    expect_a();
    put_symbol(509, 9'h04A, 6, 8'h81);

    // Limit of 8 samples from the end of a block: B ends before its own block starts
    s = sequence_settings(s, 1, 1, 1'b0, 8, 1'b0);
    new_phase(520, s);
    put_symbol(522, 9'h1BC, 7, 8'hF0);
    expect_a();
    put_symbol(524, 9'h04A, -1, 8'hF0);
    expect_event(524, MODE_SEQUENCE, sample(524, -1), 8'hF0);
    put_symbol(530, 9'h1BC, 7, 8'hF0);
    expect_a();
    put_symbol(532, 9'h04A, -1, 8'hF1);

    // The largest limit
    s = sequence_settings(s, 1, 1, 1'b0, (1 << 28) - 1, 1'b0);
    new_phase(560, s);
    put_symbol(562, 9'h1BC, 3, 8'h00);
    expect_a();
    put_symbol(570, 9'h04A, 3, 8'h00);
    expect_event(570, MODE_SEQUENCE, sample(570, 3), 8'h00);

    // An apply that writes PB clears the history, so A's first symbol before it is lost
    s = sequence_settings(s, 2, 1, 1'b0, 1000, 1'b1);
    new_phase(600, s);
    new_phase(640, s);
    put_symbol(639, 9'h1BC, 1, 8'h00);
    put_symbol(640, 9'h0B5, 1, 8'h00);
    put_symbol(642, 9'h04A, 1, 8'h00);
    put_symbol(644, 9'h1BC, 1, 8'h00);
    put_symbol(645, 9'h0B5, 1, 8'h00);
    expect_a();
    put_symbol(647, 9'h04A, 1, 8'h00);
    expect_event(647, MODE_SEQUENCE, sample(647, 1), 8'h00);

    // Back to pattern mode with ten symbols, which needs both halves of the history in order
    s.mode = MODE_PATTERN;
    s.pat_length = 5'd10;
    s.seq_written = 1'b1;
    s.seq_shape_written = 1'b1;
    for (int e = 0; e < 10; e++) begin
      s.pat_value[e] = 9'(e * 17);
      s.pat_mask[e] = 9'h1FF;
    end
    new_phase(680, s);
    for (int e = 0; e < 10; e++) put_symbol(681 + e, 9'(e * 17), 1, 8'h00);
    expect_event(690, MODE_PATTERN, sample(690, 1), 8'h00);

    for (int i = 0; i < BLOCKS; i++) if (!valid[i]) symbols[i] = '0;

    // Drive: the block at the qualifier input entered the chain LAG clocks earlier
    in_tag = '0; in_symbol = '0; in_lock = 1'b0; in_lock_late = 1'b0; in_edges = '0;
    settings = phase_settings[0];
    settings_load = 1'b0;
    block_index = FIRST_BLOCK - 61'd40 + 61'(LAG);
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (int clock = -40; clock < BLOCKS + 8; clock++) begin
      @(posedge clk);
      block_index <= FIRST_BLOCK + 61'(clock + LAG);
      settings_load <= 1'b0;
      if (clock + LAG >= 0 && clock + LAG < BLOCKS && apply[clock + LAG]) begin
        settings <= phase_settings[clock + LAG];
        settings_load <= 1'b1;
      end
      if (clock >= 0 && clock < BLOCKS) begin
        logic [60:0] block;
        block = FIRST_BLOCK + 61'(clock);
        in_tag <= '{valid: valid[clock], first: clock == 0 || (valid[clock] && !valid[clock - 1]),
                    apply: apply[clock], blk: block[20:0]};
        in_symbol <= symbols[clock];
        in_lock <= locks[clock];
        in_edges <= edges[clock];
      end else begin
        in_tag <= '{valid: 1'b1, first: 1'b0, apply: 1'b0, blk: 21'(FIRST_BLOCK + 61'(clock))};
        in_symbol <= '0;
        in_lock <= 1'b0;
        in_edges <= '0;
      end
    end

    if (seen != expected.size()) begin
      $display("FAIL: %0d events, expected %0d", seen, expected.size());
      errors++;
    end
    if (match_count != expected.size() || code_errors != 2 || a_count != a_expected) begin
      $display("FAIL: counters %0d match_count, %0d code errors, %0d A matches of %0d", match_count, code_errors,
               a_count, a_expected);
      errors++;
    end
    if (errors == 0) $display("PASS: %0d events, %0d A matches", seen, a_count);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $finish;
  end

  // Events come out exactly LAT_QUALIFIER clocks after their block, in time order
  always @(posedge clk) begin
    if (!rst) begin
      match_count += int'(inc_match);
      code_errors += int'(inc_code_err);
      a_count += int'(inc_a_match);
      for (int slot = 0; slot < 4; slot++) begin
        if (out_events[slot].valid) begin
          logic [60:0] entered;
          trig_event_t event_out;
          event_out = out_events[slot];
          entered = block_index - 61'(LAG + LAT_QUALIFIER);
          if (seen >= expected.size()) begin
            $display("FAIL: extra event index %0d frac %h", event_out.index, event_out.frac);
            errors++;
          end else if (entered != FIRST_BLOCK + 61'(expected[seen].block) || out_tag.blk != entered[20:0]
                       || event_out.mode != expected[seen].mode || event_out.index != expected[seen].index
                       || event_out.frac != expected[seen].frac
                       || out_offsets[slot] != 12'(event_out.index - {entered, 3'd0})) begin
            $display("FAIL: event %0d block %0d mode %0d index %h frac %h, expected block %0d mode %0d index %h frac %h",
                     seen, entered - FIRST_BLOCK, event_out.mode, event_out.index, event_out.frac,
                     expected[seen].block, expected[seen].mode, expected[seen].index, expected[seen].frac);
            errors++;
          end
          seen++;
        end
      end
    end
  end

endmodule
