// Bring-up testbench of seg_unit, on a behavioural SDRAM port or (REAL_SDRAM) the controller and part model
`timescale 1ns/1ps

module tb_seg;
  import dso_pkg::*;
  import bus_pkg::*;
  import sys_pkg::*;

  localparam int MS_CYCLES = 200;

  logic clk_ctrl = 1'b0, clk_sys = 1'b0;
  always #10 clk_ctrl = !clk_ctrl;
  always #4  clk_sys  = !clk_sys;

  logic rst_ctrl = 1'b1, rst_sys = 1'b1, rst_eth_tx = 1'b1, sys_in_reset = 1'b1;

  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // Sequences drive and sample 1 ns after the edge, clear of the unit's own updates
  task automatic tick_sys(input int clocks = 1);
    repeat (clocks) @(posedge clk_sys);
    #1;
  endtask

  task automatic tick_ctrl(input int clocks = 1);
    repeat (clocks) @(posedge clk_ctrl);
    #1;
  endtask

  // DUT

  bus_req_t          bus_req = '0;
  bus_rsp_t          bus_rsp;
  logic              bus_ready;
  logic [16:0]       length_ctrl = 17'd65536;

  logic [3:0]        ring_frozen = '0;
  logic [3:0]        ring_rd_en;
  logic [3:0][12:0]  ring_rd_addr;
  logic [3:0][63:0]  ring_rd_data;
  logic [3:0][1:0]   ring_rd_valid;
  logic [3:0]        sym_rd_en;
  logic [3:0][8:0]   sym_rd_addr;
  logic [3:0][71:0]  sym_rd_data;
  logic [3:0][8:0]   sym_next = '0;
  logic [3:0]        sym_wrapped = '0;
  logic              evt_rd_en;
  logic [7:0]        evt_rd_addr;
  event_rec_t        evt_rd_data;
  logic [7:0]        evt_next = '0;
  logic              evt_wrapped = 1'b0;
  logic [63:0]       seg_trigger_index = '0;
  logic [7:0]        seg_trigger_frac = '0;
  logic [2:0]        seg_trigger_source = '0;
  logic [2:0]        seg_trigger_mode = '0;
  logic [16:0]       seg_pre = '0, seg_length = '0;
  logic [4:0]        seg_pattern_length = '0;
  logic [31:0]       seg_distance = '0;
  logic [15:0][10:0] seg_matched = '0;
  logic [3:0][2:0]   seg_flags = '0;
  logic              drain_ready, rearm;

  logic              wr_req, wr_grant, wr_data_en, wr_done;
  burst_addr_t       wr_addr, rd_addr;
  logic [31:0]       wr_data, rd_data;
  logic              rd_req, rd_grant, rd_data_valid, rd_done;
  logic              init_done, refresh_pulse, read_wait_valid;
  logic [7:0]        read_wait;

  logic              seg_cmd_valid = 1'b0;
  seg_cmd_t          seg_cmd = '0;
  logic              seg_cmd_ready, seg_list_valid, seg_rsp_valid;
  seg_list_entry_t   seg_list_entry;
  status_e           seg_rsp_status, seg_rsp_release_status;
  logic [15:0]       seg_rsp_next_slot, seg_rsp_count;

  logic              ro_frame_valid, ro_frame_take = 1'b0;
  ro_frame_t         ro_frame;
  logic [7:0]        ro_data;
  logic              ro_data_valid, ro_data_ready = 1'b0;
  logic [13:0]       frame_payload = 14'd1024;

  seg_unit #(.MS_CYCLES(MS_CYCLES)) dut (.*);

  // Lease timers against a counter of their own per lease, which must agree to the clock
  int lease_clocks [4];
  int lease_ms_seen [4];
  int lease_ms_ticks = 0;

  always @(posedge clk_sys) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_sys && dut.u_manager.lease_ms[l] != 16'(lease_ms_seen[l])) begin
        fail($sformatf("lease %0d timer at %0d ms, expected %0d", l, dut.u_manager.lease_ms[l], lease_ms_seen[l]));
        lease_ms_seen[l] = dut.u_manager.lease_ms[l];
      end
      if (rst_sys || dut.u_manager.lease_restart[l] || !dut.u_manager.lease_valid[l] || dut.u_manager.lease_busy[l]) begin
        lease_clocks[l]  = 0;
        lease_ms_seen[l] = 0;
      end else if (lease_clocks[l] == MS_CYCLES - 1) begin
        lease_clocks[l] = 0;
        if (lease_ms_seen[l] != 65535) lease_ms_seen[l]++;
        lease_ms_ticks++;
      end else begin
        lease_clocks[l]++;
      end
    end
  end

  // Fake trigger core

  int unsigned seed = 1;
  logic [52:0] sym_mem [4][512];
  event_rec_t  evt_mem [256];
  int          invalid_chan = -1;
  int          invalid_first = 0, invalid_last = -1;   // ring words of invalid_chan marked invalid
  int          half_chan = -1;
  int          half_word = -1;                         // word whose sample-7 block is invalid

  function automatic logic [7:0] sample(input int unsigned s, input int c, input longint unsigned index);
    int unsigned h;
    h = s * 32'h9E37_79B1 ^ (32'(c) * 32'h85EB_CA6B) ^ (32'(index[15:0]) * 32'hC2B2_AE35);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    return h[23:16];
  endfunction

  function automatic logic word_valid(input int c, input int word, input int half);
    if (c == invalid_chan && word >= invalid_first && word <= invalid_last) return 1'b0;
    if (half == 1 && c == half_chan && word == half_word) return 1'b0;
    return 1'b1;
  endfunction

  // Every read has the block RAM's read register and an output register behind it
  logic [3:0][63:0] ring_read_data;
  logic [3:0][1:0]  ring_read_valid;
  logic [3:0][71:0] sym_read_data;
  event_rec_t       evt_read_data;

  always @(posedge clk_sys) begin
    for (int c = 0; c < 4; c++) begin
      if (ring_rd_en[c]) begin
        for (int s = 0; s < 8; s++)
          ring_read_data[c][8*s +: 8] <= sample(seed, c, 64'(ring_rd_addr[c]) * 8 + 64'(s));
        ring_read_valid[c] <= {word_valid(c, int'(ring_rd_addr[c]), 1), word_valid(c, int'(ring_rd_addr[c]), 0)};
        if (ring_frozen != 4'hF) fail("ring read while not frozen");
      end
      if (sym_rd_en[c]) begin
        sym_read_data[c] <= {19'd0, sym_mem[c][sym_rd_addr[c]]};
        if (ring_frozen != 4'hF) fail("symbol read while not frozen");
      end
    end
    if (evt_rd_en) evt_read_data <= evt_mem[evt_rd_addr];
    ring_rd_data  <= ring_read_data;
    ring_rd_valid <= ring_read_valid;
    sym_rd_data   <= sym_read_data;
    evt_rd_data   <= evt_read_data;
  end

  // SDRAM

  int write_slot_low = 0, write_slot_high = 1 << 18;
  int wait_max_seen = 0;

  always @(posedge clk_sys) begin
    if (read_wait_valid && int'(read_wait) > wait_max_seen) wait_max_seen = int'(read_wait);
    if (wr_req && wr_grant && (int'(wr_addr) < write_slot_low || int'(wr_addr) >= write_slot_high))
      fail($sformatf("write burst 0x%05x outside the slot [0x%05x, 0x%05x)", wr_addr, write_slot_low,
                     write_slot_high));
  end

  // The drain raises its request from a flag formed a clock ahead. The request must
  // still follow the rule on the drain's own registers in every clock.
  logic request_expected = 1'b0;
  int   request_checks = 0;
  logic [10:0] total_before;

  always @(posedge clk_sys) begin
    if (!rst_sys && dut.u_drain.wr_req !== request_expected)
      fail($sformatf("drain wr_req is %b, the request rule gives %b", dut.u_drain.wr_req, request_expected));
    request_checks <= request_checks + int'(!rst_sys && dut.u_drain.wr_req);
    total_before   <= dut.u_drain.burst_total;
    if (rst_sys)
      request_expected <= 1'b0;
    else if (dut.u_drain.wr_req)
      request_expected <= !wr_grant;
    else
      request_expected <= !dut.u_drain.sending && dut.u_drain.buffer_full[dut.u_drain.send_buffer]
                          && dut.u_drain.burst_index != (dut.u_drain.rewrite_mode ? 11'd1 : total_before);
  end

  // The readout counts its written words a clock late, and the count of bytes held must
  // still never pass below zero (it would wrap above the FIFO's 4,096 bytes)
  int buffered_checks = 0;

  always @(posedge clk_sys) begin
    if (!rst_sys && dut.u_readout.buffered > 14'd4096)
      fail($sformatf("readout holds %0d bytes by its count, more than its FIFO", dut.u_readout.buffered));
    buffered_checks <= buffered_checks + int'(!rst_sys && dut.u_readout.byte_taken
                                              && dut.u_readout.buffered < 14'd8);
  end

  // The fetcher keeps its own busy and room flags, away from the read client. That
  // holds only while rd_done never comes with a word, the FIFO never takes more than
  // its 1,024 words, and no burst is open or word uncounted once fetch_busy is clear.
  localparam int READOUT_WORDS = 1024;
  localparam int READOUT_ROOM  = READOUT_WORDS - 64;

  int   done_checks = 0, done_gap_min = 1 << 30, since_valid = 1 << 30;
  int   fifo_occupancy = 0, occupancy_max = 0;
  int   issue_checks = 0, full_issues = 0, late_issues = 0, overflow_writes = 0;
  int   busy_falls = 0;
  logic busy_before = 1'b0, client_before = 1'b0, written_before = 1'b0;

  always @(posedge clk_sys) begin
    if (!rst_sys) begin
      // Client rule, at the unit's ports and at the readout's own
      if (rd_done && rd_data_valid) fail("SDRAM rd_done in a clock with rd_data_valid");
      if (dut.u_readout.rd_done && dut.u_readout.rd_data_valid)
        fail("readout sees rd_done in a clock with rd_data_valid");
      since_valid = dut.u_readout.rd_data_valid ? 0 : since_valid + 1;
      if (dut.u_readout.rd_done) begin
        done_checks++;
        if (since_valid < done_gap_min) done_gap_min = since_valid;
      end

      // FIFO occupancy from the write and read strobes
      if (11'(fifo_occupancy) != 11'(dut.u_readout.fifo_wr - dut.u_readout.fifo_rd))
        fail($sformatf("readout FIFO pointers hold %0d words, the strobes give %0d",
                       11'(dut.u_readout.fifo_wr - dut.u_readout.fifo_rd), fifo_occupancy));
      if (dut.u_readout.issue) begin
        issue_checks++;
        if (fifo_occupancy > READOUT_ROOM) begin
          if (late_issues < 8) fail($sformatf("readout issues a burst with %0d words in its FIFO, more than %0d",
                                              fifo_occupancy, READOUT_ROOM));
          late_issues++;
        end
        if (fifo_occupancy > READOUT_ROOM - 64) full_issues++;
      end
      if (fifo_occupancy + int'(dut.u_readout.fifo_write) > READOUT_WORDS) begin
        if (overflow_writes < 8)
          fail($sformatf("readout writes a word into its FIFO with %0d words held", fifo_occupancy));
        overflow_writes++;
      end
      if (fifo_occupancy == 0 && dut.u_readout.fifo_read) fail("readout reads its FIFO while empty");

      // No burst open and no word uncounted while the fetcher is idle. The room flag is
      // formed from the count of the clock before, so that clock must be clear too.
      if (!dut.u_readout.fetch_busy && (dut.u_readout.client_busy || dut.u_readout.written))
        fail($sformatf("readout fetch_busy clear with client_busy %b, written %b",
                       dut.u_readout.client_busy, dut.u_readout.written));
      if (!dut.u_readout.fetch_busy && (client_before || written_before))
        fail($sformatf("readout fetch_busy clear a clock after client_busy %b, written %b",
                       client_before, written_before));
      busy_falls += int'(busy_before && !dut.u_readout.fetch_busy);
    end
    busy_before    = !rst_sys && dut.u_readout.fetch_busy;
    client_before  = !rst_sys && dut.u_readout.client_busy;
    written_before = !rst_sys && dut.u_readout.written;
    if (dut.u_readout.reset_ro) fifo_occupancy = 0;
    else fifo_occupancy += int'(dut.u_readout.fifo_write) - int'(dut.u_readout.fifo_read);
    if (fifo_occupancy > occupancy_max) occupancy_max = fifo_occupancy;
  end

  // The generator keeps flags for a count of zero and of one beside its count
  always @(posedge clk_sys)
    if (!rst_sys && (dut.u_drain.phase == 3'd1 || dut.u_drain.phase == 3'd2)
        && (dut.u_drain.gen_left_zero !== (dut.u_drain.gen_left == 9'd0)
            || dut.u_drain.gen_left_one !== (dut.u_drain.gen_left == 9'd1)))
      fail($sformatf("generator count %0d with flags zero %b, one %b", dut.u_drain.gen_left,
                     dut.u_drain.gen_left_zero, dut.u_drain.gen_left_one));

`ifdef REAL_SDRAM
  // The SDRAM controller, its I/O registers and the part model
  localparam int INIT_WAIT = 300;

  logic clk_sdram = 1'b0;
  initial begin
    #5.2;
    forever #4 clk_sdram = !clk_sdram;
  end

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

  sdram_ctrl #(.INIT_WAIT_CYCLES(INIT_WAIT)) u_ctrl (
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

  sdram_model #(.POWERUP_PS(INIT_WAIT * 8000), .VERBOSE(1'b1)) part (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // The part keys its words by {bank, row, column}, which is the word address
  function automatic logic [31:0] sdram_word(input int word);
    return part.stored(longint'(word)) ? part.stored_word(longint'(word)) : 'x;
  endfunction

  function automatic int sdram_errors();
    return int'(part.errors);
  endfunction
`else
  // Behavioural client ports: random grant delays and gaps in the data
  logic [31:0] sdram [int];
  bit          last_was_read = 1'b0;

  function automatic logic [31:0] sdram_word(input int word);
    return sdram.exists(word) ? sdram[word] : 'x;
  endfunction

  function automatic int sdram_errors();
    return 0;
  endfunction

  initial begin
    {wr_grant, wr_data_en, wr_done, rd_grant, rd_data_valid, rd_done} = '0;
    {init_done, refresh_pulse, read_wait_valid, read_wait, rd_data} = '0;
    tick_sys(300);
    init_done <= 1'b1;
  end

  initial forever begin
    tick_sys(975);
    refresh_pulse <= 1'b1;
    tick_sys();
    refresh_pulse <= 1'b0;
  end

  // Write data arrive one clock after their enable
  int   write_base, write_index, capture_word;
  logic capture = 1'b0;

  always @(posedge clk_sys) begin
    if (capture) sdram[capture_word] = wr_data;
    capture      <= wr_data_en;
    capture_word <= write_base + write_index;
    if (wr_data_en) write_index <= write_index + 1;
  end

  task automatic do_write_burst();
    int base;
    int k;
    base = int'(wr_addr) * 64;
    write_base = base;
    write_index = 0;
    wr_grant <= 1'b1;
    tick_sys();
    wr_grant <= 1'b0;
    tick_sys();
    k = 0;
    while (k < 64) begin
      if ($urandom_range(0, 7) != 0) begin
        wr_data_en <= 1'b1;
        tick_sys();
        wr_data_en <= 1'b0;
        k++;
      end else begin
        tick_sys();
      end
    end
    tick_sys(3);
    wr_done <= 1'b1;
    tick_sys();
    wr_done <= 1'b0;
  endtask

  task automatic do_read_burst(input int waited);
    int base;
    int k;
    base = int'(rd_addr) * 64;
    rd_grant <= 1'b1;
    read_wait <= 8'(waited);
    read_wait_valid <= 1'b1;
    tick_sys();
    rd_grant <= 1'b0;
    read_wait_valid <= 1'b0;
    tick_sys(5);
    k = 0;
    while (k < 64) begin
      if ($urandom_range(0, 9) != 0) begin
        rd_data_valid <= 1'b1;
        rd_data <= sdram.exists(base + k) ? sdram[base + k] : 32'hDEAD_BEEF;
        k++;
      end else begin
        rd_data_valid <= 1'b0;
      end
      tick_sys();
    end
    rd_data_valid <= 1'b0;
    tick_sys(2);
    rd_done <= 1'b1;
    tick_sys();
    rd_done <= 1'b0;
  endtask

  int read_waiting = 0;
  always @(posedge clk_sys) if (rd_req) read_waiting <= read_waiting + 1;

  initial forever begin
    tick_sys();
    tick_sys($urandom_range(0, 4));
    if (rd_req && (!wr_req || !last_was_read)) begin
      last_was_read = 1'b1;
      do_read_burst(read_waiting);
      read_waiting = 0;
    end else if (wr_req) begin
      last_was_read = 1'b0;
      do_write_burst();
    end
  end
`endif

  // Register bus

  task automatic bus_access(input logic read, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    int t;
    tick_ctrl();
    bus_req <= '{master: 1'b0, en: 1'b1, read: read, addr: addr, wdata: wdata};
    tick_ctrl();
    bus_req <= '0;
    t = 0;
    while (!bus_rsp.ack && !bus_rsp.err) begin
      tick_ctrl();
      if (++t > TIMEOUT_CYCLES) begin
        fail($sformatf("bus timeout at 0x%04x", addr));
        break;
      end
    end
    rdata = bus_rsp.rdata;
    err = bus_rsp.err;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;
    bus_access(1'b0, addr, data, rdata, err);
    if (err) fail($sformatf("write 0x%04x refused with 0x%08x", addr, rdata));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic err;
    bus_access(1'b1, addr, 32'd0, data, err);
    if (err) fail($sformatf("read 0x%04x refused with 0x%08x", addr, data));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] want, input string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== want) fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, value, want));
  endtask

  // Bridge

  seg_list_entry_t listed [$];
  status_e         last_status, last_release_status;
  logic [15:0]     last_next, last_count;

  always @(posedge clk_sys) if (seg_list_valid) listed.push_back(seg_list_entry);

  task automatic command(input seg_cmd_t cmd);
    listed.delete();
    tick_sys();
    while (!seg_cmd_ready) tick_sys();
    seg_cmd_valid <= 1'b1;
    seg_cmd <= cmd;
    tick_sys();
    seg_cmd_valid <= 1'b0;
    while (!seg_rsp_valid) tick_sys();
    last_status = seg_rsp_status;
    last_release_status = seg_rsp_release_status;
    last_next = seg_rsp_next_slot;
    last_count = seg_rsp_count;
  endtask

  int unsigned sequence_number = 100;

  function automatic seg_cmd_t read_cmd(input seg_name_t name, input int offset, input int length);
    seg_cmd_t cmd;
    cmd = '0;
    cmd.op = SEG_READ;
    cmd.name = name;
    cmd.offset = 32'(offset);
    cmd.length = 32'(length);
    cmd.seq_low = 16'(sequence_number);
    cmd.host = '{mac: 48'h02_00_00_00_00_01, ip: 32'hC0A8_0102, port: 16'd40000};
    return cmd;
  endfunction

  task automatic read_segment(input seg_name_t name, input int offset, input int length, input status_e want,
                              input string what);
    sequence_number++;
    command(read_cmd(name, offset, length));
    if (last_status != want) fail($sformatf("%s: READ status %s, expected %s", what, last_status.name(), want.name()));
  endtask

  task automatic release_segment(input seg_name_t name, input status_e want, input string what);
    seg_cmd_t cmd;
    cmd = '0;
    cmd.op = SEG_RELEASE;
    cmd.name = name;
    command(cmd);
    if (last_status != want) fail($sformatf("%s: RELEASE status %s, expected %s", what, last_status.name(), want.name()));
  endtask

  task automatic list_segments(input int first);
    seg_cmd_t cmd;
    cmd = '0;
    cmd.op = SEG_LIST;
    cmd.first_slot = 16'(first);
    command(cmd);
    if (last_count != 16'(listed.size())) fail($sformatf("LIST count %0d with %0d entries", last_count, listed.size()));
  endtask

  // Transmitter

  typedef struct {
    ro_frame_t   header;
    logic [7:0]  data [$];
  } frame_t;

  frame_t frames [$];
  bit     transmit_hold = 1'b0;
  int     underruns = 0;

  // Handshakes are sampled in a clocked block, so that the bench sees the values
  // of the clock before the edge as the unit does.
  typedef enum {T_IDLE, T_GAP, T_DATA, T_END} tstate_e;
  tstate_e tstate = T_IDLE;
  frame_t  current;
  int      tx_gap, tx_count;

  always @(posedge clk_sys) begin
    ro_frame_take <= 1'b0;
    case (tstate)
      T_IDLE: if (ro_frame_valid && !ro_frame_take && !transmit_hold) begin
        ro_frame_take <= 1'b1;
        current.header = ro_frame;
        current.data.delete();
        tx_count = 0;
        tx_gap = 20;
        tstate = T_GAP;
      end
      T_GAP: if (--tx_gap == 0) begin
        if (current.header.payload_bytes == 14'd0) begin
          tx_gap = 12;
          tstate = T_END;
        end else begin
          ro_data_ready <= 1'b1;
          tstate = T_DATA;
        end
      end
      T_DATA: begin
        if (ro_data_ready) begin
          if (ro_data_valid) begin
            current.data.push_back(ro_data);
            tx_count++;
          end else begin
            underruns++;
          end
        end
        if (tx_count == int'(current.header.payload_bytes)) begin
          ro_data_ready <= 1'b0;
          tx_gap = 12;
          tstate = T_END;
        end
      end
      T_END: if (--tx_gap == 0) begin
        frames.push_back(current);
        tstate = T_IDLE;
      end
    endcase
  end

  // Expected segment image

  typedef logic [7:0] byte_queue_t [$];

  typedef struct {
    int unsigned    seed;
    int             slot;
    int unsigned    generation;
    longint unsigned trigger_index;
    int             pre, length;
    logic [7:0]     frac;
    logic [2:0]     source, mode;
    logic [4:0]     pattern_length;
    logic [15:0][10:0] matched;
    logic [3:0][2:0] flags;
    logic [7:0]     image [$];   // built when the segment froze
  } segment_t;

  function automatic void put(ref logic [7:0] image [$], input int at, input longint unsigned value, input int bytes);
    for (int b = 0; b < bytes; b++) image[at + b] = 8'(value >> (8 * b));
  endfunction

  function automatic byte_queue_t build_image(input segment_t seg);
    logic [7:0] image [$];
    longint unsigned record_start;
    int events [$];
    int share, symbols, header_bytes, total, at;
    int counts [4];
    record_start = seg.trigger_index - longint'(seg.pre);

    for (int e = 0; e < (evt_wrapped ? 256 : int'(evt_next)); e++) begin
      int addr;
      addr = evt_wrapped ? (int'(evt_next) + e) % 256 : e;
      if (evt_mem[addr].index >= record_start && evt_mem[addr].index < record_start + longint'(seg.length))
        events.push_back(addr);
    end
    share = (502 - events.size()) / 4;
    symbols = 0;
    for (int c = 0; c < 4; c++) begin
      int avail;
      avail = sym_wrapped[c] ? 512 : int'(sym_next[c]);
      counts[c] = avail < share ? avail : share;
      symbols += counts[c];
    end
    header_bytes = 160 + 16 * (events.size() + symbols);
    total = header_bytes + 4 * seg.length;
    image.delete();
    for (int b = 0; b < total; b++) image.push_back(8'd0);

    put(image, 0, 64'h4B53_4547, 4);
    put(image, 4, 1, 2);
    put(image, 6, 64'(header_bytes), 2);
    put(image, 8, 64'(seg.slot), 4);
    put(image, 12, 64'(seg.generation), 4);
    put(image, 16, seg.trigger_index, 8);
    put(image, 24, 64'(seg.frac), 1);
    put(image, 25, 64'(seg.source), 1);
    put(image, 26, 64'(seg.mode), 1);
    put(image, 27, 64'(seg.pattern_length), 1);
    put(image, 28, 64'(seg.pre), 4);
    put(image, 32, 64'(seg.length), 4);
    put(image, 40, record_start, 8);
    for (int m = 0; m < 16; m++) put(image, 48 + 2 * m, 64'(seg.matched[m]), 2);
    put(image, 144, 64'(events.size()), 4);
    put(image, 148, 64'(symbols), 4);

    at = 160;
    foreach (events[i]) begin
      event_rec_t ev;
      ev = evt_mem[events[i]];
      put(image, at, ev.index, 8);
      put(image, at + 8, {5'd0, ev.channel, 3'd0, ev.kind, 8'd0, ev.field}, 4);
      put(image, at + 12, 64'(ev.value), 4);
      at += 16;
    end
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < counts[c]; i++) begin
        logic [52:0] entry;
        entry = sym_mem[c][(int'(sym_next[c]) - 1 - i) & 511];
        put(image, at, 64'(c), 1);
        put(image, at + 2, 64'(entry[41:32]), 2);
        put(image, at + 4, {53'd0, entry[51], entry[52], entry[50], entry[49:42]}, 2);
        put(image, at + 8, 64'(entry[31:0]), 4);
        at += 16;
      end

    for (int c = 0; c < 4; c++) begin
      int invalid;
      longint unsigned first;
      invalid = 0;
      first = '1;
      for (int k = 0; k < seg.length; k++) begin
        longint unsigned index;
        int word;
        logic valid;
        index = record_start + longint'(k);
        word = int'((index >> 3) & 8191);
        valid = word_valid(c, word, (index >> 3) == (record_start >> 3) ? 1 : 0);
        image[header_bytes + c * seg.length + k] = sample(seg.seed, c, index);
        if (!valid) begin
          if (invalid == 0) first = index;
          invalid++;
        end
      end
      put(image, 80 + 16 * c, {60'd0, seg.flags[c][0], seg.flags[c][1], seg.flags[c][2], invalid == 0}, 1);
      put(image, 84 + 16 * c, 64'(invalid), 4);
      put(image, 88 + 16 * c, first, 8);
    end
    return image;
  endfunction

  // Trigger sequence

  int stride_rows = 132;

  task automatic fill_trigger_memories(input int events, input bit events_wrap, input int window_events,
                                       input segment_t seg);
    longint unsigned record_start;
    record_start = seg.trigger_index - longint'(seg.pre);
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 512; i++) sym_mem[c][i] = {$urandom(), $urandom()};
    for (int e = 0; e < 256; e++) begin
      evt_mem[e] = '{index: record_start - 64'd1000 + 64'($urandom_range(0, 500)), channel: 3'($urandom_range(0, 4)),
                     kind: event_kind_e'(5'($urandom_range(1, 8))), field: 8'($urandom()), value: $urandom()};
      if (e % 3 == 0 && window_events > 0) begin
        evt_mem[e].index = record_start + 64'($urandom_range(0, seg.length - 1));
        window_events--;
      end
      if (e == 7) evt_mem[e].index = record_start + 64'(seg.length);   // just past the window
      if (e == 8) evt_mem[e].index = record_start;                      // first sample of the window
    end
    evt_next = 8'(events);
    evt_wrapped = events_wrap;
  endtask

  task automatic present_trigger(input segment_t seg);
    seed = seg.seed;
    seg_trigger_index  = seg.trigger_index;
    seg_trigger_frac   = seg.frac;
    seg_trigger_source = seg.source;
    seg_trigger_mode   = seg.mode;
    seg_pre            = 17'(seg.pre);
    seg_length         = 17'(seg.length);
    seg_pattern_length = seg.pattern_length;
    seg_matched        = seg.matched;
    seg_flags          = seg.flags;
  endtask

  // Freeze, wait for the drain and its re-arm, unfreeze. The name comes from the
  // manager's allocation, and the slot is checked against the lowest-free rule.
  task automatic drain_segment(inout segment_t seg, input int want_slot, input bit expect_rearm,
                               input bit expect_drop, input bit expect_full = 1'b0);
    logic rearm_before;
    logic [31:0] completed;
    int t;
    while (!drain_ready) tick_sys();
    present_trigger(seg);
    rearm_before = rearm;
    completed = dut.u_manager.segment_count;
    write_slot_low = 1 << 18;
    tick_sys();
    ring_frozen <= 4'hF;

    // The slot is known once the drain has taken it and copied the trigger
    t = 0;
    while (!(dut.u_drain.drain_busy && !dut.u_drain.take_req)) begin
      tick_sys();
      if (++t > 100_000) begin
        fail("drain does not take a slot");
        break;
      end
    end
    tick_sys(3);
    seg.slot = int'(dut.u_drain.slot);
    seg.generation = dut.u_drain.generation;
    if (seg.slot != want_slot) fail($sformatf("slot %0d taken, expected %0d", seg.slot, want_slot));
    if (!expect_drop) begin
      write_slot_low = seg.slot * stride_rows * 8;
      write_slot_high = write_slot_low + stride_rows * 8;
    end
    seg.image = build_image(seg);
    t = 0;
    while (drain_ready) begin
      tick_sys();
      if (++t > 100) begin
        fail("drain_ready stays high after the freeze");
        break;
      end
    end
    t = 0;
    while (expect_full ? dut.u_manager.segment_count == completed : !drain_ready) begin
      tick_sys();
      if (++t > 2_000_000) begin
        fail("drain does not finish");
        break;
      end
    end
    if (expect_rearm && !expect_full) begin
      t = 0;
      while (rearm == rearm_before) begin
        tick_sys();
        if (++t > 100) begin
          fail("no re-arm toggle after the drain");
          break;
        end
      end
      if (t < 10) fail("re-arm toggled too close to drain_ready");
    end
    tick_sys(50);
    if (!expect_rearm && rearm != rearm_before) fail("re-arm toggled with SEG_CONTROL bit 0 clear");
    ring_frozen <= 4'h0;
    tick_sys(10);
    if (!expect_drop) begin
      list_segments(seg.slot);
      if (listed.size() == 0 || listed[0].slot != 16'(seg.slot) || listed[0].generation != seg.generation
          || listed[0].state != 8'd1)
        fail($sformatf("segment in slot %0d generation %0d not listed ready", seg.slot, seg.generation));
    end
  endtask

  task automatic check_slot_image(input segment_t seg, input string what);
    logic [7:0] image [$];
    int base, mismatches, bursts;
    image = seg.image;
    base = seg.slot * stride_rows * 2048;
    bursts = (image.size() + 255) / 256;
    mismatches = 0;
    for (int b = 0; b < bursts * 256; b++) begin
      logic [7:0] got, want;
      int word;
      word = (base + b) / 4;
      got = 8'(sdram_word(word) >> (8 * ((base + b) % 4)));
      want = b < image.size() ? image[b] : 8'd0;
      if (got !== want) begin
        if (mismatches < 8) fail($sformatf("%s: slot byte %0d is 0x%02x, expected 0x%02x", what, b, got, want));
        mismatches++;
      end
    end
    $display("%s: %0d bytes (%0d bursts) compared, %0d mismatches", what, image.size(), bursts, mismatches);
  endtask

  // Waits for the frames of one burst and compares them with the image
  task automatic check_frames(input segment_t seg, input int offset, input int length, input int payload,
                              input int unsigned want_sequence, input string what);
    logic [7:0] image [$];
    int expected_frames, pos, t, mismatches;
    image = seg.image;
    while (image.size() % 8 != 0) image.push_back(8'd0);
    expected_frames = (length + payload - 1) / payload;
    t = 0;
    while (frames.size() < expected_frames) begin
      tick_sys();
      if (++t > 500_000) begin
        fail($sformatf("%s: %0d of %0d frames", what, frames.size(), expected_frames));
        return;
      end
    end
    pos = offset;
    mismatches = 0;
    for (int f = 0; f < expected_frames; f++) begin
      frame_t frame;
      int bytes;
      frame = frames.pop_front();
      bytes = (offset + length - pos) < payload ? offset + length - pos : payload;
      if (frame.header.slot != 16'(seg.slot) || frame.header.generation != seg.generation
          || frame.header.offset != 32'(pos) || frame.header.payload_bytes != 14'(bytes)
          || frame.header.last != (f == expected_frames - 1) || frame.header.error
          || frame.header.seq_low != 16'(want_sequence) || frame.header.host.port != 16'd40000)
        fail($sformatf("%s: frame %0d header slot %0d gen %0d offset %0d bytes %0d last %0d error %0d",
                       what, f, frame.header.slot, frame.header.generation, frame.header.offset,
                       frame.header.payload_bytes, frame.header.last, frame.header.error));
      foreach (frame.data[b])
        if (frame.data[b] !== image[pos + b]) begin
          if (mismatches < 8) fail($sformatf("%s: byte %0d is 0x%02x, expected 0x%02x", what, pos + b,
                                             frame.data[b], image[pos + b]));
          mismatches++;
        end
      pos += bytes;
    end
    $display("%s: %0d frames, %0d bytes compared, %0d mismatches", what, expected_frames, length, mismatches);
  endtask

  function automatic segment_t make_segment(input int s, input int slot, input int generation,
                                            input longint unsigned index, input int pre, input int length);
    segment_t seg;
    seg.seed = 32'(s);
    seg.slot = slot;
    seg.generation = 32'(generation);
    seg.trigger_index = index;
    seg.pre = pre;
    seg.length = length;
    seg.frac = 8'($urandom());
    seg.source = 3'($urandom_range(0, 4));
    seg.mode = 3'($urandom_range(0, 6));
    seg.pattern_length = 5'($urandom_range(0, 16));
    for (int m = 0; m < 16; m++) seg.matched[m] = 11'($urandom());
    for (int c = 0; c < 4; c++) seg.flags[c] = 3'($urandom());
    return seg;
  endfunction

  function automatic seg_name_t name_of(input segment_t seg);
    return '{slot: 16'(seg.slot), generation: seg.generation};
  endfunction

  // Test

  initial begin
    segment_t a, b, c, d;
    logic [31:0] value;
    int size_a;

    tick_ctrl(5);
    rst_ctrl <= 1'b0;
    tick_sys(5);
    rst_sys <= 1'b0;
    rst_eth_tx <= 1'b0;
    tick_ctrl(4);
    sys_in_reset <= 1'b0;

    // Identity and layout after reset
    reg_expect(16'h3000, 32'h5344_524D, "SEG_ID");
    reg_expect(16'h3002, 32'd1, "SEG_CONTROL");
    reg_expect(16'h3004, 32'd512, "SLOT_COUNT");
    reg_expect(16'h3008, 32'd1000, "LEASE_TIMEOUT");
    tick_sys(3000);
    reg_expect(16'h3005, 32'd248, "SLOTS_USED");
    reg_expect(16'h3006, 32'd132, "SLOT_STRIDE");
    begin
      logic [31:0] rdata;
      logic err;
      bus_access(1'b0, 16'h3010, 32'd5, rdata, err);
      if (!err || rdata != ERR_READ_ONLY) fail("write of SEGMENTS not refused as read-only");
      bus_access(1'b1, 16'h3009, 32'd0, rdata, err);
      if (!err || rdata != ERR_OFFSET) fail("read of 0x3009 not refused");
    end

    // Odd record length, three slots
    length_ctrl = 17'd1001;
    reg_write(16'h3004, 32'd3);
    reg_write(16'h3008, 32'd3);
    reg_write(16'h3003, 32'd1);
    tick_sys(3000);
    reg_expect(16'h3005, 32'd3, "SLOTS_USED after clear");
    reg_expect(16'h3006, 32'd6, "SLOT_STRIDE after clear");
    stride_rows = 6;
    reg_expect(16'h3001, 32'h11, "SEG_STATUS idle");

    // First segment: events wrapped, symbols of every kind, invalid words on two channels
    a = make_segment(11, 0, 1, 64'h0000_0001_0000_1235, 300, 1001);
    fill_trigger_memories(200, 1'b1, 20, a);
    sym_next = {9'd7, 9'd0, 9'd50, 9'd300};
    sym_wrapped = 4'b1001;
    invalid_chan = 2;
    invalid_first = int'(((a.trigger_index - 300) >> 3) & 8191) + 10;
    invalid_last = invalid_first + 3;
    half_chan = 1;
    half_word = int'(((a.trigger_index - 300) >> 3) & 8191);
    drain_segment(a, 0, 1'b1, 1'b0);
    check_slot_image(a, "segment A");
    reg_expect(16'h3010, 32'd1, "SEGMENTS");

    // LIST shows it ready
    list_segments(0);
    if (listed.size() != 1 || listed[0].slot != 16'd0 || listed[0].generation != a.generation
        || listed[0].state != 8'd1)
      fail("LIST after the first segment");
    if (last_next != 16'hFFFF) fail("LIST next slot");

    // Whole segment, then a range that starts and ends inside bursts
    size_a = (a.image.size() + 7) / 8 * 8;
    // Two bursts queued on queue entries never used before: each is sent once
    begin
      int unsigned first_sequence;
      transmit_hold = 1'b1;
      read_segment(name_of(a), 0, 1024, ST_OK, "first burst");
      first_sequence = sequence_number;
      read_segment(name_of(a), 1024, 1024, ST_OK, "second burst");
      tick_sys(3000);
      transmit_hold = 1'b0;
      check_frames(a, 0, 1024, 1024, first_sequence, "first burst");
      check_frames(a, 1024, 1024, 1024, sequence_number, "second burst");
      tick_sys(3000);
      if (frames.size() != 0) fail($sformatf("%0d frames sent beyond the two bursts", frames.size()));
      frames.delete();
    end

    read_segment(name_of(a), 0, size_a, ST_OK, "read A");
    check_frames(a, 0, size_a, 1024, sequence_number, "read A");
    read_segment(name_of(a), 264, 2056, ST_OK, "read A range");
    check_frames(a, 264, 2056, 1024, sequence_number, "read A range");

    // Refusals
    read_segment(name_of(a), 4, 8, ST_RANGE, "unaligned offset");
    read_segment(name_of(a), 0, size_a + 8, ST_RANGE, "past the end");
    read_segment(name_of(a), 8, 0, ST_RANGE, "empty");
    read_segment('{slot: 16'd0, generation: a.generation + 1}, 0, 8, ST_STALE, "wrong generation");
    read_segment('{slot: 16'd1, generation: dut.u_manager.alloc_generation}, 0, 8, ST_STALE, "slot being written");
    read_segment('{slot: 16'd9, generation: 32'd1}, 0, 8, ST_STALE, "slot beyond SLOTS_USED");
    list_segments(0);
    if (listed.size() != 1 || listed[0].state != 8'd2) fail("LIST shows A leased");

    // Lease timeout returns A to ready
    tick_sys(5 * MS_CYCLES);
    list_segments(0);
    if (listed.size() != 1 || listed[0].state != 8'd1) fail("A not ready after the lease timeout");
    reg_expect(16'h3012, 32'd2, "LEASE_TIMEOUTS");

    // Second segment, re-arm off: full window of events, no wrap
    reg_write(16'h3002, 32'd0);
    tick_ctrl(20);
    b = make_segment(22, 1, 1, 64'h0000_0000_0123_4568, 1001, 1001);
    fill_trigger_memories(60, 1'b0, 30, b);
    sym_next = {9'd0, 9'd511, 9'd1, 9'd2};
    sym_wrapped = 4'b0000;
    invalid_chan = -1;
    half_chan = 3;
    half_word = int'(((b.trigger_index - 1001) >> 3) & 8191);
    drain_segment(b, 1, 1'b0, 1'b0);
    check_slot_image(b, "segment B");
    reg_write(16'h3002, 32'd1);

    // Queue full, release while queued, and a release by name
    frame_payload = 14'd2048;
    transmit_hold = 1'b1;
    read_segment(name_of(a), 0, size_a, ST_OK, "queue A");
    read_segment(name_of(b), 0, 4096, ST_OK, "queue B");
    read_segment(name_of(b), 0, 8, ST_BUSY, "queue full");
    release_segment(name_of(a), ST_IN_USE, "release A queued");
    release_segment('{slot: 16'd1, generation: b.generation - 1}, ST_STALE, "release stale B");

    // Held transmitter: the FIFO fills past its room limit and the fetcher waits
    begin
      int t, issues_before;
      t = 0;
      while (fifo_occupancy <= READOUT_ROOM && t < 20_000) begin
        tick_sys();
        t++;
      end
      if (fifo_occupancy <= READOUT_ROOM)
        fail($sformatf("readout FIFO holds %0d words with the transmitter held", fifo_occupancy));
      issues_before = issue_checks;
      tick_sys(1000);
      if (issue_checks != issues_before)
        fail($sformatf("readout issues %0d bursts into a full FIFO", issue_checks - issues_before));
    end
    transmit_hold = 1'b0;
    check_frames(a, 0, size_a, 2048, sequence_number - 2, "queued A");
    check_frames(b, 0, 4096, 2048, sequence_number - 1, "queued B");
    tick_sys(100);
    release_segment(name_of(a), ST_OK, "release A");
    list_segments(0);
    if (listed.size() != 1 || listed[0].slot != 16'd1) fail("LIST after releasing A");

    // READ with release: B read and released by the same command is refused as stale
    begin
      seg_cmd_t cmd;
      sequence_number++;
      cmd = read_cmd(name_of(b), 0, 8);
      cmd.release_valid = 1'b1;
      cmd.release_name = name_of(b);
      command(cmd);
      if (last_release_status != ST_OK || last_status != ST_STALE)
        fail($sformatf("READ B releasing B: %s, release %s", last_status.name(), last_release_status.name()));
    end

    // Third segment went to the free slot 2 when B completed
    c = make_segment(33, 0, 2, 64'h0000_0000_0000_2000, 0, 1001);
    fill_trigger_memories(10, 1'b0, 10, c);
    drain_segment(c, 2, 1'b1, 1'b0);
    check_slot_image(c, "segment C");

    // A record longer than the layout is dropped and the slot goes back to free
    d = make_segment(44, 2, 1, 64'h0000_0000_0010_0000, 100, 1100);
    drain_segment(d, 0, 1'b1, 1'b1);
    reg_expect(16'h3013, 32'd1, "DROPPED");

    // Ethernet reset with a burst on the wire: the queue empties and reads work again
    transmit_hold = 1'b1;
    sequence_number++;
    command(read_cmd(name_of(c), 0, 4096));
    if (last_status != ST_OK) fail("read C before the Ethernet reset");
    tick_sys(2000);
    rst_eth_tx <= 1'b1;
    tick_sys(16);
    rst_eth_tx <= 1'b0;
    transmit_hold = 1'b0;
    tick_sys(2000);
    frames.delete();
    read_segment(name_of(c), 1024, 2048, ST_OK, "read C after the Ethernet reset");
    check_frames(c, 1024, 2048, 2048, sequence_number, "read C after the Ethernet reset");
    release_segment(name_of(c), ST_OK, "release C");

    // Stop mode with every slot taken, then overwrite of the oldest ready slot
    begin
      segment_t e [6];
      segment_t one;
      int unsigned seq_e2;
      int t;
      invalid_chan = -1;
      half_chan = -1;
      for (int i = 0; i < 3; i++) begin
        one = make_segment(50 + i, 0, 0, 64'h0000_0000_0200_0000 + 64'(i * 4096), 500, 1001);
        fill_trigger_memories(30, 1'b0, 5, one);
        drain_segment(one, i, 1'b1, 1'b0, i == 2);
        e[i] = one;
      end
      tick_sys(2000);
      if (drain_ready) fail("drain_ready high with every slot taken in stop mode");
      reg_expect(16'h3001, 32'h05, "SEG_STATUS disarmed");
      release_segment(name_of(e[0]), ST_OK, "release E0");
      t = 0;
      while (!drain_ready && t < 2000) begin
        tick_sys();
        t++;
      end
      if (!drain_ready) fail("no slot allocated after the release");
      reg_write(16'h3007, 32'd1);
      tick_ctrl(20);
      one = make_segment(53, 0, 0, 64'h0000_0000_0300_0000, 500, 1001);
      fill_trigger_memories(30, 1'b0, 5, one);
      drain_segment(one, 0, 1'b1, 1'b0);
      e[3] = one;

      // The victim (E1, the oldest) is only chosen, and stays listed until the next freeze
      tick_sys(100);
      if (!dut.u_manager.alloc_deferred || int'(dut.u_manager.alloc_slot) != 1)
        fail("overwrite did not choose the oldest ready slot (1)");
      reg_expect(16'h3011, 32'd0, "OVERWRITES before the freeze");
      list_segments(0);
      if (listed.size() != 3) fail($sformatf("%0d segments listed before the overwrite, expected 3", listed.size()));
      transmit_hold = 1'b1;
      read_segment(name_of(e[2]), 0, 1024, ST_OK, "lease E2");
      seq_e2 = sequence_number;
      one = make_segment(54, 1, 0, 64'h0000_0000_0400_0000, 500, 1001);
      fill_trigger_memories(30, 1'b0, 5, one);
      drain_segment(one, 1, 1'b1, 1'b0);
      e[4] = one;
      reg_expect(16'h3011, 32'd1, "OVERWRITES after the first victim");
      read_segment(name_of(e[1]), 0, 8, ST_STALE, "read of the overwritten E1");
      tick_sys(100);
      if (int'(dut.u_manager.alloc_slot) != 0) fail("overwrite chose a leased slot");
      transmit_hold = 1'b0;
      check_frames(e[2], 0, 1024, 2048, seq_e2, "read of the leased E2");
      reg_write(16'h3007, 32'd0);
      tick_ctrl(20);
    end

    // LIST in pages: 62 short segments in 64 slots
    begin
      segment_t s;
      int listed_total;
      length_ctrl = 17'd8;
      reg_write(16'h3004, 32'd64);
      reg_write(16'h3003, 32'd1);
      tick_sys(10000);
      reg_expect(16'h3005, 32'd64, "SLOTS_USED for short records");
      reg_expect(16'h3006, 32'd5, "SLOT_STRIDE for short records");
      stride_rows = 5;
      for (int i = 0; i < 62; i++) begin
        s = make_segment(100 + i, 0, 0, 64'h0000_0000_0500_0000 + 64'(i * 64), 3, 8);
        fill_trigger_memories(4, 1'b0, 2, s);
        sym_next = {9'd3, 9'd2, 9'd1, 9'd0};
        sym_wrapped = 4'b0000;
        drain_segment(s, i, 1'b1, 1'b0);
      end
      check_slot_image(s, "segment 62");
      list_segments(0);
      if (listed.size() != 60 || last_next != 16'd60) fail($sformatf("first page: %0d entries, next %0d",
                                                                      listed.size(), last_next));
      list_segments(int'(last_next));
      if (listed.size() != 2 || last_next != 16'hFFFF || listed[1].slot != 16'd61)
        fail($sformatf("second page: %0d entries, next 0x%04x", listed.size(), last_next));
      list_segments(64);
      if (listed.size() != 0 || last_next != 16'hFFFF) fail("LIST beyond the slots");
    end

    // Full depth: 65,536 samples from an odd start, first and last word at one address
    begin
      segment_t f;
      int size_f;
      length_ctrl = 17'd65536;
      reg_write(16'h3004, 32'd2);
      reg_write(16'h3003, 32'd1);
      tick_sys(10000);
      reg_expect(16'h3006, 32'd132, "SLOT_STRIDE at full depth");
      stride_rows = 132;
      f = make_segment(200, 0, 0, 64'h0000_0012_3456_789B, 32768, 65536);
      fill_trigger_memories(256, 1'b1, 200, f);
      sym_next = {9'd100, 9'd200, 9'd300, 9'd400};
      sym_wrapped = 4'b1111;
      invalid_chan = 0;
      invalid_first = int'(((f.trigger_index - 32768) >> 3) & 8191);
      invalid_last = invalid_first;
      half_chan = 3;
      half_word = invalid_first;
      drain_segment(f, 0, 1'b1, 1'b0);
      check_slot_image(f, "full-depth segment");
      size_f = (f.image.size() + 7) / 8 * 8;
      frame_payload = 14'd8192;
      read_segment(name_of(f), 0, size_f, ST_OK, "read full depth");
      check_frames(f, 0, size_f, 8192, sequence_number, "read full depth");
    end

    // Counters
    reg_read(16'h3014, value);
    $display("DRAIN_BURSTS %0d", value);
    reg_read(16'h3015, value);
    $display("READ_BURSTS %0d", value);
    reg_read(16'h3016, value);
    if (value != 32'(wait_max_seen)) fail($sformatf("READ_WAIT_MAX %0d, longest wait %0d", value, wait_max_seen));
    reg_read(16'h3017, value);
    if (value == 32'd0) fail("REFRESHES is zero");
    if (underruns != 0) fail($sformatf("%0d underruns", underruns));
    if (sdram_errors() != 0) fail($sformatf("%0d SDRAM timing errors", sdram_errors()));

    if (lease_ms_ticks < 5) fail($sformatf("only %0d lease milliseconds seen", lease_ms_ticks));
    $display("LEASE_MS_TICKS %0d", lease_ms_ticks);
    if (request_checks == 0) fail("no write request seen");
    if (buffered_checks == 0) fail("no byte taken with fewer than 8 bytes counted");
    $display("LOW_BUFFER_CLOCKS %0d", buffered_checks);
    if (done_checks == 0) fail("no read burst ended");
    if (issue_checks == 0) fail("no read burst issued");
    if (full_issues == 0) fail($sformatf("no burst issued with more than %0d words in the readout FIFO",
                                         READOUT_ROOM - 64));
    if (busy_falls == 0) fail("fetch_busy never fell");
    if (late_issues + overflow_writes != 0)
      $display("%0d bursts issued above the room limit, %0d words written into a full FIFO", late_issues,
               overflow_writes);
    $display("READ_DONES %0d", done_checks);
    $display("READ_DONE_AFTER_WORD_MIN %0d", done_gap_min);
    $display("FETCH_ISSUES %0d", issue_checks);
    $display("NEAR_FULL_ISSUES %0d", full_issues);
    $display("FIFO_WORDS_MAX %0d", occupancy_max);
    $display("FETCH_BUSY_FALLS %0d", busy_falls);
    $display("REQUEST_CLOCKS %0d", request_checks);

    if (errors == 0) $display("PASS tb_seg");
    else             $display("FAIL tb_seg: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL tb_seg: timeout");
    $finish;
  end

endmodule
