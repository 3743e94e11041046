// Bring-up testbench of host_bridge with a stand-in segment manager, register slave and flash writer
module tb_bridge;
  import dso_pkg::*;
  import sys_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] OP_OPEN          = 8'h01;
  localparam logic [7:0] OP_REG_READ      = 8'h02;
  localparam logic [7:0] OP_REG_WRITE     = 8'h03;
  localparam logic [7:0] OP_LIST          = 8'h10;
  localparam logic [7:0] OP_READ          = 8'h11;
  localparam logic [7:0] OP_RELEASE       = 8'h12;
  localparam logic [7:0] OP_FLASH_ERASE   = 8'h20;
  localparam logic [7:0] OP_FLASH_PROGRAM = 8'h21;
  localparam logic [7:0] OP_FLASH_READ    = 8'h22;

  localparam host_addr_t HOST_A = '{mac: 48'h02_11_22_33_44_55, ip: 32'hC0A8_0102, port: 16'd40000};
  localparam host_addr_t HOST_B = '{mac: 48'h02_66_77_88_99_AA, ip: 32'hC0A8_0103, port: 16'd40001};

  logic clk_sys  = 1'b0;
  logic clk_ctrl = 1'b0;
  logic rst_sys  = 1'b1;
  logic rst_ctrl = 1'b1;
  logic rst_eth_tx = 1'b1;

  always #4  clk_sys  = !clk_sys;
  always #10 clk_ctrl = !clk_ctrl;

  int failures = 0;

  // Session as the host sees it
  logic [31:0] epoch = '0;
  logic [31:0] next_sequence;

  task automatic fail(input string text);
    $display("FAIL %s (at %0t ns)", text, $time);
    failures++;
  endtask

  // Device under test
  bus_req_t        bridge_req;
  bus_rsp_t        bridge_rsp;
  logic            cmd_valid = 1'b0;
  logic [7:0]      cmd_data = '0;
  logic            cmd_last = 1'b0;
  logic            cmd_ready;
  host_addr_t      cmd_host = '0;
  logic            reply_valid;
  host_addr_t      reply_host;
  logic [9:0]      reply_length;
  logic            reply_take = 1'b0;
  logic [7:0]      reply_data;
  logic            reply_data_valid;
  logic            reply_data_ready = 1'b0;
  logic            seg_cmd_valid;
  seg_cmd_t        seg_cmd;
  logic            seg_cmd_ready = 1'b0;
  logic            seg_list_valid = 1'b0;
  seg_list_entry_t seg_list_entry = '0;
  logic            seg_rsp_valid = 1'b0;
  status_e         seg_rsp_status = ST_OK;
  status_e         seg_rsp_release_status = ST_OK;
  logic [15:0]     seg_rsp_next_slot = '0;
  logic [15:0]     seg_rsp_count = '0;
  logic            session_open;
  logic [31:0]     session_epoch;
  logic [31:0]     last_sequence;
  logic            bridge_idle;

  host_bridge dut (.*);


  // Register bus: the real master mux with an idle debug master, and a stand-in slave
  bus_req_t bus_req;
  bus_rsp_t bus_rsp;
  bus_rsp_t debug_rsp;

  bus_master_mux mux (
    .clk(clk_ctrl), .rst(rst_ctrl), .bridge_req, .bridge_rsp, .debug_req('0), .debug_rsp, .bus_req, .bus_rsp
  );

  // Stand-in slave: scratch registers at 0x0010, error codes at 0x00F0 and 0x00F1, and the flash writer
  logic [31:0] scratch [16];
  logic [31:0] flash_buffer [64];
  logic [31:0] flash_address = '0;
  logic        flash_busy = 1'b0;
  logic        flash_timed_out = 1'b0;
  int          flash_busy_left = 0;
  int          flash_erase_time = 2000;       // control clocks
  int          flash_program_time = 1000;
  int          flash_read_time = 300;
  logic        flash_fail_next = 1'b0;
  int          bus_writes = 0;
  int          bus_reads = 0;
  int          flash_erases = 0;
  int          flash_programs = 0;
  int          flash_reads = 0;
  logic [31:0] last_command_address;
  realtime     last_poll = 0;
  realtime     min_poll_gap = 1e9;
  int          polls = 0;

  // A slow register at 0x00F8, answered 400 control clocks after its request
  int          slow_left = 0;

  always_ff @(posedge clk_ctrl) begin
    bus_rsp <= '0;
    if (slow_left > 0) begin
      slow_left <= slow_left - 1;
      if (slow_left == 1) bus_rsp <= bus_pkg::answer(32'hBAD0_5555);
    end
    if (flash_busy) begin
      flash_busy_left <= flash_busy_left - 1;
      if (flash_busy_left <= 1)
        flash_busy <= 1'b0;
    end
    if (bus_req.en) begin
      if (bus_req.read) bus_reads <= bus_reads + 1;
      else              bus_writes <= bus_writes + 1;
      if (bus_req.addr >= 16'h0010 && bus_req.addr < 16'h0020) begin
        if (bus_req.read) bus_rsp <= bus_pkg::answer(scratch[bus_req.addr[3:0]]);
        else begin
          scratch[bus_req.addr[3:0]] <= bus_req.wdata;
          bus_rsp <= bus_pkg::answer('0);
        end
      end else if (bus_req.addr == 16'h00F0) begin
        bus_rsp <= bus_pkg::refuse(32'hE000_0004);
      end else if (bus_req.addr == 16'h00F1) begin
        bus_rsp <= bus_pkg::refuse(32'hE000_0008);
      end else if (bus_req.addr == 16'h00F8 && bus_req.read) begin
        slow_left <= 400;
      end else if (bus_req.addr == 16'h5001 && bus_req.read) begin
        bus_rsp <= bus_pkg::answer({30'd0, flash_timed_out, flash_busy});
        if (polls > 0 && $realtime - last_poll < min_poll_gap)
          min_poll_gap <= $realtime - last_poll;
        last_poll <= $realtime;
        polls <= polls + 1;
      end else if (bus_req.addr == 16'h5002) begin
        if (!bus_req.read) flash_address <= bus_req.wdata;
        bus_rsp <= bus_pkg::answer(bus_req.read ? flash_address : '0);
      end else if (bus_req.addr == 16'h5003 && !bus_req.read) begin
        if (flash_busy) begin
          bus_rsp <= bus_pkg::refuse(32'hE000_0007);
        end else if ((bus_req.wdata[3:0] == 4'd3 && flash_address + {24'd0, bus_req.wdata[15:8]} >= 32'h40_0000)
                     || (bus_req.wdata[3:0] != 4'd3 && flash_address >= 32'h40_0000)) begin
          bus_rsp <= bus_pkg::refuse(32'hE000_0008);
        end else begin
          bus_rsp <= bus_pkg::answer('0);
          last_command_address <= flash_address;
          flash_busy      <= 1'b1;
          flash_timed_out <= flash_fail_next;
          polls           <= 0;
          case (bus_req.wdata[3:0])
            4'd1: begin flash_erases <= flash_erases + 1; flash_busy_left <= flash_erase_time; end
            4'd2: begin flash_programs <= flash_programs + 1; flash_busy_left <= flash_program_time; end
            default: begin
              flash_reads <= flash_reads + 1;
              flash_busy_left <= flash_read_time;
              for (int i = 0; i < 64; i++)
                flash_buffer[i] <= {8'(flash_address + 4*i + 3), 8'(flash_address + 4*i + 2),
                                    8'(flash_address + 4*i + 1), 8'(flash_address + 4*i)};
            end
          endcase
        end
      end else if (bus_req.addr >= 16'h5040 && bus_req.addr < 16'h5080) begin
        if (flash_busy) bus_rsp <= bus_pkg::refuse(32'hE000_0007);
        else if (bus_req.read) bus_rsp <= bus_pkg::answer(flash_buffer[bus_req.addr[5:0]]);
        else begin
          flash_buffer[bus_req.addr[5:0]] <= bus_req.wdata;
          bus_rsp <= bus_pkg::answer('0);
        end
      end else begin
        bus_rsp <= bus_pkg::refuse(32'hE000_0001);
      end
    end
  end

  // Executions of the random traffic: register writes by value, erases by sector
  int      writes_by_value [int];
  int      erases_by_sector [int];
  realtime executed_at [int];
  int      random_first = 0;

  always @(posedge clk_ctrl) begin
    if (bus_req.en && !bus_req.read && bus_req.addr >= 16'h0010 && bus_req.addr < 16'h0020) begin
      writes_by_value[int'(bus_req.wdata)] = writes_by_value.exists(int'(bus_req.wdata))
                                             ? writes_by_value[int'(bus_req.wdata)] + 1 : 1;
      if (!executed_at.exists(int'(bus_req.wdata)))
        executed_at[int'(bus_req.wdata)] = $realtime;
    end
    if (bus_req.en && !bus_req.read && bus_req.addr == 16'h5003 && bus_req.wdata[3:0] == 4'd1 && !flash_busy
        && flash_address < 32'h40_0000) begin
      erases_by_sector[int'(flash_address[21:16])] = erases_by_sector.exists(int'(flash_address[21:16]))
                                                     ? erases_by_sector[int'(flash_address[21:16])] + 1 : 1;
      if (!executed_at.exists(random_first + int'(flash_address[21:16])))
        executed_at[random_first + int'(flash_address[21:16])] = $realtime;
    end
  end

  // Stand-in segment manager
  int          seg_commands = 0;
  int          list_total = 60;
  seg_cmd_t    seg_last;

  // Every stand-in drives and samples at the falling edge, so the values it sees are the
  // ones the bridge will see at the next rising edge
  initial begin
    forever begin
      @(negedge clk_sys);
      if (seg_cmd_valid) begin
        repeat ($urandom_range(0, 3)) @(negedge clk_sys);
        seg_cmd_ready = 1'b1;
        seg_last = seg_cmd;
        @(negedge clk_sys);
        seg_cmd_ready = 1'b0;
        seg_commands++;
        repeat (3) @(negedge clk_sys);
        if (seg_last.op == SEG_LIST) begin
          for (int i = 0; i < list_total; i++) begin
            seg_list_valid = 1'b1;
            seg_list_entry = '{slot: seg_last.first_slot + 16'(i), state: 8'd1, zero: 8'd0,
                               generation: 32'd1000 + 32'(i)};
            @(negedge clk_sys);
          end
          seg_list_valid = 1'b0;
        end
        seg_rsp_valid          = 1'b1;
        seg_rsp_status         = seg_last.op != SEG_LIST && seg_last.name.slot == 16'd7 ? ST_STALE : ST_OK;
        seg_rsp_release_status = seg_last.release_valid && seg_last.release_name.slot == 16'd9 ? ST_IN_USE : ST_OK;
        seg_rsp_next_slot      = seg_last.first_slot + 16'(list_total);
        seg_rsp_count          = 16'(list_total);
        @(negedge clk_sys);
        seg_rsp_valid = 1'b0;
      end
    end
  end

  // Host side: datagrams go out byte by byte from one queue
  logic [7:0]  out_bytes [$];
  logic        out_last [$];
  host_addr_t  out_host [$];
  int          out_tag [$];             // sequence number of a logged command, or -1
  int          send_tag = -1;
  int          push_tag [$];            // logged commands, when they reached the receive FIFO
  realtime     push_time [$];

  initial begin
    logic taken;
    forever begin
      @(negedge clk_sys);
      // An Ethernet reset empties the receive FIFO
      if (rst_eth_tx) begin
        out_bytes.delete();
        out_last.delete();
        out_host.delete();
        out_tag.delete();
      end
      cmd_valid = out_bytes.size() > 0;
      if (cmd_valid) begin
        cmd_data = out_bytes[0];
        cmd_last = out_last[0];
        cmd_host = out_host[0];
      end
      taken = cmd_valid && cmd_ready;
      @(posedge clk_sys);
      if (taken) begin
        void'(out_bytes.pop_front());
        void'(out_last.pop_front());
        void'(out_host.pop_front());
        void'(out_tag.pop_front());
      end
    end
  end

  task automatic push_datagram(input logic [7:0] bytes [$], input host_addr_t host = HOST_A);
    if (send_tag >= 0) begin
      push_tag.push_back(send_tag);
      push_time.push_back($realtime);
    end
    foreach (bytes[i]) begin
      out_bytes.push_back(bytes[i]);
      out_last.push_back(i == bytes.size() - 1);
      out_host.push_back(host);
      out_tag.push_back(send_tag);
    end
  endtask

  function automatic void put32(ref logic [7:0] bytes [$], input logic [31:0] value);
    for (int i = 3; i >= 0; i--)
      bytes.push_back(value[8*i +: 8]);
  endfunction

  function automatic void put16(ref logic [7:0] bytes [$], input logic [15:0] value);
    bytes.push_back(value[15:8]);
    bytes.push_back(value[7:0]);
  endfunction

  task automatic send(input logic [7:0] opcode, input logic [31:0] epoch, input logic [31:0] sequence_number,
                      input logic [7:0] body [$], input host_addr_t host = HOST_A);
    logic [7:0] bytes [$];
    put16(bytes, 16'h4B44);
    bytes.push_back(8'h01);
    bytes.push_back(opcode);
    put32(bytes, epoch);
    put32(bytes, sequence_number);
    put16(bytes, 16'(body.size()));
    bytes.push_back(8'h00);
    bytes.push_back(8'h00);
    foreach (body[i]) bytes.push_back(body[i]);
    push_datagram(bytes, host);
  endtask

  // Replies: the transmitter takes each offer after a random wait and reads with random gaps
  logic [7:0]  in_bytes [$];
  int          in_length [$];
  host_addr_t  in_host [$];
  int          replies_seen = 0;
  int          take_delay = 0;          // clocks before the transmitter takes a reply
  int          log_sequence [$];        // every reply: sequence, status, end, byte sum
  int          log_status [$];
  realtime     log_time [$];
  int          log_sum [$];

  initial begin
    logic [7:0] bytes [$];
    int length;
    int sum;
    host_addr_t host;
    forever begin
      @(negedge clk_sys);
      if (reply_valid && !rst_eth_tx) begin
        length = int'(reply_length);
        host = reply_host;
        repeat ($urandom_range(0, 4) + take_delay) @(negedge clk_sys);
        if (rst_eth_tx) continue;
        reply_take = 1'b1;
        @(negedge clk_sys);
        reply_take = 1'b0;
        bytes.delete();
        while (bytes.size() < length && !rst_eth_tx) begin
          reply_data_ready = $urandom_range(0, 3) != 0;
          if (reply_data_valid && reply_data_ready)
            bytes.push_back(reply_data);
          @(negedge clk_sys);
        end
        reply_data_ready = 1'b0;
        if (bytes.size() == length) begin
          foreach (bytes[i]) in_bytes.push_back(bytes[i]);
          if (length >= 16) begin
            sum = 0;
            foreach (bytes[i]) sum = sum * 31 + int'(bytes[i]);
            log_sequence.push_back(int'({bytes[8], bytes[9], bytes[10], bytes[11]}));
            log_status.push_back(int'(bytes[14]));
            log_time.push_back($realtime);
            log_sum.push_back(sum);
          end
          in_length.push_back(length);
          in_host.push_back(host);
          replies_seen++;
        end
      end
    end
  end

  // Neither store has collision logic, so a write must never hit the entry that the sender
  // reads while it offers or streams a reply, nor the entry of the command being executed
  int store_collisions = 0;
  int body_collisions = 0;

  always @(posedge clk_sys) begin
    if (dut.u_reply.send_state != 3'd0 && dut.u_reply.write_en
        && dut.u_reply.write_addr[8:7] == dut.u_reply.read_addr[8:7]) begin
      if (store_collisions == 0)
        fail($sformatf("reply store written at %03h while the sender reads %03h",
                       dut.u_reply.write_addr, dut.u_reply.read_addr));
      store_collisions++;
    end
    if (dut.executing && dut.store_write && dut.write_entry == dut.store_read_entry) begin
      if (body_collisions == 0)
        fail($sformatf("command store entry %0d written while its command runs", dut.write_entry));
      body_collisions++;
    end
  end

  // The next reply, parsed
  typedef struct {
    logic [7:0]  opcode;
    logic [31:0] epoch;
    logic [31:0] sequence_number;
    logic [15:0] body_length;
    logic [7:0]  status;
    logic [7:0]  release_status;
    host_addr_t  host;
    int          length;
  } reply_t;

  reply_t     reply;
  logic [7:0] body [$];

  task automatic next_reply(input int timeout_us = 200);
    realtime limit = $realtime + timeout_us * 1000.0;
    logic [7:0] bytes [$];
    while (in_length.size() == 0 && $realtime < limit)
      @(posedge clk_sys);
    if (in_length.size() == 0) begin
      fail("no reply");
      reply = '{default: '0};
      body.delete();
      return;
    end
    reply.length = in_length.pop_front();
    reply.host = in_host.pop_front();
    for (int i = 0; i < reply.length; i++)
      bytes.push_back(in_bytes.pop_front());
    if ({bytes[0], bytes[1]} != 16'h4B44 || bytes[2] != 8'h01)
      fail($sformatf("reply magic %02h%02h version %02h", bytes[0], bytes[1], bytes[2]));
    reply.opcode          = bytes[3];
    reply.epoch           = {bytes[4], bytes[5], bytes[6], bytes[7]};
    reply.sequence_number = {bytes[8], bytes[9], bytes[10], bytes[11]};
    reply.body_length     = {bytes[12], bytes[13]};
    reply.status          = bytes[14];
    reply.release_status  = bytes[15];
    body.delete();
    for (int i = 16; i < reply.length; i++) body.push_back(bytes[i]);
    if (int'(reply.body_length) != reply.length - 16)
      fail($sformatf("reply %0d body length %0d in a reply of %0d bytes",
                     reply.sequence_number, reply.body_length, reply.length));
  endtask

  task automatic expect_reply(input string name, input logic [7:0] opcode, input logic [31:0] sequence_number,
                              input status_e status, input host_addr_t host = HOST_A,
                              input logic [31:0] epoch_value = epoch);
    next_reply();
    if (reply.opcode != (opcode | 8'h80) || reply.sequence_number != sequence_number
        || reply.status != 8'(status) || reply.epoch != epoch_value || reply.host != host)
      fail($sformatf("%s: reply op %02h seq %0d status %02h epoch %0d, expected op %02h seq %0d status %02h epoch %0d",
                     name, reply.opcode, reply.sequence_number, reply.status, reply.epoch,
                     opcode | 8'h80, sequence_number, status, epoch_value));
  endtask

  task automatic expect_no_reply(input string name, input int wait_us);
    #(wait_us * 1us);
    if (in_length.size() != 0) begin
      next_reply();
      fail($sformatf("%s: unexpected reply op %02h seq %0d status %02h", name, reply.opcode,
                     reply.sequence_number, reply.status));
      in_bytes.delete();
      in_length.delete();
      in_host.delete();
    end
  endtask

  task automatic wait_idle();
    do @(posedge clk_sys); while (out_bytes.size() != 0 || !bridge_idle);
    repeat (10) @(posedge clk_sys);
  endtask

  task automatic open_session(input logic [63:0] nonce, input logic [31:0] base, input host_addr_t host = HOST_A);
    logic [7:0] bytes [$];
    put32(bytes, nonce[63:32]);
    put32(bytes, nonce[31:0]);
    send(OP_OPEN, 32'hFFFF_FFFF, base, bytes, host);
    next_reply();
    if (reply.opcode != 8'h81 || reply.status != 8'h00 || reply.sequence_number != base || reply.host != host)
      fail($sformatf("OPEN: op %02h status %02h base %0d", reply.opcode, reply.status, reply.sequence_number));
    epoch = reply.epoch;
    next_sequence = base + 1;
  endtask

  task automatic reg_write(input logic [31:0] sequence_number, input logic [15:0] addr, input logic [31:0] data,
                           input logic [31:0] epoch_value = epoch, input host_addr_t host = HOST_A);
    logic [7:0] bytes [$];
    put16(bytes, addr);
    put16(bytes, 16'd0);
    put32(bytes, data);
    send(OP_REG_WRITE, epoch_value, sequence_number, bytes, host);
  endtask

  task automatic reg_read(input logic [31:0] sequence_number, input logic [15:0] addr,
                          input logic [31:0] epoch_value = epoch, input host_addr_t host = HOST_A);
    logic [7:0] bytes [$];
    put16(bytes, addr);
    put16(bytes, 16'd0);
    send(OP_REG_READ, epoch_value, sequence_number, bytes, host);
  endtask

  task automatic flash_erase(input logic [31:0] sequence_number, input logic [31:0] addr);
    logic [7:0] bytes [$];
    put32(bytes, addr);
    send(OP_FLASH_ERASE, epoch, sequence_number, bytes);
  endtask

  function automatic logic [31:0] reply_word(input int offset);
    return {body[offset], body[offset+1], body[offset+2], body[offset+3]};
  endfunction

  int  random_total = 60;                // at most 64, one flash sector each
  bit  random_erase [int];
  bit  outstanding [int];
  int  random_next;
  int  quiet_loops;
  int  random_repeats;
  int  random_lost;

  // The host's window spans four numbers from the oldest command it waits on
  function automatic int oldest_outstanding();
    int k;
    if (outstanding.first(k) == 0) return random_next;
    return k;
  endfunction

  task automatic random_send(input int k);
    send_tag = k;
    if (random_erase[k]) flash_erase(32'(k), 32'(k - random_first) << 16);
    else                 reg_write(32'(k), 16'h0010 + 16'(k % 8), 32'(k));
    send_tag = -1;
  endtask

  task automatic random_traffic();
    int first_reply_sum [int];
    int replies_ok;
    int allowed;
    int late_repeats;
    wait_idle();
    open_session(64'h5555_6666_7777_8888, 32'd20000);
    random_first = 20001;
    random_next = random_first;
    flash_erase_time = 300;
    quiet_loops = 0;
    random_repeats = 0;
    random_lost = 0;
    log_sequence.delete(); log_status.delete(); log_time.delete(); log_sum.delete();
    writes_by_value.delete(); erases_by_sector.delete(); executed_at.delete();
    push_tag.delete(); push_time.delete();
    while (random_next < random_first + random_total || outstanding.num() > 0) begin
      while (in_length.size() > 0) begin
        next_reply();
        if (reply.status == 8'(ST_OK)) begin
          if (outstanding.exists(int'(reply.sequence_number))) begin
            outstanding.delete(int'(reply.sequence_number));
            quiet_loops = 0;
          end
        end else if (reply.status == 8'(ST_SEQ_OLD) && outstanding.exists(int'(reply.sequence_number))) begin
          fail($sformatf("random traffic: SEQ_OLD for %0d, which the host still waits on", reply.sequence_number));
        end else if (reply.status != 8'(ST_SEQ_GAP)) begin
          fail($sformatf("random traffic: reply %0d status %02h", reply.sequence_number, reply.status));
        end
      end
      case ($urandom_range(0, 19))
        0, 1, 2, 3, 4, 5, 6, 7, 8:
          if (random_next < random_first + random_total && random_next - oldest_outstanding() < 4) begin
            random_erase[random_next] = $urandom_range(0, 3) == 0;
            outstanding[random_next] = 1'b1;
            if ($urandom_range(0, 9) != 0) random_send(random_next);
            else random_lost++;
            random_next++;
          end
        9, 10, 11, 12: begin
          int pick = $urandom_range(0, 3);
          foreach (outstanding[k]) begin
            if (pick == 0) begin
              random_send(k);
              random_repeats++;
            end
            pick--;
          end
        end
        13:
          take_delay = $urandom_range(0, 2) == 0 ? 1000 : 0;
        default: ;
      endcase
      #($urandom_range(100, 3000) * 1ns);
      quiet_loops++;
      if (quiet_loops > 40) begin
        foreach (outstanding[k]) random_send(k);
        random_repeats += outstanding.num();
        quiet_loops = 0;
      end
    end
    take_delay = 0;
    wait_idle();
    #50us;
    while (in_length.size() > 0) next_reply();

    for (int k = random_first; k < random_first + random_total; k++) begin
      int runs = random_erase[k] ? (erases_by_sector.exists(k - random_first) ? erases_by_sector[k - random_first] : 0)
                                 : (writes_by_value.exists(k) ? writes_by_value[k] : 0);
      if (runs != 1) fail($sformatf("random traffic: command %0d ran %0d times", k, runs));
      replies_ok = 0;
      foreach (log_sequence[i])
        if (log_sequence[i] == k && log_status[i] == int'(ST_OK)) begin
          if (replies_ok == 0) first_reply_sum[k] = log_sum[i];
          else if (log_sum[i] != first_reply_sum[k]) fail($sformatf("random traffic: replies of %0d differ", k));
          replies_ok++;
        end
      // The bridge reads a datagram within a microsecond of its arrival, so one that arrived
      // two microseconds before its command ran was read while the command was in progress
      late_repeats = 0;
      foreach (push_tag[i])
        if (push_tag[i] == k && executed_at.exists(k) && push_time[i] >= executed_at[k] - 2us) late_repeats++;
      allowed = 1 + late_repeats;
      if (replies_ok == 0 || replies_ok > allowed)
        fail($sformatf("random traffic: command %0d answered %0d times, %0d allowed", k, replies_ok, allowed));
    end
    $display("random traffic: %0d commands, %0d lost, %0d repeats, %0d replies", random_total, random_lost,
             random_repeats, log_sequence.size());
  endtask

  logic [7:0] tmp [$];
  logic [31:0] seq_a;
  int count_before;

  initial begin
    for (int i = 0; i < 16; i++) scratch[i] = '0;
    repeat (20) @(posedge clk_ctrl);
    rst_ctrl <= 1'b0;
    repeat (10) @(posedge clk_sys);
    rst_sys <= 1'b0;
    rst_eth_tx <= 1'b0;
    repeat (10) @(posedge clk_sys);

    // No session yet
    reg_read(32'd5, 16'h0010, 32'd0);
    epoch = 32'd0;
    expect_reply("before OPEN", OP_REG_READ, 32'd5, ST_SESSION);
    if (bus_reads != 0) fail("command executed without a session");

    // Session and its repeat
    open_session(64'h0102_0304_0506_0708, 32'd100);
    if (epoch != 32'd1 || !session_open) fail($sformatf("first epoch %0d", epoch));
    tmp.delete(); put32(tmp, 32'h0102_0304); put32(tmp, 32'h0506_0708);
    send(OP_OPEN, 32'd0, 32'd555, tmp);
    next_reply();
    if (reply.epoch != 32'd1 || reply.sequence_number != 32'd100)
      fail($sformatf("OPEN repeat: epoch %0d base %0d", reply.epoch, reply.sequence_number));

    // Register write and read
    reg_write(32'd101, 16'h0013, 32'hCAFE_F00D);
    expect_reply("REG_WRITE", OP_REG_WRITE, 32'd101, ST_OK);
    if (reply.body_length != 0 || scratch[3] != 32'hCAFE_F00D) fail("REG_WRITE did not write");
    reg_read(32'd102, 16'h0013);
    expect_reply("REG_READ", OP_REG_READ, 32'd102, ST_OK);
    if (reply_word(0) != 32'hCAFE_F00D) fail($sformatf("REG_READ data %08h", reply_word(0)));
    if (last_sequence != 32'd102) fail($sformatf("LAST_SEQUENCE %0d", last_sequence));

    // Bus errors
    reg_read(32'd103, 16'h00F0);
    expect_reply("REG_READ error", OP_REG_READ, 32'd103, ST_BUS_ERROR);
    if (reply.body_length != 4 || reply_word(0) != 32'hE000_0004) fail("REG_READ error code not in the data");
    reg_write(32'd104, 16'h00F1, 32'd1);
    expect_reply("REG_WRITE golden code", OP_REG_WRITE, 32'd104, ST_GOLDEN);
    reg_write(32'd105, 16'h7777, 32'd1);
    expect_reply("REG_WRITE decode error", OP_REG_WRITE, 32'd105, ST_BUS_ERROR);

    // Sequence rules
    count_before = bus_writes + bus_reads;
    reg_write(32'd108, 16'h0010, 32'd1);
    expect_reply("gap", OP_REG_WRITE, 32'd108, ST_SEQ_GAP);
    if (reply.body_length != 4 || reply_word(0) != 32'd106) fail("SEQ_GAP without the expected number");
    reg_read(32'd102, 16'h0013);
    expect_reply("repeat of 102", OP_REG_READ, 32'd102, ST_OK);
    if (reply_word(0) != 32'hCAFE_F00D) fail("stored reply of 102 differs");
    reg_read(32'd101, 16'h0013);
    expect_reply("repeat of 101 (d = -4)", OP_REG_READ, 32'd101, ST_SEQ_OLD);
    reg_read(32'd105, 16'h0013);
    expect_reply("repeat of 105 (d = 0)", OP_REG_WRITE, 32'd105, ST_BUS_ERROR);
    reg_read(32'd99, 16'h0013);
    expect_reply("before the base", OP_REG_READ, 32'd99, ST_SEQ_OLD);
    if (bus_writes + bus_reads != count_before) fail("a refused or repeated command reached the bus");

    // Malformed datagrams do not use up a sequence number
    tmp = '{8'h4B, 8'h45, 8'h01, OP_REG_READ, 8'h0, 8'h0, 8'h0, 8'h1, 8'h0, 8'h0, 8'h0, 8'd106,
            8'h0, 8'h4, 8'h0, 8'h0, 8'h0, 8'h10, 8'h0, 8'h0};
    push_datagram(tmp);
    expect_reply("wrong magic", OP_REG_READ, 32'd106, ST_BAD_COMMAND);
    tmp.delete(); put16(tmp, 16'h0010);
    send(OP_REG_READ, epoch, 32'd106, tmp);
    expect_reply("short body", OP_REG_READ, 32'd106, ST_BAD_COMMAND);
    tmp = '{8'h4B, 8'h44, 8'h01, OP_REG_READ, 8'h0, 8'h0, 8'h0, 8'h1, 8'h0, 8'h0, 8'h0, 8'd106,
            8'h0, 8'h4, 8'h0, 8'h0, 8'h0, 8'h10, 8'h0, 8'h0, 8'h0};
    push_datagram(tmp);
    expect_reply("trailing byte", OP_REG_READ, 32'd106, ST_BAD_COMMAND);
    tmp.delete(); put32(tmp, 0);
    send(8'h33, epoch, 32'd106, tmp);
    expect_reply("unknown opcode", 8'h33, 32'd106, ST_BAD_COMMAND);
    tmp = '{8'h4B, 8'h44, 8'h01};
    push_datagram(tmp);
    next_reply();
    if (reply.status != 8'(ST_BAD_COMMAND)) fail("three-byte datagram not refused");
    tmp.delete(); put32(tmp, 32'h0); put32(tmp, 32'd300);
    send(OP_FLASH_READ, epoch, 32'd106, tmp);
    expect_reply("flash read of 300 bytes", OP_FLASH_READ, 32'd106, ST_BAD_COMMAND);
    tmp.delete(); put32(tmp, 32'h0); put32(tmp, 32'd257);
    send(OP_FLASH_READ, epoch, 32'd106, tmp);
    expect_reply("flash read of 257 bytes", OP_FLASH_READ, 32'd106, ST_BAD_COMMAND);
    tmp.delete(); put32(tmp, 32'h0); put32(tmp, 32'd0);
    send(OP_FLASH_READ, epoch, 32'd106, tmp);
    expect_reply("flash read of no bytes", OP_FLASH_READ, 32'd106, ST_BAD_COMMAND);
    reg_read(32'd106, 16'h0013, epoch + 1);
    expect_reply("wrong epoch", OP_REG_READ, 32'd106, ST_SESSION, HOST_A, epoch + 1);
    reg_read(32'd106, 16'h0013, epoch, HOST_B);
    expect_reply("after the refusals", OP_REG_READ, 32'd106, ST_OK, HOST_B);
    next_sequence = 32'd107;

    // LIST with the largest reply, then a short one
    tmp.delete(); put16(tmp, 16'd4); put16(tmp, 16'd0);
    send(OP_LIST, epoch, next_sequence, tmp);
    expect_reply("LIST 60", OP_LIST, next_sequence, ST_OK);
    if (reply.length != 500 || reply_word(0) != {16'd64, 16'd60}) fail($sformatf("LIST reply %0d bytes", reply.length));
    for (int i = 0; i < 60 && body.size() == 484; i++)
      if (reply_word(4 + 8*i) != {16'd4 + 16'(i), 8'd1, 8'd0} || reply_word(8 + 8*i) != 32'd1000 + 32'(i))
        fail($sformatf("LIST entry %0d: %08h %08h", i, reply_word(4 + 8*i), reply_word(8 + 8*i)));
    if (seg_last[$bits(host_addr_t) +: 16] != next_sequence[15:0] || seg_last.host != HOST_A) fail("LIST sequence or host");
    next_sequence++;
    list_total = 3;
    tmp.delete(); put16(tmp, 16'd0); put16(tmp, 16'd0);
    send(OP_LIST, epoch, next_sequence, tmp);
    expect_reply("LIST 3", OP_LIST, next_sequence, ST_OK);
    if (reply.length != 44) fail($sformatf("LIST 3 reply %0d bytes", reply.length));
    next_sequence++;

    // READ with release, READ of a stale name, RELEASE
    tmp.delete(); put16(tmp, 16'd2); put16(tmp, 16'd0); put32(tmp, 32'd77); put32(tmp, 32'd64); put32(tmp, 32'd1024);
    put32(tmp, 32'd1); put16(tmp, 16'd9); put16(tmp, 16'd0); put32(tmp, 32'd78);
    send(OP_READ, epoch, next_sequence, tmp);
    expect_reply("READ with release", OP_READ, next_sequence, ST_OK);
    if (reply.release_status != 8'(ST_IN_USE)) fail("release status not in the READ reply");
    if (seg_last.op != SEG_READ || seg_last.name != {16'd2, 32'd77} || seg_last.offset != 32'd64
        || seg_last.length != 32'd1024 || !seg_last.release_valid
        || seg_last.release_name != {16'd9, 32'd78})
      fail("READ fields at the segment manager");
    next_sequence++;
    tmp.delete(); put16(tmp, 16'd7); put16(tmp, 16'd0); put32(tmp, 32'd1); put32(tmp, 32'd0); put32(tmp, 32'd8);
    put32(tmp, 32'd0); put32(tmp, 32'd0); put32(tmp, 32'd0);
    send(OP_READ, epoch, next_sequence, tmp);
    expect_reply("READ stale", OP_READ, next_sequence, ST_STALE);
    if (reply.release_status != 8'h00 || seg_last.release_valid) fail("READ without release");
    next_sequence++;
    tmp.delete(); put16(tmp, 16'd3); put16(tmp, 16'd0); put32(tmp, 32'd5);
    send(OP_RELEASE, epoch, next_sequence, tmp);
    expect_reply("RELEASE", OP_RELEASE, next_sequence, ST_OK);
    if (seg_last.op != SEG_RELEASE || seg_last.name.slot != 16'd3) fail("RELEASE fields");
    next_sequence++;

    // Flash program: the page, the address, the command, and polls 10 us apart
    tmp.delete(); put32(tmp, 32'h0001_2300);
    for (int i = 0; i < 256; i++) tmp.push_back(8'(i * 7 + 1));
    send(OP_FLASH_PROGRAM, epoch, next_sequence, tmp);
    expect_reply("FLASH_PROGRAM", OP_FLASH_PROGRAM, next_sequence, ST_OK, HOST_A);
    if (flash_programs != 1 || last_command_address != 32'h0001_2300) fail("page not programmed");
    for (int i = 0; i < 64; i++)
      if (flash_buffer[i] != {8'((4*i+3)*7+1), 8'((4*i+2)*7+1), 8'((4*i+1)*7+1), 8'((4*i)*7+1)})
        fail($sformatf("FLASH_BUFFER word %0d %08h", i, flash_buffer[i]));
    if (polls < 2 || min_poll_gap < 9990.0) fail($sformatf("%0d polls, smallest gap %0t", polls, min_poll_gap));
    next_sequence++;

    tmp.delete(); put32(tmp, 32'h0040_0000);
    send(OP_FLASH_ERASE, epoch, next_sequence, tmp);
    expect_reply("erase in the golden region", OP_FLASH_ERASE, next_sequence, ST_GOLDEN);
    next_sequence++;

    tmp.delete(); put32(tmp, 32'h0000_0105); put32(tmp, 32'd10);
    send(OP_FLASH_READ, epoch, next_sequence, tmp);
    expect_reply("FLASH_READ", OP_FLASH_READ, next_sequence, ST_OK);
    if (reply.body_length != 10) fail($sformatf("FLASH_READ body %0d", reply.body_length));
    for (int i = 0; i < 10 && body.size() == 10; i++)
      if (body[i] != 8'(32'h105 + i)) fail($sformatf("FLASH_READ byte %0d is %02h", i, body[i]));
    next_sequence++;

    flash_fail_next = 1'b1;
    flash_erase(next_sequence, 32'h0001_0000);
    expect_reply("erase that timed out", OP_FLASH_ERASE, next_sequence, ST_BUS_ERROR);
    flash_fail_next = 1'b0;
    next_sequence++;

    // A long command with new commands and repeats behind it: every datagram is read while
    // the erase runs, so each command is answered exactly once and a repeat of an older one at
    // once. Two hosts take turns, and each reply goes to the host of its own datagram.
    wait_idle();
    seq_a = next_sequence;
    flash_erase_time = 6000;
    count_before = flash_erases;
    flash_erase(seq_a, 32'h0002_0000);
    #20us;
    reg_read(seq_a + 1, 16'h0013, epoch, HOST_B);
    #5us;
    reg_read(seq_a + 1, 16'h0013, epoch, HOST_B);
    flash_erase(seq_a, 32'h0002_0000);
    reg_read(seq_a - 1, 16'h0013, epoch, HOST_B);
    expect_reply("stored reply during the erase", OP_FLASH_ERASE, seq_a - 1, ST_BUS_ERROR, HOST_B);
    if (!flash_busy) fail("stored reply came after the erase");
    reg_write(seq_a + 2, 16'h0014, 32'd42);
    reg_write(seq_a + 3, 16'h0015, 32'd43, epoch, HOST_B);
    flash_erase(seq_a, 32'h0002_0000);
    reg_write(seq_a + 2, 16'h0014, 32'd42);
    expect_reply("erase", OP_FLASH_ERASE, seq_a, ST_OK);
    expect_reply("first command behind the erase", OP_REG_READ, seq_a + 1, ST_OK, HOST_B);
    expect_reply("second command behind the erase", OP_REG_WRITE, seq_a + 2, ST_OK);
    expect_reply("third command behind the erase", OP_REG_WRITE, seq_a + 3, ST_OK, HOST_B);
    expect_no_reply("repeat queued behind a new command", 200);
    if (flash_erases != count_before + 1 || scratch[4] != 32'd42 || scratch[5] != 32'd43)
      fail("commands behind the erase");
    next_sequence = seq_a + 4;

    // A fifth command in progress waits at the head until a store entry is free
    seq_a = next_sequence;
    flash_erase(seq_a, 32'h0003_0000);
    for (int i = 1; i <= 4; i++)
      reg_write(seq_a + 32'(i), 16'h0010 + 16'(i), 32'(i), epoch, i % 2 == 1 ? HOST_B : HOST_A);
    #30us;
    if (out_bytes.size() == 0) fail("the fifth command was taken");
    expect_reply("erase before the waiting command", OP_FLASH_ERASE, seq_a, ST_OK);
    for (int i = 1; i <= 4; i++)
      expect_reply("commands after the erase", OP_REG_WRITE, seq_a + 32'(i), ST_OK, i % 2 == 1 ? HOST_B : HOST_A);
    next_sequence = seq_a + 5;
    flash_erase_time = 2000;

    // A stored reply waits for the transmitter while the command that reuses its entry is taken
    wait_idle();
    seq_a = next_sequence;
    scratch[8] = 32'h1234_5678;
    scratch[9] = 32'h9ABC_DEF0;
    reg_read(seq_a, 16'h0018);
    expect_reply("reply to be sent again", OP_REG_READ, seq_a, ST_OK);
    for (int i = 1; i <= 3; i++) begin
      reg_write(seq_a + 32'(i), 16'h001A, 32'(i));
      expect_reply("commands in between", OP_REG_WRITE, seq_a + 32'(i), ST_OK);
    end
    take_delay = 5000;
    reg_read(seq_a, 16'h0018);
    reg_read(seq_a + 4, 16'h0019);
    expect_reply("stored reply four back", OP_REG_READ, seq_a, ST_OK);
    if (reply_word(0) != 32'h1234_5678) fail($sformatf("stored reply overwritten: %08h", reply_word(0)));
    take_delay = 0;
    expect_reply("command reusing the entry", OP_REG_READ, seq_a + 4, ST_OK);
    if (reply_word(0) != 32'h9ABC_DEF0) fail($sformatf("reply of the new command: %08h", reply_word(0)));
    next_sequence = seq_a + 5;

    // Ethernet reset during a long command: it completes without a reply, and a repeat gets the stored one
    wait_idle();
    seq_a = next_sequence;
    count_before = flash_erases;
    flash_erase_time = 6000;
    flash_erase(seq_a, 32'h0004_0000);
    reg_write(seq_a + 1, 16'h0016, 32'd66);
    #30us;
    @(posedge clk_sys) rst_eth_tx <= 1'b1;
    repeat (16) @(posedge clk_sys);
    rst_eth_tx <= 1'b0;
    expect_no_reply("reply of a command taken before the Ethernet reset", 300);
    if (!session_open || flash_erases != count_before + 1 || scratch[6] != 32'd66) fail("state after the Ethernet reset");
    flash_erase(seq_a, 32'h0004_0000);
    expect_reply("repeat after the Ethernet reset", OP_FLASH_ERASE, seq_a, ST_OK);
    reg_write(seq_a + 1, 16'h0016, 32'd66);
    expect_reply("repeat after the Ethernet reset", OP_REG_WRITE, seq_a + 1, ST_OK);
    if (flash_erases != count_before + 1) fail("erase executed twice");
    next_sequence = seq_a + 2;
    flash_erase_time = 2000;

    // A new session waits for the command in progress
    seq_a = next_sequence;
    flash_erase(seq_a, 32'h0005_0000);
    #5us;
    tmp.delete(); put32(tmp, 32'h1111_2222); put32(tmp, 32'h3333_4444);
    send(OP_OPEN, 32'd0, 32'd7000, tmp, HOST_B);
    expect_reply("erase before the new session", OP_FLASH_ERASE, seq_a, ST_OK);
    next_reply();
    if (reply.opcode != 8'h81 || reply.epoch != epoch + 1 || reply.sequence_number != 32'd7000 || reply.host != HOST_B)
      fail($sformatf("new session: op %02h epoch %0d base %0d", reply.opcode, reply.epoch, reply.sequence_number));
    reg_read(seq_a, 16'h0013);
    expect_reply("command of the closed session", OP_REG_READ, seq_a, ST_SESSION);
    epoch = epoch + 1;
    reg_read(32'd7001, 16'h0013);
    expect_reply("first command of the new session", OP_REG_READ, 32'd7001, ST_OK);

    // System reset in the middle of a page program ends the session, the epoch counts on
    tmp.delete(); put32(tmp, 32'h0001_0000);
    for (int i = 0; i < 256; i++) tmp.push_back(8'hA5);
    send(OP_FLASH_PROGRAM, epoch, 32'd7002, tmp);
    #8us;
    @(posedge clk_sys) rst_sys <= 1'b1;
    rst_eth_tx <= 1'b1;
    repeat (16) @(posedge clk_sys);
    rst_sys <= 1'b0;
    rst_eth_tx <= 1'b0;
    out_bytes.delete(); out_last.delete(); out_host.delete(); out_tag.delete();
    in_bytes.delete(); in_length.delete(); in_host.delete();
    if (session_open || session_epoch != 0 || last_sequence != 0) fail("session after the system reset");
    reg_read(32'd7003, 16'h0013);
    expect_reply("command after the system reset", OP_REG_READ, 32'd7003, ST_SESSION);
    seq_a = epoch;
    open_session(64'h1111_2222_3333_4444, 32'd9000);
    if (epoch != seq_a + 1) fail($sformatf("epoch %0d after the system reset, %0d before", epoch, seq_a));
    reg_write(32'd9001, 16'h0017, 32'd77);
    expect_reply("register write after the system reset", OP_REG_WRITE, 32'd9001, ST_OK);
    if (scratch[7] != 32'd77) fail("register write after the system reset");

    // System reset while a slow read waits on the bus. Its answer comes after the reset, and
    // it must not become the answer of the next request, the epoch step of the new OPEN.
    wait_idle();
    reg_read(32'd9002, 16'h00F8);
    wait (bus_req.en && bus_req.addr == 16'h00F8);
    #1us;
    @(posedge clk_sys) rst_sys <= 1'b1;
    rst_eth_tx <= 1'b1;
    repeat (16) @(posedge clk_sys);
    rst_sys <= 1'b0;
    rst_eth_tx <= 1'b0;
    out_bytes.delete(); out_last.delete(); out_host.delete(); out_tag.delete();
    in_bytes.delete(); in_length.delete(); in_host.delete();
    seq_a = epoch;
    open_session(64'h5151_5252_5353_5454, 32'd9500);
    if (epoch != seq_a + 1)
      fail($sformatf("stale reply after a system reset: OPEN epoch %08h, expected %08h", epoch, seq_a + 1));
    reg_read(32'd9501, 16'h0013);
    expect_reply("register read after the slow read and the system reset", OP_REG_READ, 32'd9501, ST_OK);
    if (reply_word(0) != scratch[3])
      fail($sformatf("stale reply after a system reset: REG_READ data %08h, expected %08h", reply_word(0), scratch[3]));

    // Random traffic: at most four commands unanswered, lost commands, repeats, short erases
    // and a transmitter that is sometimes slow. Every command must run once, every copy of a
    // reply must be the same, and a command may get a second reply only for a repeat that
    // arrived after it ran.
    random_traffic();

    wait_idle();
    if (failures == 0) $display("PASS tb_bridge (%0d replies)", replies_seen);
    else               $display("FAIL tb_bridge: %0d failures", failures);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL tb_bridge: time-out");
    $finish;
  end

endmodule
