// Interpolated edge detector of one channel. Every sample is compared with the
// threshold and the two hysteresis levels, the arming flags are walked through the
// block, and the first three edges are picked. Each picked edge gets its fraction
// from a restoring divider, two quotient bits per clock, and then its correction
// from its own copy of the table in an EBR, so that the three lookups and a host
// write can all be served in every clock.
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
    logic        rising;
    logic [2:0]  pos;
    logic        full;
    logic [15:0] remainder;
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

  difference_t [N-1:0] over_now;
  difference_t [N-1:0] step_now;

  always_comb begin
    for (int n = 0; n < N; n++) begin
      filt_t prior;
      prior       = (n == 0) ? previous_last : in_f[n - 1];
      over_now[n] = difference_t'(in_f[n]) - difference_t'(threshold_now);
      step_now[n] = difference_t'(in_f[n]) - difference_t'(prior);
    end
  end

  blk_tag_t             tag_compare;
  logic                 bank_compare;
  logic                 start_compare;
  logic [N-1:0]         above;
  logic [N-1:0]         prior_above;
  logic [N-1:0]         prior_equal;
  logic [N-1:0]         below_low;
  logic [N-1:0]         above_high;
  difference_t [N-1:0]  over;
  difference_t [N-1:0]  step;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_compare    <= '0;
      previous_valid <= 1'b0;
    end else begin
      tag_compare    <= in_tag;
      previous_valid <= in_tag.valid;
    end

    start_compare <= in_tag.valid && (in_tag.first || !previous_valid);
    bank_compare  <= bank_now;
    previous_last <= in_f[N - 1];

    // The sample before the block is compared with the threshold of this block
    prior_above[0] <= previous_last >= threshold_now;
    prior_equal[0] <= previous_last == threshold_now;

    for (int n = 0; n < N; n++) begin
      over[n]       <= over_now[n];
      step[n]       <= step_now[n];
      above[n]      <= over_now[n] >= 0;
      below_low[n]  <= level_t'(in_f[n]) <= level_low;
      above_high[n] <= level_t'(in_f[n]) >= level_high;
      if (n > 0) begin
        prior_above[n] <= over_now[n - 1] >= 0;
        prior_equal[n] <= over_now[n - 1] == 0;
      end
    end
  end

  // Stage 2: arming flags and edge masks

  logic armed_rise;
  logic armed_fall;

  logic [N-1:0] rise;
  logic [N-1:0] fall;
  logic         armed_rise_next;
  logic         armed_fall_next;

  always_comb begin
    logic ar, af;
    ar = armed_rise && !start_compare;
    af = armed_fall && !start_compare;
    for (int n = 0; n < N; n++) begin
      logic up, down;
      up      = above[n] && !prior_above[n] && !(n == 0 && start_compare);
      down    = !above[n] && prior_above[n] && !(n == 0 && start_compare);
      rise[n] = ar && up;
      fall[n] = af && down;
      ar      = below_low[n] || (ar && !up);
      af      = above_high[n] || (af && !down);
    end
    armed_rise_next = ar;
    armed_fall_next = af;
  end

  blk_tag_t            tag_arm;
  logic                bank_arm;
  logic [N-1:0]        rise_arm;
  logic [N-1:0]        fall_arm;
  logic [N-1:0]        full_arm;
  logic [N-1:0][15:0]  numerator;
  logic [N-1:0][15:0]  denominator;

  always_ff @(posedge clk) begin
    if (rst || !tag_compare.valid) begin
      armed_rise <= 1'b0;
      armed_fall <= 1'b0;
      rise_arm   <= '0;
      fall_arm   <= '0;
    end else begin
      armed_rise <= armed_rise_next;
      armed_fall <= armed_fall_next;
      rise_arm   <= rise;
      fall_arm   <= fall;
    end

    if (rst)
      tag_arm <= '0;
    else
      tag_arm <= tag_compare;

    bank_arm <= bank_compare;

    full_arm <= prior_equal;

    // A rising edge has over >= 0 and step > 0, a falling one the opposite signs
    for (int n = 0; n < N; n++) begin
      numerator[n]   <= 16'((over[n] < 0) ? -over[n] : over[n]);
      denominator[n] <= 16'((step[n] < 0) ? -step[n] : step[n]);
    end
  end

  // Stage 3: first three edges

  logic [SLOTS-1:0] picked_valid;
  division_t        picked [SLOTS];
  logic [2:0]       dropped;

  always_comb begin
    logic [1:0] found;
    logic [3:0] total;
    division_t  slot;
    slot         = '0;
    found        = '0;
    total        = '0;
    picked_valid = '0;
    for (int k = 0; k < SLOTS; k++) picked[k] = '0;
    for (int n = 0; n < N; n++) begin
      if (rise_arm[n] || fall_arm[n]) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (found == 2'(k)) begin
            slot.rising     = rise_arm[n];
            slot.pos        = 3'(n);
            slot.full       = full_arm[n];
            slot.remainder  = numerator[n];
            slot.divisor    = denominator[n];
            slot.quotient   = 8'h00;
            picked_valid[k] = 1'b1;
            picked[k]       = slot;
          end
        end
        if (found != 2'd3)
          found = found + 2'd1;
        total = total + 4'd1;
      end
    end
    dropped = (total > 4'd3) ? 3'(total - 4'd3) : 3'd0;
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
    dropped_pick  <= dropped;
    for (int k = 0; k < SLOTS; k++) division_pick[k] <= picked[k];
  end

  // Stages 4 to 7: restoring division, 256 * num / den

  // The remainder stays below the divisor, so 2R - D lies in (-D, D) and fits in 17 bits
  function automatic division_t divide_steps(input division_t value);
    division_t result;
    result = value;
    for (int i = 0; i < DIV_STEPS; i++) begin
      logic [16:0] trial;
      trial = {result.remainder, 1'b0} - {1'b0, result.divisor};
      result.quotient  = {result.quotient[6:0], !trial[16]};
      result.remainder = trial[16] ? {result.remainder[14:0], 1'b0} : trial[15:0];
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
    assign rising[k]  = last.rising;
    assign pos[k]     = last.pos;
    assign raw[k]     = last.full ? 8'hFF : last.quotient;
    assign address[k] = {bank_divide[LAST], last.rising, raw[k]};
  end

  // Every slot reads its own copy of the table, each in an EBR, and a write goes
  // to all three one clock after it arrives. Three EBRs cost 1,300 fewer LUTs
  // than a distributed copy for the third slot. A lookup in
  // that clock meets the write on another port, so it takes the data from the
  // write register instead.
  logic       write_valid;
  logic [9:0] write_address;
  logic [7:0] write_data;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= tbl_we;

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
