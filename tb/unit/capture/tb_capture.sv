// Testbench of one adc_capture with the behavioural ADC
`timescale 1ps/1ps
module tb_capture;
  import dso_pkg::*;

  localparam logic [15:0] BASE = 16'h2000;
  localparam int          S_RUN = 14;

  // Clocks. The trigger clock and the ADC sample grid come from one generator,
  // so their phase is fixed.
  logic clk_ctrl = 1'b0;
  logic clk_trig = 1'b0;

  always #10000 clk_ctrl = ~clk_ctrl;
  always #8000  clk_trig = ~clk_trig;

  logic [60:0] block_index = '0;
  always @(posedge clk_trig) block_index <= block_index + 1'b1;

  // DUT and ADC
  logic            rst_ctrl = 1'b1;
  logic            rst_trig = 1'b1;
  logic            trig_pll_locked = 1'b1;
  bus_req_t        bus_req = '0;
  bus_rsp_t        bus_rsp;
  logic            bus_ready;
  logic [7:0]      adc_d;
  logic            adc_dco;
  logic            adc_csb, adc_sclk, adc_sdio_o, adc_sdio_oe, adc_sync;
  logic            adc_sdio_out, adc_sdio_oe_model;
  logic            sdio;
  logic [7:0][7:0] out_x;
  logic            out_valid;
  logic            retrain_pulse;
  logic            adc_clk;
  longint          source_index;
  logic [7:0]      source_value;

  assign sdio = adc_sdio_oe ? adc_sdio_o : (adc_sdio_oe_model ? adc_sdio_out : 1'b1);

  function automatic logic [7:0] source_of(longint k);
    longint mixed = k * 64'h9E37_79B9_7F4A_7C15;
    return mixed[47:40];
  endfunction

  assign source_value = source_of(source_index);

  adc_capture #(.ADC(0)) dut (
    .adc_dco         (adc_dco),
    .adc_d           (adc_d),
    .adc_csb         (adc_csb),
    .adc_sclk        (adc_sclk),
    .adc_sdio_o      (adc_sdio_o),
    .adc_sdio_oe     (adc_sdio_oe),
    .adc_sdio_i      (sdio),
    .adc_sync        (adc_sync),
    .clk_ctrl        (clk_ctrl),
    .rst_ctrl        (rst_ctrl),
    .bus_req         (bus_req),
    .bus_rsp         (bus_rsp),
    .bus_ready       (bus_ready),
    .clk_trig        (clk_trig),
    .rst_trig        (rst_trig),
    .trig_pll_locked (trig_pll_locked),
    .block_index     (block_index),
    .out_x           (out_x),
    .out_valid       (out_valid),
    .retrain_pulse   (retrain_pulse),
    .adc_clk         (adc_clk)
  );

  adc_model adc (
    .lane         (adc_d),
    .dco          (adc_dco),
    .sync         (adc_sync),
    .spi_csb      (adc_csb),
    .spi_sclk     (adc_sclk),
    .spi_sdio_in  (sdio),
    .spi_sdio_out (adc_sdio_out),
    .spi_sdio_oe  (adc_sdio_oe_model),
    .source_index (source_index),
    .source_value (source_value)
  );

  // Bookkeeping
  int     errors = 0;
  longint latency_offset = -1;
  longint power_up_offset = -1;
  int     valid_blocks = 0;
  int     retrain_pulses = 0;
  bit     learn = 1'b0;

  int block_errors = 0;

  task automatic fail(string text);
    errors++;
    $display("FAIL %0t ps: %s", $time, text);
  endtask

  // Wrong blocks, only the first ten printed
  task automatic fail_block(string text);
    errors++;
    block_errors++;
    if (block_errors <= 10) $display("FAIL %0t ps: %s", $time, text);
  endtask

  function automatic longint matching_offset(longint first);
    for (longint c = 0; c < 4000; c++) begin
      automatic bit match = 1'b1;
      for (int j = 0; j < 8; j++)
        if (out_x[j] != source_of(first + j - c)) match = 1'b0;
      if (match) return c;
    end
    return -1;
  endfunction

  // Every valid block must hold the source samples at one fixed offset
  always @(posedge clk_trig) begin
    if (retrain_pulse) retrain_pulses++;
    if (out_valid) begin
      automatic longint first = longint'(block_index) * 8;
      if (power_up_offset < 0 && learn) power_up_offset = matching_offset(first);
      if (latency_offset < 0 && learn) begin
        latency_offset = matching_offset(first);
        if (latency_offset < 0) fail("no sample offset matches the first valid block");
        else $display("index = ADC sample + %0d", latency_offset);
      end
      if (latency_offset >= 0) begin
        for (int j = 0; j < 8; j++)
          if (out_x[j] != source_of(first + j - latency_offset)) begin
            fail_block($sformatf("block %0d sample %0d is %02x, expected %02x", block_index, j,
                                 out_x[j], source_of(first + j - latency_offset)));
            break;
          end
      end
      valid_blocks++;
    end
  end

  // Register bus
  task automatic bus_access(input logic read, input logic [7:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    @(negedge clk_ctrl);
    bus_req.en    = 1'b1;
    bus_req.read  = read;
    bus_req.addr  = BASE + 16'(offset);
    bus_req.wdata = wdata;
    do @(posedge clk_ctrl); while (!bus_rsp.ack);
    rdata = bus_rsp.rdata;
    err   = bus_rsp.err;
    @(negedge clk_ctrl);
    bus_req.en = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] offset, input logic [31:0] value);
    logic [31:0] unused;
    logic        err;
    bus_access(1'b0, offset, value, unused, err);
    if (err) fail($sformatf("write of register %02x answered err", offset));
  endtask

  task automatic read_register(input logic [7:0] offset, output logic [31:0] value);
    logic err;
    bus_access(1'b1, offset, '0, value, err);
    if (err) fail($sformatf("read of register %02x answered err", offset));
  endtask

  // Calibrated SYNC step of the board in taps. The trigger clock edge falls on
  // a sample instant here and SYNC arrives 1 ns later, so the step is at 1 ns.
  int sync_nominal = 40;

  task automatic configure();
    write_register(8'h04, 32'd250);     // steady time 5 us
    write_register(8'h05, 32'd250);     // lock hold 5 us
    write_register(8'h06, 32'(sync_nominal));
  endtask

  task automatic wait_run(input int limit_us, output bit reached);
    logic [31:0] status;
    reached = 1'b0;
    for (int i = 0; i < limit_us; i++) begin
      #1us;
      read_register(8'h01, status);
      if (status[4:0] == 5'(S_RUN) && status[6]) begin
        reached = 1'b1;
        break;
      end
    end
  endtask

  // Statistics over power-ups
  int first_flip_beyond = 0;
  int slipped_lanes = 0;
  int centred_lanes = 0;
  int lower_side_lanes = 0;
  int min_margin = 1000;
  int max_margin = 0;
  int latency_raw_min = 1000;
  int latency_raw_max = 0;

  // SYNC launch window. The I/O register must rise at the start of a block whose
  // index is a multiple of 32 and fall four blocks later, unless a reset of the
  // trigger side cuts the launch short.
  logic sync_launch_last = 1'b0;
  logic align_reset_last = 1'b0;
  int   sync_launches = 0;

  always @(negedge clk_trig) begin
    automatic logic launch = dut.u_io.sync_launch;
    if (launch && !sync_launch_last) begin
      sync_launches++;
      if (block_index[4:0] != 5'd0) fail($sformatf("SYNC rises in block %0d", block_index));
    end
    if (launch && block_index[4:0] > 5'd3) fail($sformatf("SYNC still high in block %0d", block_index));
    if (!launch && sync_launch_last && block_index[4:0] != 5'd4 && !align_reset_last
        && !dut.align_rst)
      fail($sformatf("SYNC falls in block %0d", block_index));
    sync_launch_last = launch;
    align_reset_last = dut.align_rst;
  end

  // Lane delays and slips in use, to check the LANE registers against
  int lane_tap [8];
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_tap
    assign lane_tap[lane] = dut.u_io.g_lane[lane].u_delay.tap;
  end

  // Distance in ps from a SYNC launch at this tap to the nearest sample edge
  function automatic int edge_distance_ps(int launch_tap);
    int arrival;
    arrival = (8000 - adc.sample_phase_ps + 25 * launch_tap + adc.sync_skew_ps) % 2000;
    if (arrival < 0) arrival += 2000;
    return (arrival < 1000) ? arrival : 2000 - arrival;
  endfunction

  task automatic report_training(input int run);
    logic [31:0] lane_result;
    logic [31:0] sync_result;
    logic [31:0] latency_result;
    string       line;
    string       side;
    line = "";
    for (int lane = 0; lane < 8; lane++) begin
      read_register(8'h10 + 8'(lane), lane_result);
      line = {line, $sformatf(" %0d/%0d/%0d%s", lane_result[22:16], lane_result[6:0],
                              lane_result[9:8], lane_result[10] ? "c" : "l")};
      if (lane_result[6:0] != 7'(lane_tap[lane]) || lane_result[9:8] != dut.u_lanes.slip[lane])
        fail($sformatf("run %0d lane %0d: LANE reads tap %0d slip %0d, in use tap %0d slip %0d",
                       run, lane, lane_result[6:0], lane_result[9:8], lane_tap[lane],
                       dut.u_lanes.slip[lane]));
      if (lane_result[22:16] > 7'd48) first_flip_beyond++;
      if (lane_result[9:8] != 2'd0) slipped_lanes++;
      if (lane_result[10]) centred_lanes++; else lower_side_lanes++;
    end
    read_register(8'h07, sync_result);
    read_register(8'h08, latency_result);
    if (int'(sync_result[22:16]) < min_margin) min_margin = int'(sync_result[22:16]);
    if (int'(sync_result[22:16]) > max_margin) max_margin = int'(sync_result[22:16]);
    if (int'(latency_result[7:0]) < latency_raw_min) latency_raw_min = int'(latency_result[7:0]);
    if (int'(latency_result[7:0]) > latency_raw_max) latency_raw_max = int'(latency_result[7:0]);
    $display("run %0d lanes (flip/set/slip):%s", run, line);
    side = sync_result[7] ? " (launched before it)" : "";
    $display("run %0d sync: step at %0d%s, launch %0d, margin %0d, steps %0d, glitches %0d, raw latency %0d, offset %0d, band %0d..%0d, sync skew %0d ps, clock phase %0d ps",
             run, sync_result[6:0], side, sync_result[14:8],
             sync_result[22:16], sync_result[27:24],
             sync_result[31:28], latency_result[7:0], latency_result[14:8],
             latency_result[20:16], latency_result[25:21], adc.sync_skew_ps, adc.clock_phase_ps);

    // The reported margin must be the real distance to the nearest sample edge
    begin
      int real_margin_ps;
      real_margin_ps = edge_distance_ps(int'(sync_result[14:8]));
      if (real_margin_ps < 950 || (int'(sync_result[22:16]) * 25 - real_margin_ps) > 25
          || (real_margin_ps - int'(sync_result[22:16]) * 25) > 25)
        fail($sformatf("run %0d: SYNC launch %0d ps from a sample edge, margin reported %0d taps",
                       run, real_margin_ps, sync_result[22:16]));
    end
  endtask

  task automatic power_cycle(input int run, input longint seed_value, input int sync_skew = -1);
    bit reached;
    rst_ctrl = 1'b1;
    rst_trig = 1'b1;
    learn    = 1'b0;
    power_up_offset = -1;
    adc.power_up(seed_value);
    if (sync_skew >= 0) adc.sync_skew_ps = sync_skew;
    #2us;
    @(negedge clk_trig) rst_trig = 1'b0;
    @(negedge clk_ctrl) rst_ctrl = 1'b0;
    configure();
    wait_run(400, reached);
    if (!reached) begin
      logic [31:0] status;
      read_register(8'h01, status);
      fail($sformatf("run %0d did not train, status %08x", run, status));
    end else begin
      report_training(run);
    end
    learn = 1'b1;
  endtask

  // Waits for the channel to come back after a disturbance
  task automatic expect_retrain(input string what, input int count_before);
    bit          reached;
    logic [31:0] retrain;
    int          pulses_before;
    pulses_before = retrain_pulses;
    #3us;
    wait_run(400, reached);
    if (!reached) begin
      fail({what, ": channel did not return"});
      return;
    end
    #2us;
    read_register(8'h02, retrain);
    if (int'(retrain[15:0]) != count_before + 1 || !retrain[31])
      fail($sformatf("%s: retrain count %0d sticky %0d, expected %0d and 1", what,
                     retrain[15:0], retrain[31], count_before + 1));
    if (retrain_pulses != pulses_before + 1)
      fail($sformatf("%s: %0d retrain pulses", what, retrain_pulses - pulses_before));
    write_register(8'h02, 32'h8000_0000);
    read_register(8'h02, retrain);
    if (retrain[31]) fail("sticky retrain flag did not clear");
    $display("%s: retrained, count %0d", what, retrain[15:0]);
  endtask

  // Time from a disturbance to the first invalid block, in trigger clocks
  task automatic measure_invalid(input string what, input int limit);
    int clocks = 0;
    while (out_valid && clocks < 1000) begin
      @(posedge clk_trig);
      clocks++;
    end
    $display("%s: invalid after %0d trigger clocks", what, clocks);
    if (clocks > limit) fail($sformatf("%s: channel stayed valid for %0d clocks", what, clocks));
  endtask

  int powerups = 24;

  task automatic settings_write(input string step, input logic [7:0] offset, input logic [31:0] value);
    logic [31:0] rdata;
    logic        err;
    bus_access(1'b0, offset, value, rdata, err);
    if (!err || rdata != 32'hE000_0007)
      fail($sformatf("write of register %02x during %s: err %0d data %08x, expected a refusal with E0000007",
                     offset, step, err, rdata));
  endtask

  // Sequencer trace with +trace
  bit trace = 1'b0;
  initial if ($test$plusargs("trace")) trace = 1'b1;
  always @(dut.u_ctrl.state)
    if (trace) $display("%0t ps: sequencer state %0d", $time, dut.u_ctrl.state);
  always @(posedge clk_trig)
    if (trace && dut.u_align.decide_now && dut.u_align.launched && dut.u_align.tap % 16 == 0)
      $display("tap %0d latency %0d ok %b x0 %02x %02x", dut.u_align.tap, dut.u_align.latency,
               dut.u_align.latency_ok, dut.out_x[0], dut.out_x[1]);
  always @(dut.u_lanes.state)
    if (trace && dut.u_lanes.state == 4'd13)
      for (int lane = 0; lane < 8; lane++)
        $display("lane %0d tap %0d slip %0d", lane, lane_tap[lane], dut.u_lanes.slip[lane]);
  always @(dut.u_align.state)
    if (trace) $display("%0t ps: align state %0d", $time, dut.u_align.state);

  initial begin
    logic [31:0] value;
    logic        err;
    longint      first_offset;

    if ($value$plusargs("powerups=%d", powerups)) ;
    adc.sync_nominal_ps = 1000;
    adc.sync_spread_ps  = 1400;
    adc.lane_spread_ps  = 800;

    // A slave in reset answers err
    #1us;
    bus_access(1'b1, 8'h01, '0, value, err);
    if (!err) fail("read during control reset was not refused");

    // Power-ups. The first two place lane edges at 1.1 and 1.3 ns, and the
    // SYNC step at 0.9 and then 1.1 ns.
    for (int run = 0; run < powerups; run++) begin
      rst_ctrl = 1'b1;
      if (run < 2) begin
        adc.seed(64'(run + 1));
        adc.clock_phase_ps = 1500;
        for (int lane = 0; lane < 8; lane++)
          adc.lane_skew_ps[lane] = (lane < 4) ? 400 : 200;
        adc.sync_skew_ps = (run == 0) ? 1100 : 900;
        adc.pattern = 8'h00;
        rst_trig = 1'b1;
        learn    = 1'b0;
        #2us;
        @(negedge clk_trig) rst_trig = 1'b0;
        @(negedge clk_ctrl) rst_ctrl = 1'b0;
        bus_access(1'b1, 8'h01, '0, value, err);
        if (err) fail("read in the first clock after control reset answered err");
        configure();
        begin
          bit reached;
          wait_run(400, reached);
          if (!reached) fail($sformatf("run %0d did not train", run));
          else report_training(run);
        end
        learn = 1'b1;
      end else begin
        power_cycle(run, 64'h1234_0000 + 64'(run) * 7919);
      end
      #3us;
      if (run == 0) first_offset = latency_offset;
      else if (latency_offset != first_offset)
        fail($sformatf("run %0d offset %0d differs from %0d", run, latency_offset, first_offset));
    end
    $display("power-ups %0d: lanes with first edge beyond 1.2 ns %0d, slipped %0d, centred %0d, lower side %0d",
             powerups, first_flip_beyond, slipped_lanes, centred_lanes, lower_side_lanes);
    $display("power-ups %0d: SYNC margin %0d..%0d taps, raw latency %0d..%0d samples",
             powerups, min_margin, max_margin, latency_raw_min, latency_raw_max);

    // SYNC skews at the ends of the 1 ns +-0.7 ns range, first on this board
    // and then with the trigger clock edge 0.6 ns after a sample instant, as on
    // the top-level board. There the step of a skew above 1.4 ns lies below tap
    // 0 and only the step one sample later is seen.
    begin
      int skews [3] = '{300, 1650, 1700};
      int run;
      run = powerups;
      for (int board = 0; board < 2; board++) begin
        adc.sample_phase_ps = (board == 0) ? 0 : -600;
        sync_nominal        = (board == 0) ? 40 : 16;
        for (int i = 0; i < 3; i++) begin
          power_cycle(run, 64'h5EED_0000 + 64'(run), skews[i]);
          #3us;
          $display("run %0d: board %0d, SYNC skew %0d ps, index = ADC sample + %0d", run, board,
                   skews[i], power_up_offset);
          if (power_up_offset != first_offset)
            fail($sformatf("run %0d: index offset %0d, expected %0d", run, power_up_offset, first_offset));
          run++;
        end
      end
      adc.sample_phase_ps = 0;
      sync_nominal        = 40;
      power_cycle(run, 64'h5EED_0000 + 64'(run));
      #3us;
      run++;

      // Training while the host reads the results back to back, so that the
      // copy of the results has to wait in every other control clock
      begin
        logic [31:0] status;
        bit          reached;
        int          busy_reads;
        rst_ctrl = 1'b1;
        rst_trig = 1'b1;
        learn    = 1'b0;
        power_up_offset = -1;
        adc.power_up(64'h5EED_0000 + 64'(run));
        #2us;
        @(negedge clk_trig) rst_trig = 1'b0;
        @(negedge clk_ctrl) rst_ctrl = 1'b0;
        configure();
        reached    = 1'b0;
        busy_reads = 0;
        for (int i = 0; i < 20000 && !reached; i++) begin
          read_register((i % 10 < 8) ? 8'h10 + 8'(i % 10) : 8'h07 + 8'(i % 10 - 8), value);
          busy_reads++;
          if (i % 25 == 24) begin
            read_register(8'h01, status);
            reached = status[4:0] == 5'(S_RUN) && status[6];
          end
        end
        if (!reached) fail($sformatf("run %0d did not train under result reads", run));
        else          report_training(run);
        learn = 1'b1;
        #3us;
        $display("run %0d: %0d result reads during training, index = ADC sample + %0d", run,
                 busy_reads, power_up_offset);
        if (power_up_offset != first_offset)
          fail($sformatf("run %0d: index offset %0d, expected %0d", run, power_up_offset, first_offset));
      end
    end

    // Host access to the ADC port while running
    write_register(8'h0B, 32'h8000_0100);
    #4us;
    read_register(8'h0B, value);
    if (value[7:0] != 8'h5A || value[8]) fail($sformatf("ADC id read gave %03x", value[8:0]));

    // Short stop of 1 us
    fork adc.stop_clock(64'd1_000_000); join_none
    measure_invalid("1 us stop", 12);
    expect_retrain("1 us stop", 0);

    // Host access refused while training, here during a long stop
    fork adc.stop_clock(64'd20_000_000); join_none
    measure_invalid("20 us stop", 12);
    #4us;
    read_register(8'h01, value);
    if (value[14]) fail("clock monitor still sees the clock after 4 us of stop");
    bus_access(1'b0, 8'h0B, 32'h8000_0100, value, err);
    if (!err || value != 32'hE000_0007)
      fail($sformatf("host serial access during training: err %0d data %08x, expected a refusal with E0000007", err, value));
    bus_access(1'b0, 8'h0A, 32'd40, value, err);
    if (err) fail("HALF_BIT write while the sequencer waits for the clock was refused");
    #16us;
    expect_retrain("20 us stop", 1);

    // Retune through the ADC serial port, 3 us stop
    write_register(8'h0B, 32'h0000_2003);
    measure_invalid("retune", 400);
    expect_retrain("retune", 2);

    // Trigger PLL loses lock
    #1us;
    trig_pll_locked = 1'b0;
    measure_invalid("PLL unlock", 4);
    #2us;
    trig_pll_locked = 1'b1;
    expect_retrain("PLL unlock", 3);

    // Trigger-domain reset alone
    #1us;
    @(negedge clk_trig) rst_trig = 1'b1;
    measure_invalid("trigger reset", 2);
    #1us;
    @(negedge clk_trig) rst_trig = 1'b0;
    expect_retrain("trigger reset", 4);

    // Training settings written while a retrain runs: refused with 0xE0000007 during lane
    // and SYNC training, unchanged, and taken again once the channel runs
    write_register(8'h00, 32'h3);
    wait (dut.u_ctrl.state == 5'd8);
    settings_write("lane training", 8'h0A, 32'd41);
    wait (dut.u_ctrl.state == 5'd11);
    settings_write("SYNC training", 8'h06, 32'(sync_nominal + 1));
    settings_write("SYNC training", 8'h09, 32'h0002_0081);
    settings_write("SYNC training", 8'h0A, 32'd41);
    read_register(8'h06, value);
    if (value != 32'(sync_nominal)) fail($sformatf("SYNC_NOMINAL %0d after refused writes", value));
    read_register(8'h09, value);
    if (value != 32'h0001_0080) fail($sformatf("TARGET %08x after refused writes", value));
    read_register(8'h0A, value);
    if (value != 32'd40) fail($sformatf("HALF_BIT %0d after refused writes", value));
    expect_retrain("host train", 5);
    write_register(8'h06, 32'(sync_nominal));
    write_register(8'h09, 32'h0001_0080);
    write_register(8'h0A, 32'd40);

    // Register map: every offset of the range is read once. The ones outside
    // the map must answer an error with code 0xE0000004, the others no error,
    // and a write of a status register is refused with 0xE0000005.
    for (int offset = 0; offset < 256; offset++) begin
      bit mapped;
      mapped = offset <= 8'h0B || (offset >= 8'h10 && offset <= 8'h17);
      bus_access(1'b1, 8'(offset), '0, value, err);
      if (err == mapped || (err && value != 32'hE000_0004))
        fail($sformatf("read of offset %02x: err %0d data %08x", offset, err, value));
    end
    bus_access(1'b0, 8'h01, '0, value, err);
    if (!err || value != 32'hE000_0005)
      fail($sformatf("write of the status register: err %0d data %08x", err, value));

    #5us;
    if (latency_offset != first_offset) fail("offset changed");
    $display("valid blocks checked %0d, retrain pulses %0d, SYNC launches %0d", valid_blocks,
             retrain_pulses, sync_launches);
    if (errors == 0) $display("PASS tb_capture");
    else             $display("FAIL tb_capture: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_capture: time-out");
    $finish;
  end

endmodule
