// Release, combining, drops, force and record window of the combiner
module tb_trig_combiner;
  import dso_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [60:0]       block_index;
  logic [3:0][3:0]   decision_valid;
  trig_mode_e [3:0][3:0] decision_mode;
  logic [3:0][3:0][7:0] decision_frac;
  logic [3:0][3:0][11:0] decision_offset;
  logic [3:0]        decision_block_valid;
  logic [3:0][3:0]   decision_held;
  logic [3:0][2:0]   inc_drop;
  logic [3:0]        sources;
  logic [16:0]       pre, length;
  logic              arm_req, force_req, arm;
  logic              armed, recording, accept;
  logic [63:0]       trigger_index;
  logic [7:0]        trigger_frac;
  logic [2:0]        trigger_source;
  trig_mode_e        trigger_mode;
  logic [7:0]        ring_we;
  logic              ring_freeze, ring_unfreeze, frozen, idle;
  logic [16:0]       record_pre, record_length;
  logic [15:0]       record_last_block;

  trig_combiner dut (.*);

  // Upper bits of the index are set so that the 16-bit wait counts wrap during the test
  localparam logic [60:0] BASE = 61'h0_0000_0ABC_DEF0_FF00 >> 3;
  int clock = 0;
  int errors = 0;

  function automatic logic [63:0] at(input int block, input int offset);
    return {BASE + 61'(block), 3'd0} + 64'(offset);
  endfunction

  task automatic decide(input int channel, input trig_mode_e mode, input logic [63:0] index, input logic [7:0] frac,
                        input int slot = 0);
    decision_valid[channel][slot] <= 1'b1;
    decision_mode[channel][slot] <= mode;
    decision_frac[channel][slot] <= frac;
    decision_offset[channel][slot] <= 12'(index - {BASE + 61'(clock - 30), 3'd0});
  endtask

  task automatic check(input string what, input logic condition);
    if (!condition) begin
      $display("FAIL at block %0d: %s", clock, what);
      errors++;
    end
  endtask

  int accepts = 0, drops = 0, freezes = 0;

  always @(posedge clk) begin
    if (!rst) begin
      accepts += int'(accept);
      for (int c = 0; c < 4; c++) drops += int'(inc_drop[c]);
      freezes += int'(ring_freeze);
    end
  end

  initial begin
    decision_valid = '0;
    decision_mode = '{default: MODE_OFF};
    decision_frac = '0;
    decision_offset = '0;
    decision_block_valid = '0;
    sources = 4'hF;
    pre = 17'd64;
    length = 17'd256;
    arm_req = 1'b0;
    force_req = 1'b0;
    block_index = BASE;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    for (clock = 0; clock < 1400; clock++) begin
      @(posedge clk);
      block_index <= BASE + 61'(clock);
      arm_req <= 1'b0;
      force_req <= 1'b0;
      decision_valid <= '0;
      decision_block_valid <= 4'hF;

      // System inputs are presented a clock before the one in which they take effect
      case (clock + 1)
        1000: begin arm_req <= 1'b1; sources <= 4'b0111; end
        1140: begin arm_req <= 1'b1; sources <= 4'hF; end
        1150: arm_req <= 1'b1;
        1210: force_req <= 1'b1;
        1280: arm_req <= 1'b1;
        1290: force_req <= 1'b1;
        1350: begin arm_req <= 1'b1; pre <= 17'd70; end
        1351: force_req <= 1'b1;
        default: ;
      endcase

      case (clock)
        // Channel 1 and 2 tie, channel 0 is later, channel 3 is not a source
        1100: begin
          decide(0, MODE_PATTERN, at(1070, 4), 8'h00);
          decide(1, MODE_EDGE, at(1070, 3), 8'h80);
          decide(2, MODE_LEVEL, at(1070, 3), 8'h80);
          decide(3, MODE_EDGE, at(1070, 0), 8'h00);
        end
        // A second event while one is held is dropped; an invalid block discards the held one,
        // also in the clock in which it would be released
        1200: decide(3, MODE_EDGE, at(1175, 5), 8'h00);
        1201: decide(3, MODE_EDGE, at(1171, 5), 8'h00);
        1203: decision_block_valid[3] <= 1'b0;
        1215: decide(0, MODE_EDGE, at(1185, 2), 8'h00);
        1217: decision_block_valid[0] <= 1'b0;

        // Forced trigger alone at 1210, then one at 1290 that ties with channel 2 and loses
        1320: decide(2, MODE_PATTERN, at(1290, 0), 8'h00);

        // An arm at 1350 with a pre of 70 puts the forced trigger of 1351 at sample 6 of its word.
        // Of three events of one block, the first starts before the arm index, the second is
        // held and the third is dropped.
        1388: begin
          decide(1, MODE_EDGE, at(1358, 5), 8'h00, 0);
          decide(1, MODE_EDGE, at(1358, 7), 8'h00, 1);
          decide(1, MODE_EDGE, at(1358, 7), 8'h80, 2);
        end
        default: ;
      endcase

      // Expected outputs, registered one clock after the deciding clock
      case (clock)
        1001: check("armed after arm request", armed);
        1103: check("accept of channel 1 at its release", accept && trigger_index == at(1070, 3)
                    && trigger_frac == 8'h80 && trigger_source == 3'd1 && trigger_mode == MODE_EDGE && !armed);
        1128: check("ring still writing", ring_we == 8'hFF && !frozen);
        1129: check("partial last word and freeze", ring_we == 8'h07 && ring_freeze);
        1130: check("frozen", ring_we == 8'h00 && frozen);
        1141: check("arm unfreezes the ring", armed && ring_unfreeze && !frozen && ring_we == 8'hFF);
        1151: check("arm while armed keeps it armed", armed);
        1201: check("event held", decision_held == 16'h1000);
        1202: check("drop on channel 3", inc_drop == {3'd1, 3'd0, 3'd0, 3'd0} && decision_held == '0);
        1243: check("forced accept", accept && trigger_source == 3'd4 && trigger_index == at(1210, 0));
        1323: check("channel wins a tie with the forced trigger", accept && trigger_source == 3'd2
                    && trigger_index == at(1290, 0));
        1389: check("second event held, third dropped", decision_held == 16'h0020
                    && inc_drop == {3'd0, 3'd0, 3'd1, 3'd0});
        1391: check("forced trigger off a word boundary wins", accept && trigger_source == 3'd4
                    && trigger_index == at(1358, 6) && trigger_frac == 8'h00);
        default: if (clock > 3 && accept) check("unexpected accept", 1'b0);
      endcase
    end

    check("four accepts", accepts == 4);
    check("two drops", drops == 2);
    if (errors == 0) $display("PASS: %0d accepts, %0d drops, %0d freezes", accepts, drops, freezes);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $finish;
  end

endmodule
