// Unit testbench of the recovery loop: directed cases, then random links against loop_reference
module tb_recovery_loop;
  import dso_pkg::*;
  import loop_reference::*;

  logic                      clk = 1'b0;
  logic                      rst = 1'b1;
  blk_tag_t                  in_tag;
  edge_rec_t [MAX_EDGES-1:0] in_edges;
  chan_settings_t            settings;
  chan_settings_t            next_settings;
  blk_tag_t                  out_tag;
  bit_rec_t  [MAX_BITS-1:0]  out_bits;
  logic                      status_acq;
  logic [31:0]               status_period;

  recovery_loop dut (.*);

  always #8 clk = !clk;

  // ---------------------------------------------------------------------------
  // Block source and checker
  // ---------------------------------------------------------------------------

  typedef struct {
    blk_tag_t tag;
    ref_out_t result;
    longint   block;
  } expect_t;

  loop_model reference = new();
  expect_t   expected[$];
  longint    block = 0;
  bit        was_valid = 1'b0;
  int        errors = 0;
  int        checked_blocks = 0;
  int        checked_bits = 0;

  // Directed expectations, by block number: short times of bit slots
  typedef struct {
    longint      block;
    int          slot;
    bit          value;
    short_time_t start;
    short_time_t stop;
  } directed_t;

  directed_t directed[$];
  int        directed_hits = 0;
  longint    directed_period_block = -1;
  logic [31:0] directed_period;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR block %0d: %s", block, message);
  endfunction

  task automatic check_output();
    expect_t want;
    if (expected.size() < LAT_LOOP) return;
    want = expected.pop_front();
    checked_blocks++;
    if (out_tag !== want.tag)
      fail($sformatf("tag %h, expected %h (block %0d)", out_tag, want.tag, want.block));
    if (status_acq !== want.result.acq)
      fail($sformatf("status_acq %b, expected %b (block %0d)", status_acq, want.result.acq, want.block));
    if (status_period !== 32'(want.result.period))
      fail($sformatf("status_period %h, expected %h (block %0d)", status_period,
                     32'(want.result.period), want.block));
    for (int j = 0; j < MAX_BITS; j++) begin
      ref_bit_t b = want.result.bits[j];
      if (out_bits[j].valid !== b.valid)
        fail($sformatf("bit %0d valid %b, expected %b (block %0d)", j, out_bits[j].valid, b.valid, want.block));
      else if (b.valid) begin
        checked_bits++;
        if (out_bits[j].value !== b.value || out_bits[j].start !== b.start || out_bits[j].stop !== b.stop)
          fail($sformatf("bit %0d {%b %h %h}, expected {%b %h %h} (block %0d)", j,
                         out_bits[j].value, out_bits[j].start, out_bits[j].stop,
                         b.value, b.start, b.stop, want.block));
      end
    end
    foreach (directed[d])
      if (directed[d].block == want.block) begin
        bit_rec_t got = out_bits[directed[d].slot];
        directed_hits++;
        if (!got.valid || got.value !== directed[d].value || got.start !== directed[d].start
            || got.stop !== directed[d].stop)
          fail($sformatf("directed bit %0d of block %0d: {%b %b %h %h}, worked value {1 %b %h %h}",
                         directed[d].slot, want.block, got.valid, got.value, got.start, got.stop,
                         directed[d].value, directed[d].start, directed[d].stop));
      end
    if (want.block == directed_period_block) begin
      directed_hits++;
      if (status_period !== directed_period)
        fail($sformatf("directed period %h, worked value %h", status_period, directed_period));
    end
  endtask

  // Presents one block for one clock and records what the reference expects of it
  task automatic send(bit valid, bit apply, edge_rec_t edges[MAX_EDGES]);
    expect_t entry;
    @(negedge clk);
    check_output();
    // A settings change in mid-run reaches the loop together with its block
    settings = next_settings;
    in_tag.valid = valid;
    in_tag.first = valid && !was_valid;
    in_tag.apply = apply;
    in_tag.blk   = block[20:0];
    for (int i = 0; i < MAX_EDGES; i++) in_edges[i] = edges[i];
    was_valid    = valid;
    entry.tag    = in_tag;
    entry.block  = block;
    entry.result = reference.step(block, in_tag, edges, settings);
    expected.push_back(entry);
    block++;
  endtask

  function automatic edge_rec_t make_edge(int pos, int corr, bit rising);
    edge_rec_t e = '0;
    e.valid  = 1'b1;
    e.rising = rising;
    e.pos    = 3'(pos);
    e.corr   = 8'(corr);
    e.raw    = 8'(corr);
    e.stamp  = {block[20:0], e.pos, 8'h00} - short_time_t'(e.corr);
    return e;
  endfunction

  // ---------------------------------------------------------------------------
  // Link source: NRZ bits with a rate offset, jitter and optional glitches
  // ---------------------------------------------------------------------------

  real    link_period;        // samples
  real    link_jitter;        // samples, peak of a triangular spread
  real    link_toggle;        // chance of a transition at a bit boundary
  int     link_max_run;       // longest run without a transition, 0 for none
  real    link_glitch;        // chance per block of a spurious pulse
  real    link_boundary;      // next bit boundary, samples
  real    link_last_edge;
  bit     link_level;
  int     link_run;

  function automatic real uniform();
    return real'($urandom) / 4294967296.0;
  endfunction

  function automatic void link_start(real period, real jitter, real toggle, int max_run, real glitch);
    link_period    = period;
    link_jitter    = jitter;
    link_toggle    = toggle;
    link_max_run   = max_run;
    link_glitch    = glitch;
    link_boundary  = real'(block * 8) + uniform() * period;
    link_last_edge = real'(block * 8) - 1.0;
    link_level     = $urandom_range(1);
    link_run       = 0;
  endfunction

  // Converts a crossing time to an edge record of the current block
  function automatic bit add_edge(ref edge_rec_t edges[MAX_EDGES], ref int n, input real x, input bit rising);
    longint sample = longint'($ceil(x));
    int     corr;
    if (sample <= longint'($ceil(link_last_edge))) sample = longint'($ceil(link_last_edge)) + 1;
    if (sample < block * 8) sample = block * 8;
    if (x > real'(sample)) x = real'(sample);
    if (x <= real'(sample - 1)) x = real'(sample) - 0.5;
    corr = int'($floor((real'(sample) - x) * 256.0));
    if (corr > 255) corr = 255;
    if (corr < 0) corr = 0;
    link_last_edge = x;
    if (sample > block * 8 + 7) return 1'b0;
    if (n < MAX_EDGES) begin
      edges[n] = make_edge(int'(sample - block * 8), corr, rising);
      n++;
    end
    return 1'b1;
  endfunction

  task automatic link_block(bit apply);
    edge_rec_t edges[MAX_EDGES];
    int        n = 0;
    real       block_end = real'(block * 8 + 7);
    foreach (edges[i]) edges[i] = '0;

    while (link_boundary <= block_end) begin
      bit toggle = uniform() < link_toggle;
      if (link_max_run > 0 && link_run >= link_max_run - 1) toggle = 1'b1;
      if (toggle) begin
        real x = link_boundary + (uniform() - uniform()) * link_jitter;
        if (x > block_end) break;
        link_level = !link_level;
        link_run   = 0;
        void'(add_edge(edges, n, x, link_level));
      end else begin
        link_run++;
      end
      link_boundary += link_period;
    end

    if (uniform() < link_glitch) begin
      real x = real'(block * 8) - 1.0 + uniform() * 8.0;
      if (x > link_last_edge + 1.0 && x + 1.0 < link_boundary && x + 1.0 <= block_end) begin
        void'(add_edge(edges, n, x, !link_level));
        void'(add_edge(edges, n, x + 1.0, link_level));
      end
    end
    send(1'b1, apply, edges);
  endtask

  task automatic idle_block(bit apply);
    edge_rec_t edges[MAX_EDGES];
    foreach (edges[i]) edges[i] = '0;
    send(1'b0, apply, edges);
  endtask

  // Dense random edges, up to three per block, to drive the error sums to their extremes
  task automatic noise_block();
    edge_rec_t edges[MAX_EDGES];
    int        n = 0;
    int        pos = $urandom_range(2);
    foreach (edges[i]) edges[i] = '0;
    while (n < MAX_EDGES && pos <= 7) begin
      edges[n] = make_edge(pos, $urandom_range(255), n[0]);
      n++;
      pos += 1 + $urandom_range(2);
    end
    send(1'b1, 1'b0, edges);
  endtask

  task automatic set_link(real nominal, int kp, int ki, bit invert);
    settings.period = 32'(longint'(nominal * 1048576.0));
    settings.kp     = 4'(kp);
    settings.ki     = 5'(ki);
    settings.invert = invert;
    next_settings   = settings;
  endtask

  // ---------------------------------------------------------------------------
  // Directed case worked by hand from the loop rules
  // ---------------------------------------------------------------------------

  // T = 4 samples, kp = 3, ki = 10. A rising edge at 1.5 samples acquires with
  // c = 1.5 + 2 + 2 * 4 - 8 = 3.5 samples. A falling edge at 6 samples in the third
  // block is half a sample late, so E = 2^13 in fine time of 2^-14 sample, which
  // moves the centres of the seventh block by 2^13 >>> 3 (1/16 sample) and the
  // period by 2^13 >>> 10 (2^-11 sample).
  task automatic directed_case();
    edge_rec_t edges[MAX_EDGES];
    longint    origin;
    foreach (edges[i]) edges[i] = '0;

    idle_block(1'b1);
    origin = block * 8 * 256;

    // Bits as (block offset, slot, value, start, stop) in 1/256 sample from the first block
    begin
      int table_of[11][5] = '{
        '{1, 0, 1,  9 * 256 + 128, 11 * 256 + 128},   // pending edge too early: end held at C_0
        '{1, 1, 1, 11 * 256 + 128, 15 * 256 + 128},
        '{2, 0, 1, 15 * 256 + 128, 19 * 256 + 128},
        '{2, 1, 0, 19 * 256 + 128, 26 * 256},         // own edge at 22: end = 22 + 4
        '{3, 0, 0, 26 * 256,       30 * 256},
        '{3, 1, 0, 30 * 256,       34 * 256},
        '{4, 0, 0, 34 * 256,       38 * 256},
        '{4, 1, 0, 38 * 256,       42 * 256},
        '{5, 0, 0, 42 * 256,       45 * 256 + 128},   // sixth bit without an edge: C + T/2
        '{6, 0, 0, 49 * 256 + 128, 13712 },           // C = 51.5625, T = 4.00048828125
        '{6, 1, 0, 13712,          14736 }
      };
      foreach (table_of[r]) begin
        directed_t d;
        d.block = (origin / 2048) + table_of[r][0];
        d.slot  = table_of[r][1];
        d.value = table_of[r][2];
        d.start = short_time_t'(origin + table_of[r][3]);
        d.stop  = short_time_t'(origin + table_of[r][4]);
        directed.push_back(d);
      end
      directed_period_block = origin / 2048 + 6;
      directed_period       = 32'h0040_0200;
    end

    edges[0] = make_edge(2, 128, 1'b1);
    send(1'b1, 1'b0, edges);
    edges[0] = '0;
    send(1'b1, 1'b0, edges);
    edges[0] = make_edge(6, 0, 1'b0);
    send(1'b1, 1'b0, edges);
    edges[0] = '0;
    repeat (4) send(1'b1, 1'b0, edges);
  endtask

  // T = 512 samples and kp = 0. Three edges in each of the two blocks before a
  // centre and three just before it give three error sums of about 1.5 T, which
  // all act after that bit, so the next centre comes about 5 T later. A bit there
  // without an edge has its previous end more than 2^10 samples back. The second time,
  // one more edge after the centre waits that long as the pending edge.
  task automatic far_case();
    edge_rec_t edges[MAX_EDGES];
    int        state = 0;
    int        after = 0;

    idle_block(1'b0);
    set_link(512.0, 0, 14, 1'b0);
    idle_block(1'b1);
    foreach (edges[i]) edges[i] = '0;
    edges[0] = make_edge(4, 0, 1'b1);
    send(1'b1, 1'b0, edges);

    for (int k = 0; k < 4000 && reference.counts.far_pending == 0; k++) begin
      longint centre = reference.centre;
      foreach (edges[i]) edges[i] = '0;
      case (state)
        0: if (centre >= 2 * BLOCK && centre < 3 * BLOCK) state = 1;
        1: if (centre < BLOCK) begin
             state = 2;
             after = 0;
           end
        default: begin
          after++;
          if (after > 20 && centre < BLOCK) state = 0;
        end
      endcase
      if (state == 1) begin
        edges[0] = make_edge(5, 0, 1'b0);
        edges[1] = make_edge(6, 0, 1'b1);
        edges[2] = make_edge(7, 0, 1'b0);
      end else if (state == 2 && after == 0 && centre >= (longint'(2) << FINE_FRAC_BITS)) begin
        edges[0] = make_edge(int'(centre >>> FINE_FRAC_BITS) - 2, 1, 1'b1);
        edges[1] = make_edge(int'(centre >>> FINE_FRAC_BITS) - 1, 1, 1'b0);
        edges[2] = make_edge(int'(centre >>> FINE_FRAC_BITS), 1, 1'b1);
      end else if (state == 2 && after == 1 && reference.counts.far_end != 0) begin
        edges[0] = make_edge(4, 0, 1'b0);
      end
      send(1'b1, 1'b0, edges);
    end

    // The last bits leave the loop before the reset that follows
    foreach (edges[i]) edges[i] = '0;
    repeat (LAT_LOOP + 1) send(1'b1, 1'b0, edges);
  endtask

  // T = 512 samples with kp = 0 and ki = 0, so every error sum moves the centre by
  // itself and the period to a clamp. One early edge first takes the period to
  // 520. Three edges in each of the three blocks before a centre and two just
  // before it push the next centre out by their errors of about T/2 each, and an
  // edge just after the centre, taken as the pending edge, pulls it back by T/2.
  // The pending edge is then more than T + 2^11 samples old at the next bit,
  // where the pending edge's stop at -2^OW still makes it compare early.
  task automatic older_pending_case();
    edge_rec_t edges[MAX_EDGES];
    int        state = 0;
    bit        primed = 1'b0;

    idle_block(1'b0);
    set_link(512.0, 0, 0, 1'b0);
    idle_block(1'b1);
    foreach (edges[i]) edges[i] = '0;
    edges[0] = make_edge(4, 0, 1'b1);
    send(1'b1, 1'b0, edges);

    for (int k = 0; k < 6000 && reference.counts.older_pending == 0; k++) begin
      longint centre = reference.centre;
      foreach (edges[i]) edges[i] = '0;
      case (state)
        0: if (!primed && centre >= 10 * BLOCK && centre < 11 * BLOCK) begin
             edges[0] = make_edge(7, 0, 1'b1);
             primed = 1'b1;
           end else if (primed && centre >= 3 * BLOCK && centre < 4 * BLOCK) begin
             state = 1;
           end
        1: if (centre < BLOCK) state = 2;
        2: state = 3;
        default: if (centre < BLOCK) begin
             state = 0;
             primed = 1'b0;
           end
      endcase
      if (state == 1) begin
        edges[0] = make_edge(5, 0, 1'b0);
        edges[1] = make_edge(6, 0, 1'b1);
        edges[2] = make_edge(7, 0, 1'b0);
      end else if (state == 2 && centre >= (longint'(2) << FINE_FRAC_BITS)
                   && centre < (longint'(7) << FINE_FRAC_BITS)) begin
        edges[0] = make_edge(int'(centre >>> FINE_FRAC_BITS) - 1, 1, 1'b1);
        edges[1] = make_edge(int'(centre >>> FINE_FRAC_BITS), 1, 1'b0);
        edges[2] = make_edge(7, 0, 1'b1);
      end
      send(1'b1, 1'b0, edges);
    end

    foreach (edges[i]) edges[i] = '0;
    repeat (LAT_LOOP + 1) send(1'b1, 1'b0, edges);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic segment(int blocks, real nominal, real offset_ppm, int kp, int ki, bit invert,
                         real jitter, real toggle, int max_run, real glitch);
    idle_block(1'b0);
    set_link(nominal, kp, ki, invert);
    idle_block(1'b1);
    link_start(nominal * (1.0 + offset_ppm * 1.0e-6), jitter, toggle, max_run, glitch);
    for (int k = 0; k < blocks; k++) begin
      bit apply = 1'b0;
      if (k > 0 && $urandom_range(499) == 0) begin
        case ($urandom_range(3))
          0: next_settings.invert = !next_settings.invert;
          1: next_settings.kp     = 4'($urandom_range(2, 5));
          2: next_settings.ki     = 5'($urandom_range(6, 14));
          default: ;
        endcase
        apply = 1'b1;
      end
      if (k > 0 && $urandom_range(999) == 0) begin
        // Short gap in mid-run: the error sums of the old run must not reach the new one
        idle_block(1'b0);
        link_start(link_period, jitter, toggle, max_run, glitch);
      end
      link_block(apply);
    end
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    in_tag   = '0;
    in_edges = '0;
    settings = '0;
    set_link(4.0, int'(RESET_KP), int'(RESET_KI), 1'b0);

    repeat (3) @(negedge clk);
    rst = 1'b0;

    block = 64'(2 ** 21) - 64'd40;
    directed_case();

    // Rates from 125 Mb/s down, with the stated rate offsets
    segment(3000,   4.0,  300.0, 3, 10, 1'b0, 0.10, 0.5, 5, 0.00);
    segment(3000,   4.0, -300.0, 2,  8, 1'b1, 0.40, 0.5, 5, 0.02);
    segment(3000,   3.0,  300.0, 1,  6, 1'b0, 0.10, 0.6, 5, 0.00);
    segment(3000,   4.1, -300.0, 3,  4, 1'b0, 0.20, 0.5, 5, 0.00);
    segment(4000,  37.5,  250.0, 4, 12, 1'b0, 0.50, 0.3, 0, 0.05);
    segment(6000, 512.0,  300.0, 0,  0, 1'b1, 2.00, 0.5, 0, 0.10);
    segment(2000,  11.3, -150.0, 5, 14, 1'b0, 0.30, 0.5, 8, 0.03);

    // Mid-run changes of the nominal period, once to the same value and once
    // below fine time
    set_link(4.0, 3, 10, 1'b0);
    idle_block(1'b1);
    link_start(4.0008, 0.1, 0.5, 5, 0.0);
    repeat (200) link_block(1'b0);
    set_link(4.0, 3, 10, 1'b0);
    link_block(1'b1);
    repeat (200) link_block(1'b0);
    settings.period += 32'd1;
    next_settings = settings;
    link_block(1'b1);
    repeat (200) link_block(1'b0);
    set_link(4.25, 3, 9, 1'b0);
    link_block(1'b1);
    repeat (400) link_block(1'b0);

    // Dense noise at the widest and narrowest periods with full gains
    idle_block(1'b0);
    set_link(512.0, 0, 0, 1'b0);
    idle_block(1'b1);
    repeat (3000) noise_block();
    idle_block(1'b0);
    set_link(3.0, 0, 0, 1'b0);
    idle_block(1'b1);
    repeat (3000) noise_block();

    // Ends and pending edges more than 2^10 samples back, and a pending edge
    // more than T + 2^11 samples back
    far_case();
    older_pending_case();

    // Reset in mid-traffic
    rst = 1'b1;
    @(negedge clk);
    expected.delete();
    begin
      automatic loop_model fresh = new();
      fresh.counts     = reference.counts;
      fresh.max_centre = reference.max_centre;
      fresh.max_error  = reference.max_error;
      reference        = fresh;
    end
    was_valid = 1'b0;
    settings  = '0;
    set_link(4.0, int'(RESET_KP), int'(RESET_KI), 1'b0);
    @(negedge clk);
    rst = 1'b0;
    link_start(4.0, 0.1, 0.5, 5, 0.0);
    repeat (300) link_block(1'b0);

    repeat (LAT_LOOP + 1) idle_block(1'b0);

    $display("blocks %0d, bits %0d, directed checks %0d", checked_blocks, checked_bits, directed_hits);
    $display("cases: acquisitions %0d, three-bit blocks %0d, pending own edges %0d, ends raised %0d, ends lowered %0d",
             reference.counts.acquisitions, reference.counts.three_bits, reference.counts.own_pending,
             reference.counts.end_low, reference.counts.end_high);
    $display("cases: long runs %0d, centre clamps %0d, period clamps %0d, period reloads %0d, periods kept %0d",
             reference.counts.long_run, reference.counts.centre_clamp, reference.counts.period_clamp,
             reference.counts.period_reload, reference.counts.period_kept);
    $display("cases: far previous ends %0d, far pending edges %0d, pending edges past T + 2^11 samples %0d",
             reference.counts.far_end, reference.counts.far_pending, reference.counts.older_pending);
    $display("largest centre %0d, largest error sum %0d (2^-%0d sample)", reference.max_centre, reference.max_error,
             FINE_FRAC_BITS);
    finish_run();
  end

  task automatic finish_run();
    ref_counts_t c = reference.counts;
    if (directed_hits != directed.size() + 1)
      fail($sformatf("only %0d of %0d directed checks reached", directed_hits, directed.size() + 1));
    if (reference.max_centre >= 64'd1 << (FINE_FRAC_BITS + 13) || reference.max_error >= 64'd1 << (FINE_FRAC_BITS + 15))
      fail("reference values exceed the widths of the loop");
    if (checked_bits < 10000 || c.acquisitions == 0 || c.three_bits == 0 || c.own_pending == 0
        || c.end_low == 0 || c.end_high == 0 || c.long_run == 0 || c.centre_clamp == 0
        || c.period_clamp == 0 || c.period_reload == 0 || (FINE_DROP > 0 && c.period_kept == 0)
        || c.far_end == 0 || c.far_pending == 0 || c.older_pending == 0)
      fail("a case of the loop rules was not reached");
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  endtask

endmodule
