// Interpolated edge detector of one channel. Every sample is compared with the
// threshold and the two hysteresis levels, the arming flags are walked through the
// block, and the first three edges are picked. Each picked edge gets its fraction
// from a restoring divider on the signed differences, two quotient bits per clock,
// and then its correction from its own copy of the table in an EBR, so that the
// three lookups and a host write can all be served in every clock.
module edge_detect
  import dso_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  blk_tag_t                  in_tag,
  input  filt_t [7:0]               in_f,
  input  chan_settings_t            settings,
  input  logic                      tbl_we,
  input  logic [9:0]                tbl_addr,
  input  logic [7:0]                tbl_wdata,
  output blk_tag_t                  out_tag,
  output edge_rec_t [MAX_EDGES-1:0] out_edges,
  output logic [2:0]                out_overflow
);

  localparam int N           = SAMPLES_PER_BLK;
  localparam int SLOTS       = MAX_EDGES;
  localparam int DIV_STAGES  = 4;
  localparam int DIV_STEPS   = 2;

  typedef logic signed [16:0] difference_t;
  typedef logic signed [17:0] level_t;

  typedef struct packed {
    logic [2:0]  pos;
    logic [16:0] remainder;
    logic [15:0] divisor;
    logic [7:0]  quotient;
  } division_t;

  // Settings in effect

  filt_t       threshold;
  logic [15:0] hysteresis;
  logic        bank;

  filt_t       threshold_now;
  logic [15:0] hysteresis_now;
  logic        bank_now;

  assign threshold_now  = in_tag.apply ? settings.threshold  : threshold;
  assign hysteresis_now = in_tag.apply ? settings.hysteresis : hysteresis;
  assign bank_now       = in_tag.apply ? settings.corr_bank  : bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold  <= RESET_THRESHOLD;
      hysteresis <= RESET_HYSTERESIS;
      bank       <= 1'b0;
    end else if (in_tag.apply) begin
      threshold  <= settings.threshold;
      hysteresis <= settings.hysteresis;
      bank       <= settings.corr_bank;
    end
  end

  // Stage 1: compare every sample and its predecessor with the levels

  level_t level_low;
  level_t level_high;

  assign level_low  = level_t'(threshold_now) - level_t'({2'b00, hysteresis_now});
  assign level_high = level_t'(threshold_now) + level_t'({2'b00, hysteresis_now});

  filt_t previous_last;
  logic  previous_valid;

  // Every compare is the sign of a difference, because a relational operator maps to
  // a carry chain and a LUT per bit
  difference_t [N:0]   over_now;
  level_t      [N-1:0] low_margin;
  level_t      [N-1:0] high_margin;

  // Entry 0 of over_now belongs to the sample before the block
  always_comb begin
    over_now[0] = difference_t'(previous_last) - difference_t'(threshold_now);
    for (int n = 0; n < N; n++) begin
      over_now[n + 1] = difference_t'(in_f[n]) - difference_t'(threshold_now);
      low_margin[n]   = level_low - level_t'(in_f[n]);
      high_margin[n]  = level_t'(in_f[n]) - level_high;
    end
  end

  blk_tag_t             tag_compare;
  logic                 bank_compare;
  logic                 start_compare;
  filt_t                threshold_compare;
  filt_t                prior_compare;
  filt_t [N-1:0]        sample_compare;
  logic                 prior_above;
  logic [N-1:0]         above;
  logic [N-1:0]         below_low;
  logic [N-1:0]         above_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_compare    <= '0;
      previous_valid <= 1'b0;
    end else begin
      tag_compare    <= in_tag;
      previous_valid <= in_tag.valid;
    end

    start_compare     <= in_tag.valid && (in_tag.first || !previous_valid);
    bank_compare      <= bank_now;
    threshold_compare <= threshold_now;
    previous_last     <= in_f[N - 1];
    prior_compare     <= previous_last;
    sample_compare    <= in_f;

    // The sample before the block is compared with the threshold of this block
    prior_above <= over_now[0] >= 0;

    for (int n = 0; n < N; n++) begin
      above[n]      <= over_now[n + 1] >= 0;
      below_low[n]  <= low_margin[n] >= 0;
      above_high[n] <= high_margin[n] >= 0;
    end
  end

  // Stage 2: arming flags and slot choice

  logic armed_rise;
  logic armed_fall;

  logic [N-1:0] rise;
  logic [N-1:0] fall;
  logic         armed_rise_next;
  logic         armed_fall_next;
  logic [N-1:0] select [SLOTS];
  logic [2:0]   dropped;

  always_comb begin
    logic ar, af;
    ar = armed_rise && !start_compare;
    af = armed_fall && !start_compare;
    for (int n = 0; n < N; n++) begin
      logic up, down, was_above;
      was_above = (n == 0) ? prior_above : above[n - 1];
      up        = above[n] && !was_above && !(n == 0 && start_compare);
      down      = !above[n] && was_above && !(n == 0 && start_compare);
      rise[n]   = ar && up;
      fall[n]   = af && down;
      ar        = below_low[n] || (ar && !up);
      af        = above_high[n] || (af && !down);
    end
    armed_rise_next = ar;
    armed_fall_next = af;
  end

  // The slots are chosen here, so that the next stage only selects and adds
  always_comb begin
    logic [1:0] found;
    logic [3:0] total;
    found = '0;
    total = '0;
    for (int k = 0; k < SLOTS; k++) select[k] = '0;
    for (int n = 0; n < N; n++) begin
      if (rise[n] || fall[n]) begin
        for (int k = 0; k < SLOTS; k++)
          if (found == 2'(k)) select[k][n] = 1'b1;
        if (found != 2'd3)
          found = found + 2'd1;
        total = total + 4'd1;
      end
    end
    dropped = (total > 4'd3) ? 3'(total - 4'd3) : 3'd0;
  end

  blk_tag_t               tag_arm;
  logic                   bank_arm;
  logic [N-1:0]           select_arm [SLOTS];
  logic [2:0]             dropped_arm;
  logic [N-1:0]           above_arm;
  filt_t                  threshold_arm;
  filt_t                  prior_arm;
  filt_t [N-1:0]          sample_arm;

  always_ff @(posedge clk) begin
    if (rst || !tag_compare.valid) begin
      armed_rise  <= 1'b0;
      armed_fall  <= 1'b0;
      dropped_arm <= '0;
      for (int k = 0; k < SLOTS; k++) select_arm[k] <= '0;
    end else begin
      armed_rise  <= armed_rise_next;
      armed_fall  <= armed_fall_next;
      dropped_arm <= dropped;
      for (int k = 0; k < SLOTS; k++) select_arm[k] <= select[k];
    end

    if (rst)
      tag_arm <= '0;
    else
      tag_arm <= tag_compare;

    bank_arm      <= bank_compare;
    above_arm     <= above;
    threshold_arm <= threshold_compare;
    prior_arm     <= prior_compare;
    sample_arm    <= sample_compare;
  end

  // Stage 3: first three edges

  logic [SLOTS-1:0]        picked_valid;
  division_t               picked [SLOTS];
  level_t                  numerator [SLOTS];

  always_comb begin
    // A rising edge has 0 <= f[n] - th < f[n] - f[n-1] and divides these two. A
    // falling edge has both differences negative and keeps f[n] - th - 1, the form
    // the divider expects, so the sign of the remainder is the polarity from here
    // on. The sign of the step equals it, so only its low 16 bits are kept. The
    // extra bit below the operands subtracts the 1 in the same carry chain, because
    // an inverted threshold would cost a LUT per bit and a decrement another chain.
    for (int k = 0; k < SLOTS; k++) begin
      division_t   slot;
      filt_t       now, prior;
      logic        rising;
      slot   = '0;
      now    = '0;
      prior  = '0;
      rising = 1'b0;
      for (int n = 0; n < N; n++) begin
        if (select_arm[k][n]) begin
          now      = now | sample_arm[n];
          prior    = prior | ((n == 0) ? prior_arm : sample_arm[n - 1]);
          rising   = rising | above_arm[n];
          slot.pos = slot.pos | 3'(n);
        end
      end
      numerator[k]    = {difference_t'(now), 1'b0} - {difference_t'(threshold_arm), !rising};
      slot.remainder  = numerator[k][17:1];
      slot.divisor    = now - prior;
      picked[k]       = slot;
      picked_valid[k] = |select_arm[k];
    end
  end

  blk_tag_t              tag_pick;
  logic                  bank_pick;
  logic [2:0]            dropped_pick;
  logic [SLOTS-1:0]      valid_pick;
  division_t             division_pick [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_pick   <= '0;
      valid_pick <= '0;
    end else begin
      tag_pick   <= tag_arm;
      valid_pick <= picked_valid;
    end
    bank_pick     <= bank_arm;
    dropped_pick  <= dropped_arm;
    for (int k = 0; k < SLOTS; k++) division_pick[k] <= picked[k];
  end

  // Stages 4 to 7: restoring division, 256 * num / den

  // A rising edge divides R by D with 0 <= R < D. A falling edge divides -R by -D
  // with D <= R <= 0, and we carry P = R - 1 instead of R, so that its trial
  // 2P + 1 - D < 0 means 2R - D <= 0 and the new P is either the trial or 2P + 1.
  // Both remainders and both trials stay within 17 bits, and the sign never changes.
  // The mirrored steps give the same quotient bits as the division of magnitudes,
  // also 255 for num = den.
  function automatic division_t divide_steps(input division_t value);
    division_t result;
    result = value;
    for (int i = 0; i < DIV_STEPS; i++) begin
      logic        falling;
      logic [16:0] shifted;
      logic [16:0] trial;
      logic        taken;
      falling = result.remainder[16];
      shifted = {result.remainder[15:0], falling};
      trial   = shifted - {falling, result.divisor};
      taken   = trial[16] == falling;
      result.quotient  = {result.quotient[6:0], taken};
      result.remainder = {falling, taken ? trial[15:0] : shifted[15:0]};
    end
    return result;
  endfunction

  blk_tag_t              tag_divide     [DIV_STAGES];
  logic                  bank_divide    [DIV_STAGES];
  logic [2:0]            dropped_divide [DIV_STAGES];
  logic [SLOTS-1:0]      valid_divide   [DIV_STAGES];
  division_t             division       [DIV_STAGES][SLOTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < DIV_STAGES; s++) begin
      if (rst) begin
        tag_divide[s]   <= '0;
        valid_divide[s] <= '0;
      end else begin
        tag_divide[s]   <= (s == 0) ? tag_pick   : tag_divide[s - 1];
        valid_divide[s] <= (s == 0) ? valid_pick : valid_divide[s - 1];
      end
      bank_divide[s]    <= (s == 0) ? bank_pick    : bank_divide[s - 1];
      dropped_divide[s] <= (s == 0) ? dropped_pick : dropped_divide[s - 1];
      for (int k = 0; k < SLOTS; k++)
        division[s][k] <= divide_steps((s == 0) ? division_pick[k] : division[s - 1][k]);
    end
  end

  // Stage 8: correction table lookup

  localparam int LAST = DIV_STAGES - 1;

  logic [SLOTS-1:0][7:0] raw;
  logic [SLOTS-1:0][9:0] address;

  logic [SLOTS-1:0]      rising;
  logic [SLOTS-1:0][2:0] pos;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    division_t last;
    assign last       = division[LAST][k];
    assign rising[k]  = !last.remainder[16];
    assign pos[k]     = last.pos;
    assign raw[k]     = last.quotient;
    assign address[k] = {bank_divide[LAST], rising[k], raw[k]};
  end

  // Every slot reads its own copy of the table, each in an EBR, and a write goes
  // to all three one clock after it arrives. Three EBRs cost 1,300 fewer LUTs
  // than a distributed copy for the third slot. A lookup in
  // that clock meets the write on another port, so it takes the data from the
  // write register instead.
  logic       write_valid;
  logic [9:0] write_address;
  logic [7:0] write_data;

  // No reset on the write: one taken before a reset of the trigger domain
  // completes through it (see trig_chain)
  always_ff @(posedge clk) begin
    write_valid   <= tbl_we;
    write_address <= tbl_addr;
    write_data    <= tbl_wdata;
  end

  (* no_rw_check *)
  logic [7:0] table_slot0 [1024];
  (* no_rw_check *)
  logic [7:0] table_slot1 [1024];
  (* no_rw_check *)
  logic [7:0] table_slot2 [1024];

  initial begin
    for (int i = 0; i < 1024; i++) begin
      table_slot0[i] = 8'(i);
      table_slot1[i] = 8'(i);
      table_slot2[i] = 8'(i);
    end
  end

  logic [SLOTS-1:0][7:0] read_data;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      table_slot0[write_address] <= write_data;
      table_slot1[write_address] <= write_data;
      table_slot2[write_address] <= write_data;
    end
    read_data[0] <= table_slot0[address[0]];
    read_data[1] <= table_slot1[address[1]];
    read_data[2] <= table_slot2[address[2]];
  end

  blk_tag_t              tag_lookup;
  logic [2:0]            dropped_lookup;
  logic [SLOTS-1:0]      valid_lookup;
  logic [SLOTS-1:0]      rising_lookup;
  logic [SLOTS-1:0][2:0] pos_lookup;
  logic [SLOTS-1:0][7:0] raw_lookup;
  logic [SLOTS-1:0]      bypass_lookup;
  logic [7:0]            bypass_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_lookup   <= '0;
      valid_lookup <= '0;
    end else begin
      tag_lookup   <= tag_divide[LAST];
      valid_lookup <= valid_divide[LAST];
    end
    dropped_lookup <= dropped_divide[LAST];
    bypass_data    <= write_data;
    for (int k = 0; k < SLOTS; k++) begin
      rising_lookup[k] <= rising[k];
      pos_lookup[k]    <= pos[k];
      raw_lookup[k]    <= raw[k];
      bypass_lookup[k] <= write_valid && write_address == address[k];
    end
  end

  // Stage 9: edge records

  logic [SLOTS-1:0][7:0] corr;

  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      corr[k] = bypass_lookup[k] ? bypass_data : read_data[k];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tag      <= '0;
      out_overflow <= '0;
    end else begin
      out_tag      <= tag_lookup;
      out_overflow <= tag_lookup.valid ? dropped_lookup : 3'd0;
    end

    for (int k = 0; k < SLOTS; k++) begin
      edge_rec_t record;
      record.valid  = 1'b1;
      record.rising = rising_lookup[k];
      record.pos    = pos_lookup[k];
      record.raw    = raw_lookup[k];
      record.corr   = corr[k];
      record.stamp  = {tag_lookup.blk, pos_lookup[k], 8'h00} - short_time_t'(corr[k]);
      out_edges[k] <= (rst || !valid_lookup[k]) ? '0 : record;
    end
  end

endmodule
