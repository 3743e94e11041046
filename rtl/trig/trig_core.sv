// Trigger domain of the four channels: the register path, the chains, the
// combiner, the capture rings and the event list, with their crossings to the
// control and system domains.
module trig_core
  import dso_pkg::*;
#(
  parameter logic [63:0] INDEX_START = 64'd0
) (
  input  logic                  clk_trig,
  input  logic                  rst_trig,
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

  // Status, trigger domain
  output logic                  armed,
  output logic [3:0]            ring_frozen
);

  // Command path, control to trigger
  logic        cmd_valid, cmd_full, cmd_ready, cmd_empty, cmd_pop;
  logic [45:0] cmd_wdata, cmd_rdata;

  async_fifo #(.WIDTH(46), .DEPTH_LOG2(4)) u_cmd_fifo (
    .wr_clk(clk_ctrl), .wr_rst(rst_ctrl), .wr_en(cmd_valid), .wr_data(cmd_wdata),
    .wr_full(cmd_full), .wr_ready(cmd_ready),
    .rd_clk(clk_trig), .rd_rst(rst_trig), .rd_en(cmd_pop), .rd_data(cmd_rdata), .rd_empty(cmd_empty)
  );

  // Event list, trigger to control
  logic       event_valid, event_full, event_empty, event_pop, event_wr_ready;
  event_rec_t event_rec, event_head;
  logic       event_overflow_trig, event_overflow;

  async_fifo #(.WIDTH($bits(event_rec_t)), .DEPTH_LOG2(9), .REGISTERED_READ(1'b1)) u_event_fifo (
    .wr_clk(clk_trig), .wr_rst(rst_trig), .wr_en(event_valid), .wr_data(event_rec),
    .wr_full(event_full), .wr_ready(event_wr_ready),
    .rd_clk(clk_ctrl), .rd_rst(rst_ctrl), .rd_en(event_pop), .rd_data(event_head), .rd_empty(event_empty)
  );

  always_ff @(posedge clk_trig) begin
    if (rst_trig) event_overflow_trig <= 1'b0;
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
  logic                  arm_req, force_req, accept;
  logic [63:0]           accept_index;
  logic [7:0]            accept_frac;
  logic [2:0]            accept_source;
  trig_mode_e            accept_mode;

  trig_apply #(.INDEX_START(INDEX_START)) u_apply (
    .clk(clk_trig), .rst(rst_trig),
    .cmd_empty, .cmd_data(cmd_rdata), .cmd_pop,
    .chan_x, .chan_valid, .retrain_pulse,
    .block_index,
    .chain_index, .chain_tag, .chain_x, .settings, .tbl_we, .tbl_addr, .tbl_wdata,
    .sys_pre, .sys_length, .sys_sources, .arm_req, .force_req, .armed,
    .accept, .accept_index, .accept_frac, .accept_source, .accept_mode(accept_mode),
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
  logic [3:0]        inc_code_err, inc_disp_err;
  logic [7:0]        ring_we;
  logic              combiner_frozen;
  logic              ring_freeze, ring_unfreeze;

  for (genvar c = 0; c < 4; c++) begin : g_chan
    trig_chain u_chain (
      .clk(clk_trig), .rst(rst_trig),
      .block_index(chain_index),
      .in_tag(chain_tag[c]), .in_x(chain_x[c]), .settings(settings[c]),
      .tbl_we(tbl_we[c]), .tbl_addr, .tbl_wdata,
      .decision(decision[c]), .decision_offset(decision_offset[c]), .decision_tag(decision_tag[c]),
      .inc_overflow(inc_overflow[c]), .inc_match(inc_match[c]),
      .inc_code_err(inc_code_err[c]), .inc_disp_err(inc_disp_err[c]),
      .status_acq(chan_acq[c]), .status_locked(chan_locked[c]), .status_period(chan_period[c]),
      .tap_filter_tag(), .tap_filter(), .tap_edge_tag(), .tap_edges(), .tap_bit_tag(), .tap_bits(),
      .tap_symbol_tag(), .tap_symbol(),
      .sym_freeze(ring_freeze), .sym_unfreeze(ring_unfreeze),
      .sym_frozen(), .sym_next_addr(), .sym_wrapped(),
      .sys_clk(clk_sys),
      .sym_rd_en(sym_rd_en[c]), .sym_rd_addr(sym_rd_addr[c]), .sym_rd_data(sym_rd_data[c])
    );
  end

  // Combiner and rings
  trig_combiner u_combiner (
    .clk(clk_trig), .rst(rst_trig),
    .block_index(chain_index),
    .decision, .decision_offset, .decision_tag,
    .sources(sys_sources), .pre(sys_pre), .length(sys_length),
    .arm_req, .force_req, .armed,
    .accept, .trigger_index(accept_index), .trigger_frac(accept_frac),
    .trigger_source(accept_source), .trigger_mode(accept_mode),
    .recording(), .decision_held(),
    .ring_freeze, .ring_unfreeze, .ring_we, .frozen(combiner_frozen),
    .inc_drop
  );

  for (genvar c = 0; c < 4; c++) begin : g_ring
    capture_ring u_ring (
      .clk(clk_trig), .rst(rst_trig),
      .block_index(chain_index),
      .in_tag(chain_tag[c]), .in_x(chain_x[c]),
      .ring_we, .ring_frozen(combiner_frozen),
      .frozen(ring_frozen[c]),
      .sys_clk(clk_sys),
      .rd_en(ring_rd_en[c]), .rd_addr(ring_rd_addr[c]), .rd_data(ring_rd_data[c]), .rd_valid(ring_rd_valid[c])
    );
  end

  // Counters
  logic [3:0][4:0][31:0] counters, snap_counters;
  logic [3:0][31:0]      snap_period;
  logic                  snap_req_sync, snap_req_seen, snap_ack;

  always_ff @(posedge clk_trig) begin
    if (rst_trig) begin
      counters <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        counters[c][0] <= counters[c][0] + 32'(inc_overflow[c]);
        counters[c][1] <= counters[c][1] + 32'(inc_match[c]);
        counters[c][2] <= counters[c][2] + 32'(inc_drop[c]);
        counters[c][3] <= counters[c][3] + 32'(inc_code_err[c]);
        counters[c][4] <= counters[c][4] + 32'(inc_disp_err[c]);
      end
    end
  end

  // Snapshot for the control domain, stable from the acknowledge to the next request
  logic snap_req;

  sync_bit u_snap_req (.clk(clk_trig), .rst(rst_trig), .d(snap_req), .q(snap_req_sync));

  always_ff @(posedge clk_trig) begin
    if (rst_trig) begin
      snap_req_seen <= 1'b0;
      snap_ack <= 1'b0;
    end else if (snap_req_sync != snap_req_seen) begin
      snap_req_seen <= snap_req_sync;
      snap_counters <= counters;
      snap_period <= chan_period;
      snap_ack <= ~snap_ack;
    end
  end

  // Trigger record for the control domain
  logic trigger_toggle;

  always_ff @(posedge clk_trig) begin
    if (rst_trig) trigger_toggle <= 1'b0;
    else if (accept) trigger_toggle <= ~trigger_toggle;
  end

  // Register path, control side
  logic       trig_in_reset, armed_sync;
  logic [3:0] valid_sync, acq_sync, locked_sync;

  sync_bit #(.RESET_VALUE(1'b1)) u_trig_reset (.clk(clk_ctrl), .rst(rst_ctrl), .d(rst_trig), .q(trig_in_reset));
  sync_bit u_armed (.clk(clk_ctrl), .rst(rst_ctrl), .d(armed), .q(armed_sync));
  sync_bit u_overflow (.clk(clk_ctrl), .rst(rst_ctrl), .d(event_overflow_trig), .q(event_overflow));

  for (genvar c = 0; c < 4; c++) begin : g_status
    sync_bit u_valid (.clk(clk_ctrl), .rst(rst_ctrl), .d(chain_tag[c].valid), .q(valid_sync[c]));
    sync_bit u_acq (.clk(clk_ctrl), .rst(rst_ctrl), .d(chan_acq[c]), .q(acq_sync[c]));
    sync_bit u_locked (.clk(clk_ctrl), .rst(rst_ctrl), .d(chan_locked[c]), .q(locked_sync[c]));
  end

  trig_regs u_regs (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .bus_req, .bus_rsp, .bus_ready,
    .cmd_valid, .cmd_data(cmd_wdata), .cmd_full, .cmd_ready,
    .event_empty, .event_head, .event_pop, .event_overflow,
    .trig_in_reset, .armed(armed_sync), .chan_valid(valid_sync), .chan_acq(acq_sync), .chan_locked(locked_sync),
    .trigger_toggle, .trigger_index(accept_index), .trigger_frac(accept_frac),
    .trigger_source(accept_source), .trigger_mode(accept_mode),
    .snap_req, .snap_ack, .snap_counters, .snap_period
  );

endmodule
