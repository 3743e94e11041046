// Arms in the trigger-side register path: an arm from the host or a re-arm from
// the drain is taken, with its ARM entry, only while the drain is ready, and a
// re-arm never overtakes or loses a command.
module tb_trig_apply;
  import dso_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #8 clk = ~clk;

  localparam logic [2:0] CMD_SET   = 3'd1;
  localparam logic [2:0] CMD_APPLY = 3'd2;
  localparam logic [2:0] CMD_SYS   = 3'd4;
  localparam logic [2:0] CMD_ARM   = 3'd5;

  logic        cmd_empty, cmd_pop;
  logic [45:0] cmd_data;
  logic        arm_req, arm_enable, rearm, event_valid;
  event_rec_t  event_rec;
  logic [60:0] block_index;

  trig_apply dut (
    .clk, .rst, .cmd_empty, .cmd_data, .cmd_pop,
    .chan_x('0), .chan_valid(4'hF), .retrain_pulse(4'h0),
    .block_index, .chain_index(), .chain_tag(), .chain_x(), .settings(), .tbl_we(), .tbl_addr(), .tbl_wdata(),
    .sys_pre(), .sys_length(), .sys_sources(), .arm_req, .force_req(), .armed(1'b0), .arm_enable, .rearm,
    .accept(1'b0), .accept_index('0), .accept_frac('0), .accept_source('0), .accept_mode('0),
    .event_valid, .event_rec, .event_full(1'b0)
  );

  // Command FIFO
  logic [45:0] queue [$];

  assign cmd_empty = queue.size() == 0;
  assign cmd_data  = cmd_empty ? '0 : queue[0];

  always @(posedge clk) if (cmd_pop) void'(queue.pop_front());

  int arms = 0, errors = 0;
  event_rec_t entries [$];

  always @(posedge clk) begin
    if (!rst && arm_req) arms++;
    if (!rst && event_valid) entries.push_back(event_rec);
  end

  task automatic check(input string what, input logic condition);
    if (!condition) begin
      $display("FAIL: %s", what);
      errors++;
    end
  endtask

  task automatic pulse_rearm();
    @(posedge clk);
    rearm <= 1'b1;
    @(posedge clk);
    rearm <= 1'b0;
  endtask

  function automatic int count(input event_kind_e kind);
    int n = 0;
    foreach (entries[i]) if (entries[i].kind == kind) n++;
    return n;
  endfunction

  initial begin
    arm_enable = 1'b0;
    rearm = 1'b0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // Neither arm is taken while the drain is not ready
    queue.push_back({CMD_ARM, 3'd4, 8'd0, 32'd0});
    pulse_rearm();
    repeat (10) @(posedge clk);
    check("no arm while not ready", arms == 0 && count(EV_ARM) == 0 && queue.size() == 0);

    // Both are taken when ready, each with its entry
    arm_enable = 1'b1;
    queue.push_back({CMD_ARM, 3'd4, 8'd0, 32'd0});
    repeat (10) @(posedge clk);
    pulse_rearm();
    repeat (10) @(posedge clk);
    check("host arm and re-arm taken", arms == 2 && count(EV_ARM) == 2);

    // A re-arm that meets a system setting in the same clock: both are taken, each with its entry
    entries.delete();
    @(posedge clk);
    rearm <= 1'b1;
    @(posedge clk);
    rearm <= 1'b0;
    queue.push_back({CMD_SYS, 3'd4, SET_PRE, 32'd100});
    repeat (10) @(posedge clk);
    check("re-arm and setting both taken", arms == 3 && count(EV_ARM) == 1 && count(EV_SET) == 1);

    // A re-arm during an apply waits for its entries and is taken after them
    entries.delete();
    queue.push_back({CMD_SET, 1'b0, 2'd1, 8'h0D, 32'd1});
    queue.push_back({CMD_SET, 1'b0, 2'd1, 8'h12, 32'd4});
    queue.push_back({CMD_APPLY, 1'b0, 2'd1, 8'd0, 32'd0});
    repeat (3) @(posedge clk);
    pulse_rearm();
    repeat (60) @(posedge clk);
    check("re-arm after an apply", arms == 4 && entries.size() == 3 && entries[2].kind == EV_ARM
          && entries[0].kind == EV_SET && entries[1].kind == EV_SET);
    check("replayed fields in order", entries[0].field == 8'h0D && entries[0].value == 32'd1
          && entries[1].field == 8'h12 && entries[1].value == 32'd4 && entries[0].channel == 3'd1);

    // A second apply replays its own fields only
    entries.delete();
    queue.push_back({CMD_SET, 1'b0, 2'd2, 8'h25, 32'h1BC});
    queue.push_back({CMD_APPLY, 1'b0, 2'd2, 8'd0, 32'd0});
    repeat (60) @(posedge clk);
    check("second apply", entries.size() == 1 && entries[0].field == 8'h25 && entries[0].value == 32'h1BC
          && entries[0].channel == 3'd2);

    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: %0d arms, none while the drain was not ready", arms);
    $finish;
  end

endmodule
