// Holdoff of the pattern qualifier at the 2^24-sample horizon, in edge mode with the largest holdoff
module tb_trig_holdoff;
  import dso_pkg::*;

  localparam int LAG = 24;
  localparam logic [60:0] FIRST_BLOCK = 61'h0_0000_00AB_CDEF_0000 >> 3;
  localparam longint HOLDOFF = 64'hFF_FFFF;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [60:0]     block_index;
  logic            settings_load;
  chan_settings_t  settings;
  blk_tag_t        in_tag, out_tag;
  symbol_rec_t     in_symbol;
  logic            in_lock, in_lock_late;
  edge_rec_t [2:0] in_edges;
  logic            inc_code_err, inc_disp_err, inc_a_match;

  trig_event_t [3:0] out_events;
  logic [3:0][11:0]  out_offsets;
  logic [2:0]        inc_match;

  pattern_qualifier #(.ENTRY_LAG(LAG)) dut (.*);

  // Rising edges, as sample numbers from the first block, and whether each one qualifies
  typedef struct { longint sample; bit qualifies; string what; } edge_t;
  edge_t edges [$];
  edge_t expected [$];

  function automatic logic [63:0] index_of(input longint sample);
    return {3'd0, FIRST_BLOCK} * 8 + 64'(sample);
  endfunction

  int errors = 0;
  int seen = 0;

  initial begin
    longint first, second, third;
    longint last_block;

    // First event, then candidates one sample inside and at the end of its holdoff
    first = 83;
    edges.push_back('{first, 1'b1, "first event"});
    edges.push_back('{first + HOLDOFF - 1, 1'b0, "one sample inside the holdoff"});
    edges.push_back('{first + HOLDOFF, 1'b1, "at the end of the holdoff"});

    // After 2^25 samples and more without a candidate the last event is long forgotten,
    // and the new one holds off the next
    second = first + HOLDOFF;
    third = second + (longint'(1) << 25) + 1000;
    edges.push_back('{third, 1'b1, "2^25 samples after the last event"});
    edges.push_back('{third + 100, 1'b0, "inside the holdoff of the new event"});
    last_block = (third + 100) / 8 + 4;
    foreach (edges[i]) if (edges[i].qualifies) expected.push_back(edges[i]);

    settings = '0;
    settings.mode     = MODE_EDGE;
    settings.edge_pol = 2'b01;
    settings.holdoff  = 24'(HOLDOFF);
    in_tag = '0; in_symbol = '0; in_lock = 1'b0; in_lock_late = 1'b0; in_edges = '0;
    settings_load = 1'b0;
    block_index = FIRST_BLOCK - 61'd40 + 61'(LAG);
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // The block at the qualifier input entered the chain LAG clocks earlier
    for (longint clock = -40; clock <= last_block + 8; clock++) begin
      logic [60:0] block;
      @(posedge clk);
      block = FIRST_BLOCK + 61'(clock);
      block_index <= block + 61'(LAG);
      settings_load <= clock + LAG == 0;
      in_tag <= '{valid: 1'b1, first: clock == 0, apply: clock == 0, blk: block[20:0]};
      in_edges <= '0;
      if (edges.size() != 0 && edges[0].sample / 8 == clock) begin
        edge_rec_t [2:0] record;
        int slot;
        record = '0;
        slot = 0;
        while (edges.size() != 0 && edges[0].sample / 8 == clock && slot < 3) begin
          logic [63:0] index;
          index = index_of(edges[0].sample);
          record[slot] = '{valid: 1'b1, rising: 1'b1, pos: 3'(edges[0].sample % 8), raw: 8'd0, corr: 8'd0,
                           stamp: {index[23:0], 8'd0}};
          slot++;
          void'(edges.pop_front());
        end
        in_edges <= record;
      end
    end

    if (seen != expected.size()) begin
      $display("FAIL: %0d events, expected %0d", seen, expected.size());
      errors++;
    end
    if (errors == 0) $display("PASS: %0d events, holdoff of %0d samples kept and forgotten at 2^24", seen, HOLDOFF);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $finish;
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (out_events[slot].valid) begin
          if (seen >= expected.size()) begin
            $display("FAIL: extra event at sample %0d", out_events[slot].index - index_of(0));
            errors++;
          end else if (out_events[slot].index != index_of(expected[seen].sample) || out_events[slot].frac != 8'd0
                       || out_events[slot].mode != MODE_EDGE) begin
            $display("FAIL: event %0d at sample %0d, expected %s at %0d", seen, out_events[slot].index - index_of(0),
                     expected[seen].what, expected[seen].sample);
            errors++;
          end
          seen++;
        end
      end
    end
  end

endmodule
