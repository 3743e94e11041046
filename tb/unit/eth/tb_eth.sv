// Bring-up testbench of eth_unit: frames in on the receive nibbles, frames out on the transmit nibbles
module tb_eth;
  import dso_pkg::*;
  import bus_pkg::*;
  import sys_pkg::*;

  localparam logic [47:0] OUR_MAC  = 48'h024B_4453_4F00;
  localparam logic [31:0] OUR_IP   = 32'hC0A8_010A;
  localparam logic [15:0] OUR_PORT = 16'd50000;
  localparam logic [47:0] HOST_MAC = 48'h0010_1820_3040;
  localparam logic [31:0] HOST_IP  = 32'hC0A8_0102;
  localparam logic [15:0] HOST_PORT = 16'd40123;
  localparam host_addr_t  HOST      = {HOST_MAC, HOST_IP, HOST_PORT};
  localparam logic [15:0] WRAP_CHECKSUMS [4] = '{16'hF7FE, 16'hF7FF, 16'hFC00, 16'hFFFE};

  // Clocks: control 50 MHz, system 125 MHz, receive 125 MHz 250 ppm fast
  logic clk_ctrl = 1'b0, clk_sys = 1'b0, clk_eth_rx = 1'b0;
  always #10000 clk_ctrl = !clk_ctrl;
  always #4000 clk_sys = !clk_sys;
  initial begin
    #1700;
    forever #3999 clk_eth_rx = !clk_eth_rx;
  end

  logic rst_ctrl = 1'b1, rst_eth_tx = 1'b1, rst_eth_rx = 1'b1, sys_in_reset = 1'b1;
  logic eth_rx_locked = 1'b1;
  logic [1:0] eth_reset_seen;
  logic eth_in_reset;

  always_ff @(posedge clk_ctrl) eth_reset_seen <= {eth_reset_seen[0], rst_eth_tx || rst_eth_rx};
  assign eth_in_reset = eth_reset_seen[1];

  bus_req_t   bus_req = '0;
  bus_rsp_t   bus_rsp;
  logic       bus_ready;

  logic [3:0] txd_rise, txd_fall, rxd_rise = '0, rxd_fall = '0;
  logic       tx_ctl_rise, tx_ctl_fall, rx_ctl_rise = 1'b0, rx_ctl_fall = 1'b0;

  logic       cmd_valid, cmd_last, cmd_ready = 1'b1;
  logic [7:0] cmd_data;
  host_addr_t cmd_host;

  logic       reply_valid = 1'b0, reply_take, reply_data_valid, reply_data_ready;
  host_addr_t reply_host = '0;
  logic [9:0] reply_length = '0;
  logic [7:0] reply_data;

  logic       ro_frame_valid = 1'b0, ro_frame_take, ro_data_valid, ro_data_ready;
  ro_frame_t  ro_frame = '0;
  logic [7:0] ro_data;
  logic [13:0] frame_payload;

  logic        session_open = 1'b1;
  logic [31:0] session_epoch = 32'h0000_0007;
  logic [31:0] last_sequence = 32'h1234_5678;
  logic        bridge_idle = 1'b1;

  eth_unit dut (.*);

  int errors = 0;

  task automatic fail(input string what);
    $display("FAIL %s", what);
    errors++;
  endtask

  // CRC-32 and the internet checksum
  function automatic logic [31:0] crc_of(input logic [7:0] bytes[$]);
    logic [31:0] crc = '1;
    foreach (bytes[i])
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ bytes[i][b]) ? 32'hEDB8_8320 : 32'h0);
    return ~crc;
  endfunction

  function automatic logic [15:0] sum_of(input logic [7:0] bytes[$], input int first, input int count,
                                         input logic [31:0] start);
    logic [31:0] sum = start;
    for (int i = 0; i < count; i++)
      sum += (i % 2 == 0) ? {bytes[first + i], 8'h00} : {8'h00, bytes[first + i]};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // Frame building
  logic [7:0] frame[$];

  task automatic put(input int bytes, input logic [63:0] value);
    for (int i = bytes - 1; i >= 0; i--)
      frame.push_back(value[8*i +: 8]);
  endtask

  task automatic patch16(input int at, input logic [15:0] value);
    frame[at]     = value[15:8];
    frame[at + 1] = value[7:0];
  endtask

  task automatic build_ipv4(input logic [47:0] dest_mac, input logic [31:0] dest_ip, input logic [7:0] protocol,
                            input int l4_bytes);
    frame = {};
    put(6, dest_mac); put(6, HOST_MAC); put(2, 16'h0800);
    put(1, 8'h45); put(1, 0); put(2, 20 + l4_bytes); put(2, 16'h1111); put(2, 16'h4000);
    put(1, 8'd64); put(1, protocol); put(2, 0); put(4, HOST_IP); put(4, dest_ip);
    patch16(24, ~sum_of(frame, 14, 20, 0));
  endtask

  task automatic build_udp(input logic [15:0] port, input int payload_bytes, input int seed, input bit checksum);
    build_ipv4(OUR_MAC, OUR_IP, 8'd17, 8 + payload_bytes);
    put(2, HOST_PORT); put(2, port); put(2, 8 + payload_bytes); put(2, 0);
    for (int i = 0; i < payload_bytes; i++)
      put(1, 8'(seed + 7 * i));
    if (checksum)
      patch16(40, ~sum_of(frame, 34, 8 + payload_bytes,
                          32'(HOST_IP[31:16]) + HOST_IP[15:0] + OUR_IP[31:16] + OUR_IP[15:0] + 17 + 8 + payload_bytes));
  endtask

  task automatic build_ping(input int data_bytes, input logic [15:0] sequence_number,
                            input logic [47:0] dest_mac = OUR_MAC, input logic [31:0] dest_ip = OUR_IP);
    build_ipv4(dest_mac, dest_ip, 8'd1, 8 + data_bytes);
    put(1, 8'd8); put(1, 0); put(2, 0); put(2, 16'hBEEF); put(2, sequence_number);
    for (int i = 0; i < data_bytes; i++)
      put(1, 8'(i * 3 + 1));
    patch16(36, ~sum_of(frame, 34, 8 + data_bytes, 0));
  endtask

  task automatic build_arp(input logic [31:0] target_ip);
    frame = {};
    put(6, 48'hFFFF_FFFF_FFFF); put(6, HOST_MAC); put(2, 16'h0806);
    put(2, 1); put(2, 16'h0800); put(1, 6); put(1, 4); put(2, 1);
    put(6, HOST_MAC); put(4, HOST_IP); put(6, 0); put(4, target_ip);
  endtask

  // Receive side: pad, append the FCS and send with preamble
  task automatic send(input bit bad_fcs = 1'b0, input int error_at = -1);
    logic [31:0] fcs;
    while (frame.size() < 60)
      frame.push_back(8'h00);
    fcs = crc_of(frame) ^ (bad_fcs ? 32'h1 : 32'h0);
    for (int i = 0; i < 4; i++)
      frame.push_back(fcs[8*i +: 8]);
    for (int i = 0; i < 8; i++)
      drive_byte(i == 7 ? 8'hD5 : 8'h55, 1'b1, 1'b0);
    foreach (frame[i])
      drive_byte(frame[i], 1'b1, i == error_at);
    for (int i = 0; i < 12; i++)
      drive_byte(8'h00, 1'b0, 1'b0);
  endtask

  task automatic drive_byte(input logic [7:0] value, input logic dv, input logic er);
    @(negedge clk_eth_rx);
    rxd_rise    <= value[3:0];
    rxd_fall    <= value[7:4];
    rx_ctl_rise <= dv;
    rx_ctl_fall <= dv ^ er;
  endtask

  // Transmit side: every frame on the wire, without preamble and FCS
  logic [7:0] wire_bytes[$];
  logic [7:0] sent_bytes[$];
  int         sent_start[$];
  int         sent_length[$];
  bit         sent_fcs_ok[$];
  bit         sent_fcs_inverted[$];
  int         gap = 100;
  int         short_gaps = 0;

  always @(posedge clk_sys) begin
    if (tx_ctl_rise !== tx_ctl_fall)
      fail("TX_CTL differs between the edges");
    if (tx_ctl_rise === 1'b1) begin
      if (wire_bytes.size() == 0 && gap < 12)
        short_gaps++;
      wire_bytes.push_back({txd_fall, txd_rise});
      gap = 0;
    end else begin
      if (wire_bytes.size() > 0)
        close_frame();
      gap++;
    end
  end

  task automatic close_frame();
    logic [7:0] body[$];
    logic [31:0] fcs, expected;
    bit preamble_ok = wire_bytes.size() > 12;
    for (int i = 0; i < 8 && preamble_ok; i++)
      preamble_ok = wire_bytes[i] == (i == 7 ? 8'hD5 : 8'h55);
    if (!preamble_ok) begin
      fail($sformatf("frame of %0d bytes without preamble", wire_bytes.size()));
    end else begin
      body = wire_bytes[8:wire_bytes.size() - 5];
      fcs = {wire_bytes[wire_bytes.size() - 1], wire_bytes[wire_bytes.size() - 2],
             wire_bytes[wire_bytes.size() - 3], wire_bytes[wire_bytes.size() - 4]};
      expected = crc_of(body);
      sent_start.push_back(sent_bytes.size());
      sent_length.push_back(body.size());
      sent_fcs_ok.push_back(fcs == expected);
      sent_fcs_inverted.push_back(fcs == ~expected);
      foreach (body[i])
        sent_bytes.push_back(body[i]);
    end
    wire_bytes = {};
  endtask

  int taken = 0;

  task automatic next_frame(output logic [7:0] bytes[$], output bit fcs_ok, output bit inverted,
                            input int timeout_ns = 100000);
    int waited = 0;
    while (sent_start.size() <= taken && waited < timeout_ns) begin
      #1000;
      waited++;
    end
    bytes = {};
    if (sent_start.size() <= taken) begin
      fail("no frame sent");
      fcs_ok = 1'b0;
      inverted = 1'b0;
      return;
    end
    for (int i = 0; i < sent_length[taken]; i++)
      bytes.push_back(sent_bytes[sent_start[taken] + i]);
    fcs_ok   = sent_fcs_ok[taken];
    inverted = sent_fcs_inverted[taken];
    taken++;
  endtask

  task automatic expect_quiet(input int ns, input string what);
    #(ns * 1000);
    if (sent_start.size() > taken)
      fail($sformatf("%s: unexpected frame of %0d bytes", what, sent_length[taken]));
  endtask

  function automatic logic [63:0] get(input logic [7:0] bytes[$], input int at, input int count);
    logic [63:0] value = 0;
    for (int i = 0; i < count; i++)
      value = {value[55:0], bytes[at + i]};
    return value;
  endfunction

  // Check the Ethernet and IPv4 headers of a frame sent to the host
  task automatic check_ip(input logic [7:0] bytes[$], input logic [7:0] protocol, input int ip_length,
                          input string what);
    if (get(bytes, 0, 6) != 64'(HOST_MAC) || get(bytes, 6, 6) != 64'(OUR_MAC) || get(bytes, 12, 2) != 64'h0800)
      fail($sformatf("%s: Ethernet header", what));
    if (bytes[14] != 8'h45 || get(bytes, 16, 2) != 64'(ip_length) || get(bytes, 20, 2) != 64'h4000
        || bytes[22] != 8'd64 || bytes[23] != protocol)
      fail($sformatf("%s: IPv4 header %h %h %h %h", what, bytes[14], get(bytes, 16, 2), get(bytes, 20, 2), bytes[23]));
    if (sum_of(bytes, 14, 20, 0) != 16'hFFFF)
      fail($sformatf("%s: IPv4 header checksum", what));
    if (get(bytes, 26, 4) != 64'(OUR_IP) || get(bytes, 30, 4) != 64'(HOST_IP))
      fail($sformatf("%s: IPv4 addresses", what));
    if (bytes.size() != (14 + ip_length < 60 ? 60 : 14 + ip_length))
      fail($sformatf("%s: %0d bytes, expected %0d", what, bytes.size(), 14 + ip_length));
  endtask

  // Register bus
  logic bus_master = 1'b0;

  task automatic bus(input logic read, input logic [15:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic err);
    @(negedge clk_ctrl);
    bus_req <= {bus_master, 1'b1, read, address, wdata};
    @(negedge clk_ctrl);
    bus_req.en <= 1'b0;
    for (int i = 0; i < TIMEOUT_CYCLES && !(bus_rsp.ack || bus_rsp.err); i++)
      @(negedge clk_ctrl);
    rdata = bus_rsp.rdata;
    err   = bus_rsp.err || !bus_rsp.ack;
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    logic err;
    bus(1'b1, address, 0, value, err);
    if (err)
      fail($sformatf("read of %h refused with %h", address, value));
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic err;
    bus(1'b0, address, value, unused, err);
    if (err)
      fail($sformatf("write of %h refused with %h", address, unused));
  endtask

  task automatic expect_owned(input logic read, input logic [15:0] address, input logic [31:0] wdata,
                              input string what);
    logic [31:0] code;
    logic err;
    bus(read, address, wdata, code, err);
    if (!err || code != 32'hE000_000A)
      fail($sformatf("%s: err %0d code %h, E000000A expected", what, err, code));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    #2000000;
    read_reg(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %0d (%h), expected %0d", what, address, value, value, expected));
  endtask

  // Bridge: takes the command stream and keeps the last datagram
  logic [7:0] command[$];
  logic [7:0] datagram[$];
  host_addr_t datagram_host;
  int         datagrams = 0;

  always @(posedge clk_sys) begin
    if (cmd_valid && cmd_ready) begin
      command.push_back(cmd_data);
      if (command.size() == 1)
        datagram_host = cmd_host;
      else if (cmd_host != datagram_host)
        fail("cmd_host changed within a datagram");
      if (cmd_last) begin
        datagram = command;
        command = {};
        datagrams++;
      end
    end
  end

  // Reply and readout sources, first-word-fall-through
  logic [7:0] reply_bytes[$];
  logic [7:0] ro_bytes[$];
  int         ro_hold_at = -1;   // the readout stream stops when this many bytes have gone
  int         ro_hold_ns = 0;
  int         ro_given = 0;

  assign reply_data       = reply_bytes.size() > 0 ? reply_bytes[0] : 8'h00;
  assign reply_data_valid = reply_bytes.size() > 0;
  assign ro_data          = ro_bytes.size() > 0 ? ro_bytes[0] : 8'h00;
  assign ro_data_valid    = ro_bytes.size() > 0 && ro_given != ro_hold_at;

  // Bytes leave the queues just after the clock edge, so the unit samples the old head
  always @(posedge clk_sys) begin
    bit reply_pop, ro_pop;
    reply_pop = reply_data_valid && reply_data_ready;
    ro_pop    = ro_data_valid && ro_data_ready;
    if (reply_take)
      reply_valid <= 1'b0;
    if (ro_frame_take)
      ro_frame_valid <= 1'b0;
    #1;
    if (reply_pop)
      void'(reply_bytes.pop_front());
    if (ro_pop) begin
      void'(ro_bytes.pop_front());
      ro_given++;
    end
  end

  initial begin
    forever begin
      @(posedge clk_sys);
      if (ro_given == ro_hold_at && ro_hold_ns > 0) begin
        #(ro_hold_ns * 1000);
        ro_hold_at = -1;
      end
    end
  end

  task automatic offer_reply(input int length, input int seed);
    reply_bytes = {};
    for (int i = 0; i < length; i++)
      reply_bytes.push_back(8'(seed ^ i));
    @(negedge clk_sys);
    reply_host   <= HOST;
    reply_length <= 10'(length);
    reply_valid  <= 1'b1;
  endtask

  task automatic offer_data(input int payload, input bit last, input bit error);
    for (int i = 0; i < payload; i++)
      ro_bytes.push_back(8'(i * 5 + 3));
    @(negedge clk_sys);
    ro_frame <= {HOST, 16'd3, 32'hA1B2_C3D4, 32'h0001_2000, 16'h5678, last, error, 14'(payload)};
    ro_frame_valid <= 1'b1;
  endtask

  task automatic check_data(input logic [7:0] bytes[$], input int payload, input bit last, input bit error,
                            input string what);
    check_ip(bytes, 8'd17, 44 + payload, what);
    if (get(bytes, 34, 2) != 64'(OUR_PORT) || get(bytes, 36, 2) != 64'(HOST_PORT)
        || get(bytes, 38, 2) != 64'(24 + payload) || get(bytes, 40, 2) != 0)
      fail($sformatf("%s: UDP header", what));
    if (get(bytes, 42, 2) != 64'h4B46 || get(bytes, 44, 2) != 3 || get(bytes, 46, 4) != 64'hA1B2_C3D4
        || get(bytes, 50, 4) != 64'h0001_2000 || get(bytes, 54, 2) != 64'h5678
        || bytes[56] != {6'd0, error, last} || bytes[57] != 0)
      fail($sformatf("%s: readout header", what));
    for (int i = 0; i < payload; i++)
      if (bytes[58 + i] != 8'(i * 5 + 3)) begin
        fail($sformatf("%s: payload byte %0d", what, i));
        break;
      end
  endtask

  // Echo stream between the parser and the transmitter, by hierarchical name.
  // The parser may offer echo data only from the transmitter's take to the
  // last byte of the reply, and the transmitter may hold a stream flag only in
  // a frame of that stream's kind. Each rule is masked at the unit's ports by
  // the other side keeping its own, so a fault of one alone shows only here.
  int echo_left = 0;
  int stream_faults = 0;

  always @(posedge clk_sys) begin
    if (rst_eth_tx) begin
      echo_left = 0;
    end else begin
      if (dut.echo_data_valid && echo_left == 0 && stream_faults < 3) begin
        stream_faults++;
        fail("parser offers echo data outside an echo reply");
      end
      if (dut.echo_take)
        echo_left = int'(dut.echo_length) - 24;
      else if (dut.echo_data_valid && dut.echo_data_ready)
        echo_left--;
    end
    // States and kinds by number: IDLE 0, and REPLY 0, ECHO 2, DATA 3
    if (int'(dut.u_tx.state) != 0 && stream_faults < 3
        && ((dut.u_tx.stream_reply && int'(dut.u_tx.kind) != 0) || (dut.u_tx.stream_echo && int'(dut.u_tx.kind) != 2)
            || (dut.u_tx.stream_data && int'(dut.u_tx.kind) != 3))) begin
      stream_faults++;
      fail($sformatf("transmitter holds stream flags %b%b%b in a frame of kind %0d", dut.u_tx.stream_reply,
                     dut.u_tx.stream_echo, dut.u_tx.stream_data, dut.u_tx.kind));
    end
  end

  // The receive FIFO runs dry for a clock whenever the system clock catches up with the
  // published write pointer. Here every seventh clock of the parser's own read is held back
  // that way, and with stall_streams also the streams out to the transmitter and the bridge,
  // which the parser otherwise reads from a complete frame.
  bit stall_reads = 1'b0, stall_streams = 1'b0, holding = 1'b0;
  int stall_count = 0;
  int stream_holds = 0;
  always @(negedge clk_sys) begin
    if (holding)
      release dut.u_rx_fifo.rd_avail;
    holding = 1'b0;
    if (stall_reads && (stall_streams || (!dut.u_parser.echo_sending && !dut.u_parser.cmd_sending))) begin
      stall_count++;
      holding = stall_count % 7 == 0;
      if (holding && (dut.u_parser.echo_sending || dut.u_parser.cmd_sending)) stream_holds++;
    end
    if (holding)
      force dut.u_rx_fifo.rd_avail = 1'b0;
  end

  // Cases
  logic [7:0] out[$];
  bit fcs_ok, inverted;
  logic [31:0] value;
  logic err;

  initial begin
    repeat (10) @(posedge clk_ctrl);
    rst_ctrl <= 1'b0;
    repeat (4) @(posedge clk_ctrl);
    sys_in_reset <= 1'b0;
    rst_eth_tx <= 1'b0;
    rst_eth_rx <= 1'b0;
    repeat (20) @(posedge clk_ctrl);

    read_reg(16'h4000, value);
    if (value != 32'h4554_484D) fail("NET_ID");
    read_reg(16'h4001, value);
    if (value != 32'h6) fail($sformatf("NET_STATUS %h", value));
    bus(1'b1, 16'h4007, 0, value, err);
    if (!err || value != ERR_OFFSET) fail("0x4007 not refused");
    bus(1'b0, 16'h4008, 0, value, err);
    if (!err || value != ERR_READ_ONLY) fail("write of RX_FRAMES not refused");
    expect_reg(16'h400E, 32'h7, "SESSION_EPOCH");
    expect_reg(16'h400F, 32'h1234_5678, "LAST_SEQUENCE");

    // ARP request for our address
    build_arp(OUR_IP);
    send();
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok) fail("ARP reply FCS");
    if (out.size() != 60 || get(out, 0, 6) != 64'(HOST_MAC) || get(out, 6, 6) != 64'(OUR_MAC)
        || get(out, 12, 2) != 64'h0806 || get(out, 14, 8) != 64'h0001_0800_0604_0002
        || get(out, 22, 6) != 64'(OUR_MAC) || get(out, 28, 4) != 64'(OUR_IP)
        || get(out, 32, 6) != 64'(HOST_MAC) || get(out, 38, 4) != 64'(HOST_IP))
      fail("ARP reply fields");
    $display("arp: reply of %0d bytes", out.size());

    // ARP request for another address
    build_arp(OUR_IP + 1);
    send();
    expect_quiet(5000, "ARP for another address");
    expect_reg(16'h400B, 1, "PARSER_DROPPED after a foreign ARP");

    // Ping of 56 data bytes
    build_ping(56, 16'd1);
    send();
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok) fail("echo reply FCS");
    check_ip(out, 8'd1, 84, "echo reply");
    if (out[34] != 0 || out[35] != 0 || sum_of(out, 34, 64, 0) != 16'hFFFF)
      fail($sformatf("echo reply type %0d or ICMP checksum %h", out[34], get(out, 36, 2)));
    for (int i = 38; i < 98; i++)
      if (out[i] != frame[i]) begin
        fail($sformatf("echo reply byte %0d", i));
        break;
      end
    $display("ping: reply of %0d bytes", out.size());

    // Large ping
    build_ping(1472, 16'd2);
    send();
    next_frame(out, fcs_ok, inverted);
    check_ip(out, 8'd1, 1500, "large echo reply");
    if (!fcs_ok || sum_of(out, 34, 1480, 0) != 16'hFFFF) fail("large echo reply checksum");

    // Large ping read with gaps
    stall_reads = 1'b1;
    build_ping(1472, 16'd2);
    send();
    next_frame(out, fcs_ok, inverted);
    stall_reads = 1'b0;
    check_ip(out, 8'd1, 1500, "echo reply to a ping read with gaps");
    if (!fcs_ok || sum_of(out, 34, 1480, 0) != 16'hFFFF) fail("echo reply to a ping read with gaps, checksum");

    // Pings whose checksum lies where the incremental update of the reply wraps. The
    // sequence number steers the request's checksum, and the reply must carry exactly
    // ~(~HC + ~0x0800) with the end-around carry.
    foreach (WRAP_CHECKSUMS[k]) begin
      logic [15:0] wanted, request_sum, reply_sum;
      logic [7:0]  words[$];
      wanted = WRAP_CHECKSUMS[k];
      build_ping(56, 16'd0);
      request_sum = 16'(get(frame, 36, 2));
      words = {~wanted[15:8], ~wanted[7:0], request_sum[15:8], request_sum[7:0]};
      build_ping(56, sum_of(words, 0, 4, 0));
      if (16'(get(frame, 36, 2)) != wanted)
        fail($sformatf("ping with checksum %h not built", wanted));
      words = {~wanted[15:8], ~wanted[7:0], 8'hF7, 8'hFF};
      reply_sum = ~sum_of(words, 0, 4, 0);
      send();
      next_frame(out, fcs_ok, inverted);
      if (!fcs_ok || out[34] != 0 || 16'(get(out, 36, 2)) != reply_sum)
        fail($sformatf("echo reply to checksum %h: %h, not %h", wanted, get(out, 36, 2), reply_sum));
    end

    // UDP datagram with checksum, then with checksum zero
    build_udp(OUR_PORT, 40, 9, 1'b1);
    send();
    #3000000;
    if (datagrams != 1 || datagram.size() != 40) fail($sformatf("datagram: %0d of %0d bytes", datagrams, datagram.size()));
    for (int i = 0; i < 40 && datagram.size() == 40; i++)
      if (datagram[i] != 8'(9 + 7 * i)) begin
        fail($sformatf("datagram byte %0d", i));
        break;
      end
    if (datagram_host != HOST) fail("cmd_host");
    build_udp(OUR_PORT, 3, 1, 1'b0);
    send();
    #2000000;
    if (datagrams != 2 || datagram.size() != 3) fail("datagram without checksum");
    $display("udp: %0d datagrams", datagrams);

    // Datagrams that the parser drops: bad checksum, other port
    build_udp(OUR_PORT, 40, 9, 1'b1);
    frame[50] ^= 8'h01;
    send();
    build_udp(OUR_PORT + 1, 40, 9, 1'b1);
    send();
    expect_reg(16'h400B, 3, "PARSER_DROPPED after a bad UDP checksum and another port");
    if (datagrams != 2) fail("dropped datagram passed");

    // Pings that the parser drops: bad IPv4 header checksum, bad ICMP checksum
    build_ping(20, 16'd5);
    frame[25] ^= 8'h01;
    send();
    build_ping(20, 16'd6);
    frame[37] ^= 8'h01;
    send();
    expect_quiet(3000, "pings with a bad checksum");
    expect_reg(16'h400B, 5, "PARSER_DROPPED after a bad IPv4 or ICMP checksum");

    // Pings that the parser drops: an IPv4 total length two bytes past the frame, where
    // the missing bytes would be zeros and leave the ICMP checksum correct, and a total
    // length of 24 with no room for the identifier and sequence number
    build_ping(20, 16'd7);
    patch16(16, 16'd50);
    patch16(24, 16'h0000);
    patch16(24, ~sum_of(frame, 14, 20, 0));
    send();
    build_ipv4(OUR_MAC, OUR_IP, 8'd1, 4);
    put(1, 8'd8); put(1, 0); put(2, 0);
    patch16(36, ~sum_of(frame, 34, 4, 0));
    send();
    expect_quiet(3000, "pings with a bad total length");
    expect_reg(16'h400B, 7, "PARSER_DROPPED after a bad IPv4 total length");

    // Bad FCS, RX_ER, another MAC address, one byte over the longest frame
    build_udp(OUR_PORT, 40, 9, 1'b1);
    send(1'b1);
    build_udp(OUR_PORT, 40, 9, 1'b1);
    send(1'b0, 30);
    build_ping(20, 16'd3);
    frame[5] ^= 8'h80;
    send();
    build_ping(1473, 16'd8);
    send();
    expect_quiet(20000, "frames with errors");
    expect_reg(16'h4009, 2, "RX_FCS_ERRORS");
    expect_reg(16'h400A, 2, "RX_DROPPED");
    expect_reg(16'h4008, 17, "RX_FRAMES");
    if (datagrams != 2) fail("bad frame passed");

    // Bridge reply
    offer_reply(20, 8'h5A);
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok) fail("reply FCS");
    check_ip(out, 8'd17, 48, "reply");
    if (get(out, 34, 2) != 64'(OUR_PORT) || get(out, 36, 2) != 64'(HOST_PORT) || get(out, 38, 2) != 28)
      fail("reply UDP header");
    for (int i = 0; i < 20; i++)
      if (out[42 + i] != 8'(8'h5A ^ i)) begin
        fail("reply data");
        break;
      end
    $display("reply: %0d bytes", out.size());

    // Readout data frames: full, error frame
    offer_data(1024, 1'b0, 1'b0);
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok) fail("data frame FCS");
    check_data(out, 1024, 1'b0, 1'b0, "data frame");
    offer_data(0, 1'b1, 1'b1);
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok) fail("error frame FCS");
    check_data(out, 0, 1'b1, 1'b1, "error frame");
    $display("data: frame of %0d bytes", out.size());

    // Underrun: the stream stops for 2 us after 100 bytes
    ro_hold_at = ro_given + 100;
    ro_hold_ns = 2000;
    offer_data(1024, 1'b1, 1'b0);
    next_frame(out, fcs_ok, inverted);
    if (fcs_ok || !inverted || out.size() != 158) fail($sformatf("underrun frame: %0d bytes, FCS ok %0d, inverted %0d",
                                                                 out.size(), fcs_ok, inverted));
    #12000000;
    offer_data(2048, 1'b1, 1'b0);
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok) fail("frame after an underrun");
    check_data(out, 2048, 1'b1, 1'b0, "frame after an underrun");
    expect_reg(16'h400D, 1, "TX_UNDERRUNS");
    $display("underrun: counted");

    // Priority: data frame on the wire, then reply, ARP, echo and the next data frame together
    offer_data(1024, 1'b0, 1'b0);
    #2000000;
    fork
      begin build_arp(OUR_IP); send(); end
      begin #500000; offer_reply(8, 1); end
    join
    build_ping(10, 16'd4);
    send();
    offer_data(1024, 1'b1, 1'b0);
    begin
      logic [15:0] order[5];
      for (int i = 0; i < 5; i++) begin
        next_frame(out, fcs_ok, inverted);
        order[i] = out.size() == 60 && get(out, 12, 2) == 64'h0806 ? 16'h0A : 16'(out[23]);
      end
      if (order[0] != 17 || order[1] != 17 || order[2] != 16'h0A || order[3] != 1 || order[4] != 17)
        fail($sformatf("order %h %h %h %h %h", order[0], order[1], order[2], order[3], order[4]));
    end

    // Command held: pings behind a datagram that the bridge does not take wait,
    // and the third large one finds the FIFO full and is dropped whole
    cmd_ready <= 1'b0;
    build_udp(OUR_PORT, 12, 2, 1'b1);
    send();
    for (int i = 0; i < 3; i++) begin
      build_ping(1472, 16'(10 + i));
      send();
    end
    expect_quiet(5000, "ping behind a held datagram");
    expect_reg(16'h400A, 3, "RX_DROPPED with the FIFO full");
    cmd_ready <= 1'b1;
    for (int i = 0; i < 2; i++) begin
      next_frame(out, fcs_ok, inverted);
      if (datagrams != 3 || out[23] != 1 || get(out, 40, 2) != 64'(10 + i))
        fail($sformatf("held datagram then ping %0d", i));
    end
    expect_quiet(20000, "ping dropped for a full FIFO");
    build_ping(1472, 16'd13);
    send();
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok || get(out, 40, 2) != 64'd13) fail("ping after the FIFO drained");

    // Settings: FRAME_PAYLOAD rounding and clamping
    write_reg(16'h4006, 5000);
    expect_reg(16'h4006, 5000, "FRAME_PAYLOAD 5000");
    if (frame_payload != 5000) fail("frame_payload 5000");
    write_reg(16'h4006, 4097);
    expect_reg(16'h4006, 4096, "FRAME_PAYLOAD 4097");
    write_reg(16'h4006, 100);
    expect_reg(16'h4006, 1024, "FRAME_PAYLOAD 100");
    write_reg(16'h4006, 32'h0001_0000);
    expect_reg(16'h4006, 8192, "FRAME_PAYLOAD 65536");
    if (frame_payload != 8192) fail("frame_payload 8192");

    // A new IP address waits for the bridge
    bridge_idle <= 1'b0;
    write_reg(16'h4004, OUR_IP + 5);
    #2000000;
    build_arp(OUR_IP);
    send();
    next_frame(out, fcs_ok, inverted);
    if (get(out, 28, 4) != 64'(OUR_IP)) fail("old IP address while the bridge is busy");
    bridge_idle <= 1'b1;
    #2000000;
    build_arp(OUR_IP + 5);
    send();
    next_frame(out, fcs_ok, inverted);
    if (get(out, 28, 4) != 64'(OUR_IP + 5)) fail("new IP address");

    // A new MAC address applies with the write of its low word, on both sides
    write_reg(16'h4002, 32'h0000_0A0B);
    #2000000;
    build_ping(10, 16'd20, OUR_MAC, OUR_IP + 5);
    send();
    next_frame(out, fcs_ok, inverted);
    if (get(out, 6, 6) != 64'(OUR_MAC)) fail("MAC address changed by its high word alone");
    write_reg(16'h4003, 32'h0C0D_0E0F);
    #2000000;
    build_ping(10, 16'd21, OUR_MAC, OUR_IP + 5);
    send();
    expect_quiet(5000, "ping to the old MAC address");
    build_ping(10, 16'd22, 48'h0A0B_0C0D_0E0F, OUR_IP + 5);
    send();
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok || get(out, 6, 6) != 64'h0A0B_0C0D_0E0F || get(out, 40, 2) != 64'd22)
      fail("echo reply from the new MAC address");
    expect_reg(16'h400A, 4, "RX_DROPPED after a ping to the old MAC address");

    // The address pair of two masters: master 1's high word claims the pair until its low word
    bus_master = 1'b1;
    write_reg(16'h4002, 32'h0000_1A1B);
    bus_master = 1'b0;
    expect_owned(1'b0, 16'h4002, 32'h0000_2A2B, "MAC_ADDR_HIGH of master 0 in master 1's pair");
    expect_owned(1'b0, 16'h4003, 32'h2C2D_2E2F, "MAC_ADDR_LOW of master 0 in master 1's pair");
    expect_owned(1'b1, 16'h4002, 32'h0, "MAC_ADDR_HIGH read of master 0 in master 1's pair");
    expect_reg(16'h4004, OUR_IP + 5, "IP_ADDR read of master 0 in master 1's pair");
    bus_master = 1'b1;
    write_reg(16'h4003, 32'h0C0D_0E0F);
    bus_master = 1'b0;
    expect_reg(16'h4002, 32'h0000_1A1B, "MAC_ADDR_HIGH after master 1's pair");
    build_ping(10, 16'd60, 48'h1A1B_0C0D_0E0F, OUR_IP + 5);
    send();
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok || get(out, 6, 6) != 64'h1A1B_0C0D_0E0F)
      fail("echo reply from master 1's MAC address, which master 0 wrote into");

    // A pair whose low word never comes lapses with its timer, moved near its end here
    write_reg(16'h4002, 32'h0000_0A0B);
    bus_master = 1'b1;
    expect_owned(1'b1, 16'h4003, 32'h0, "MAC_ADDR_LOW read of master 1 in master 0's pair");
    @(negedge clk_ctrl);
    dut.u_regs.claim_timer = 3;
    repeat (6) @(negedge clk_ctrl);
    expect_reg(16'h4002, 32'h0000_0A0B, "MAC_ADDR_HIGH read of master 1 after master 0's pair lapsed");
    bus_master = 1'b0;
    write_reg(16'h4003, 32'h0C0D_0E0F);
    $display("address pair: the other master refused with E000000A until the owner's low word");

    // Ethernet reset: the frame on the wire is cut, and the settings come back
    offer_data(4096, 1'b1, 1'b0);
    #10000000;
    @(negedge clk_sys);
    rst_eth_tx <= 1'b1;
    rst_eth_rx <= 1'b1;
    @(negedge clk_sys);
    @(negedge clk_sys);
    if (tx_ctl_rise) fail("TX_CTL still high one clock after the Ethernet reset");
    repeat (3) @(posedge clk_ctrl);
    read_reg(16'h4001, value);
    if (!value[0]) fail("NET_STATUS without the Ethernet reset");
    #1000000;
    ro_frame_valid <= 1'b0;
    ro_bytes = {};
    rst_eth_tx <= 1'b0;
    rst_eth_rx <= 1'b0;
    next_frame(out, fcs_ok, inverted);
    if (fcs_ok) fail("cut frame with a good FCS");
    expect_reg(16'h4008, 0, "RX_FRAMES after the Ethernet reset");
    build_arp(OUR_IP + 5);
    send();
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok || get(out, 28, 4) != 64'(OUR_IP + 5) || get(out, 22, 6) != 64'h0A0B_0C0D_0E0F)
      fail("addresses after the Ethernet reset");
    // Twice, so that the receive side's last request toggle has been both odd and even
    for (int i = 0; i < 2; i++) begin
      if (i == 1) begin
        write_reg(16'h4005, OUR_PORT);
        #2000000;
        @(negedge clk_sys);
        rst_eth_tx <= 1'b1;
        rst_eth_rx <= 1'b1;
        #1000000;
        rst_eth_tx <= 1'b0;
        rst_eth_rx <= 1'b0;
        #1000000;
      end
      build_ping(10, 16'(23 + i), 48'h0A0B_0C0D_0E0F, OUR_IP + 5);
      send();
      next_frame(out, fcs_ok, inverted);
      if (!fcs_ok || get(out, 40, 2) != 64'(23 + i))
        fail($sformatf("ping to the new MAC address after Ethernet reset %0d", i));
    end
    // The cut frame is not counted, and the count goes on through the Ethernet reset
    expect_reg(16'h400C, 29, "TX_FRAMES");

    // Reply and echo on offer together behind a data frame: the reply goes first,
    // and the echo reply after it is whole
    offer_data(1024, 1'b0, 1'b0);
    #2000000;
    build_ping(100, 16'd40, 48'h0A0B_0C0D_0E0F, OUR_IP + 5);
    send();
    offer_reply(8, 8'h33);
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok || out[23] != 17 || get(out, 42, 2) != 64'h4B46) fail("data frame before the reply and the echo reply");
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok || out[23] != 17 || get(out, 38, 2) != 16)
      fail($sformatf("reply behind a data frame with an echo on offer: FCS ok %0d, protocol %0d", fcs_ok, out[23]));
    for (int i = 0; i < 8 && out.size() > 50; i++)
      if (out[42 + i] != 8'(8'h33 ^ i)) begin
        fail("reply data with an echo on offer");
        break;
      end
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok || out[23] != 1 || out[34] != 0 || get(out, 40, 2) != 64'd40 || sum_of(out, 34, 108, 0) != 16'hFFFF)
      fail("echo reply after a reply");
    for (int i = 42; i < 142 && out.size() >= 142; i++)
      if (out[i] != frame[i]) begin
        fail($sformatf("echo reply after a reply, byte %0d", i));
        break;
      end

    // Ethernet reset with an echo request on offer: the request is lost with the
    // receive FIFO, nothing is sent for it, and the next ping is answered
    offer_data(4096, 1'b1, 1'b0);
    #3000000;
    build_ping(60, 16'd41, 48'h0A0B_0C0D_0E0F, OUR_IP + 5);
    send();
    #1000000;
    @(negedge clk_sys);
    rst_eth_tx <= 1'b1;
    rst_eth_rx <= 1'b1;
    #1000000;
    ro_frame_valid <= 1'b0;
    ro_bytes = {};
    rst_eth_tx <= 1'b0;
    rst_eth_rx <= 1'b0;
    next_frame(out, fcs_ok, inverted);
    if (fcs_ok) fail("data frame cut with an echo on offer has a good FCS");
    expect_quiet(20000, "echo request on offer at an Ethernet reset");
    build_ping(60, 16'd42, 48'h0A0B_0C0D_0E0F, OUR_IP + 5);
    send();
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok || out[23] != 1 || get(out, 40, 2) != 64'd42 || sum_of(out, 34, 68, 0) != 16'hFFFF)
      fail("ping after an Ethernet reset with an echo on offer");

    // Ethernet reset while an echo reply is on the wire
    build_ping(1400, 16'd43, 48'h0A0B_0C0D_0E0F, OUR_IP + 5);
    send();
    #16000000;
    if (!tx_ctl_rise) fail("no echo reply on the wire 16 us after a long ping");
    @(negedge clk_sys);
    rst_eth_tx <= 1'b1;
    rst_eth_rx <= 1'b1;
    #1000000;
    rst_eth_tx <= 1'b0;
    rst_eth_rx <= 1'b0;
    next_frame(out, fcs_ok, inverted);
    if (fcs_ok) fail("echo reply cut by an Ethernet reset has a good FCS");
    expect_quiet(20000, "echo reply cut by an Ethernet reset");
    build_ping(60, 16'd44, 48'h0A0B_0C0D_0E0F, OUR_IP + 5);
    send();
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok || out[23] != 1 || get(out, 40, 2) != 64'd44) fail("ping after an echo reply cut by an Ethernet reset");
    $display("echo on offer: behind a reply and through an Ethernet reset, echo reply cut by one");

    // System reset without the control reset, with the Ethernet reset that
    // follows it at the top: settings and counters return to their reset values
    write_reg(16'h4006, 2048);
    write_reg(16'h4005, OUR_PORT + 3);
    #2000000;
    @(negedge clk_sys);
    sys_in_reset <= 1'b1;
    rst_eth_tx   <= 1'b1;
    rst_eth_rx   <= 1'b1;
    #1000000;
    sys_in_reset <= 1'b0;
    rst_eth_tx   <= 1'b0;
    rst_eth_rx   <= 1'b0;
    #1000000;
    expect_reg(16'h4002, 32'h0000_024B, "MAC_ADDR_HIGH after a system reset");
    expect_reg(16'h4003, 32'h4453_4F00, "MAC_ADDR_LOW after a system reset");
    expect_reg(16'h4004, OUR_IP, "IP_ADDR after a system reset");
    expect_reg(16'h4005, OUR_PORT, "UDP_PORT after a system reset");
    expect_reg(16'h4006, 8192, "FRAME_PAYLOAD after a system reset");
    if (frame_payload != 8192) fail("frame_payload after a system reset");
    expect_reg(16'h400C, 0, "TX_FRAMES after a system reset");
    expect_reg(16'h400A, 0, "RX_DROPPED after a system reset");
    build_ping(10, 16'd30, 48'h0A0B_0C0D_0E0F, OUR_IP + 5);
    send();
    expect_quiet(5000, "ping to the address before the system reset");
    build_arp(OUR_IP);
    send();
    next_frame(out, fcs_ok, inverted);
    if (!fcs_ok || get(out, 22, 6) != 64'(OUR_MAC) || get(out, 28, 4) != 64'(OUR_IP))
      fail("ARP reply after a system reset not from the reset addresses");
    build_udp(OUR_PORT, 12, 5, 1'b1);
    send();
    #3000000;
    if (datagrams != 4 || datagram.size() != 12) fail("datagram to the reset port after a system reset");
    expect_reg(16'h400A, 1, "RX_DROPPED after a ping to the old MAC address");
    $display("system reset alone: settings and counters cleared");

    // Echo stream with gaps: the reply cannot pause on the wire, so it ends at the first gap
    // with an inverted FCS and is counted, the rest of the echo is read and dropped, and the
    // next ping is answered whole
    stall_reads = 1'b1;
    stall_streams = 1'b1;
    stream_holds = 0;
    build_ping(1472, 16'd20);
    send();
    next_frame(out, fcs_ok, inverted);
    stall_streams = 1'b0;
    stall_reads = 1'b0;
    if (fcs_ok || !inverted || out.size() >= 1514 || stream_holds == 0)
      fail($sformatf("echo reply with gaps: %0d bytes, FCS ok %0d, inverted %0d, %0d clocks held in the stream",
                     out.size(), fcs_ok, inverted, stream_holds));
    $display("echo stream with gaps: reply cut after %0d bytes", out.size());
    expect_reg(16'h400D, 1, "TX_UNDERRUNS after the echo with gaps");
    build_ping(1472, 16'd21);
    send();
    next_frame(out, fcs_ok, inverted);
    check_ip(out, 8'd1, 1500, "echo reply after one cut by gaps");
    if (!fcs_ok || get(out, 40, 2) != 64'd21 || sum_of(out, 34, 1480, 0) != 16'hFFFF)
      fail("echo reply after one cut by gaps, checksum or sequence");
    $display("echo stream with gaps: reply cut and counted, the next one whole");

    // Command stream with gaps: the bridge takes every byte once and in order
    begin
      int datagrams_before;
      datagrams_before = datagrams;
      stall_reads = 1'b1;
      stall_streams = 1'b1;
      stream_holds = 0;
      build_udp(OUR_PORT, 300, 9, 1'b1);
      send();
      for (int i = 0; i < 200 && datagrams == datagrams_before; i++) #1000000;
      stall_streams = 1'b0;
      stall_reads = 1'b0;
      if (datagrams != datagrams_before + 1 || datagram.size() != 300 || stream_holds == 0)
        fail($sformatf("command with gaps: %0d datagrams of %0d bytes, %0d clocks held in the stream",
                       datagrams - datagrams_before, datagram.size(), stream_holds));
      else
        foreach (datagram[i])
          if (datagram[i] != 8'(9 + 7 * i)) begin
            fail($sformatf("command with gaps: byte %0d is %h, expected %h", i, datagram[i], 8'(9 + 7 * i)));
            break;
          end
      $display("command stream with gaps: %0d bytes taken, %0d clocks held", datagram.size(), stream_holds);
    end

    // IPv4 identification across its wrap, with the counter moved near the end
    @(negedge clk_sys);
    dut.u_tx.identification = 16'hFFFD;
    for (int k = 0; k < 3; k++) begin
      build_ping(56, 16'(30 + k));
      send();
      next_frame(out, fcs_ok, inverted);
      if (!fcs_ok || get(out, 18, 2) != 64'(16'(16'hFFFE + k)))
        fail($sformatf("identification across the wrap: ping %0d carries %h, expected %h", k, 16'(get(out, 18, 2)),
                       16'(16'hFFFE + k)));
    end
    $display("identification: 0xFFFE, 0xFFFF, 0x0000 across the wrap");

    if (short_gaps != 0) fail($sformatf("%0d gaps shorter than 12 bytes", short_gaps));
    if (errors == 0)
      $display("PASS tb_eth");
    else
      $display("FAIL tb_eth: %0d errors", errors);
    $finish;
  end

  initial begin
    #800_000_000;
    $display("FAIL tb_eth: timeout");
    $finish;
  end

endmodule
