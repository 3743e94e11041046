// Trigger domain of the four channels: the register path, the chains, the
// combiner, the capture rings and the event list, with their crossings to the
// control and system domains.
module trig_core
  import dso_pkg::*;
#(
  parameter logic [63:0] INDEX_START     = 64'd0,
  parameter bit          SEQUENCE_OPTION = 1'b1
) (
  input  logic                  clk_trig,
  input  logic                  rst_trig,
  // Copies of rst_trig that assert and release with it: chains and rings 0 to
  // 3, settings of channels 0 to 3, and the rest of the core
  input  logic [8:0]            rst_trig_copy,
  input  logic                  clk_ctrl,
  input  logic                  rst_ctrl,
  input  logic                  clk_sys,

  // Capture units, trigger domain
  input  logic [3:0][7:0][7:0]  chan_x,
  input  logic [3:0]            chan_valid,
  input  logic [3:0]            retrain_pulse,
  output logic [60:0]           block_index,

  // Register bus, control domain
  input  bus_req_t              bus_req,
  output bus_rsp_t              bus_rsp,
  output logic                  bus_ready,

  // Segment drain, system domain
  input  logic [3:0]            ring_rd_en,
  input  logic [3:0][12:0]      ring_rd_addr,
  output logic [3:0][63:0]      ring_rd_data,
  output logic [3:0][1:0]       ring_rd_valid,
  input  logic [3:0]            sym_rd_en,
  input  logic [3:0][8:0]       sym_rd_addr,
  output logic [3:0][71:0]      sym_rd_data,
  input  logic                  evt_rd_en,
  input  logic [7:0]            evt_rd_addr,
  output event_rec_t            evt_rd_data,
  input  logic                  drain_ready,
  input  logic                  rearm,

  // Segment drain, trigger domain, static while ring_frozen is high
  output logic [3:0][8:0]       sym_next,
  output logic [3:0]            sym_wrapped,
  output logic [7:0]            evt_next,
  output logic                  evt_wrapped,
  output logic [63:0]           seg_trigger_index,
  output logic [7:0]            seg_trigger_frac,
  output logic [2:0]            seg_trigger_source,
  output logic [2:0]            seg_trigger_mode,
  output logic [16:0]           seg_pre,
  output logic [16:0]           seg_length,
  output logic [4:0]            seg_pattern_length,
  output logic [15:0][10:0]     seg_matched,
  output logic [3:0][2:0]       seg_flags,
  output logic [31:0]           seg_distance,

  // LENGTH register, control domain
  output logic [16:0]           length_ctrl,

  // Status, trigger domain
  output logic                  armed,
  output logic [3:0]            ring_frozen
);

  // Copies of rst_trig, each driving one group of loads (see reset_ctrl)
  logic [3:0] rst_chan, rst_settings;
  logic       rst_core;

  assign rst_chan     = rst_trig_copy[3:0];
  assign rst_settings = rst_trig_copy[7:4];
  assign rst_core     = rst_trig_copy[8];

  // Command path, control to trigger
  logic        cmd_valid, cmd_full, cmd_ready, cmd_drained, cmd_empty, cmd_pop;
  logic [45:0] cmd_wdata, cmd_rdata;

  async_fifo #(.WIDTH(46), .DEPTH_LOG2(4)) u_cmd_fifo (
    .wr_clk(clk_ctrl), .wr_rst(rst_ctrl), .wr_en(cmd_valid), .wr_data(cmd_wdata),
    .wr_full(cmd_full), .wr_ready(cmd_ready), .wr_empty(cmd_drained),
    .rd_clk(clk_trig), .rd_rst(rst_core), .rd_en(cmd_pop), .rd_data(cmd_rdata), .rd_empty(cmd_empty)
  );

  // Event list, trigger to control
  logic       event_valid, event_full, event_empty, event_pop, event_wr_ready;
  event_rec_t event_rec, event_head;
  logic       event_overflow_trig, event_overflow;

  async_fifo #(.WIDTH($bits(event_rec_t)), .DEPTH_LOG2(9), .REGISTERED_READ(1'b1)) u_event_fifo (
    .wr_clk(clk_trig), .wr_rst(rst_core), .wr_en(event_valid), .wr_data(event_rec),
    .wr_full(event_full), .wr_ready(event_wr_ready), .wr_empty(),
    .rd_clk(clk_ctrl), .rd_rst(rst_ctrl), .rd_en(event_pop), .rd_data(event_head), .rd_empty(event_empty)
  );

  always_ff @(posedge clk_trig) begin
    if (rst_core) event_overflow_trig <= 1'b0;
    else if (event_valid && event_full) event_overflow_trig <= 1'b1;
  end

  // Register path, trigger side
  logic [60:0]           chain_index;
  blk_tag_t [3:0]        chain_tag;
  logic [3:0][7:0][7:0]  chain_x;
  chan_settings_t [3:0]  settings;
  logic [3:0]            tbl_we;
  logic [9:0]            tbl_addr;
  logic [7:0]            tbl_wdata;
  logic [16:0]           sys_pre, sys_length;
  logic [3:0]            sys_sources;
  logic                  arm_req, force_req, arm, accept;
  logic [63:0]           accept_index;
  logic [7:0]            accept_frac;
  logic [2:0]            accept_source;
  trig_mode_e            accept_mode;
  logic                  arm_enable;

  // Arms from the drain, system to trigger. The toggle passes one flop more than
  // the ready level in trig_apply, so a re-arm never arrives before the ready
  // that came with it. Re-arms refused in a reset flip a toggle that the
  // control side reads.
  logic rearm_sync, rearm_refused;

  sync_bit u_drain_ready (.clk(clk_trig), .rst(rst_core), .d(drain_ready), .q(arm_enable));
  sync_bit u_rearm (.clk(clk_trig), .rst(1'b0), .d(rearm), .q(rearm_sync));

  trig_apply #(.INDEX_START(INDEX_START)) u_apply (
    .clk(clk_trig), .rst(rst_core), .rst_settings,
    .cmd_empty, .cmd_data(cmd_rdata), .cmd_pop,
    .chan_x, .chan_valid, .retrain_pulse,
    .block_index,
    .chain_index, .chain_tag, .chain_x, .settings, .tbl_we, .tbl_addr, .tbl_wdata,
    .sys_pre, .sys_length, .sys_sources, .arm_req, .force_req, .armed, .arm_enable,
    .record_frozen(&ring_frozen),
    .rearm_toggle(rearm_sync), .rearm_refused,
    .accept, .accept_index, .accept_frac, .accept_source, .accept_mode(accept_mode),
    .sequence_distance(seg_distance),
    .event_valid, .event_rec, .event_full
  );

  // Chains
  trig_event_t [3:0][3:0] decision;
  logic [3:0][3:0][11:0]  decision_offset;
  blk_tag_t    [3:0] decision_tag;
  logic [3:0]        chan_acq, chan_locked;
  logic [3:0][31:0]  chan_period;
  logic [3:0][2:0]   inc_overflow;
  logic [3:0][2:0]   inc_match, inc_drop;
  logic [3:0]        inc_code_err, inc_disp_err, inc_a_match;
  logic [7:0]        ring_we;
  logic              combiner_frozen, combiner_idle;
  logic              ring_freeze, ring_unfreeze;
  logic [3:0]        rings_frozen;
  blk_tag_t    [3:0] symbol_tag;
  symbol_rec_t [3:0] symbol;
  logic [15:0]       record_last_block;
  logic [3:0][3:0]   decision_held;

  for (genvar c = 0; c < 4; c++) begin : g_chan
    trig_chain #(.SEQUENCE_OPTION(SEQUENCE_OPTION)) u_chain (
      .clk(clk_trig), .rst(rst_chan[c]),
      .block_index(chain_index),
      .in_tag(chain_tag[c]), .in_x(chain_x[c]), .settings(settings[c]),
      .tbl_we(tbl_we[c]), .tbl_addr, .tbl_wdata,
      .decision(decision[c]), .decision_offset(decision_offset[c]), .decision_tag(decision_tag[c]),
      .inc_overflow(inc_overflow[c]), .inc_match(inc_match[c]), .inc_a_match(inc_a_match[c]),
      .inc_code_err(inc_code_err[c]), .inc_disp_err(inc_disp_err[c]),
      .status_acq(chan_acq[c]), .status_locked(chan_locked[c]), .status_period(chan_period[c]),
      .tap_filter_tag(), .tap_filter(), .tap_edge_tag(), .tap_edges(), .tap_bit_tag(), .tap_bits(),
      .tap_symbol_tag(symbol_tag[c]), .tap_symbol(symbol[c]),
      .sym_freeze(ring_freeze || combiner_idle), .sym_unfreeze(ring_unfreeze),
      .sym_frozen(), .sym_next_addr(sym_next[c]), .sym_wrapped(sym_wrapped[c]),
      .sys_clk(clk_sys),
      .sym_rd_en(sym_rd_en[c]), .sym_rd_addr(sym_rd_addr[c]), .sym_rd_data(sym_rd_data[c])
    );
  end

  // Combiner and rings. The combiner takes no sample index from the chains, so
  // synthesis removes the chains' index outputs, which only the testbench reads.
  logic [3:0][3:0]       decision_valid;
  trig_mode_e [3:0][3:0] decision_mode;
  logic [3:0][3:0][7:0]  decision_frac;
  logic [3:0]            decision_block_valid;

  for (genvar c = 0; c < 4; c++) begin : g_decision
    for (genvar k = 0; k < 4; k++) begin : g_event
      assign decision_valid[c][k] = decision[c][k].valid;
      assign decision_mode[c][k]  = decision[c][k].mode;
      assign decision_frac[c][k]  = decision[c][k].frac;
    end
    assign decision_block_valid[c] = decision_tag[c].valid;
  end

  trig_combiner u_combiner (
    .clk(clk_trig), .rst(rst_core),
    .block_index(chain_index),
    .decision_valid, .decision_mode, .decision_frac, .decision_offset, .decision_block_valid,
    .sources(sys_sources), .pre(sys_pre), .length(sys_length),
    .arm_req, .force_req, .arm, .armed,
    .accept, .trigger_index(accept_index), .trigger_frac(accept_frac),
    .trigger_source(accept_source), .trigger_mode(accept_mode),
    .recording(), .decision_held,
    .ring_freeze, .ring_unfreeze, .ring_we, .frozen(combiner_frozen), .idle(combiner_idle),
    .record_pre(seg_pre), .record_length(seg_length), .record_last_block,
    .inc_drop
  );

  assign seg_trigger_index  = accept_index;
  assign seg_trigger_frac   = accept_frac;
  assign seg_trigger_source = accept_source;
  assign seg_trigger_mode   = accept_mode;

  for (genvar c = 0; c < 4; c++) begin : g_ring
    capture_ring u_ring (
      .clk(clk_trig), .rst(rst_chan[c]),
      .block_index(chain_index),
      .in_tag(chain_tag[c]), .in_x(chain_x[c]),
      .ring_we, .ring_frozen(combiner_frozen),
      .frozen(rings_frozen[c]),
      .sys_clk(clk_sys),
      .rd_en(ring_rd_en[c]), .rd_addr(ring_rd_addr[c]), .rd_data(ring_rd_data[c]), .rd_valid(ring_rd_valid[c])
    );
  end

  // Trigger record and event copy for the drain. In sequence mode the matched
  // symbols are those of pattern B.
  logic [3:0][4:0]  pat_length;
  logic [3:0][11:0] symbol_offset;

  for (genvar c = 0; c < 4; c++) begin : g_pat_length
    assign pat_length[c]    = settings[c].mode == MODE_SEQUENCE ? 5'(settings[c].seq_b_length) : settings[c].pat_length;
    assign symbol_offset[c] = decision_offset[c][0];
  end

  trig_record u_record (
    .clk(clk_trig), .rst(rst_core),
    .block_index(block_index[28:0]), .retrain_pulse, .chan_acq, .chan_locked,
    .symbol_tag, .symbol, .decision_tag, .decision_held, .pat_length,
    .decision_a_match(inc_a_match), .decision_offset(symbol_offset),
    .arm, .accept, .trigger_index(accept_index[31:0]), .trigger_source(accept_source),
    .trigger_mode(accept_mode), .record_pre(seg_pre), .record_last_block, .frozen(combiner_frozen),
    .ring_frozen_in(rings_frozen), .ring_frozen,
    .matched_length(seg_pattern_length), .matched(seg_matched), .flags(seg_flags),
    .distance(seg_distance)
  );

  // The copy stops a clock after the freeze, so that the SEQUENCE entry, sent a
  // clock after its TRIGGER entry, is kept also for a record that ends at most 8
  // samples after the trigger. The rings show frozen a clock later still, so the
  // copy's pointers are final by then. An arm in the clock of the freeze cancels
  // the late stop, as it would the stop itself.
  logic copy_stop;

  always_ff @(posedge clk_trig) copy_stop <= ring_freeze && !arm && !rst_core;

  event_copy u_event_copy (
    .clk(clk_trig), .rst(rst_core), .restart(arm), .stop(copy_stop),
    .in_valid(event_valid), .in_event(event_rec), .next_addr(evt_next), .wrapped(evt_wrapped),
    .sys_clk(clk_sys), .rd_en(evt_rd_en), .rd_addr(evt_rd_addr), .rd_data(evt_rd_data)
  );

  // Counters and their snapshot
  logic        snap_req, snap_ack;
  logic [4:0]  snap_select;
  logic [31:0] snap_value;

  trig_counters u_counters (
    .clk(clk_trig), .rst(rst_core),
    .inc_overflow, .inc_match, .inc_drop, .inc_code_err, .inc_disp_err, .inc_a_match, .chan_period,
    .snap_req, .snap_select, .snap_ack, .snap_value
  );

  // Trigger record for the control domain. The toggle has no reset, so a reset
  // of this domain alone never shows as an acceptance on the control side. It
  // starts from its configuration value (zero).
  logic trigger_toggle;

  always_ff @(posedge clk_trig)
    if (accept) trigger_toggle <= ~trigger_toggle;

  // Register path, control side
  logic       trig_in_reset, armed_sync, rearm_refused_sync;
  logic [3:0] valid_sync, acq_sync, locked_sync;

  sync_bit #(.RESET_VALUE(1'b1)) u_trig_reset (.clk(clk_ctrl), .rst(rst_ctrl), .d(rst_trig), .q(trig_in_reset));
  sync_bit u_armed (.clk(clk_ctrl), .rst(rst_ctrl), .d(armed), .q(armed_sync));
  sync_bit u_overflow (.clk(clk_ctrl), .rst(rst_ctrl), .d(event_overflow_trig), .q(event_overflow));
  sync_bit u_rearm_refused (.clk(clk_ctrl), .rst(1'b0), .d(rearm_refused), .q(rearm_refused_sync));

  for (genvar c = 0; c < 4; c++) begin : g_status
    sync_bit u_valid (.clk(clk_ctrl), .rst(rst_ctrl), .d(chain_tag[c].valid), .q(valid_sync[c]));
    sync_bit u_acq (.clk(clk_ctrl), .rst(rst_ctrl), .d(chan_acq[c]), .q(acq_sync[c]));
    sync_bit u_locked (.clk(clk_ctrl), .rst(rst_ctrl), .d(chan_locked[c]), .q(locked_sync[c]));
  end

  trig_regs u_regs (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .bus_req, .bus_rsp, .bus_ready,
    .cmd_valid, .cmd_data(cmd_wdata), .cmd_full, .cmd_ready, .cmd_drained,
    .event_empty, .event_head, .event_pop, .event_overflow,
    .trig_in_reset, .armed(armed_sync), .rearm_refused(rearm_refused_sync), .chan_valid(valid_sync), .chan_acq(acq_sync), .chan_locked(locked_sync),
    .trigger_toggle, .trigger_index(accept_index), .trigger_frac(accept_frac),
    .trigger_source(accept_source), .trigger_mode(accept_mode),
    .snap_req, .snap_select, .snap_ack, .snap_value,
    .length(length_ctrl)
  );

endmodule
