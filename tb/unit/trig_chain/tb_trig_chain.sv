// Whole chain on a clean 125 Mb/s K28.5 D21.5 stream: symbols decode without
// errors and every K28.5 is decided exactly DECISION_LATENCY clocks after its block
module tb_trig_chain;
  import dso_pkg::*;

  logic clk = 1'b0;
  logic sys_clk = 1'b0;
  logic rst = 1'b1;
  always #8 clk = ~clk;
  always #3 sys_clk = ~sys_clk;

  localparam logic [60:0] FIRST_BLOCK = 61'h0_0000_0000_001F_FF00;
  localparam int BLOCKS = 1500;

  logic [60:0]     block_index;
  blk_tag_t        in_tag;
  logic [7:0][7:0] in_x;
  chan_settings_t  settings;
  trig_event_t [3:0] decision;
  logic [3:0][11:0]  decision_offset;
  blk_tag_t        decision_tag, tap_filter_tag, tap_edge_tag, tap_bit_tag, tap_symbol_tag;
  filt_t [7:0]     tap_filter;
  edge_rec_t [2:0] tap_edges;
  bit_rec_t [2:0]  tap_bits;
  symbol_rec_t     tap_symbol;
  logic [2:0]      inc_overflow;
  logic [2:0]      inc_match;
  logic            inc_code_err, inc_disp_err, status_acq, status_locked;
  logic [31:0]     status_period;
  logic            sym_frozen, sym_wrapped;
  logic [8:0]      sym_next_addr;
  logic [71:0]     sym_rd_data;

  trig_chain dut (
    .clk, .rst, .block_index, .in_tag, .in_x, .settings,
    .tbl_we(1'b0), .tbl_addr(10'd0), .tbl_wdata(8'd0),
    .decision, .decision_offset, .decision_tag,
    .tap_filter_tag, .tap_filter, .tap_edge_tag, .tap_edges, .tap_bit_tag, .tap_bits,
    .tap_symbol_tag, .tap_symbol,
    .inc_overflow, .inc_match, .inc_a_match(), .inc_code_err, .inc_disp_err, .status_acq, .status_locked, .status_period,
    .sym_freeze(1'b0), .sym_unfreeze(1'b0), .sym_frozen, .sym_next_addr, .sym_wrapped,
    .sys_clk, .sym_rd_en(1'b0), .sym_rd_addr(9'd0), .sym_rd_data
  );

  // Line code, four samples a bit, one sample halfway at each transition
  localparam logic [9:0] CODES [4] = '{10'b0011111010, 10'b1010101010, 10'b1100000101, 10'b1010101010};
  logic line [$];

  function automatic logic [7:0] sample_at(input int n);
    int bit_index;
    bit_index = n / 4;
    if (n % 4 == 0 && bit_index > 0 && line[bit_index] != line[bit_index - 1]) return 8'd128;
    return line[bit_index] ? 8'd200 : 8'd56;
  endfunction

  blk_tag_t    entered [int];
  symbol_rec_t symbols [int];
  int          errors = 0, decided = 0, decoded = 0, commas = 0;

  initial begin
    for (int s = 0; s < BLOCKS * 8 / 40 + 2; s++)
      for (int i = 9; i >= 0; i--) line.push_back(CODES[s % 4][i]);

    settings = '0;
    settings.tap0_eff   = 18'sd16384;
    settings.threshold  = 16'sd2048;
    settings.period     = RESET_PERIOD;
    settings.kp         = RESET_KP;
    settings.ki         = RESET_KI;
    settings.lock_count = RESET_LOCK_COUNT;
    settings.mode       = MODE_PATTERN;
    settings.edge_pol   = RESET_EDGE_POL;
    settings.level_time = RESET_LEVEL_TIME;
    settings.level_pol  = RESET_LEVEL_POL;
    settings.pat_length = 5'd1;
    for (int e = 0; e < 16; e++) begin
      settings.pat_value[e] = RESET_PAT_VALUE;
      settings.pat_mask[e]  = RESET_PAT_MASK;
    end

    in_tag = '0;
    in_x = '0;
    block_index = FIRST_BLOCK;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    for (int i = 0; i < BLOCKS + 40; i++) begin
      logic [60:0] block;
      @(posedge clk);
      block = FIRST_BLOCK + 61'(i);
      block_index <= block;
      in_tag <= '{valid: i < BLOCKS, first: i == 0, apply: i == 0, blk: block[20:0]};
      for (int s = 0; s < 8; s++) in_x[s] <= sample_at(8 * i + s);
      entered[i] = '{valid: i < BLOCKS, first: i == 0, apply: i == 0, blk: block[20:0]};
    end

    if (decoded < 200 || decided < 50 || decided != commas) begin
      $display("FAIL: %0d symbols decoded, %0d K28.5, %0d decisions", decoded, commas, decided);
      errors++;
    end
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: %0d symbols, %0d decisions at latency %0d", decoded, decided, DECISION_LATENCY);
    $finish;
  end

  // Symbols after lock alternate K28.5 and D21.5 without errors
  always @(posedge clk) begin
    if (!rst && tap_symbol.valid && tap_symbol_tag.valid) begin
      int block;
      block = int'(21'(tap_symbol_tag.blk - FIRST_BLOCK[20:0]));
      symbols[block] = tap_symbol;
      decoded++;
      if ({tap_symbol.k, tap_symbol.data} == 9'h1BC) commas++;
      else if ({tap_symbol.k, tap_symbol.data} != 9'h0B5) begin
        $display("FAIL: block %0d decodes %h", block, {tap_symbol.k, tap_symbol.data});
        errors++;
      end
      if (decoded > 1 && (tap_symbol.code_err || tap_symbol.disp_err)) begin
        $display("FAIL: block %0d flags code %0d disparity %0d", block, tap_symbol.code_err, tap_symbol.disp_err);
        errors++;
      end
    end
  end

  // Decisions: the tag entered DECISION_LATENCY clocks earlier, the time is the symbol end
  always @(posedge clk) begin
    if (!rst && block_index >= FIRST_BLOCK + 61'(DECISION_LATENCY)) begin
      int block;
      block = int'(block_index - FIRST_BLOCK) - DECISION_LATENCY;
      if (decision_tag != entered[block]) begin
        $display("FAIL: decision tag %h in clock of block %0d, entered %h", decision_tag, block, entered[block]);
        errors++;
      end
      if (decision[1].valid || decision[2].valid || decision[3].valid) begin
        $display("FAIL: block %0d has more than one pattern event", block);
        errors++;
      end
      if (decision[0].valid) begin
        logic [63:0] expected;
        decided++;
        if (!symbols.exists(block)) begin
          $display("FAIL: decision for block %0d without a symbol", block);
          errors++;
        end else begin
          expected = {FIRST_BLOCK + 61'(block), 3'd0} - 64'd8
                   + 64'((symbols[block].stop[31:8] - (FIRST_BLOCK[20:0] + 21'(block) - 21'd1) * 8) & 24'hFFFFFF);
          if (decision[0].index != expected || decision[0].frac != symbols[block].stop[7:0]
              || decision_offset[0] != 12'(decision[0].index - {FIRST_BLOCK + 61'(block), 3'd0})
              || decision[0].mode != MODE_PATTERN) begin
            $display("FAIL: block %0d decided at %h.%h, symbol ends at %h.%h", block, decision[0].index,
                     decision[0].frac, expected, symbols[block].stop[7:0]);
            errors++;
          end
        end
      end
    end
  end

endmodule
