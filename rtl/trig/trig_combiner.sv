// Release slots, trigger combiner and record window of the capture rings.
// Each channel holds at most one decided event until the block containing its
// trigger index + L enters the chain. Within a clock an arm request comes
// first, then the decisions of every channel in event order, then the releases
// and the combiner. Every event released in one clock lies in the same
// eight-sample block, RELEASE_BLOCKS behind the block entering the chain, so a
// slot keeps only the sample within the block and the fraction, and the full
// trigger index is rebuilt from our own block index at the acceptance.
// After an acceptance the rings keep writing until the last word of the record
// and then freeze. The write enables for the block that entered RING_WE_LAG
// clocks earlier are presented every clock, one per sample. After a reset the
// rings stay idle, not written, until the first arm. The trigger fields and the
// record window have no reset: they change only at an acceptance, and the drain
// may read them after a reset that came once the record had frozen (see
// trig_record). The arm, force, PRE, LENGTH and SOURCES inputs take effect in
// the clock after they are
// presented, so that the margin of the arming test and the record window are
// formed in registers a clock ahead.
module trig_combiner
  import dso_pkg::*;
#(
  parameter int RING_WE_LAG = 35
) (
  input  logic                    clk,
  input  logic                    rst,

  // Decisions of data block block_index - DECISION_LATENCY, each with its
  // offset from the start of that block (-1 to 527 samples)
  input  logic [60:0]             block_index,
  input  logic [3:0][3:0]         decision_valid,
  input  trig_mode_e [3:0][3:0]   decision_mode,
  input  logic [3:0][3:0][7:0]    decision_frac,
  input  logic [3:0][3:0][11:0]   decision_offset,
  input  logic [3:0]              decision_block_valid,

  // System inputs, in force from the next clock on
  input  logic [3:0]              sources,
  input  logic [16:0]             pre,
  input  logic [16:0]             length,
  input  logic                    arm_req,
  input  logic                    force_req,

  output logic                    arm,
  output logic                    armed,
  output logic                    recording,
  output logic [3:0][3:0]         decision_held,

  output logic                    accept,
  output logic [63:0]             trigger_index,
  output logic [7:0]              trigger_frac,
  output logic [2:0]              trigger_source,
  output trig_mode_e              trigger_mode,

  output logic [7:0]              ring_we,
  output logic                    ring_freeze,
  output logic                    ring_unfreeze,
  output logic                    frozen,
  output logic                    idle,

  // Record window of the last acceptance
  output logic [16:0]             record_pre,
  output logic [16:0]             record_length,
  output logic [15:0]             record_last_block,

  output logic [3:0][2:0]         inc_drop
);

  localparam int          RELEASE_BLOCKS   = RELEASE_LATENCY / SAMPLES_PER_BLK;
  localparam int          SOURCE_FORCED    = 4;
  localparam logic [20:0] DECISION_SAMPLES = 21'(DECISION_LATENCY * SAMPLES_PER_BLK);
  localparam logic [19:0] ARM_SATURATION   = 20'h80000;

  // A slot counts the clocks to its release less one, offset / 8 (-1 to 255),
  // which the offset gives without an adder because L / 8 = DECISION_LATENCY + 2
  typedef struct packed {
    logic        valid;
    trig_mode_e  mode;
    logic [2:0]  sample;
    logic [7:0]  frac;
    logic [8:0]  wait_count;
    logic        due;
  } slot_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  sample;
    logic [15:0] wait_count;
    logic        due;
  } forced_t;

  slot_t [3:0]  slot, slot_next, slot_final;
  forced_t      forced, forced_next;

  // System inputs one clock on, next to their loads
  logic         forcing;
  logic [3:0]   sources_now;
  logic [16:0]  pre_now, length_now;

  always_ff @(posedge clk) begin
    arm         <= arm_req && !rst;
    forcing     <= force_req && !rst;
    sources_now <= sources;
    pre_now     <= pre;
    length_now  <= length;
  end

  // Samples from the arm index to the start of this clock's block, saturated
  // well above any pre-trigger depth, so the record-start test stays narrow.
  // The register holds that count less 8 * DECISION_LATENCY for the next clock.
  // It steps by 8 from a multiple of 8, so it reaches the saturation value
  // exactly, and an equality test finds it without a compare chain.
  localparam logic [20:0] SATURATION_LESS = 21'(ARM_SATURATION) - DECISION_SAMPLES;

  logic [20:0]  since_arm_less, since_arm_less_next;
  logic         armed_now, arm_saturated;

  assign armed_now           = armed || arm;
  assign arm_saturated       = since_arm_less == SATURATION_LESS;
  assign since_arm_less_next = arm ? 21'd8 - DECISION_SAMPLES
                             : arm_saturated ? since_arm_less : since_arm_less + 21'd8;

  // index - arm index >= pre is offset + margin >= 0, with offset = index - data block start
  // (-1 to 527) and margin = since_arm - pre - 8 * DECISION_LATENCY. Beyond +-1024 the
  // margin decides alone, and within it 12 bits of the sum are exact. The margin and
  // its range flags are registered from the next clock's arm and PRE. Both margins are
  // formed and the arm request picks one, because it comes from across the core.
  logic [20:0] margin, margin_running, margin_armed;
  logic        margin_high, margin_low;

  function automatic logic [1:0] margin_range(input logic [10:0] upper);
    return {!upper[10] && upper[9:0] != 10'd0, upper[10] && upper[9:0] != 10'h3FF};
  endfunction

  assign margin_running = since_arm_less_next - {4'd0, pre};
  assign margin_armed   = -DECISION_SAMPLES - {4'd0, pre};

  always_ff @(posedge clk) begin
    margin                    <= arm_req ? margin_armed : margin_running;
    {margin_high, margin_low} <= arm_req ? margin_range(margin_armed[20:10])
                                         : margin_range(margin_running[20:10]);
  end

  // Record window from the next clock's PRE and LENGTH. For a trigger at sample s of
  // its block, the last block of the record is written (length - pre - 1 + s) / 8 +
  // RING_WE_LAG - 34 clocks after the acceptance is registered, so only the low three
  // bits of the window meet s.
  localparam logic [15:0] WINDOW_LAG = 16'(RING_WE_LAG - RELEASE_BLOCKS - 2);

  logic [17:0] window;
  logic [2:0]  window_sample;
  logic [15:0] window_blocks, window_blocks_carry;

  // Blocks from the one written now to the last of the record, and the last sample
  logic [15:0] distance;
  logic [2:0]  last_sample;

  assign window = {1'b0, length} - {1'b0, pre} - 18'd1;

  always_ff @(posedge clk) begin
    window_sample       <= window[2:0];
    window_blocks       <= {window[17], window[17:3]} + WINDOW_LAG;
    window_blocks_carry <= {window[17], window[17:3]} + WINDOW_LAG + 16'd1;
  end

  // Decisions. Events come in time order, so once one starts late enough every later one does,
  // the first of them is held if the slot is free and the rest are dropped. The wait for the
  // release is 1 + offset / 8 clocks, known before the event is chosen.
  logic [3:0][3:0]       late, held;
  logic [3:0][3:0][8:0]  event_wait;
  logic [3:0][3:0]       event_due;
  logic [3:0][2:0]       drops;
  logic [3:0][1:0]       first_late;
  logic [3:0][2:0]       late_count;
  logic [3:0]            holding;

  always_comb begin
    slot_next = slot;
    held      = '0;
    drops     = '0;
    for (int c = 0; c < 4; c++) begin
      if (slot[c].valid) slot_next[c].wait_count = slot[c].wait_count - 1'b1;
      slot_next[c].due = slot[c].wait_count == 9'd0;
      if (arm || !decision_block_valid[c]) slot_next[c].valid = 1'b0;

      for (int k = 0; k < 4; k++) begin
        late[c][k] = decision_valid[c][k] && decision_block_valid[c] && armed_now
                  && (margin_high || (!margin_low && $signed(12'(decision_offset[c][k] + margin[11:0])) >= 0));
        event_wait[c][k] = 9'($signed(decision_offset[c][k][11:3])) + 9'(RELEASE_BLOCKS - DECISION_LATENCY - 2);
        event_due[c][k]  = decision_offset[c][k][11:3] == 9'h1FF;
      end
      first_late[c] = late[c][0] ? 2'd0 : late[c][1] ? 2'd1 : late[c][2] ? 2'd2 : 2'd3;
      late_count[c] = 3'(late[c][0]) + 3'(late[c][1]) + 3'(late[c][2]) + 3'(late[c][3]);
      holding[c]    = |late[c] && !slot_next[c].valid;

      if (holding[c]) begin
        held[c][first_late[c]]  = 1'b1;
        drops[c]                = late_count[c] - 1'b1;
        slot_next[c].valid      = 1'b1;
        slot_next[c].mode       = decision_mode[c][first_late[c]];
        slot_next[c].sample     = decision_offset[c][first_late[c]][2:0];
        slot_next[c].frac       = decision_frac[c][first_late[c]];
        slot_next[c].wait_count = event_wait[c][first_late[c]];
        slot_next[c].due        = event_due[c][first_late[c]];
      end else begin
        drops[c] = late_count[c];
      end
    end
  end

  // Forced trigger at max(block start, arm index + pre), kept as its sample and release wait
  logic        take_force;
  logic [20:0] forced_margin;
  logic [16:0] forced_offset;

  assign take_force    = forcing && armed_now && !(forced.valid && !arm);
  assign forced_margin = -margin - DECISION_SAMPLES;
  assign forced_offset = forced_margin[20] ? 17'd0 : forced_margin[16:0];

  // Releases and the combiner
  logic [3:0]       released, competing, wins;
  logic [3:0][10:0] key;
  logic             forced_released, forced_wins, found, accept_now;
  logic [10:0]      forced_key;
  logic [2:0]       winner;
  logic [60:0]      release_block;
  logic [3:0][3:0]  window_end;
  logic [3:0]       forced_window_end;

  assign release_block = block_index - 61'(RELEASE_BLOCKS);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      released[c]   = slot[c].valid && slot[c].due && decision_block_valid[c] && !arm;
      competing[c]  = released[c] && sources_now[c];
      key[c]        = {slot[c].sample, slot[c].frac};
      window_end[c] = {1'b0, window_sample} + {1'b0, slot[c].sample};
    end
    forced_released   = forced.valid && forced.due && !arm;
    forced_window_end = {1'b0, window_sample} + {1'b0, forced.sample};
    forced_key        = {forced.sample, 8'd0};

    // Pairwise compares, the lower channel wins a tie and the forced trigger loses every tie
    forced_wins = forced_released;
    for (int c = 0; c < 4; c++) begin
      wins[c] = competing[c];
      for (int o = 0; o < 4; o++) begin
        if (o < c && competing[o] && key[o] <= key[c]) wins[c] = 1'b0;
        if (o > c && competing[o] && key[o] < key[c]) wins[c] = 1'b0;
      end
      if (competing[c] && key[c] <= forced_key) forced_wins = 1'b0;
    end
    found      = |competing;
    winner     = 3'd0;
    for (int c = 3; c >= 0; c--) if (wins[c]) winner = 3'(c);
    accept_now = armed_now && (found || forced_released);

    slot_final = slot_next;
    for (int c = 0; c < 4; c++)
      if (released[c] || accept_now) slot_final[c].valid = 1'b0;

    forced_next = forced;
    if (forced.valid) forced_next.wait_count = forced.wait_count - 1'b1;
    if (arm || forced_released) forced_next.valid = 1'b0;
    if (take_force) begin
      forced_next.valid       = 1'b1;
      forced_next.sample      = forced_offset[2:0];
      forced_next.wait_count  = 16'(forced_offset[16:3]) + 16'(RELEASE_BLOCKS - 1);
    end
    if (accept_now) forced_next.valid = 1'b0;
    forced_next.due = !take_force && forced.wait_count == 16'd1;
  end

  always_ff @(posedge clk) begin
    slot          <= slot_final;
    forced        <= forced_next;
    inc_drop      <= drops;
    decision_held <= held;
    armed         <= armed_now && !accept_now;
    since_arm_less <= since_arm_less_next;

    accept <= accept_now;
    if (accept_now) begin
      if (forced_wins) begin
        trigger_index  <= {release_block, forced.sample};
        trigger_frac   <= 8'd0;
        trigger_source <= 3'(SOURCE_FORCED);
        trigger_mode   <= MODE_OFF;
        last_sample    <= forced_window_end[2:0];
        distance       <= forced_window_end[3] ? window_blocks_carry : window_blocks;
      end else begin
        trigger_index  <= {release_block, slot[winner].sample};
        trigger_frac   <= slot[winner].frac;
        trigger_source <= winner;
        trigger_mode   <= slot[winner].mode;
        last_sample    <= window_end[winner][2:0];
        distance       <= window_end[winner][3] ? window_blocks_carry : window_blocks;
      end
    end else begin
      distance <= distance - 16'd1;
    end

    if (rst) begin
      for (int c = 0; c < 4; c++) slot[c].valid <= 1'b0;
      forced.valid   <= 1'b0;
      inc_drop       <= '0;
      decision_held  <= '0;
      armed          <= 1'b0;
      since_arm_less <= -DECISION_SAMPLES;
      accept         <= 1'b0;
    end
  end

  // Record window, from the pre and length in force at the acceptance. The last
  // block for the trigger record keeps 16 bits of the last sample's block, which
  // lies within 8K blocks of the trigger, and is valid from the clock after the
  // acceptance.
  logic        pending;
  logic [15:0] last_block;
  logic [15:0] last_now;
  logic [7:0]  enables;
  logic        freeze_now;

  assign last_now          = 16'((trigger_index[18:0] - 19'(record_pre) + 19'(record_length) - 19'd1) >> 3);
  assign recording         = (accept || pending) && !arm;
  assign record_last_block = last_block;

  always_comb begin
    enables    = 8'hFF;
    freeze_now = 1'b0;
    if (arm) begin
      enables = 8'hFF;
    end else if (frozen || idle) begin
      enables = 8'h00;
    end else if (recording) begin
      if (distance[15]) begin
        enables    = 8'h00;
        freeze_now = 1'b1;
      end else if (distance == 16'd0) begin
        enables    = 8'hFF >> (3'd7 - last_sample);
        freeze_now = 1'b1;
      end
    end
  end

  // An arm comes only once the drain has taken the last record, and unfreezes the rings
  always_ff @(posedge clk) begin
    ring_we       <= enables;
    ring_freeze   <= freeze_now;
    ring_unfreeze <= arm && (frozen || idle);
    if (accept_now) begin
      record_pre    <= pre_now;
      record_length <= length_now;
    end
    if (accept) last_block <= last_now;
    if (freeze_now) begin
      frozen  <= 1'b1;
      pending <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
    end
    if (arm) begin
      frozen  <= 1'b0;
      pending <= 1'b0;
      idle    <= 1'b0;
    end

    if (rst) begin
      ring_we       <= '0;
      ring_freeze   <= 1'b0;
      ring_unfreeze <= 1'b0;
      frozen        <= 1'b0;
      pending       <= 1'b0;
      idle          <= 1'b1;
      last_block    <= '0;
    end
  end

endmodule
