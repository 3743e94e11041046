// Full-depth record at maximum pre-trigger depth, trigger off a word boundary,
// with the combiner driving the ring and the first block of the record invalid
module tb_capture_ring;
  import dso_pkg::*;

  logic clk = 1'b0;
  logic sys_clk = 1'b0;
  logic rst = 1'b1;
  logic sys_rst = 1'b1;
  always #8 clk = ~clk;
  always #3 sys_clk = ~sys_clk;

  logic [60:0]       block_index;
  logic [3:0][3:0]   decision_valid;
  logic [3:0][3:0][11:0] decision_offset;
  logic [3:0][3:0]   decision_held;
  logic              armed, recording, accept;
  logic [63:0]       trigger_index;
  logic [7:0]        trigger_frac;
  logic [2:0]        trigger_source;
  trig_mode_e        trigger_mode;
  logic [7:0]        ring_we;
  logic              ring_freeze, ring_unfreeze, combiner_frozen, frozen;
  logic [3:0][2:0]   inc_drop;
  logic              arm_req;
  blk_tag_t          in_tag;
  logic [7:0][7:0]   in_x;
  logic              rd_en;
  logic [12:0]       rd_addr;
  logic [63:0]       rd_data;
  logic [1:0]        rd_valid;

  trig_combiner u_combiner (
    .clk, .rst, .block_index, .decision_valid, .decision_mode('{default: MODE_EDGE}), .decision_frac('0),
    .decision_offset, .decision_block_valid(4'hF), .sources(4'b0001),
    .pre(17'd65536), .length(17'd65536), .arm_req, .force_req(1'b0),
    .armed, .recording, .decision_held, .accept, .trigger_index, .trigger_frac,
    .trigger_source, .trigger_mode, .ring_we, .ring_freeze, .ring_unfreeze,
    .frozen(combiner_frozen), .idle(), .record_pre(), .record_length(), .record_last_block(), .inc_drop
  );

  capture_ring dut (
    .clk, .rst, .block_index, .in_tag, .in_x, .ring_we, .ring_frozen(combiner_frozen), .frozen,
    .sys_clk, .rd_en, .rd_addr, .rd_data, .rd_valid
  );

  localparam logic [60:0] BASE = 61'h0_0000_0001_FFFF_F000 >> 3;
  localparam int TRIGGER_BLOCK = 9000;
  localparam int TRIGGER_SAMPLE = 5;

  function automatic logic [7:0] code_of(input logic [63:0] index);
    return index[7:0] ^ index[15:8] ^ {index[18:16], 5'd0};
  endfunction

  logic [63:0] trigger, record_start, invalid_block;
  int errors = 0;

  initial begin
    trigger = {BASE + 61'(TRIGGER_BLOCK), 3'(TRIGGER_SAMPLE)};
    record_start = trigger - 64'd65536;
    invalid_block = record_start >> 3;
    decision_valid = '0;
    decision_offset = '0;
    arm_req = 1'b0;
    in_tag = '0;
    in_x = '0;
    rd_en = 1'b0;
    rd_addr = '0;
    block_index = BASE;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    sys_rst <= 1'b0;

    for (int clock = 0; clock < TRIGGER_BLOCK + 100; clock++) begin
      logic [60:0] block;
      @(posedge clk);
      block = BASE + 61'(clock);
      block_index <= block;
      in_tag <= '{valid: {3'd0, block} != invalid_block, first: 1'b0, apply: 1'b0, blk: block[20:0]};
      for (int s = 0; s < 8; s++) in_x[s] <= code_of({block, 3'(s)});
      arm_req <= clock == 100;
      decision_valid <= '0;
      if (clock == TRIGGER_BLOCK + 30) begin
        decision_valid[0][0] <= 1'b1;
        decision_offset[0][0] <= 12'(TRIGGER_SAMPLE);
      end
    end
    if (!frozen) begin
      $display("FAIL: ring not frozen after the record");
      errors++;
    end

    // Read back every word from the system clock, one address a clock, each word
    // exactly two clocks after its address. Each sample belongs to exactly one
    // place of the record.
    for (int step = 0; step < RING_WORDS + 2; step++) begin
      int word;
      @(negedge sys_clk);
      rd_en <= step < RING_WORDS;
      rd_addr <= 13'(step);
      word = step - 2;
      if (word < 0) continue;
      for (int p = 0; p < 8; p++) begin
        logic [63:0] sample;
        logic [15:0] offset;
        offset = 16'(word * 8 + p) - record_start[15:0];
        sample = record_start + 64'(offset);
        if (rd_data[8*p +: 8] != code_of(sample)) begin
          if (errors < 10) $display("FAIL: word %0d sample %0d holds %h, expected %h of sample %0d",
                                    word, p, rd_data[8*p +: 8], code_of(sample), sample - record_start);
          errors++;
        end
        if ((p == 0 || p == 7) && rd_valid[p / 7] != ((sample >> 3) != invalid_block)) begin
          $display("FAIL: word %0d valid bit %0d is %0d", word, p / 7, rd_valid[p / 7]);
          errors++;
        end
      end
    end

    if (errors == 0) $display("PASS: full-depth record read back, trigger at sample %0d of its word", TRIGGER_SAMPLE);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $finish;
  end

endmodule
