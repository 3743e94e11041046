// Phase-accumulator recovery loop and bit slicer of one channel. Every clock it
// places up to three bit centres in one block of eight samples, measures the error
// of each edge against them, and updates the next centre and the bit period from
// the error sum of three blocks earlier. Everything that depends only on the period
// and on that delayed sum is prepared one clock ahead, so that only the centre
// recurrence (the adds of C_1 to C_3, the count, a select, one add and a clamp)
// has to close in one clock. The bit values and times are worked out by
// loop_slicer in the last two stages.
module recovery_loop
  import dso_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  blk_tag_t                  in_tag,
  input  edge_rec_t [MAX_EDGES-1:0] in_edges,
  input  chan_settings_t            settings,
  output blk_tag_t                  out_tag,
  output bit_rec_t  [MAX_BITS-1:0]  out_bits,
  output logic                      status_acq,
  output logic [31:0]               status_period
);

  // Fine time is kept relative to the block start. The centre is never negative.
  // A positive error sum needs a centre within half a period of the block, which
  // bounds the centre to about 7 * Tmax + U (2^25.8 with 14 fraction bits), so
  // CW leaves a bit of margin. An edge more than a period before the centre can
  // have an error down to about -2^27, so the errors and their sum take W bits.
  // The unit testbench checks the largest centre and error sum it sees. The period
  // takes PW bits, which holds Tmax for nominal periods below 1,008 samples.
  // Everything else is narrower.
  localparam int W  = FINE_FRAC_BITS + 16;
  localparam int CW = FINE_FRAC_BITS + 13;
  localparam int PW = FINE_FRAC_BITS + 10;
  localparam int RW = FINE_FRAC_BITS + 3;
  localparam int LW = FINE_SHIFT;

  typedef logic signed [W-1:0] fine_t;

  // The pipeline below is built for these two figures
  if (LOOP_DELAY != 3 || LAT_LOOP != 5) begin : g_latency_check
    $error("recovery_loop: pipeline assumes LOOP_DELAY = 3 and LAT_LOOP = 5");
  end

  localparam fine_t BLOCK = fine_t'(SAMPLES_PER_BLK) <<< FINE_FRAC_BITS;

  function automatic fine_t widen(input logic [PW-1:0] value);
    return fine_t'({{(W-PW){1'b0}}, value});
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 0: settings, period recurrence, edge times
  // ---------------------------------------------------------------------------

  // The PERIOD register is in 2^-20 sample and the loop takes only the bits of
  // fine time, so a write that changes only the dropped bits keeps the period.
  logic [PW-1:0] period_written;
  logic [PW-1:0] held_period;
  logic [3:0]    held_kp;
  logic [4:0]    held_ki;
  logic          held_invert;

  logic [PW-1:0] period_now;
  logic [3:0]    kp_now;
  logic [4:0]    ki_now;
  logic          invert_now;
  logic          period_reload;

  assign period_written = settings.period[FINE_DROP +: PW];
  assign period_now     = in_tag.apply ? period_written  : held_period;
  assign kp_now         = in_tag.apply ? settings.kp     : held_kp;
  assign ki_now         = in_tag.apply ? settings.ki     : held_ki;
  assign invert_now     = in_tag.apply ? settings.invert : held_invert;
  assign period_reload  = !in_tag.valid || in_tag.first
                          || (in_tag.apply && period_written != held_period);

  localparam logic [PW-1:0] PERIOD_RESET = RESET_PERIOD[FINE_DROP +: PW];

  logic [PW-1:0] period_min, period_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_period <= PERIOD_RESET;
      held_kp     <= RESET_KP;
      held_ki     <= RESET_KI;
      held_invert <= 1'b0;
      period_min  <= PERIOD_RESET - (PERIOD_RESET >> 6);
      period_max  <= PERIOD_RESET + (PERIOD_RESET >> 6);
    end else begin
      held_period <= period_now;
      held_kp     <= kp_now;
      held_ki     <= ki_now;
      held_invert <= invert_now;
      period_min  <= period_now - (period_now >> 6);
      period_max  <= period_now + (period_now >> 6);
    end
  end

  // The period register holds T of the block at stage 1, so this update forms T
  // of the block at the input, with the error sum of four blocks before it.
  logic [PW-1:0] period_1;
  fine_t         error_ki;
  fine_t         error_kp;

  // Every compare below is the sign of a difference, which maps to the carry
  // chain alone, where a relational operator also takes about a LUT4 per bit.
  // A sum outside [0, 2^PW) is beyond a bound without a compare.
  fine_t              period_sum;
  logic               sum_inside;
  logic signed [PW:0] min_gap, max_gap;
  logic               below_min, above_max;
  logic [PW-1:0]      period_next;

  assign period_sum = widen(period_1) + error_ki;
  assign sum_inside = period_sum[W-1:PW] == '0;
  assign min_gap    = $signed({1'b0, period_sum[PW-1:0]}) - $signed({1'b0, period_min});
  assign max_gap    = $signed({1'b0, period_max}) - $signed({1'b0, period_sum[PW-1:0]});
  assign below_min  = period_sum[W-1] || (sum_inside && min_gap < 0);
  assign above_max  = !period_sum[W-1] && (!sum_inside || max_gap < 0);

  always_comb begin
    if (period_reload)
      period_next = period_now;
    else if (below_min)
      period_next = period_min;
    else if (above_max)
      period_next = period_max;
    else
      period_next = period_sum[PW-1:0];
  end

  // Edge time (256 * pos - corr) << LW, carried as the 12-bit offset. The edge
  // detector has already formed its low 11 bits in the stamp, and it is negative
  // only for a correction at sample 0.
  logic [MAX_EDGES-1:0][11:0] edge_offset_0;

  always_comb begin
    for (int i = 0; i < MAX_EDGES; i++)
      edge_offset_0[i] = {in_edges[i].pos == '0 && in_edges[i].corr != '0, in_edges[i].stamp[10:0]};
  end

  blk_tag_t                    tag_1;
  logic                        invert_1;
  logic  [MAX_EDGES-1:0][11:0] edge_offset_1;
  logic  [MAX_EDGES-1:0]       edge_valid_1;
  logic  [MAX_EDGES-1:0]       edge_rising_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_1         <= '0;
      period_1      <= PERIOD_RESET;
      invert_1      <= 1'b0;
      edge_valid_1  <= '0;
      edge_rising_1 <= '0;
      edge_offset_1 <= '0;
    end else begin
      tag_1    <= in_tag;
      period_1 <= period_next;
      invert_1 <= invert_now;
      for (int i = 0; i < MAX_EDGES; i++) begin
        edge_valid_1[i]  <= in_tag.valid && in_edges[i].valid;
        edge_rising_1[i] <= in_edges[i].rising;
        edge_offset_1[i] <= edge_offset_0[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: precompute from the period and the delayed error
  // ---------------------------------------------------------------------------

  // Edge times lie in (-1, 8) samples and take 12 + LW bits
  logic [MAX_EDGES-1:0][LW+11:0] edge_time_1;

  for (genvar i = 0; i < MAX_EDGES; i++) begin : g_edge_time
    assign edge_time_1[i] = {edge_offset_1[i], LW'(0)};
  end

  logic [PW-1:0] period_x1;
  logic [PW:0]   period_x2;
  logic [PW+1:0] period_x3;
  logic [PW-2:0] period_half;

  assign period_x1   = period_1;
  assign period_x2   = {period_1, 1'b0};
  assign period_x3   = (PW+2)'(period_x1) + (PW+2)'(period_x2);
  assign period_half = period_1[PW-1:1];

  // Per edge t + T/2 for the error, which lies in (-1, 2^9) samples
  logic [MAX_EDGES-1:0][PW-1:0] error_base_1;

  for (genvar i = 0; i < MAX_EDGES; i++) begin : g_base
    assign error_base_1[i] = PW'($signed(edge_time_1[i])) + PW'(period_half);
  end

  // Centre step (E >>> kp) - U for a block that runs at stage 2, and -U for any
  // other block. run_1 is the acq_run that stage 2 will find for this block, taken
  // from acq_next of the block there now. Only a reset can make it wrong, and
  // stage 2 then sees an invalid block.
  logic  acq_next;
  logic  run_1;
  logic  has_edge_1;
  fine_t step_1;

  assign run_1      = tag_1.valid && !tag_1.first && acq_next;
  assign has_edge_1 = edge_valid_1[0];
  assign step_1     = (run_1 ? error_kp : '0) - BLOCK;

  blk_tag_t                   tag_2;
  logic                       invert_2;
  logic  [PW-1:0]             period_2;
  logic  [PW-1:0]             period_x1_2;
  logic  [PW:0]               period_x2_2;
  logic  [PW+1:0]             period_x3_2;
  logic  [PW-2:0]             period_half_2;
  fine_t                      step_2;
  logic  [MAX_EDGES-1:0][11:0] edge_offset_2;
  logic  [MAX_EDGES-1:0]      edge_valid_2;
  logic  [MAX_EDGES-1:0]      edge_rising_2;
  logic  [MAX_EDGES-1:0][PW-1:0] error_base_2;
  logic                       has_edge_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_2        <= '0;
      edge_valid_2 <= '0;
    end else begin
      tag_2        <= tag_1;
      edge_valid_2 <= edge_valid_1;
    end
    invert_2         <= invert_1;
    period_2         <= period_1;
    period_x1_2      <= period_x1;
    period_x2_2      <= period_x2;
    period_x3_2      <= period_x3;
    period_half_2    <= period_half;
    step_2           <= step_1;
    edge_offset_2    <= edge_offset_1;
    edge_rising_2    <= edge_rising_1;
    error_base_2     <= error_base_1;
    has_edge_2       <= has_edge_1;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: centre recurrence and phase detector
  // ---------------------------------------------------------------------------

  // A block that does not run holds t0 + T/2 of its first edge in place of c, so
  // that an acquisition is the same update with E = 0. Its m is then the j of the
  // first candidate t0 + T/2 + j*T - U that is not negative.
  logic          acq;
  logic [CW-1:0] centre;

  logic          acq_run;
  logic [CW-1:0] centre_next;
  logic [1:0]    count;
  fine_t         advanced;

  assign acq_run = tag_2.valid && !tag_2.first && acq;

  // Centres C_1 to C_3 and their number in the block. A centre beyond the block
  // is used only as C_m or as the C_k of an edge, so the low RW bits of c are
  // enough for C_1 to C_3.
  logic          below_block, inside1, inside2;
  logic [PW:0]   reach1;
  logic [PW+1:0] reach2, reach3;
  logic [CW-1:0] beyond;

  assign below_block = centre[CW-1:RW] == '0;
  assign reach1      = (PW+1)'(centre[RW-1:0]) + (PW+1)'(period_x1_2);
  assign reach2      = (PW+2)'(centre[RW-1:0]) + (PW+2)'(period_x2_2);
  assign reach3      = (PW+2)'(centre[RW-1:0]) + period_x3_2;
  assign inside1     = below_block && reach1[PW:RW] == '0;
  assign inside2     = below_block && reach2[PW+1:RW] == '0;

  always_comb begin
    if (inside2)          count = 2'd3;
    else if (inside1)     count = 2'd2;
    else if (below_block) count = 2'd1;
    else                  count = 2'd0;
  end

  always_comb begin
    case (count)
      2'd3:    beyond = CW'(reach3);
      2'd2:    beyond = CW'(reach2);
      2'd1:    beyond = CW'(reach1);
      default: beyond = centre;
    endcase
  end

  assign advanced = fine_t'({{(W-CW){1'b0}}, beyond}) + step_2;

  always_comb begin
    acq_next = acq;
    if (!tag_2.valid)
      acq_next = 1'b0;
    else if (!acq_run)
      acq_next = has_edge_2;
  end

  assign centre_next = !run_1        ? CW'(error_base_1[0])
                     : advanced[W-1] ? '0 : advanced[CW-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      acq    <= 1'b0;
      centre <= '0;
    end else begin
      acq    <= acq_next;
      centre <= centre_next;
    end
  end

  // Centres C_0..C_2 and C_0 - T + U for the slicer. The slicer uses them only
  // for the bits of the block, whose centres lie in [0, U), so RW bits are exact
  // and U + C_0 is a concatenation.
  logic [MAX_BITS-1:0][RW-1:0] centres;
  logic signed [PW:0]          carry_floor;

  assign centres[0]   = centre[RW-1:0];
  assign centres[1]   = reach1[RW-1:0];
  assign centres[2]   = reach2[RW-1:0];
  assign carry_floor  = $signed({(PW-RW)'(0), 1'b1, centre[RW-1:0]}) - $signed({1'b0, period_x1_2});

  // Edge times have no bits below 2^-8 sample, so C_j <= t compares t with C_j
  // rounded up to that grid. The round-up goes in below the subtract as an extra
  // operand bit, because a third operand would be mapped to a row of adders in
  // LUTs. A centre beyond the block is above every edge.
  logic [2:0]       centre_inside;
  logic [2:0]       centre_round;

  assign centre_inside = {inside2, inside1, below_block};

  for (genvar j = 0; j < 3; j++) begin : g_round
    assign centre_round[j] = centres[j][LW-1:0] != '0;
  end

  // Edge slot k (centres at or before the edge) and error
  logic  [MAX_EDGES-1:0][1:0] slot;
  fine_t [MAX_EDGES-1:0]      edge_error;
  logic  [MAX_EDGES-1:0][PW-1:0] phase_error;

  for (genvar i = 0; i < MAX_EDGES; i++) begin : g_detect
    logic [2:0] passed;
    for (genvar j = 0; j < 3; j++) begin : g_centre
      logic signed [13:0] gap;
      assign gap       = $signed({edge_offset_2[i][11], edge_offset_2[i], 1'b0})
                         - $signed({2'b00, centres[j][RW-1:LW], centre_round[j]});
      assign passed[j] = centre_inside[j] && gap >= 0;
    end
    assign slot[i] = 2'(passed[0]) + 2'(passed[1]) + 2'(passed[2]);

    // e = (t + T/2) - C_k, with C_k taken from the centres of the count above.
    // The slicer takes the low bits of e for every edge, valid or not.
    logic [CW-1:0] nearest;
    fine_t         error;

    always_comb begin
      case (slot[i])
        2'd3:    nearest = CW'(reach3);
        2'd2:    nearest = CW'(reach2);
        2'd1:    nearest = CW'(reach1);
        default: nearest = centre;
      endcase
    end

    assign error          = fine_t'($signed(error_base_2[i])) - fine_t'({{(W-CW){1'b0}}, nearest});
    assign phase_error[i] = error[PW-1:0];
    assign edge_error[i]  = (edge_valid_2[i] && acq_run) ? error : '0;
  end

  blk_tag_t                   tag_3;
  logic                       invert_3;
  logic                       acq_run_3;
  logic                       acq_start_3;
  logic                       acq_3;
  logic [1:0]                 count_3;
  logic [PW-1:0]              period_3;
  logic [PW-2:0]              period_half_3;
  logic [MAX_BITS-1:0][RW-1:0] centres_3;
  logic signed [PW:0]         carry_floor_3;
  logic  [MAX_EDGES-1:0][11:0] edge_offset_3;
  logic  [MAX_EDGES-1:0]      edge_valid_3;
  logic  [MAX_EDGES-1:0][PW-1:0] phase_error_3;
  logic  [MAX_EDGES-1:0]      edge_rising_3;
  logic  [MAX_EDGES-1:0][1:0] slot_3;
  fine_t [MAX_EDGES-1:0]      edge_error_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_3        <= '0;
      acq_run_3    <= 1'b0;
      acq_start_3  <= 1'b0;
      acq_3        <= 1'b0;
      edge_valid_3 <= '0;
      edge_error_3 <= '0;
    end else begin
      tag_3        <= tag_2;
      acq_run_3    <= acq_run;
      acq_start_3  <= tag_2.valid && !acq_run && acq_next;
      acq_3        <= acq_next;
      edge_valid_3 <= edge_valid_2;
      edge_error_3 <= edge_error;
    end
    invert_3       <= invert_2;
    count_3        <= count;
    period_3       <= period_2;
    period_half_3  <= period_half_2;
    centres_3      <= centres;
    carry_floor_3  <= carry_floor;
    edge_offset_3  <= edge_offset_2;
    edge_rising_3  <= edge_rising_2;
    slot_3         <= slot;
    phase_error_3  <= phase_error;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: error sum and loop gains
  // ---------------------------------------------------------------------------

  // E(b) is used in the next clock by the period update at stage 0 and by the
  // centre steps at stage 1, which by then hold blocks b + 4 and b + 3. It is
  // dropped when a run starts in one of the three blocks behind b, because it
  // belongs to the previous run.
  fine_t error_sum;
  logic  error_stale;

  assign error_sum   = edge_error_3[0] + edge_error_3[1] + edge_error_3[2];
  assign error_stale = !in_tag.valid || in_tag.first || !tag_1.valid || tag_1.first
                       || !tag_2.valid || tag_2.first;

  always_ff @(posedge clk) begin
    if (rst || error_stale) begin
      error_kp <= '0;
      error_ki <= '0;
    end else begin
      error_kp <= error_sum >>> kp_now;
      error_ki <= error_sum >>> ki_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Stages 3 and 4: bit values and times
  // ---------------------------------------------------------------------------

  loop_slicer slicer (
    .clk,
    .rst,
    .in_tag        (tag_3),
    .acq_run       (acq_run_3),
    .acq_start     (acq_start_3),
    .count         (count_3),
    .centres       (centres_3),
    .carry_floor   (carry_floor_3),
    .period        (period_3),
    .period_half   (period_half_3),
    .edge_offset   (edge_offset_3),
    .edge_error    (phase_error_3),
    .edge_valid    (edge_valid_3),
    .edge_rising   (edge_rising_3),
    .edge_slot     (slot_3),
    .invert        (invert_3),
    .out_tag,
    .out_bits
  );

  // Status of the block at the output, with the period in the PERIOD register's format
  logic          acq_4;
  logic [PW-1:0] period_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      acq_4      <= 1'b0;
      status_acq <= 1'b0;
    end else begin
      acq_4      <= acq_3;
      status_acq <= acq_4;
    end
    period_4      <= period_3;
    status_period <= 32'(period_4) << FINE_DROP;
  end

endmodule
