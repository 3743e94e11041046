// Developer testbench of edge_detect: directed blocks and a random stream
module tb_edge_detect;
  import dso_pkg::*;

  localparam int BLOCKS = 4000;
  localparam int LAT    = LAT_EDGE;
  localparam int N      = SAMPLES_PER_BLK;
  localparam int SLOTS  = MAX_EDGES;
  localparam logic [20:0] BLK_BASE = 21'h1FFF80;

  // A block sees the table writes made up to this many clocks after it was presented
  localparam int TABLE_LEAD = LAT - 3;

  typedef filt_t block_t [N];

  logic                      clk = 1'b0;
  logic                      rst;
  blk_tag_t                  in_tag;
  filt_t [7:0]               in_f;
  chan_settings_t            settings;
  logic                      tbl_we;
  logic [9:0]                tbl_addr;
  logic [7:0]                tbl_wdata;
  blk_tag_t                  out_tag;
  edge_rec_t [SLOTS-1:0]     out_edges;
  logic [2:0]                out_overflow;

  edge_detect dut (.*);

  always #5 clk = ~clk;

  // Stimulus, one entry per clock
  logic        stim_rst       [BLOCKS];
  logic        stim_valid     [BLOCKS];
  logic        stim_apply     [BLOCKS];
  filt_t       stim_f         [BLOCKS][N];
  filt_t       stim_threshold [BLOCKS];
  logic [15:0] stim_hyst      [BLOCKS];
  logic        stim_bank      [BLOCKS];
  logic        stim_we        [BLOCKS];
  logic [9:0]  stim_addr      [BLOCKS];
  logic [7:0]  stim_data      [BLOCKS];

  // Reference results
  blk_tag_t    expect_tag      [BLOCKS];
  edge_rec_t   expect_edges    [BLOCKS][SLOTS];
  logic [2:0]  expect_overflow [BLOCKS];
  logic        block_bank      [BLOCKS];

  int errors = 0;
  int checked_edges = 0;
  int cursor = 0;
  int last_apply = -100;

  // Stimulus helpers

  task automatic put_block(logic valid, filt_t f [N]);
    stim_rst[cursor]   = 1'b0;
    stim_valid[cursor] = valid;
    stim_apply[cursor] = 1'b0;
    stim_we[cursor]    = 1'b0;
    stim_f[cursor]     = f;
    cursor++;
  endtask

  task automatic put_level(logic valid, int value);
    filt_t f [N];
    for (int n = 0; n < N; n++) f[n] = filt_t'(value);
    put_block(valid, f);
  endtask

  // Applies are spaced so that the settings port holds one value while each is in flight
  task automatic put_apply(logic valid, int threshold, int hyst, logic bank, filt_t f [N]);
    while (cursor - last_apply <= LAT) put_level(1'b0, 0);
    put_block(valid, f);
    stim_apply[cursor - 1]     = 1'b1;
    stim_threshold[cursor - 1] = filt_t'(threshold);
    stim_hyst[cursor - 1]      = 16'(hyst);
    stim_bank[cursor - 1]      = bank;
    last_apply = cursor - 1;
  endtask

  task automatic put_apply_idle(int threshold, int hyst, logic bank);
    filt_t f [N];
    for (int n = 0; n < N; n++) f[n] = '0;
    put_apply(1'b0, threshold, hyst, bank, f);
  endtask

  // Reference, written from the arithmetic of the trigger chain

  task automatic detect_edges();
    filt_t       threshold;
    logic [15:0] hyst;
    logic        bank;
    logic        ar, af, in_run;
    int          previous;

    threshold = RESET_THRESHOLD; hyst = RESET_HYSTERESIS; bank = 1'b0;
    ar = 1'b0; af = 1'b0; in_run = 1'b0; previous = 0;

    for (int i = 0; i < BLOCKS; i++) begin
      int low, high, th, found;
      logic alive, cut;

      if (stim_rst[i]) begin
        threshold = RESET_THRESHOLD; hyst = RESET_HYSTERESIS; bank = 1'b0;
      end else if (stim_apply[i]) begin
        threshold = stim_threshold[i]; hyst = stim_hyst[i]; bank = stim_bank[i];
      end
      block_bank[i] = bank;

      cut = 1'b0;
      for (int c = i; c < i + LAT && c < BLOCKS; c++)
        if (stim_rst[c]) cut = 1'b1;
      alive = stim_valid[i] && !stim_rst[i];

      expect_tag[i] = cut ? '0 : blk_tag_t'{valid: stim_valid[i], first: first_of(i), apply: stim_apply[i],
                                            blk: BLK_BASE + 21'(i)};
      for (int k = 0; k < SLOTS; k++) expect_edges[i][k] = '0;
      expect_overflow[i] = '0;

      if (!alive) begin
        in_run = 1'b0;
        continue;
      end

      th   = int'(threshold);
      low  = th - int'(hyst);
      high = th + int'(hyst);
      found = 0;
      for (int n = 0; n < N; n++) begin
        int value;
        logic rise, fall;
        value = int'(stim_f[i][n]);
        if (!in_run) begin
          ar = value <= low;
          af = value >= high;
          in_run = 1'b1;
          previous = value;
          continue;
        end
        rise = ar && previous < th && value >= th;
        fall = af && previous >= th && value < th;
        ar = (ar && !rise) || value <= low;
        af = (af && !fall) || value >= high;
        if (rise || fall) begin
          if (found < SLOTS) begin
            longint numerator, denominator, raw;
            numerator   = rise ? value - th : th - value;
            denominator = rise ? value - previous : previous - value;
            raw = (256 * numerator) / denominator;
            if (raw > 255) raw = 255;
            expect_edges[i][found].valid  = 1'b1;
            expect_edges[i][found].rising = rise;
            expect_edges[i][found].pos    = 3'(n);
            expect_edges[i][found].raw    = 8'(raw);
          end
          found++;
        end
        previous = value;
      end
      if (found > SLOTS) expect_overflow[i] = 3'(found - SLOTS);
      if (cut) begin
        for (int k = 0; k < SLOTS; k++) expect_edges[i][k] = '0;
        expect_overflow[i] = '0;
      end
    end
  endtask

  task automatic apply_table();
    logic [7:0] table_now [1024];
    int         next_write;
    for (int a = 0; a < 1024; a++) table_now[a] = 8'(a);
    next_write = 0;
    for (int i = 0; i < BLOCKS; i++) begin
      for (; next_write <= i + TABLE_LEAD && next_write < BLOCKS; next_write++)
        if (stim_we[next_write] && !stim_rst[next_write])
          table_now[stim_addr[next_write]] = stim_data[next_write];
      for (int k = 0; k < SLOTS; k++) begin
        if (expect_edges[i][k].valid) begin
          logic [7:0] corr;
          corr = table_now[{block_bank[i], expect_edges[i][k].rising, expect_edges[i][k].raw}];
          expect_edges[i][k].corr  = corr;
          expect_edges[i][k].stamp = {BLK_BASE + 21'(i), expect_edges[i][k].pos, 8'h00} - short_time_t'(corr);
        end
      end
    end
  endtask

  function automatic logic first_of(int i);
    return stim_valid[i] && (i == 0 || !stim_valid[i - 1]);
  endfunction

  // Waveforms

  int phase = 0;

  task automatic put_wave(int blocks, int centre, int amplitude, int period, int noise);
    filt_t f [N];
    for (int b = 0; b < blocks; b++) begin
      for (int n = 0; n < N; n++) begin
        int value;
        value = centre + ((((phase % period) * 4 * amplitude) / period) - amplitude);
        if ((phase % period) >= period / 2)
          value = centre + amplitude - ((((phase % period) - period / 2) * 4 * amplitude) / period);
        value += $urandom_range(2 * noise) - noise;
        if (value > 32767) value = 32767;
        if (value < -32768) value = -32768;
        f[n] = filt_t'(value);
        phase++;
      end
      put_block(1'b1, f);
    end
  endtask

  task automatic put_random(int blocks, int lowest, int highest);
    filt_t f [N];
    for (int b = 0; b < blocks; b++) begin
      for (int n = 0; n < N; n++) f[n] = filt_t'(lowest + int'($urandom_range(highest - lowest)));
      put_block(1'b1, f);
    end
  endtask

  // Directed blocks, with the values worked by hand

  typedef struct {
    int   block;
    int   slot;
    logic rising;
    int   pos;
    int   raw;
  } worked_t;

  worked_t worked [$];
  int      worked_overflow_block;
  int      worked_table_block;
  int      worked_write_block;
  int      worked_write_block_2;

  task automatic build_directed();
    filt_t f [N];

    for (int i = 0; i < 3; i++) begin
      put_level(1'b0, 0);
      stim_rst[cursor - 1] = 1'b1;
    end

    // Plain crossings, threshold 0
    f = '{-100, -100, 100, 100, 100, -28, -100, -100};
    put_apply(1'b1, 0, 0, 1'b0, f);
    worked.push_back('{cursor - 1, 0, 1'b1, 2, 128});
    worked.push_back('{cursor - 1, 1, 1'b0, 5, 56});

    // Falling from exactly the threshold gives 256, clamped, and rising onto it gives 0
    f = '{50, 50, 0, -30, -30, -10, 0, 0};
    put_block(1'b1, f);
    worked.push_back('{cursor - 1, 0, 1'b1, 0, 85});
    worked.push_back('{cursor - 1, 1, 1'b0, 3, 255});
    worked.push_back('{cursor - 1, 2, 1'b1, 6, 0});
    put_level(1'b0, 0);

    // Hysteresis 50: small excursions give no edge
    f = '{-20, 10, -20, 10, -60, 10, 10, 10};
    put_apply(1'b1, 0, 50, 1'b0, f);
    worked.push_back('{cursor - 1, 0, 1'b1, 5, 36});

    // Eight crossings in one block, five dropped
    put_apply_idle(0, 0, 1'b0);
    put_level(1'b1, -100);
    f = '{100, -100, 100, -100, 100, -100, 100, -100};
    put_block(1'b1, f);
    worked_overflow_block = cursor - 1;
    worked.push_back('{cursor - 1, 0, 1'b1, 0, 128});
    worked.push_back('{cursor - 1, 1, 1'b0, 1, 128});
    worked.push_back('{cursor - 1, 2, 1'b1, 2, 128});

    // Writes that meet their own lookup, on slots 0 and 2 and then on slot 1
    put_level(1'b1, -100);
    f = '{100, -100, 100, -100, 100, -100, 100, -100};
    put_block(1'b1, f);
    worked_write_block = cursor - 1;
    for (int i = 0; i < 3; i++) put_level(1'b1, -100);
    f = '{100, 100, -100, -100, -100, -100, -100, -100};
    put_block(1'b1, f);
    worked_write_block_2 = cursor - 1;
    for (int i = 0; i < 8; i++) put_level(1'b1, -100);
    stim_we[worked_write_block + 6]   = 1'b1;
    stim_addr[worked_write_block + 6] = {1'b0, 1'b1, 8'd128};
    stim_data[worked_write_block + 6] = 8'd99;
    stim_we[worked_write_block_2 + 6]   = 1'b1;
    stim_addr[worked_write_block_2 + 6] = {1'b0, 1'b0, 8'd128};
    stim_data[worked_write_block_2 + 6] = 8'd55;
    put_level(1'b0, 0);

    // Table write to bank 1, then bank 1 selected
    put_level(1'b0, 0);
    stim_we[cursor - 1]   = 1'b1;
    stim_addr[cursor - 1] = {1'b1, 1'b1, 8'd128};
    stim_data[cursor - 1] = 8'd7;
    f = '{-100, -100, 100, 100, 100, 100, 100, 100};
    put_apply(1'b1, 0, 0, 1'b1, f);
    worked_table_block = cursor - 1;
    worked.push_back('{cursor - 1, 0, 1'b1, 2, 128});

    // Extremes of the 16-bit range with the levels beyond it
    f = '{-32768, 32767, -32768, 32767, 32767, -32768, 32767, -32768};
    put_apply(1'b1, 32767, 65535, 1'b0, f);
    f = '{-32768, 32767, -32768, 32767, 32767, -32768, 32767, -32768};
    put_apply(1'b1, -32768, 0, 1'b0, f);
    put_block(1'b1, f);
    f = '{-32768, 32767, -32768, 32767, 32767, -32768, 32767, -32768};
    put_apply(1'b1, -32767, 1, 1'b1, f);
    put_block(1'b1, f);
    put_level(1'b0, 0);
  endtask

  task automatic build_random();
    while (cursor < BLOCKS - 40) begin
      int choice;
      choice = $urandom_range(9);
      if (choice < 2)
        put_apply_idle(int'($urandom_range(4000)) - 2000, $urandom_range(3) == 0 ? 0 : $urandom_range(300),
                       1'($urandom));
      else if (choice < 3)
        put_apply(1'b1, int'($urandom_range(4000)) - 2000, $urandom_range(200), 1'($urandom), random_block());
      else if (choice < 4)
        put_level(1'b0, 0);

      case ($urandom_range(4))
        0: put_wave($urandom_range(20, 1), int'($urandom_range(2000)) - 1000, $urandom_range(3000, 100),
                    $urandom_range(40, 4), $urandom_range(60));
        1: put_wave($urandom_range(20, 1), int'($urandom_range(2000)) - 1000, $urandom_range(30000, 1000),
                    $urandom_range(12, 3), $urandom_range(400));
        2: put_random($urandom_range(6, 1), -500, 500);
        3: put_random($urandom_range(6, 1), -32768, 32767);
        default: put_wave($urandom_range(30, 5), 0, 2000, $urandom_range(16, 8), 0);
      endcase
    end
    while (cursor < BLOCKS) put_level(1'b0, 0);

    for (int i = 2500; i < 2502; i++) stim_rst[i] = 1'b1;
  endtask

  function automatic block_t random_block();
    block_t f;
    for (int n = 0; n < N; n++) f[n] = filt_t'(int'($urandom_range(2000)) - 1000);
    return f;
  endfunction

  // Table writes to either bank, single and in bursts of one per clock
  task automatic place_writes();
    int burst;
    burst = 0;
    for (int c = 200; c < BLOCKS; c++) begin
      if (burst == 0 && $urandom_range(15) == 0)
        burst = $urandom_range(3) == 0 ? $urandom_range(40, 2) : 1;
      if (burst > 0) begin
        stim_we[c]   = 1'b1;
        stim_addr[c] = 10'($urandom);
        stim_data[c] = 8'($urandom);
        burst--;
      end
    end
  endtask

  // Settings port: the applied values while an apply is in flight, junk otherwise

  int last_apply_at = -1000;

  task automatic drive(int i);
    filt_t f_now [N];
    logic [479:0] junk;
    rst          = stim_rst[i];
    in_tag.valid = stim_valid[i];
    in_tag.first = first_of(i);
    in_tag.apply = stim_apply[i];
    in_tag.blk   = BLK_BASE + 21'(i);
    f_now = stim_f[i];
    for (int n = 0; n < N; n++) in_f[n] = f_now[n];
    tbl_we    = stim_we[i];
    tbl_addr  = stim_we[i] ? stim_addr[i] : 10'($urandom);
    tbl_wdata = stim_we[i] ? stim_data[i] : 8'($urandom);
    if (stim_apply[i]) last_apply_at = i;
    junk = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
            $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    settings = chan_settings_t'(junk[$bits(chan_settings_t)-1:0]);
    if (i - last_apply_at <= LAT) begin
      settings.threshold  = stim_threshold[last_apply_at];
      settings.hysteresis = stim_hyst[last_apply_at];
      settings.corr_bank  = stim_bank[last_apply_at];
    end
  endtask

  task automatic check(int i);
    if (out_tag !== expect_tag[i]) begin
      errors++;
      if (errors < 20) $display("block %0d: tag %h, expected %h", i, out_tag, expect_tag[i]);
    end
    if (out_overflow !== expect_overflow[i]) begin
      errors++;
      if (errors < 20) $display("block %0d: overflow %0d, expected %0d", i, out_overflow, expect_overflow[i]);
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (expect_edges[i][k].valid) checked_edges++;
      if (out_edges[k] !== expect_edges[i][k]) begin
        errors++;
        if (errors < 20)
          $display("block %0d slot %0d: edge %h, expected %h", i, k, out_edges[k], expect_edges[i][k]);
      end
    end
  endtask

  task automatic check_worked();
    foreach (worked[w]) begin
      edge_rec_t e;
      e = expect_edges[worked[w].block][worked[w].slot];
      if (!e.valid || e.rising != worked[w].rising || int'(e.pos) != worked[w].pos || int'(e.raw) != worked[w].raw) begin
        errors++;
        $display("worked case %0d: reference %h", w, e);
      end
    end
    if (expect_overflow[worked_overflow_block] != 3'd5) begin
      errors++;
      $display("worked overflow: reference %0d", expect_overflow[worked_overflow_block]);
    end
    if (expect_edges[worked_table_block][0].corr != 8'd7
        || expect_edges[worked_table_block][0].stamp != {BLK_BASE + 21'(worked_table_block), 3'd2, 8'h00} - 32'd7) begin
      errors++;
      $display("worked table case: reference %h", expect_edges[worked_table_block][0]);
    end
    if (expect_edges[worked_write_block][0].corr != 8'd99 || expect_edges[worked_write_block][1].corr != 8'd128
        || expect_edges[worked_write_block][2].corr != 8'd99 || expect_edges[worked_write_block_2][0].corr != 8'd99
        || expect_edges[worked_write_block_2][1].corr != 8'd55) begin
      errors++;
      $display("worked write-through case: reference %h %h", expect_edges[worked_write_block][0],
               expect_edges[worked_write_block_2][1]);
    end
  endtask

  initial begin
    for (int i = 0; i < BLOCKS; i++) begin
      stim_rst[i] = 1'b0; stim_valid[i] = 1'b0; stim_apply[i] = 1'b0; stim_we[i] = 1'b0;
      stim_threshold[i] = '0; stim_hyst[i] = '0; stim_bank[i] = 1'b0; stim_addr[i] = '0; stim_data[i] = '0;
    end
    build_directed();
    build_random();
    detect_edges();
    place_writes();
    apply_table();
    check_worked();

    for (int cycle = 0; cycle < BLOCKS + LAT; cycle++) begin
      if (cycle < BLOCKS) drive(cycle);
      else begin
        rst = 1'b0;
        in_tag = '0;
        tbl_we = 1'b0;
      end
      @(posedge clk);
      #1;
      if (cycle + 1 - LAT >= 0 && cycle + 1 - LAT < BLOCKS) check(cycle + 1 - LAT);
    end

    if (errors != 0 || checked_edges < BLOCKS / 2)
      $fatal(1, "FAIL tb_edge_detect, %0d errors, %0d edges checked", errors, checked_edges);
    $display("PASS tb_edge_detect, %0d edges checked", checked_edges);
    $finish;
  end

endmodule
