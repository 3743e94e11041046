// Trigger chain of one channel, from the raw block to the qualifier decision.
// Every block is decided exactly DECISION_LATENCY clocks after it enters,
// whatever the mode. All inputs are registered once inside the chain, so the
// routes from the trigger core end in a register next to the channel's logic.
// The edges are delayed to meet the symbols of the same block, and both are
// padded before the qualifier, where the records are narrower than the four
// event slots after it.
module trig_chain
  import dso_pkg::*;
#(
  parameter bit SEQUENCE_OPTION = 1'b1
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [60:0]      block_index,
  input  blk_tag_t         in_tag,
  input  logic [7:0][7:0]  in_x,
  input  chan_settings_t   settings,
  input  logic             tbl_we,
  input  logic [9:0]       tbl_addr,
  input  logic [7:0]       tbl_wdata,

  output trig_event_t [3:0] decision,
  output logic [3:0][11:0] decision_offset,
  output blk_tag_t         decision_tag,

  // Debug taps
  output blk_tag_t         tap_filter_tag,
  output filt_t [7:0]      tap_filter,
  output blk_tag_t         tap_edge_tag,
  output edge_rec_t [2:0]  tap_edges,
  output blk_tag_t         tap_bit_tag,
  output bit_rec_t [2:0]   tap_bits,
  output blk_tag_t         tap_symbol_tag,
  output symbol_rec_t      tap_symbol,

  // Counter increments and status
  output logic [2:0]       inc_overflow,
  output logic [2:0]       inc_match,
  output logic             inc_a_match,
  output logic             inc_code_err,
  output logic             inc_disp_err,
  output logic             status_acq,
  output logic             status_locked,
  output logic [31:0]      status_period,

  // Symbol record
  input  logic             sym_freeze,
  input  logic             sym_unfreeze,
  output logic             sym_frozen,
  output logic [8:0]       sym_next_addr,
  output logic             sym_wrapped,
  input  logic             sys_clk,
  input  logic             sym_rd_en,
  input  logic [8:0]       sym_rd_addr,
  output logic [71:0]      sym_rd_data
);

  localparam int LAT_ALIGN  = 2;
  localparam int LAT_DECODE = 3;
  localparam int EDGE_DELAY = LAT_LOOP + LAT_SYMBOL + LAT_CHAIN_PAD;

  if (LAT_CHAIN_INPUT != 1) begin : g_input_latency
    $error("trig_chain registers its inputs once");
  end
  if (LAT_ALIGN + LAT_DECODE != LAT_SYMBOL) begin : g_symbol_latency
    $error("comma_align and decoder_8b10b do not add up to LAT_SYMBOL");
  end
  if (LAT_CHAIN_PAD < 0) begin : g_pad_latency
    $error("the chain units exceed DECISION_LATENCY");
  end

  // Input stage
  // Every input moves by the same clock, so the chain behaves exactly as
  // without the stage, one clock later. The pad below gives the clock back.
  logic [60:0]     index_q;
  blk_tag_t        tag_q;
  logic [7:0][7:0] x_q;
  chan_settings_t  settings_q;
  logic            tbl_we_q;
  logic [9:0]      tbl_addr_q;
  logic [7:0]      tbl_wdata_q;
  logic            freeze_q, unfreeze_q;

  always_ff @(posedge clk) begin
    index_q     <= block_index;
    tag_q       <= in_tag;
    x_q         <= in_x;
    settings_q  <= settings;
    tbl_we_q    <= tbl_we;
    tbl_addr_q  <= tbl_addr;
    tbl_wdata_q <= tbl_wdata;
    freeze_q    <= sym_freeze;
    unfreeze_q  <= sym_unfreeze;
    // A table write that the trigger domain has taken completes through a
    // reset, because the control side reports it written once it is taken
    if (rst) begin
      tag_q      <= '0;
      freeze_q   <= 1'b0;
      unfreeze_q <= 1'b0;
    end
  end

  // Filter, edges, bits
  corr_filter u_filter (
    .clk, .rst, .in_tag(tag_q), .in_x(x_q), .settings(settings_q),
    .out_tag(tap_filter_tag), .out_f(tap_filter)
  );

  edge_detect u_edges (
    .clk, .rst, .in_tag(tap_filter_tag), .in_f(tap_filter), .settings(settings_q),
    .tbl_we(tbl_we_q), .tbl_addr(tbl_addr_q), .tbl_wdata(tbl_wdata_q),
    .out_tag(tap_edge_tag), .out_edges(tap_edges), .out_overflow(inc_overflow)
  );

  recovery_loop u_loop (
    .clk, .rst, .in_tag(tap_edge_tag), .in_edges(tap_edges), .settings(settings_q),
    .out_tag(tap_bit_tag), .out_bits(tap_bits), .status_acq, .status_period
  );

  // Symbols
  blk_tag_t    align_tag;
  logic        align_valid, align_lock, align_lock_late;
  logic [9:0]  align_code;
  short_time_t align_start, align_stop;
  logic        symbol_lock, symbol_lock_late;

  comma_align u_align (
    .clk, .rst, .in_tag(tap_bit_tag), .in_bits(tap_bits), .settings(settings_q),
    .out_tag(align_tag), .out_valid(align_valid), .out_code(align_code),
    .out_start(align_start), .out_stop(align_stop), .out_lock(align_lock),
    .out_lock_late(align_lock_late), .out_locked(status_locked)
  );

  decoder_8b10b u_decoder (
    .clk, .rst, .in_tag(align_tag), .in_valid(align_valid), .in_code(align_code),
    .in_start(align_start), .in_stop(align_stop), .in_lock(align_lock), .in_lock_late(align_lock_late),
    .out_tag(tap_symbol_tag), .out_symbol(tap_symbol), .out_lock(symbol_lock),
    .out_lock_late(symbol_lock_late)
  );

  // Edges wait for the symbols of their block. Only valid, polarity and time are kept.
  localparam int EDGE_BITS = 34;

  logic [2:0][EDGE_BITS-1:0] edge_line [EDGE_DELAY];
  edge_rec_t [2:0]           delayed_edges;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) edge_line[0][k] <= {tap_edges[k].valid, tap_edges[k].rising, tap_edges[k].stamp};
    for (int d = 1; d < EDGE_DELAY; d++) edge_line[d] <= edge_line[d-1];
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      delayed_edges[k]        = '0;
      delayed_edges[k].valid  = edge_line[EDGE_DELAY-1][k][33];
      delayed_edges[k].rising = edge_line[EDGE_DELAY-1][k][32];
      delayed_edges[k].stamp  = edge_line[EDGE_DELAY-1][k][31:0];
    end
  end

  // Pad the symbols to the decision latency
  blk_tag_t    [LAT_CHAIN_PAD:0] pad_tag;
  symbol_rec_t [LAT_CHAIN_PAD:0] pad_symbol;
  logic        [LAT_CHAIN_PAD:0] pad_lock, pad_lock_late;

  assign pad_tag[0]       = tap_symbol_tag;
  assign pad_symbol[0]    = tap_symbol;
  assign pad_lock[0]      = symbol_lock;
  assign pad_lock_late[0] = symbol_lock_late;

  for (genvar d = 1; d <= LAT_CHAIN_PAD; d++) begin : g_pad
    always_ff @(posedge clk) begin
      pad_tag[d]       <= pad_tag[d-1];
      pad_symbol[d]    <= pad_symbol[d-1];
      pad_lock[d]      <= pad_lock[d-1];
      pad_lock_late[d] <= pad_lock_late[d-1];
      if (rst) begin
        pad_tag[d]          <= '0;
        pad_symbol[d].valid <= 1'b0;
        pad_lock[d]         <= 1'b0;
      end
    end
  end

  // Qualifier
  pattern_qualifier #(
    .ENTRY_LAG(DECISION_LATENCY - LAT_QUALIFIER - LAT_CHAIN_INPUT),
    .SEQUENCE_OPTION(SEQUENCE_OPTION)
  ) u_qualifier (
    .clk, .rst, .block_index(index_q), .settings_load(tag_q.apply), .settings(settings_q),
    .in_tag(pad_tag[LAT_CHAIN_PAD]), .in_symbol(pad_symbol[LAT_CHAIN_PAD]),
    .in_lock(pad_lock[LAT_CHAIN_PAD]), .in_lock_late(pad_lock_late[LAT_CHAIN_PAD]),
    .in_edges(delayed_edges),
    .out_tag(decision_tag), .out_events(decision), .out_offsets(decision_offset),
    .inc_match, .inc_a_match, .inc_code_err, .inc_disp_err
  );

  // Symbol record
  symbol_rec_t recorded;

  always_comb begin
    recorded = tap_symbol;
    recorded.valid = tap_symbol.valid && tap_symbol_tag.valid;
  end

  symbol_record u_record (
    .clk, .rst, .in_symbol(recorded), .freeze(freeze_q), .unfreeze(unfreeze_q),
    .frozen(sym_frozen), .next_addr(sym_next_addr), .wrapped(sym_wrapped),
    .sys_clk, .rd_en(sym_rd_en), .rd_addr(sym_rd_addr), .rd_data(sym_rd_data)
  );

endmodule
