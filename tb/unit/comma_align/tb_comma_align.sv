// Comma alignment and decoder together, on a hand-built 8b/10b stream
module tb_comma_align;
  import dso_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  blk_tag_t       in_tag;
  bit_rec_t [2:0] in_bits;
  chan_settings_t settings;
  blk_tag_t       align_tag, out_tag;
  logic           align_valid, align_lock, align_lock_late, align_locked;
  logic [9:0]     align_code;
  short_time_t    align_start, align_stop;
  symbol_rec_t    out_symbol;
  logic           out_lock, out_lock_late;

  comma_align u_align (
    .clk, .rst, .in_tag, .in_bits, .settings,
    .out_tag(align_tag), .out_valid(align_valid), .out_code(align_code),
    .out_start(align_start), .out_stop(align_stop), .out_lock(align_lock),
    .out_lock_late(align_lock_late), .out_locked(align_locked)
  );

  decoder_8b10b u_decoder (
    .clk, .rst, .in_tag(align_tag), .in_valid(align_valid), .in_code(align_code),
    .in_start(align_start), .in_stop(align_stop), .in_lock(align_lock), .in_lock_late(align_lock_late),
    .out_tag, .out_symbol, .out_lock, .out_lock_late
  );

  // Stream: three stray bits, twelve symbols, one slipped bit, six more symbols
  localparam int SYMBOLS = 18;
  logic [9:0] codes [SYMBOLS] = '{
    10'b0011111010, 10'b1010101010, 10'b1100000101, 10'b1010101010,
    10'b0011111010, 10'b0110001011, 10'b1100000101, 10'b1100000101,
    10'b0000000000, 10'b0011111010, 10'b1010101010, 10'b1100000101,
    10'b0011111010, 10'b1010101010, 10'b1100000101, 10'b1010101010,
    10'b0011111010, 10'b1010101010
  };

  // Expected decode of the symbols that come out aligned: {k, data, code error, disparity error}
  typedef struct { int index; logic [8:0] value; logic code_err; logic disp_err; } expect_t;
  expect_t expected [] = '{
    '{2, 9'h1BC, 0, 0}, '{3, 9'h0B5, 0, 0}, '{4, 9'h1BC, 0, 0}, '{5, 9'h000, 0, 0},
    '{6, 9'h1BC, 0, 0}, '{7, 9'h1BC, 0, 1}, '{8, 9'h000, 1, 0}, '{9, 9'h1BC, 0, 0},
    '{10, 9'h0B5, 0, 0}, '{11, 9'h1BC, 0, 0},
    '{14, 9'h1BC, 0, 0}, '{15, 9'h0B5, 0, 0}, '{16, 9'h1BC, 0, 0}, '{17, 9'h0B5, 0, 0}
  };

  logic bits [$];
  int   symbol_first_bit [SYMBOLS];

  // Reference aligner, one bit at a time as the specification states it
  typedef struct { logic [9:0] code; int first_bit; int last_bit; } ref_symbol_t;
  ref_symbol_t ref_symbols [$];

  task automatic run_reference(input int lock_count);
    int         p = 0, a = 0, cand = 0, counter = 0;
    logic       locked = 0;
    logic [9:0] last = '0;
    for (int n = 0; n < bits.size(); n++) begin
      last = {last[8:0], bits[n]};
      if (locked && p == (a + 9) % 10) ref_symbols.push_back('{last, n - 9, n});
      if (n >= 6 && (last[6:0] == 7'b0011111 || last[6:0] == 7'b1100000)) begin
        int cp = (p + 4) % 10;
        if (locked && cp == a) counter = 0;
        else begin
          if (cp == cand && counter != 0) counter++;
          else begin cand = cp; counter = 1; end
          if (counter >= lock_count) begin locked = 1; a = cand; counter = 0; end
        end
      end
      p = (p + 1) % 10;
    end
  endtask

  int lock_count;
  int errors = 0;
  int outputs = 0;
  int decoded = 0;

  function automatic int bit_time(input int n);
    return n * 1024 + 77;
  endfunction

  initial begin
    if (!$value$plusargs("lock=%d", lock_count)) lock_count = 2;
    settings = '0;
    settings.lock_count = 4'(lock_count);
    in_tag = '0;
    in_bits = '0;

    bits.push_back(1); bits.push_back(0); bits.push_back(1);
    for (int s = 0; s < SYMBOLS; s++) begin
      if (s == 12) bits.push_back(0);
      symbol_first_bit[s] = bits.size();
      for (int i = 9; i >= 0; i--) bits.push_back(codes[s][i]);
    end
    run_reference(lock_count);

    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // Two or three bits per block, in a fixed uneven pattern
    begin
      int n = 0;
      int block = 0;
      int pattern [5] = '{2, 3, 2, 2, 3};
      while (n < bits.size()) begin
        int take = pattern[block % 5];
        @(posedge clk);
        in_tag <= '{valid: 1'b1, first: block == 0, apply: block == 0, blk: 21'(block)};
        for (int j = 0; j < 3; j++) begin
          bit_rec_t b;
          b.valid = j < take && n + j < bits.size();
          b.value = b.valid ? bits[n + j] : 1'b0;
          b.start = 32'(bit_time(n + j));
          b.stop  = 32'(bit_time(n + j + 1));
          in_bits[j] <= b;
        end
        n += take;
        block++;
      end
      @(posedge clk);
      in_bits <= '0;
      repeat (8) @(posedge clk);
    end

    if (outputs != ref_symbols.size()) begin
      $display("FAIL: %0d symbols out, reference has %0d", outputs, ref_symbols.size());
      errors++;
    end
    if (lock_count == 2 && decoded != expected.size()) begin
      $display("FAIL: %0d decoded symbols checked, expected %0d", decoded, expected.size());
      errors++;
    end
    if (errors == 0) $display("PASS: lock count %0d, %0d symbols, %0d decodes checked", lock_count, outputs, decoded);
    else $display("FAIL: %0d errors", errors);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $finish;
  end

  // Checker on the decoder output
  always @(posedge clk) begin
    if (!rst && out_symbol.valid) begin
      ref_symbol_t r;
      r = ref_symbols[outputs];
      if (out_symbol.code != r.code || out_symbol.start != 32'(bit_time(r.first_bit))
          || out_symbol.stop != 32'(bit_time(r.last_bit + 1))) begin
        $display("FAIL: symbol %0d code %b start %0d stop %0d, expected %b %0d %0d", outputs,
                 out_symbol.code, out_symbol.start, out_symbol.stop, r.code,
                 bit_time(r.first_bit), bit_time(r.last_bit + 1));
        errors++;
      end
      for (int e = 0; e < expected.size(); e++) begin
        if (symbol_first_bit[expected[e].index] == r.first_bit) begin
          decoded++;
          if ({out_symbol.k, out_symbol.data} != expected[e].value || out_symbol.code_err != expected[e].code_err
              || out_symbol.disp_err != expected[e].disp_err) begin
            $display("FAIL: symbol %0d decodes to %h code_err %0d disp_err %0d, expected %h %0d %0d",
                     expected[e].index, {out_symbol.k, out_symbol.data}, out_symbol.code_err,
                     out_symbol.disp_err, expected[e].value, expected[e].code_err, expected[e].disp_err);
            errors++;
          end
        end
      end
      outputs++;
    end
  end

endmodule
