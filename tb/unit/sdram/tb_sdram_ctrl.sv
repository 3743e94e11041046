// Unit testbench of the SDRAM controller through its I/O registers against the SDRAM model
`timescale 1ps/1ps
module tb_sdram_ctrl;
  import sys_pkg::*;

  localparam int WAIT_LIMIT     = 82;
  localparam int WAIT_SLACK     = 3;
  localparam int READ_BURST_CLOCKS = 73;
  localparam int BURST_LIMIT    = 73;
  localparam int REFRESH_CLOCKS = 9;
  localparam int REFRESH_PERIOD = 975;
  localparam int LOAD_INTERVALS = 12;

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 30)
      $display("FAIL %0t ps: %s", $time, message);
  endtask

  // Clocks: the SDRAM clock leaves its output register 4.0 ns after clk_sys
  logic clk_sys = 1'b0;
  logic clk_sdram = 1'b0;
  logic rst_sys = 1'b1;

  always #4000 clk_sys = !clk_sys;
  initial begin
    #4000;
    forever #4000 clk_sdram = !clk_sdram;
  end

  longint cycle = 0;
  always @(posedge clk_sys) cycle <= cycle + 1;

  // Controller, I/O registers and part
  logic        wr_req = 1'b0;
  burst_addr_t wr_addr = '0;
  logic        wr_grant, wr_data_en, wr_done;
  logic [31:0] wr_data = '0;
  logic        rd_req = 1'b0;
  burst_addr_t rd_addr = '0;
  logic        rd_grant, rd_data_valid, rd_done;
  logic [31:0] rd_data;
  logic        init_done, refresh_pulse, read_wait_valid;
  logic [7:0]  read_wait;

  logic        cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_oe, dq_in;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_ctrl dut (
    .clk_sys, .rst_sys,
    .wr_req, .wr_addr, .wr_grant, .wr_data_en, .wr_data, .wr_done,
    .rd_req, .rd_addr, .rd_grant, .rd_data_valid, .rd_data, .rd_done,
    .init_done, .refresh_pulse, .read_wait, .read_wait_valid,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in
  );

  sdram_io pins (
    .clk_sys, .clk_sdram,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  sdram_model part (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // Data of a burst: distinct bytes per word, burst and write generation
  int unsigned generation [burst_addr_t];

  function automatic logic [31:0] pattern(input burst_addr_t address, input int unsigned version, input int word);
    logic [31:0] x;
    x = {address[13:0], 18'd0} ^ (version * 32'h9E37_79B9) ^ (word * 32'h0101_0101) ^ 32'h5A3C_0F1E;
    x = x ^ (x >> 15);
    return x * 32'h2C1B_3C6D;
  endfunction

  // Write client: requests from a plan, data one clock after each data enable
  burst_addr_t write_plan [$];
  burst_addr_t write_active [$];
  int unsigned write_version [$];
  int          write_word = 0;
  int unsigned write_grants = 0, write_dones = 0, write_enables = 0;

  always @(posedge clk_sys) begin
    if (rst_sys) begin
      wr_req <= 1'b0;
      write_active.delete();
      write_version.delete();
      write_word = 0;
    end else begin
      if (wr_grant) begin
        if (!wr_req)
          fail("wr_grant without wr_req");
        write_active.push_back(wr_addr);
        write_version.push_back(generation.exists(wr_addr) ? generation[wr_addr] + 1 : 1);
        void'(write_plan.pop_front());
        write_grants++;
      end
      if (wr_data_en) begin
        if (write_active.size() == 0) begin
          fail("wr_data_en with no granted write burst");
        end else begin
          wr_data <= pattern(write_active[0], write_version[0], write_word);
          write_enables++;
          write_word++;
          if (write_word == 64) begin
            generation[write_active[0]] = write_version[0];
            void'(write_active.pop_front());
            void'(write_version.pop_front());
            write_word = 0;
          end
        end
      end
      if (wr_done)
        write_dones++;
      wr_req  <= write_plan.size() > 0;
      wr_addr <= write_plan.size() > 0 ? write_plan[0] : '0;
    end
  end

  // Read client: requests from a plan, every word compared with the last write of its burst
  burst_addr_t read_plan [$];
  burst_addr_t read_active [$];
  int          read_word = 0;
  int unsigned read_grants = 0, read_dones = 0, read_words = 0, read_mismatches = 0;
  longint      read_request_cycle = -1;
  longint      read_grant_cycle = -1000;
  int          read_wait_worst = 0;
  int          read_wait_reported = 0;

  always @(posedge clk_sys) begin
    if (rst_sys) begin
      rd_req <= 1'b0;
      read_active.delete();
      read_word = 0;
      read_request_cycle = -1;
    end else begin
      if (rd_req && read_request_cycle < 0)
        read_request_cycle = cycle;
      // A request made during the client's own read burst waits from the end of that burst's
      // budget of 73 clocks, so the wait is the one behind others.
      if (rd_grant) begin
        int waited;
        if (!rd_req)
          fail("rd_grant without rd_req");
        if (read_request_cycle < read_grant_cycle + READ_BURST_CLOCKS)
          read_request_cycle = read_grant_cycle + READ_BURST_CLOCKS;
        waited = int'(cycle - read_request_cycle);
        read_grant_cycle = cycle;
        if (waited > read_wait_worst) read_wait_worst = waited;
        if (waited > WAIT_LIMIT)
          fail($sformatf("read burst waited %0d clocks", waited));
        if (!read_wait_valid)
          fail("read_wait_valid low with rd_grant");
        else begin
          if (int'(read_wait) > read_wait_reported) read_wait_reported = int'(read_wait);
          if (int'(read_wait) > WAIT_LIMIT)
            fail($sformatf("read_wait %0d", read_wait));
          if (int'(read_wait) > waited + WAIT_SLACK || int'(read_wait) + WAIT_SLACK < waited)
            fail($sformatf("read_wait %0d against %0d clocks measured", read_wait, waited));
        end
        read_active.push_back(rd_addr);
        void'(read_plan.pop_front());
        read_request_cycle = -1;
        read_grants++;
      end
      if (rd_data_valid) begin
        if (read_active.size() == 0) begin
          fail("rd_data_valid with no granted read burst");
        end else begin
          logic [31:0] expected;
          expected = pattern(read_active[0], generation.exists(read_active[0]) ? generation[read_active[0]] : 0,
                             read_word);
          if (rd_data !== expected) begin
            read_mismatches++;
            if (read_mismatches <= 8)
              fail($sformatf("burst %05h word %0d read %08h, wrote %08h", read_active[0], read_word,
                             rd_data, expected));
          end
          read_words++;
          read_word++;
          if (read_word == 64) begin
            void'(read_active.pop_front());
            read_word = 0;
          end
        end
      end
      if (rd_done)
        read_dones++;
      rd_req  <= read_plan.size() > 0;
      rd_addr <= read_plan.size() > 0 ? read_plan[0] : '0;
    end
  end

  // Command monitor at the pins: burst length under full load, refresh spacing and grant order
  longint last_activate = -1, last_refresh = -1;
  bit     full_load = 1'b0;
  longint last_refresh_pulse = -1;
  int     worst_burst = 0, worst_refresh_gap = 0, worst_refresh_hold = 0;
  int unsigned refresh_pulses = 0;
  bit     loaded = 1'b0;
  string  grant_order = "";

  always @(posedge clk_sys) begin
    if (!rst_sys && sdram_cke && !sdram_cs_n) begin
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b011: begin
          if (full_load && last_activate >= 0 && last_refresh < last_activate) begin
            if (int'(cycle - last_activate) > worst_burst) worst_burst = int'(cycle - last_activate);
            if (cycle - last_activate > BURST_LIMIT)
              fail($sformatf("burst held the SDRAM %0d clocks", cycle - last_activate));
          end
          if (full_load && last_refresh > last_activate) begin
            if (int'(cycle - last_refresh) > worst_refresh_hold) worst_refresh_hold = int'(cycle - last_refresh);
            if (cycle - last_refresh > REFRESH_CLOCKS)
              fail($sformatf("refresh held the SDRAM %0d clocks", cycle - last_refresh));
          end
          last_activate = cycle;
        end
        3'b001: begin
          if (full_load && last_activate > last_refresh && cycle - last_activate > BURST_LIMIT)
            fail($sformatf("burst before a refresh held the SDRAM %0d clocks", cycle - last_activate));
          last_refresh = cycle;
        end
        default: ;
      endcase
    end
    if (!rst_sys && refresh_pulse) begin
      if (last_refresh_pulse >= 0 && init_done) begin
        if (int'(cycle - last_refresh_pulse) > worst_refresh_gap)
          worst_refresh_gap = int'(cycle - last_refresh_pulse);
        if (cycle - last_refresh_pulse > REFRESH_PERIOD + BURST_LIMIT)
          fail($sformatf("%0d clocks between refreshes", cycle - last_refresh_pulse));
      end
      last_refresh_pulse = cycle;
      refresh_pulses++;
    end
    if (!rst_sys && loaded) begin
      if (wr_grant) grant_order = {grant_order, "W"};
      if (rd_grant) grant_order = {grant_order, "R"};
    end
    if (wr_grant && rd_grant)
      fail("both clients granted in one clock");
  end

  // Helpers
  task automatic clocks(input int count);
    repeat (count) @(posedge clk_sys);
  endtask

  task automatic wait_idle(input int limit, input string phase);
    int waited;
    waited = 0;
    while ((write_plan.size() != 0 || write_active.size() != 0 || read_plan.size() != 0 ||
            read_active.size() != 0 || wr_req || rd_req) && waited < limit) begin
      @(posedge clk_sys);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: clients not served after %0d clocks (%0d writes, %0d reads left)", phase, limit,
                     write_plan.size() + write_active.size(), read_plan.size() + read_active.size()));
    clocks(80);
  endtask

  task automatic wait_init(input string phase);
    longint start;
    start = cycle;
    while (!init_done && cycle - start < 26_000)
      @(posedge clk_sys);
    if (!init_done) begin
      fail($sformatf("%s: init_done not set after %0d clocks", phase, cycle - start));
    end else begin
      clocks(2);
      if (!part.ready)
        fail($sformatf("%s: init_done set before the part was initialized", phase));
      if (part.burst_length != 8 || part.cas_latency != 3 || part.interleaved || part.single_write)
        fail($sformatf("%s: mode register burst length %0d, CAS latency %0d, interleaved %0d, single write %0d",
                       phase, part.burst_length, part.cas_latency, part.interleaved, part.single_write));
      $display("ok   %s: init_done after %0d clocks", phase, cycle - start);
    end
  endtask

  function automatic burst_addr_t spread(input int index);
    burst_addr_t address;
    address[17:16] = 2'(index);
    address[15:3]  = 13'(index * 1237 + (index >> 2) * 4099);
    address[2:0]   = 3'(index * 3 + (index >> 3));
    return address;
  endfunction

  // The model's word at byte address {burst, 8'h00} + 4k: bank A[25:24], row A[23:11], column A[10:2]
  task automatic check_placement(input burst_addr_t address);
    for (int k = 0; k < 64; k++) begin
      longint      where;
      logic [31:0] stored;
      where  = part.key(int'(address[17:16]), int'(address[15:3]), int'({address[2:0], 6'd0}) + k);
      stored = part.fetch(where);
      if (stored !== pattern(address, generation[address], k)) begin
        fail($sformatf("burst %05h word %0d stored as %08h at bank %0d row %0d column %0d, expected %08h",
                       address, k, stored, address[17:16], address[15:3], {address[2:0], 6'd0} + k,
                       pattern(address, generation[address], k)));
        break;
      end
    end
  endtask

  int unsigned model_refreshes_before, pulses_before;
  int          errors_before;
  burst_addr_t written [$];

  initial begin
    // Initialization
    clocks(20);
    rst_sys = 1'b0;
    wait_init("power-up");
    clocks(10);
    loaded = 1'b1;

    // Write then read back, each client alone
    for (int i = 0; i < 24; i++) begin
      written.push_back(spread(i));
    end
    written.push_back(18'h1FFF8);
    written.push_back(18'h3FFFF);
    foreach (written[i]) write_plan.push_back(written[i]);
    wait_idle(4000, "writes alone");
    foreach (written[i]) read_plan.push_back(written[i]);
    wait_idle(4000, "reads alone");
    foreach (written[i]) check_placement(written[i]);
    if (write_grants != 26 || write_dones != 26 || write_enables != 26 * 64)
      fail($sformatf("writes: %0d grants, %0d done, %0d data enables for 26 bursts", write_grants,
                     write_dones, write_enables));
    if (read_grants != 26 || read_dones != 26 || read_words != 26 * 64)
      fail($sformatf("reads: %0d grants, %0d done, %0d words for 26 bursts", read_grants, read_dones,
                     read_words));
    $display("ok   write and read-back: %0d bursts each way, %0d words compared, %0d mismatches",
             read_grants, read_words, read_mismatches);

    // Both clients waiting from the same clock: they must alternate
    grant_order = "";
    for (int i = 0; i < 16; i++) begin
      write_plan.push_back(spread(40 + i));
      read_plan.push_back(written[i]);
    end
    wait_idle(6000, "alternation");
    for (int i = 1; i < 32; i++)
      if (grant_order[i] == grant_order[i - 1]) begin
        fail($sformatf("grants did not alternate while both waited: %s", grant_order));
        break;
      end
    $display("ok   alternation: grant order %s", grant_order);

    // Full load from both clients for twelve refresh intervals
    model_refreshes_before = part.refreshes;
    pulses_before = refresh_pulses;
    errors_before = int'(part.errors);
    begin
      longint start;
      int     next;
      start = cycle;
      next  = 0;
      full_load = 1'b1;
      last_activate = -1;
      last_refresh  = -1;
      while (cycle - start < LOAD_INTERVALS * REFRESH_PERIOD) begin
        if (write_plan.size() < 2) write_plan.push_back(spread(64 + (next++ % 200)));
        if (read_plan.size() < 2) read_plan.push_back(written[next % written.size()]);
        @(posedge clk_sys);
      end
      full_load = 1'b0;
    end
    wait_idle(2000, "full load");
    if (refresh_pulses - pulses_before < LOAD_INTERVALS - 1)
      fail($sformatf("%0d refreshes in %0d intervals of full load", refresh_pulses - pulses_before, LOAD_INTERVALS));
    if (part.refreshes - model_refreshes_before != refresh_pulses - pulses_before)
      fail($sformatf("%0d refresh pulses, %0d AUTO REFRESH at the pins", refresh_pulses - pulses_before,
                     part.refreshes - model_refreshes_before));
    if (part.count("refresh") != 0)
      fail("the part missed refreshes under full load");
    $display("ok   full load: %0d refreshes in %0d clocks, worst gap %0d, worst burst %0d clocks, worst refresh %0d clocks, worst read wait %0d measured and %0d reported",
             refresh_pulses - pulses_before, LOAD_INTERVALS * REFRESH_PERIOD, worst_refresh_gap, worst_burst,
             worst_refresh_hold, read_wait_worst, read_wait_reported);

    // Reset in the middle of a write burst, then initialization again
    begin
      int unsigned grants;
      grants = write_grants;
      write_plan.push_back(spread(7));
      while (write_grants == grants) @(posedge clk_sys);
    end
    clocks(20);
    rst_sys = 1'b1;
    loaded  = 1'b0;
    clocks(3);
    for (int i = 0; i < 20; i++) begin
      if (sdram_cke || !sdram_cs_n)
        fail($sformatf("pins during reset: CKE %0d, CS# %0d", sdram_cke, sdram_cs_n));
      if (init_done)
        fail("init_done high during reset");
      @(posedge clk_sys);
    end
    write_plan.delete();
    read_plan.delete();
    generation.delete();
    rst_sys = 1'b0;
    wait_init("after reset");
    clocks(10);
    loaded = 1'b1;
    for (int i = 0; i < 4; i++) write_plan.push_back(spread(100 + i));
    wait_idle(1000, "writes after reset");
    for (int i = 0; i < 4; i++) read_plan.push_back(spread(100 + i));
    wait_idle(1000, "reads after reset");
    for (int i = 0; i < 4; i++) check_placement(spread(100 + i));

    if (part.errors != 0)
      fail($sformatf("the SDRAM model counted %0d violations", part.errors));
    if (read_mismatches != 0)
      fail($sformatf("%0d words read back wrong", read_mismatches));
    if (failures == 0)
      $display("PASS tb_sdram_ctrl: %0d bursts written, %0d read, %0d words compared, worst read wait %0d clocks",
               write_grants, read_grants, read_words, read_wait_worst);
    else
      $display("FAIL tb_sdram_ctrl: %0d failures", failures);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_sdram_ctrl: time-out");
    $finish;
  end

endmodule
