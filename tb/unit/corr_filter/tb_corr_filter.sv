// Developer testbench of corr_filter: directed blocks and a random stream
module tb_corr_filter;
  import dso_pkg::*;

  localparam int BLOCKS = 2000;
  localparam int LAT    = LAT_CORR_FILTER;
  localparam int N      = SAMPLES_PER_BLK;
  localparam logic [20:0] BLK_BASE = 21'h1FFF00;

  logic            clk = 1'b0;
  logic            rst;
  blk_tag_t        in_tag;
  logic [7:0][7:0] in_x;
  chan_settings_t  settings;
  blk_tag_t        out_tag;
  filt_t [7:0]     out_f;

  corr_filter dut (.*);

  always #5 clk = ~clk;

  // Stimulus, one entry per clock
  logic       stim_rst    [BLOCKS];
  logic       stim_valid  [BLOCKS];
  logic       stim_apply  [BLOCKS];
  logic [7:0] stim_x      [BLOCKS][N];
  logic [7:0] stim_offset [BLOCKS];
  tap_eff_t   stim_tap0   [BLOCKS];
  tap_eff_t   stim_tap1   [BLOCKS];

  blk_tag_t   expect_tag  [BLOCKS];
  filt_t      expect_f    [BLOCKS][N];

  int directed_end;
  int unity_block, step_block, round_block, high_block, low_block;
  int errors = 0;
  int checked = 0;

  // Reference, written from the arithmetic of the trigger chain

  function automatic filt_t reference_sample(tap_eff_t e0, tap_eff_t e1, int left, int centre, int right);
    longint sum, scaled;
    sum    = longint'(e0) * centre + longint'(e1) * (left + right);
    scaled = (sum + 512) >>> 10;
    if (scaled > 32767) return 16'sh7FFF;
    if (scaled < -32768) return 16'sh8000;
    return filt_t'(scaled);
  endfunction

  task automatic build_reference();
    logic [7:0] offset;
    tap_eff_t   tap0, tap1;
    logic [7:0] block_offset [BLOCKS];
    tap_eff_t   block_tap0   [BLOCKS];
    tap_eff_t   block_tap1   [BLOCKS];
    logic       alive        [BLOCKS];
    logic       first        [BLOCKS];

    offset = RESET_OFFSET;
    tap0   = 18'sh04000;
    tap1   = '0;
    for (int i = 0; i < BLOCKS; i++) begin
      if (stim_rst[i]) begin
        offset = RESET_OFFSET;
        tap0   = 18'sh04000;
        tap1   = '0;
      end else if (stim_apply[i]) begin
        offset = stim_offset[i];
        tap0   = stim_tap0[i];
        tap1   = stim_tap1[i];
      end
      block_offset[i] = offset;
      block_tap0[i]   = tap0;
      block_tap1[i]   = tap1;
      alive[i]        = stim_valid[i] && !stim_rst[i];
      first[i]        = stim_valid[i] && (i == 0 || !stim_valid[i - 1]);
    end

    for (int i = 0; i < BLOCKS; i++) begin
      logic cut;
      cut = 1'b0;
      for (int c = i; c < i + LAT && c < BLOCKS; c++)
        if (stim_rst[c]) cut = 1'b1;

      expect_tag[i] = cut ? '0 : blk_tag_t'{valid: stim_valid[i], first: first[i], apply: stim_apply[i],
                                   blk: BLK_BASE + 21'(i)};
      for (int k = 0; k < N; k++) expect_f[i][k] = '0;

      if (!cut && alive[i]) begin
        int code [N + 2];
        logic starts, ends;
        for (int k = 0; k < N; k++) code[k + 1] = int'(stim_x[i][k]) - int'(block_offset[i]);
        starts = i == 0 || !alive[i - 1] || first[i];
        ends   = i + 1 >= BLOCKS || !alive[i + 1] || first[i + 1];
        code[0]     = starts ? code[1] : int'(stim_x[i - 1][N - 1]) - int'(block_offset[i - 1]);
        code[N + 1] = ends   ? code[N] : int'(stim_x[i + 1][0]) - int'(block_offset[i + 1]);
        for (int k = 0; k < N; k++)
          expect_f[i][k] = reference_sample(block_tap0[i], block_tap1[i], code[k], code[k + 1], code[k + 2]);
      end
    end
  endtask

  // Stimulus

  int cursor = 0;

  task automatic put_block(logic valid, logic apply, logic [7:0] offset, tap_eff_t tap0, tap_eff_t tap1,
                           logic [7:0] x [N]);
    stim_rst[cursor]    = 1'b0;
    stim_valid[cursor]  = valid;
    stim_apply[cursor]  = apply;
    stim_offset[cursor] = offset;
    stim_tap0[cursor]   = tap0;
    stim_tap1[cursor]   = tap1;
    for (int k = 0; k < N; k++) stim_x[cursor][k] = x[k];
    cursor++;
  endtask

  task automatic put_same(logic valid, logic [7:0] value);
    logic [7:0] x [N];
    for (int k = 0; k < N; k++) x[k] = value;
    put_block(valid, 1'b0, '0, '0, '0, x);
  endtask

  // The settings port holds one value while an apply is in flight, so applies are spaced
  task automatic put_apply(logic [7:0] offset, tap_eff_t tap0, tap_eff_t tap1);
    logic [7:0] x [N];
    for (int k = 0; k < N; k++) x[k] = '0;
    put_block(1'b0, 1'b1, offset, tap0, tap1, x);
    for (int i = 0; i < LAT; i++) put_same(1'b0, 8'($urandom));
  endtask

  function automatic logic apply_follows(int i);
    for (int j = i + 1; j <= i + LAT + 1 && j < BLOCKS; j++)
      if (stim_apply[j]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic build_stimulus();
    logic [7:0] x [N];

    for (int i = 0; i < 3; i++) begin
      put_same(1'b0, 8'd0);
      stim_rst[cursor - 1] = 1'b1;
    end

    // Unity filter: f = 16 x
    put_apply(8'd0, 18'sh04000, 18'sh00000);
    for (int k = 0; k < N; k++) x[k] = 8'(k);
    unity_block = cursor;
    put_block(1'b1, 1'b0, '0, '0, '0, x);

    // Step with both run ends: e0 = 0.5, e1 = 0.25, offset 100
    put_apply(8'd100, 18'sh02000, 18'sh01000);
    x = '{8'd100, 8'd100, 8'd100, 8'd100, 8'd200, 8'd200, 8'd200, 8'd200};
    step_block = cursor;
    put_block(1'b1, 1'b0, '0, '0, '0, x);
    x = '{8'd200, 8'd200, 8'd200, 8'd200, 8'd200, 8'd200, 8'd200, 8'd240};
    put_block(1'b1, 1'b0, '0, '0, '0, x);

    // Rounding towards minus infinity: e0 = 2^-5, offset 255, so y = 512 d
    put_apply(8'd255, 18'sh00200, 18'sh00000);
    x = '{8'd254, 8'd253, 8'd252, 8'd251, 8'd255, 8'd255, 8'd255, 8'd255};
    round_block = cursor;
    put_block(1'b1, 1'b0, '0, '0, '0, x);

    // Saturation at both ends
    put_apply(8'd0, 18'sh1FFFF, 18'sh1FFFF);
    high_block = cursor;
    put_same(1'b1, 8'd255);
    put_apply(8'd0, -18'sh20000, -18'sh20000);
    low_block = cursor;
    put_same(1'b1, 8'd255);
    put_same(1'b0, 8'd0);

    directed_end = cursor;

    // Random runs with filter changes on invalid blocks and a reset in mid-traffic
    while (cursor < BLOCKS) begin
      int run;
      if ($urandom_range(3) == 0)
        put_apply(8'($urandom), tap_eff_t'($urandom), tap_eff_t'($urandom));
      else
        put_same(1'b0, 8'($urandom));
      run = $urandom_range(12, 1);
      for (int r = 0; r < run && cursor < BLOCKS; r++) begin
        for (int k = 0; k < N; k++) x[k] = 8'($urandom);
        put_block(1'b1, 1'b0, '0, '0, '0, x);
      end
    end

    for (int i = 1200; i < 1202; i++) stim_rst[i] = 1'b1;

    // Applies that change nothing, on valid blocks, spaced by more than the latency
    begin
      logic [7:0] offset;
      tap_eff_t   tap0, tap1;
      int         last_apply;
      offset = RESET_OFFSET; tap0 = 18'sh04000; tap1 = '0;
      last_apply = -100;
      for (int i = 0; i < BLOCKS; i++) begin
        if (stim_rst[i]) begin
          offset = RESET_OFFSET; tap0 = 18'sh04000; tap1 = '0;
        end else if (stim_apply[i]) begin
          offset = stim_offset[i]; tap0 = stim_tap0[i]; tap1 = stim_tap1[i];
          last_apply = i;
        end else if (i > directed_end && stim_valid[i] && i - last_apply > LAT + 2
                     && !apply_follows(i) && $urandom_range(7) == 0) begin
          stim_apply[i]  = 1'b1;
          stim_offset[i] = offset; stim_tap0[i] = tap0; stim_tap1[i] = tap1;
          last_apply = i;
        end
      end
    end
  endtask

  // Settings port: the applied values while an apply is in flight, junk otherwise

  int last_apply_at = -1000;

  task automatic drive(int i);
    logic [7:0] x_now [N];
    rst           = stim_rst[i];
    in_tag.valid  = stim_valid[i];
    in_tag.first  = stim_valid[i] && (i == 0 || !stim_valid[i - 1]);
    in_tag.apply  = stim_apply[i];
    in_tag.blk    = BLK_BASE + 21'(i);
    x_now = stim_x[i];
    for (int k = 0; k < N; k++) in_x[k] = x_now[k];
    if (stim_apply[i]) last_apply_at = i;
    if (i - last_apply_at <= LAT) begin
      settings.offset   = stim_offset[last_apply_at];
      settings.tap0_eff = stim_tap0[last_apply_at];
      settings.tap1_eff = stim_tap1[last_apply_at];
    end else begin
      settings.offset   = 8'($urandom);
      settings.tap0_eff = tap_eff_t'($urandom);
      settings.tap1_eff = tap_eff_t'($urandom);
    end
  endtask

  task automatic check(int i);
    if (expect_tag[i].valid) checked++;
    if (out_tag !== expect_tag[i]) begin
      errors++;
      if (errors < 20) $display("block %0d: tag %h, expected %h", i, out_tag, expect_tag[i]);
    end
    for (int k = 0; k < N; k++)
      if (out_f[k] !== expect_f[i][k]) begin
        errors++;
        if (errors < 20) $display("block %0d sample %0d: f %0d, expected %0d", i, k, out_f[k], expect_f[i][k]);
      end
  endtask

  // Hand-worked values, as (block, sample, f)
  task automatic check_directed();
    int worked [][3];
    worked = '{
      '{unity_block, 0, 0}, '{unity_block, 3, 48}, '{unity_block, 7, 112},
      '{step_block, 0, 0}, '{step_block, 3, 400}, '{step_block, 4, 1200}, '{step_block, 7, 1600},
      '{step_block + 1, 0, 1600}, '{step_block + 1, 6, 1760}, '{step_block + 1, 7, 2080},
      '{round_block, 0, 0}, '{round_block, 1, -1}, '{round_block, 2, -1}, '{round_block, 3, -2},
      '{round_block, 4, 0}, '{high_block, 0, 32767}, '{low_block, 5, -32768}
    };
    foreach (worked[w]) begin
      if (int'(expect_f[worked[w][0]][worked[w][1]]) != worked[w][2]) begin
        errors++;
        $display("directed block %0d sample %0d: reference %0d, worked %0d", worked[w][0], worked[w][1],
                 expect_f[worked[w][0]][worked[w][1]], worked[w][2]);
      end
    end
  endtask

  initial begin
    build_stimulus();
    build_reference();
    check_directed();

    for (int cycle = 0; cycle < BLOCKS + LAT; cycle++) begin
      if (cycle < BLOCKS) drive(cycle);
      else begin
        rst = 1'b0;
        in_tag = '0;
      end
      @(posedge clk);
      #1;
      if (cycle + 1 - LAT >= 0 && cycle + 1 - LAT < BLOCKS) check(cycle + 1 - LAT);
    end

    if (errors != 0 || checked < BLOCKS / 2)
      $fatal(1, "FAIL tb_corr_filter, %0d errors, %0d valid blocks checked", errors, checked);
    $display("PASS tb_corr_filter, %0d valid blocks checked", checked);
    $finish;
  end

endmodule
