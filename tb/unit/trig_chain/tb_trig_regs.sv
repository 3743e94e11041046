// Register path, control side: range refusals, error codes of the decode, the
// refused re-arm flag, and the replay of the written
// fields when the trigger domain leaves reset, with host transfers in between.
// The command stream is checked for its grouping (every SET before a marker
// belongs to the marker's channel) and for the settings it leaves behind.
module tb_trig_regs;
  import dso_pkg::*;
  import bus_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #10 clk = ~clk;

  bus_req_t    bus_req;
  bus_rsp_t    bus_rsp;
  logic        bus_ready;
  logic        cmd_valid, cmd_full;
  logic [45:0] cmd_data;
  logic        event_pop, snap_req;
  logic        trig_in_reset, rearm_refused;
  logic [16:0] length;

  trig_regs dut (
    .clk, .rst, .bus_req, .bus_rsp, .bus_ready,
    .cmd_valid, .cmd_data, .cmd_full, .cmd_ready(1'b1), .cmd_drained(fill == 0 && !cmd_valid),
    .event_empty(1'b1), .event_head('0), .event_pop, .event_overflow(1'b0),
    .trig_in_reset, .armed(1'b0), .rearm_refused, .chan_valid(4'hF), .chan_acq(4'hF), .chan_locked(4'hF),
    .trigger_toggle(1'b0), .trigger_index('0), .trigger_frac('0), .trigger_source('0), .trigger_mode('0),
    .snap_req, .snap_select(), .snap_ack(1'b0), .snap_value('0),
    .length
  );

  localparam logic [2:0] CMD_SET   = 3'd1;
  localparam logic [2:0] CMD_APPLY = 3'd2;
  localparam logic [2:0] CMD_SYS   = 3'd4;

  int errors = 0;

  // Addresses of the slave's range that hold no register
  localparam logic [15:0] UNLISTED [8] = '{16'h0105, 16'h0107, 16'h010B, 16'h0116, 16'h01FF, 16'h0201,
                                          16'h0A00, 16'h0FFF};
  localparam int UNLISTED_FIELDS [9] = '{'h00, 'h17, 'h1F, 'h43, 'h47, 'h4A, 'h57, 'h80, 'h3FF};
  localparam logic [15:0] READ_ONLY [11] = '{16'h1041, 16'h1442, 16'h1850, 16'h1C55, 16'h1456, 16'h0101, 16'h0108,
                                            16'h010A, 16'h0110, 16'h0111, 16'h0114};
  localparam logic [15:0] WRITE_ONLY [3] = '{16'h1049, 16'h0100, 16'h0115};
  // {offset, value} of sequence settings outside their range
  localparam logic [39:0] SEQUENCE_REFUSED [8] = '{{8'h13, 32'd0}, {8'h13, 32'd9}, {8'h14, 32'd0},
                                                  {8'h14, 32'h0000_0011}, {8'h14, 32'h1_0001},
                                                  {8'h16, 32'd0}, {8'h16, 32'h1000_0000}, {8'h16, 32'h8000_0400}};

  task automatic check(input string what, input logic condition);
    if (!condition) begin
      $display("FAIL: %s", what);
      errors++;
    end
  endtask

  // Command FIFO of 16 entries, drained slowly under backpressure
  logic [45:0] commands [$];
  bit          backpressure = 1'b0;
  int          fill = 0;

  assign cmd_full = fill == 16;

  always @(posedge clk) begin
    if (cmd_valid) begin
      if (cmd_full) begin
        $display("FAIL: command pushed while the FIFO is full");
        errors++;
      end
      commands.push_back(cmd_data);
    end
    fill <= fill + int'(cmd_valid && !cmd_full) - int'(fill != 0 && (!backpressure || $urandom_range(7) == 0));
  end

  // Bus master, one transfer at a time, with the interconnect's timeout
  task automatic transfer(input logic read, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic err, output logic [31:0] rdata);
    int waited;
    @(posedge clk);
    bus_req <= '{master: 1'b0, en: 1'b1, read: read, addr: addr, wdata: wdata};
    @(posedge clk);
    bus_req.en <= 1'b0;
    waited = 0;
    while (!bus_rsp.ack && !bus_rsp.err && waited < 256) begin
      @(posedge clk);
      waited++;
    end
    check($sformatf("answer to %04x within the timeout", addr), waited < 256);
    err = bus_rsp.err;
    rdata = bus_rsp.rdata;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata, input logic expect_err = 1'b0,
                       input logic [31:0] expect_code = 32'd0);
    logic err;
    logic [31:0] rdata;
    transfer(1'b0, addr, wdata, err, rdata);
    check($sformatf("write %04x = %08x answered %s", addr, wdata, err ? "err" : "ack"), err == expect_err);
    if (expect_err) check($sformatf("error code %08x for %04x", rdata, addr), rdata == expect_code);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata);
    logic err;
    transfer(1'b1, addr, 32'd0, err, rdata);
    check($sformatf("read %04x answered", addr), !err);
  endtask

  task automatic read_err(input logic [15:0] addr, input logic [31:0] expect_code);
    logic err;
    logic [31:0] rdata;
    transfer(1'b1, addr, 32'd0, err, rdata);
    check($sformatf("read %04x refused", addr), err);
    check($sformatf("error code %08x for the read of %04x", rdata, addr), rdata == expect_code);
  endtask

  function automatic logic [15:0] field(input int channel, input int offset);
    return 16'h1000 + 16'(channel * 'h400 + offset);
  endfunction

  // Settings as the trigger domain would hold them after the command stream
  logic [3:0][63:0][31:0] applied;
  logic [2:0][31:0]       system;
  logic [3:0][1:0][31:0]  folded;
  int                     markers [4];

  task automatic replay_stream(input string what);
    int group_channel;
    group_channel = -1;
    foreach (commands[i]) begin
      logic [2:0] kind;
      logic [1:0] channel;
      logic [7:0] id;
      kind = commands[i][45:43];
      channel = commands[i][41:40];
      id = commands[i][39:32];
      if (kind == CMD_SET) begin
        if (group_channel >= 0 && group_channel != int'(channel)) begin
          $display("FAIL: %s: SET of channel %0d inside a group of channel %0d", what, channel, group_channel);
          errors++;
        end
        group_channel = channel;
        if (id < 8'h40) applied[channel][id[5:0]] = commands[i][31:0];
        else folded[channel][id[0]] = commands[i][31:0];
      end else if (kind == CMD_APPLY) begin
        if (group_channel >= 0 && group_channel != int'(channel)) begin
          $display("FAIL: %s: marker of channel %0d closes a group of channel %0d", what, channel, group_channel);
          errors++;
        end
        group_channel = -1;
        markers[channel]++;
      end else if (kind == CMD_SYS) begin
        system[id - 8'h40] = commands[i][31:0];
      end
    end
    check({what, ": last group closed"}, group_channel == -1);
    commands.delete();
  endtask

  task automatic reset_trigger();
    @(posedge clk);
    trig_in_reset <= 1'b1;
    repeat (20) @(posedge clk);
    trig_in_reset <= 1'b0;
  endtask

  // The replay runs until every field has been looked at, then the FIFO drains
  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 200 || dut.replaying) begin
      @(posedge clk);
      quiet = cmd_valid ? 0 : quiet + 1;
    end
  endtask

  initial begin
    logic [31:0] value;
    bus_req = '0;
    trig_in_reset = 1'b1;
    // The refusal toggle may come up either way
    rearm_refused = 1'b1;
    applied = '0;
    system = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    trig_in_reset <= 1'b0;
    begin
      int clocks;
      clocks = 0;
      @(posedge clk);
      while (dut.replaying) begin
        @(posedge clk);
        clocks++;
      end
      $display("replay with no field written: %0d clocks", clocks);
    end
    wait_quiet();
    check("no replay of reset values", commands.size() == 0);

    // Nominal period range, 3 to 512 samples
    write(field(1, 'h08), (32'd3 << 20) - 1, 1'b1, ERR_RANGE);
    write(field(1, 'h08), (32'd512 << 20) + 1, 1'b1, ERR_RANGE);
    write(field(1, 'h08), 32'hFFFF_FFFF, 1'b1, ERR_RANGE);
    write(field(1, 'h08), 32'd0, 1'b1, ERR_RANGE);
    read(field(1, 'h41), value);
    check("refused period leaves nothing to apply", value[0] == 1'b0);
    read(field(1, 'h08), value);
    check("refused period leaves the register", value == RESET_PERIOD);
    write(field(1, 'h08), 32'd3 << 20);
    read(field(1, 'h08), value);
    check("period of 3 samples taken", value == 32'd3 << 20);
    write(field(1, 'h08), 32'd512 << 20);
    read(field(1, 'h08), value);
    check("period of 512 samples taken", value == 32'd512 << 20);
    write(16'h0102, 32'd65537, 1'b1, ERR_RANGE);
    write(16'h0103, 32'd0, 1'b1, ERR_RANGE);

    // Sequence settings: reset values, and the range of the whole written word
    read(field(3, 'h13), value);
    check("SEQ_A_LENGTH reset value", value == 32'd1);
    read(field(3, 'h14), value);
    check("SEQ_B_LENGTH reset value", value == 32'd1);
    read(field(3, 'h15), value);
    check("SEQ_LIMIT_KIND reset value", value == 32'd0);
    read(field(3, 'h16), value);
    check("SEQ_LIMIT reset value", value == 32'd1024);
    foreach (SEQUENCE_REFUSED[i]) write(field(2, SEQUENCE_REFUSED[i][39:32]), SEQUENCE_REFUSED[i][31:0], 1'b1, ERR_RANGE);
    read(field(2, 'h41), value);
    check("refused sequence settings leave nothing to apply", value[0] == 1'b0);
    read(field(2, 'h16), value);
    check("refused limit leaves the register", value == 32'd1024);
    write(field(2, 'h13), 32'd8);
    write(field(2, 'h14), 32'd1);
    write(field(2, 'h15), 32'hFFFF_FFFF);
    write(field(2, 'h16), 32'h0FFF_FFFF);
    read(field(2, 'h13), value);
    check("PA of 8 taken", value == 32'd8);
    read(field(2, 'h15), value);
    check("limit kind keeps its one bit", value == 32'd1);
    read(field(2, 'h16), value);
    check("limit of 2^28 - 1 taken", value == 32'h0FFF_FFFF);
    write(field(2, 'h16), 32'd1);
    write(field(2, 'h13), 32'd1);
    write(field(2, 'h15), 32'd0);
    // PRE and LENGTH are checked on the whole word, not on their 17 bits
    write(16'h0102, 32'h0002_0000, 1'b1, ERR_RANGE);
    write(16'h0102, 32'h8000_0000, 1'b1, ERR_RANGE);
    write(16'h0103, 32'h0003_0000, 1'b1, ERR_RANGE);
    write(16'h0103, 32'h8001_0000, 1'b1, ERR_RANGE);
    read(16'h0102, value);
    check("refused PRE leaves the register", value == 32'(RESET_PRE));
    read(16'h0103, value);
    check("refused LENGTH leaves the register", value == 32'(RESET_LENGTH));
    check("refused PRE and LENGTH leave LENGTH for the segment manager", length == RESET_LENGTH);

    // Offsets outside the map, in the system range and in every channel's range
    foreach (UNLISTED[i]) begin
      write(UNLISTED[i], 32'd1, 1'b1, ERR_OFFSET);
      read_err(UNLISTED[i], ERR_OFFSET);
    end
    for (int c = 0; c < 4; c++) begin
      foreach (UNLISTED_FIELDS[i]) begin
        write(field(c, UNLISTED_FIELDS[i]), 32'd1, 1'b1, ERR_OFFSET);
        read_err(field(c, UNLISTED_FIELDS[i]), ERR_OFFSET);
      end
    end

    // Read-only registers refuse writes, write-only ones read as zero
    foreach (READ_ONLY[i]) write(READ_ONLY[i], 32'hFFFF_FFFF, 1'b1, ERR_READ_ONLY);
    foreach (WRITE_ONLY[i]) begin
      read(WRITE_ONLY[i], value);
      check($sformatf("write-only %04x reads as zero", WRITE_ONLY[i]), value == 32'd0);
    end
    check("no command from the refused transfers", commands.size() == 0);

    // A refused re-arm shows in TRIG_STATUS bit 4 until the host arms, and a force does not clear it
    read(16'h0101, value);
    check("no refused re-arm after the reset", value[4] == 1'b0);
    rearm_refused <= 1'b0;
    repeat (3) @(posedge clk);
    read(16'h0101, value);
    check("refused re-arm shown", value[4] == 1'b1);
    write(16'h0100, 32'd2);
    read(16'h0101, value);
    check("refused re-arm kept by a force", value[4] == 1'b1);
    write(16'h0100, 32'd1);
    read(16'h0101, value);
    check("refused re-arm cleared by the host's arm", value[4] == 1'b0);
    wait_quiet();
    commands.delete();

    // Correction table: the bank in use refuses the entry and keeps the address
    write(field(2, 'h48), 32'h0_05);
    write(field(2, 'h49), 32'h33, 1'b1, ERR_OFFSET);
    read(field(2, 'h48), value);
    check("refused table write keeps TABLE_ADDR", value == 32'h005);
    check("no table command for the bank in use", commands.size() == 0);
    write(field(2, 'h48), 32'h2_05);
    write(field(2, 'h49), 32'h33);
    read(field(2, 'h48), value);
    check("table write to the other bank steps TABLE_ADDR", value == 32'h206);
    wait_quiet();
    check("one table command for the other bank", commands.size() == 1 && commands[0][45:43] == 3'd3
          && commands[0][17:0] == {10'h205, 8'h33});
    commands.delete();

    // Fields on three channels, channel 0 applied, PRE and SOURCES changed
    write(field(0, 'h02), 32'h6000);
    write(field(0, 'h03), 32'h3000);
    write(field(0, 'h0D), 32'd1);
    write(field(0, 'h12), 32'd3);
    for (int e = 0; e < 3; e++) write(field(0, 'h20 + e), 32'h100 + e);
    write(field(0, 'h40), 32'd1);
    write(field(2, 'h07), 32'd1);
    write(field(2, 'h11), 32'd1000);
    write(field(3, 'h01), 32'd12);
    write(16'h0102, 32'd100);
    write(16'h0104, 32'd5);
    check("LENGTH output", length == RESET_LENGTH);
    write(16'h0103, 32'd4000);
    check("LENGTH output follows", length == 17'd4000);
    write(16'h0103, 32'd65536);
    wait_quiet();
    replay_stream("before the reset");

    // Replay with backpressure, no host transfers
    applied = '0;
    system = '0;
    backpressure = 1'b1;
    reset_trigger();
    wait_quiet();
    backpressure = 1'b0;
    replay_stream("replay");
    check("one marker per channel", markers[0] == 2 && markers[1] == 1 && markers[2] == 1 && markers[3] == 1);
    check("system settings replayed", system[0] == 32'd100 && system[1] == 32'd0 && system[2] == 32'd5);
    for (int c = 0; c < 4; c++) begin
      for (int f = 1; f < 64; f++) begin
        logic [31:0] shown;
        if (f > 'h16 && f < 'h20) continue;
        read(field(c, f), shown);
        if (applied[c][f] != 32'd0 && applied[c][f] != shown) begin
          $display("FAIL: channel %0d field %02x replayed %08x, register %08x", c, f, applied[c][f], shown);
          errors++;
        end
      end
      read(field(c, 'h41), value);
      check($sformatf("channel %0d has nothing left to apply", c), value[0] == 1'b0);
    end
    check("period replayed", applied[1][8] == 32'd512 << 20);
    check("gain folded into the taps", folded[0][0] == 32'd18432 && folded[0][1] == 32'd0);
    read(field(2, 'h42), value);
    check("bank of the replayed CORR_BANK", value == 32'd1);

    // Host transfers during a replay: reads, a field write, and an apply of another channel
    for (int f = 1; f <= 'h12; f++) if (f != 'h08 && f != 'h0D) write(field(0, f), 32'(f));
    write(field(0, 'h40), 32'd1);
    wait_quiet();
    commands.delete();
    backpressure = 1'b1;
    reset_trigger();
    repeat (12) @(posedge clk);
    read(16'h0102, value);
    check("PRE during the replay", value == 32'd100);
    write(field(1, 'h0B), 32'd1);
    write(field(1, 'h40), 32'd1);
    read(field(0, 'h05), value);
    check("field read during the replay", value == 32'h5);
    wait_quiet();
    backpressure = 1'b0;
    markers = '{default: 0};
    replay_stream("replay with transfers");
    check("the host apply split the open group", markers[0] == 2 && markers[1] == 2);

    // Every field of every channel written, then a reset: the replay's list entries
    for (int c = 0; c < 4; c++) begin
      for (int f = 1; f < 64; f++) begin
        if (f > 'h16 && f < 'h20) continue;
        write(field(c, f), f == 'h08 ? 32'd4 << 20 : f == 'h13 || f == 'h14 ? 32'd2 : 32'(f));
      end
    end
    write(16'h0102, 32'd100);
    write(16'h0103, 32'd4000);
    wait_quiet();
    commands.delete();
    reset_trigger();
    wait_quiet();
    begin
      int entries;
      entries = 0;
      foreach (commands[i])
        if (commands[i][45:43] == CMD_SYS || commands[i][45:43] == CMD_SET && commands[i][39:32] < 8'h40) entries++;
      $display("replay with every field written: %0d event list entries", entries);
      check("replay entries with every field written", entries == 4 * 54 + 3);
    end

    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: period range, replay of the written fields in groups, transfers during a replay");
    $finish;
  end

endmodule
