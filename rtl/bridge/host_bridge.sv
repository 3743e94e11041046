// Register bridge between the host's UDP commands and the register bus and segment manager.
// The receiver reads every datagram, checks its format, session and sequence number, and
// either answers it at once (refusals, stored replies sent again), drops it (a repeat of a
// command still in progress), or takes it into a command store of four entries that the
// executor works through in order. We take up to four commands so that the receiver keeps
// reading while a long command runs, and so sees every repeat that arrives meanwhile.
module host_bridge
  import dso_pkg::*;
  import sys_pkg::*;
#(
  parameter int POLL_CLOCKS = 1250
) (
  input  logic            clk_ctrl,
  input  logic            rst_ctrl,
  input  logic            clk_sys,
  input  logic            rst_sys,
  input  logic            rst_eth_tx,

  output bus_req_t        bridge_req,
  input  bus_rsp_t        bridge_rsp,

  input  logic            cmd_valid,
  input  logic [7:0]      cmd_data,
  input  logic            cmd_last,
  output logic            cmd_ready,
  input  host_addr_t      cmd_host,

  output logic            reply_valid,
  output host_addr_t      reply_host,
  output logic [9:0]      reply_length,
  input  logic            reply_take,
  output logic [7:0]      reply_data,
  output logic            reply_data_valid,
  input  logic            reply_data_ready,

  output logic            seg_cmd_valid,
  output seg_cmd_t        seg_cmd,
  input  logic            seg_cmd_ready,
  input  logic            seg_list_valid,
  input  seg_list_entry_t seg_list_entry,
  input  logic            seg_rsp_valid,
  input  status_e         seg_rsp_status,
  input  status_e         seg_rsp_release_status,
  input  logic [15:0]     seg_rsp_next_slot,
  input  logic [15:0]     seg_rsp_count,

  output logic            session_open,
  output logic [31:0]     session_epoch,
  output logic [31:0]     last_sequence,
  output logic            bridge_idle
);

  localparam logic [7:0] OP_OPEN          = 8'h01;
  localparam logic [7:0] OP_REG_READ      = 8'h02;
  localparam logic [7:0] OP_REG_WRITE     = 8'h03;
  localparam logic [7:0] OP_LIST          = 8'h10;
  localparam logic [7:0] OP_READ          = 8'h11;
  localparam logic [7:0] OP_RELEASE       = 8'h12;
  localparam logic [7:0] OP_FLASH_ERASE   = 8'h20;
  localparam logic [7:0] OP_FLASH_PROGRAM = 8'h21;
  localparam logic [7:0] OP_FLASH_READ    = 8'h22;

  // Session
  logic [63:0] session_nonce;
  logic [31:0] base;
  logic [31:0] last;       // last command taken
  logic [2:0]  unanswered; // commands taken whose reply has not gone nor been dropped
  logic [3:0]  entry_valid;
  logic [9:0]  entry_length [4];

  // Commands taken before an Ethernet reset complete without a reply
  logic [2:0]  quiet_count;

  // Command store: four entries of 512 bytes, the body of each command. Read-during-write
  // is left undefined to keep collision logic off the EBR output. The receiver writes only
  // while an entry is free, so it never writes the entry of the command being executed.
  (* no_rw_check *) logic [7:0] store [2048];
  logic        store_write;
  logic [8:0]  store_index;
  logic [7:0]  store_data;
  logic [1:0]  store_read_entry;
  logic [8:0]  store_read_addr;
  logic [7:0]  store_read_data;
  logic [7:0]  store_read_late;

  logic [7:0]  entry_opcode [4];
  logic [31:0] entry_command [4];
  logic [1:0]  write_entry;
  logic [1:0]  next_entry;
  logic [2:0]  queued;
  logic        executing;
  logic        entry_free;

  assign entry_free = 3'(queued) + 3'(executing) < 3'd4;

  always_ff @(posedge clk_sys) begin
    if (store_write)
      store[{write_entry, store_index}] <= store_data;
    store_read_data <= store[{store_read_entry, store_read_addr}];
    store_read_late <= store_read_data;
  end

  // Bus master, shared by the executor and the epoch step of OPEN
  logic        bus_busy;
  logic        bus_done;
  logic        bus_err;
  logic [31:0] bus_data;
  logic        bus_golden;
  logic        exec_bus_start;
  logic        exec_bus_read;
  logic [15:0] exec_bus_addr;
  logic [31:0] exec_bus_wdata;
  logic        epoch_start;

  bridge_master u_master (
    .clk_sys, .rst_sys, .clk_ctrl, .rst_ctrl,
    .start(exec_bus_start || epoch_start), .start_epoch(epoch_start), .start_read(exec_bus_read),
    .start_addr(exec_bus_addr), .start_wdata(exec_bus_wdata),
    .busy(bus_busy), .done(bus_done), .done_err(bus_err), .done_data(bus_data), .done_golden(bus_golden),
    .bridge_req, .bridge_rsp
  );

  // Replies
  logic             exec_store_en;
  logic [8:0]       exec_store_addr;
  logic [31:0]      exec_store_data;
  logic             exec_post;
  logic [1:0]       exec_post_entry;
  logic [9:0]       exec_post_length;
  logic [2:0]       exec_post_slot;
  logic             exec_post_free;
  logic             exec_gone;
  logic             answer_post;
  logic             answer_stored;
  logic [1:0]       answer_entry;
  logic [9:0]       answer_length;
  logic             answer_open;
  status_e          answer_status;
  logic [6:0]       answer_opcode;        // bit 7 is set in every reply
  logic [31:0]      answer_epoch;
  logic [31:0]      answer_sequence;
  logic [31:0]      answer_body;
  logic             answer_free;
  logic             answer_reads_store;
  logic [1:0]       answer_read_entry;
  logic             reply_idle;
  host_addr_t       datagram_host;

  // Host addresses of the commands taken, eight slots in turn, and of the answer in slot 8.
  // A slot is written again only after eight more commands, and at most five are taken and
  // unanswered. The executor reads its slot in one clock, the sender whenever that is free.
  host_addr_t       hosts [16];
  logic             host_write;
  logic [3:0]       host_write_slot;
  logic [2:0]       take_slot;
  logic [2:0]       exec_slot;
  logic             exec_host_read;
  logic [2:0]       exec_host_slot;
  logic [3:0]       reply_host_slot;
  host_addr_t       host_read;

  always_ff @(posedge clk_sys)
    if (host_write)
      hosts[host_write_slot] <= datagram_host;

  assign host_read = hosts[exec_host_read ? {1'b0, exec_host_slot} : reply_host_slot];

  // The bridge takes the Ethernet reset through a flop of its own, placed among the bridge,
  // because the reset copy sits by its synchronizer up to 55 tiles away. Every part of the
  // bridge sees the reset a clock after the Ethernet unit does. A reply that ends in that
  // clock is posted and then dropped by the reset as gone, and a byte taken in it is dropped
  // with its datagram.
  logic rst_eth_tx_near;
  always_ff @(posedge clk_sys)
    rst_eth_tx_near <= rst_eth_tx;

  bridge_reply u_reply (
    .clk(clk_sys), .rst(rst_sys), .rst_tx(rst_eth_tx_near),
    .store_en(exec_store_en), .store_addr(exec_store_addr), .store_data(exec_store_data),
    .exec_post, .exec_entry(exec_post_entry), .exec_length(exec_post_length), .exec_slot(exec_post_slot),
    .exec_free(exec_post_free), .exec_gone,
    .answer_post, .answer_stored, .answer_entry, .answer_length,
    .answer_opcode, .answer_epoch, .answer_sequence, .answer_status, .answer_body,
    .answer_free, .answer_reads_store, .answer_read_entry,
    .host_slot(reply_host_slot), .host_free(!exec_host_read), .host(host_read),
    .reply_valid, .reply_host, .reply_length, .reply_take,
    .reply_data, .reply_data_valid, .reply_data_ready,
    .idle(reply_idle)
  );

  // Executor
  logic        exec_ready;
  logic        exec_go;
  logic [1:0]  exec_entry;
  logic        exec_suppress;
  logic        exec_finished;
  logic [9:0]  exec_finished_length;
  logic        exec_finished_quiet;

  // A command waits while its entry, which holds the reply four commands back, is being sent
  // again. The reply of the command before it lies in another entry.
  logic entry_in_use;

  assign entry_in_use = answer_reads_store && answer_read_entry == entry_command[next_entry][1:0];

  always_ff @(posedge clk_sys)
    exec_go <= exec_ready && queued != '0 && !exec_go && !entry_in_use && !rst_sys;
  assign exec_suppress = rst_eth_tx_near || quiet_count != '0;

  bridge_exec #(.POLL_CLOCKS(POLL_CLOCKS)) u_exec (
    .clk(clk_sys), .rst(rst_sys),
    .go(exec_go), .go_opcode(entry_opcode[next_entry]), .go_sequence(entry_command[next_entry]),
    .go_slot(exec_slot), .ready(exec_ready),
    .host_read(exec_host_read), .host_slot(exec_host_slot), .host(host_read),
    .body_addr(store_read_addr), .body_data(store_read_late),
    .epoch(session_epoch), .suppress(exec_suppress),
    .finished(exec_finished), .finished_length(exec_finished_length), .finished_quiet(exec_finished_quiet),
    .bus_start(exec_bus_start), .bus_read(exec_bus_read), .bus_addr(exec_bus_addr), .bus_wdata(exec_bus_wdata),
    .bus_busy, .bus_done, .bus_err, .bus_data, .bus_golden,
    .seg_cmd_valid, .seg_cmd, .seg_cmd_ready, .seg_list_valid, .seg_list_entry,
    .seg_rsp_valid, .seg_rsp_status, .seg_rsp_release_status, .seg_rsp_next_slot,
    .store_en(exec_store_en), .store_addr(exec_store_addr), .store_data(exec_store_data),
    .post(exec_post), .post_entry(exec_post_entry), .post_length(exec_post_length), .post_slot(exec_post_slot),
    .post_free(exec_post_free)
  );

  // Receiver
  typedef enum logic [2:0] {
    RX_DATA, RX_CHECK, RX_CLASSIFY, RX_PREPARE, RX_DECIDE, RX_OPEN_WAIT, RX_OPEN_DONE
  } rx_state_e;

  rx_state_e   rx_state;
  logic [10:0] byte_count;
  logic [127:0] header;
  logic [63:0] body_first;
  logic        first_byte;
  logic        in_header;
  logic        in_body_first;
  logic        in_store;
  logic [15:0] magic;
  logic [7:0]  version;
  logic [7:0]  opcode;
  logic [31:0] epoch_field;
  logic [31:0] sequence_field;
  logic [15:0] length_field;
  logic [63:0] nonce;
  logic [31:0] body_word1;

  assign {magic, version, opcode, epoch_field, sequence_field, length_field} = header[127:16];
  assign nonce      = body_first;
  assign body_word1 = body_first[31:0];

  // Header check in two register stages, three for the opcode's checks and four for the
  // length. The stages run on every clock, so they have settled by the first body byte, where
  // a command in order that finds no free entry waits, and long before the last byte. After
  // the last byte the receiver waits in RX_CHECK until the length has passed its stages.
  logic        header_ok;
  logic        is_open;
  logic        epoch_ok;
  logic [31:0] distance;
  logic        entry_looked_up;
  logic [2:0]  unanswered_seen;
  logic        near;
  logic [3:0]  back;
  logic        drop_hit;
  logic        replay_hit;
  logic        length_ok;
  logic        flash_length_ok;
  logic        nonce_match;
  logic        reading;
  logic        at_body;
  logic        hold_body;
  logic [2:0]  settle;                 // clocks for the header check before the first body byte
  logic [1:0]  check_wait;
  logic [10:0] expected_bytes;         // header and body

  // The header test is split into one flag per field and per length, so that each flag is
  // a compare of one field and header_ok two LUTs on flags. The opcode is decoded once, and
  // the length class, the expected bytes and the opcode tests are formed from that.
  logic       magic_ok;
  logic       version_ok;
  logic [3:0] length_class;
  logic [3:0] length_match;
  logic       op_open, op_read, op_flash_read, op_flash_program;
  logic       op_length_4, op_length_8;

  assign header_ok = magic_ok && version_ok && |(length_class & length_match);

  always_ff @(posedge clk_sys) begin
    magic_ok         <= magic == 16'h4B44;
    version_ok       <= version == 8'h01;
    op_open          <= opcode == OP_OPEN;
    op_read          <= opcode == OP_READ;
    op_flash_read    <= opcode == OP_FLASH_READ;
    op_flash_program <= opcode == OP_FLASH_PROGRAM;
    op_length_4      <= opcode == OP_REG_READ || opcode == OP_LIST || opcode == OP_FLASH_ERASE;
    op_length_8      <= opcode == OP_OPEN || opcode == OP_REG_WRITE || opcode == OP_RELEASE
                        || opcode == OP_FLASH_READ;
    length_match     <= {length_field == 16'd260, length_field == 16'd28,
                         length_field == 16'd8, length_field == 16'd4};
    epoch_ok         <= session_open && epoch_field == session_epoch;
    distance         <= sequence_field - last;
    entry_looked_up  <= entry_valid[sequence_field[1:0]];
    unanswered_seen  <= unanswered;
    nonce_match      <= session_open && nonce == session_nonce;

    length_class     <= {op_flash_program, op_read, op_length_8, op_length_4};
    is_open          <= op_open;
    expected_bytes   <= op_flash_program ? 11'd276 : op_read ? 11'd44 : op_length_8 ? 11'd24
                        : op_length_4 ? 11'd20 : 11'd16;
    flash_length_ok  <= !op_flash_read
                        || (body_word1 != '0 && body_word1[31:9] == '0 && !(body_word1[8] && body_word1[7:0] != '0));

    length_ok        <= byte_count == expected_bytes;
    hold_body        <= header_ok && !is_open && epoch_ok && distance == 32'd1 && !entry_free;
  end

  // Ready comes from registers only, because accepted enables most of the receiver. The
  // reset enters through a flop among the receiver's own state, so that the flop is placed
  // here and not by the reset copy. Ready falls two clocks into the reset, and after each
  // datagram it rises a clock after the receiver is back to data.
  logic rx_hold;

  always_ff @(posedge clk_sys)
    rx_hold <= rst_eth_tx_near || rx_state != RX_DATA;

  assign cmd_ready = reading && settle == '0 && !(at_body && hold_body) && !rx_hold;

  logic accepted;
  assign accepted = cmd_valid && cmd_ready;

  // The header and the first body bytes shift in, selected by flags kept one byte ahead.
  // The header takes its byte, its shift and its clear from registers a clock later,
  // because its 128 flops spread towards the executor and the answer, and an enable or
  // clear formed from the receive FIFO's flags could not reach them in one clock.
  logic       header_shift, header_clear;
  logic [7:0] header_byte;

  always_ff @(posedge clk_sys) begin
    store_write  <= accepted && in_store && entry_free;
    header_shift <= accepted && in_header;
    header_byte  <= cmd_data;
    // A datagram shorter than the header is answered with zero fields
    header_clear <= accepted && cmd_last && rx_state == RX_DATA && settle == '0
                    && byte_count[10:4] == '0 && byte_count[3:0] != 4'd15;
    if (accepted) begin
      if (first_byte)
        datagram_host <= cmd_host;
      if (in_body_first)
        body_first <= {body_first[55:0], cmd_data};
      store_index <= 9'(byte_count - 11'd16);
      store_data  <= cmd_data;
    end
    if (header_shift)
      header <= {header[119:0], header_byte};
    if (header_clear)
      header <= '0;
  end

  // What to do with a whole datagram
  typedef enum logic [3:0] {
    DO_BAD, DO_OPEN_REPEAT, DO_OPEN_NEW, DO_SESSION, DO_EXECUTE, DO_GAP, DO_DROP, DO_REPLAY, DO_OLD
  } action_e;

  action_e     action;
  logic [1:0]  stored_entry;

  assign stored_entry = sequence_field[1:0];

  // Commands are taken and answered in order, so the unanswered ones are the last few behind
  // last, and the stored entry of an answered command within 3 of last holds its reply. Both
  // rules need only how far back the command lies, at most 8.
  assign near = distance == '0 || &distance[31:3];
  assign back = 4'd0 - distance[3:0];

  always_ff @(posedge clk_sys) begin
    drop_hit   <= near && back < 4'(unanswered_seen);
    replay_hit <= near && back <= 4'd3 && entry_looked_up;
  end

  always_ff @(posedge clk_sys) begin
    if (!(header_ok && length_ok && flash_length_ok))
      action <= DO_BAD;
    else if (is_open)
      action <= action_e'(nonce_match ? DO_OPEN_REPEAT : DO_OPEN_NEW);
    else if (!epoch_ok)
      action <= DO_SESSION;
    else if (distance == 32'd1)
      action <= DO_EXECUTE;
    else if (!distance[31] && distance != '0)
      action <= DO_GAP;
    else if (drop_hit)
      action <= DO_DROP;
    else if (replay_hit)
      action <= DO_REPLAY;
    else
      action <= DO_OLD;
  end

  // Fields of an answer, read by the sender when it is posted. The copies are taken before
  // the decision and hold until the next datagram, and after OPEN the session holds the new
  // epoch and base. The sender and the executor take the copies and not the header, so
  // that the header flops stay beside the receiver's checks.
  logic [7:0]  opcode_copy;
  logic [31:0] epoch_copy, sequence_copy;

  assign answer_opcode   = answer_open ? OP_OPEN[6:0] : opcode_copy[6:0];
  assign answer_epoch    = answer_open ? session_epoch : epoch_copy;
  assign answer_sequence = answer_open ? base : sequence_copy;
  assign answer_body     = last + 1'b1;

  // Nothing else can start while the receiver waits here, so the condition may be a clock old.
  // The end of the epoch step is taken a clock late, from a register beside the receiver,
  // because the bus master sits by the register bus; its data hold until its next transfer.
  logic open_clear, open_done;

  always_ff @(posedge clk_sys)
    open_done <= rx_state == RX_OPEN_DONE && bus_done && !open_done && !rst_sys;

  always_ff @(posedge clk_sys)
    open_clear <= rx_state == RX_OPEN_WAIT && exec_ready && queued == '0 && unanswered == '0
                  && !bus_busy && answer_free;

  assign epoch_start = rx_state == RX_OPEN_WAIT && open_clear;

  assign host_write      = (rx_state == RX_DECIDE && action != DO_DROP && action != DO_OPEN_NEW
                            && (action == DO_EXECUTE || answer_free))
                           || (rx_state == RX_OPEN_DONE && open_done);
  assign host_write_slot = rx_state == RX_DECIDE && action == DO_EXECUTE ? {1'b0, take_slot} : 4'd8;

  always_ff @(posedge clk_sys) begin
    answer_post <= 1'b0;

    case (rx_state)
      RX_DATA:
        if (settle != '0) begin
          settle <= settle - 1'b1;
        end else if (accepted) begin
          byte_count    <= byte_count == '1 ? byte_count : byte_count + 1'b1;
          at_body       <= byte_count == 11'd15;
          first_byte    <= 1'b0;
          // Bytes 1 to 15, 16 to 23 and 16 to 527 next
          in_header     <= byte_count[10:4] == '0 && byte_count[3:0] != 4'd15;
          in_body_first <= byte_count == 11'd15 || (in_body_first && byte_count != 11'd23);
          in_store      <= byte_count == 11'd15 || (in_store && byte_count != 11'd527);
          if (byte_count == 11'd15 && !cmd_last)
            settle <= 3'd4;
          if (cmd_last) begin
            reading    <= 1'b0;
            check_wait <= '0;
            rx_state   <= RX_CHECK;
          end
        end

      RX_CHECK: begin
        check_wait <= check_wait + 1'b1;
        if (check_wait == 2'd3)
          rx_state <= RX_CLASSIFY;
      end

      RX_CLASSIFY:
        rx_state <= RX_PREPARE;

      // The answer is built before it is known whether the sender can take it
      RX_PREPARE: begin
        opcode_copy   <= opcode;
        epoch_copy    <= epoch_field;
        sequence_copy <= sequence_field;
        answer_stored <= action == DO_REPLAY;
        answer_entry  <= stored_entry;
        answer_length <= action == DO_REPLAY ? entry_length[stored_entry]
                         : action == DO_GAP ? 10'd20 : 10'd16;
        answer_open   <= action == DO_OPEN_REPEAT;
        case (action)
          DO_BAD:         answer_status <= ST_BAD_COMMAND;
          DO_OPEN_REPEAT: answer_status <= ST_OK;
          DO_SESSION:     answer_status <= ST_SESSION;
          DO_GAP:         answer_status <= ST_SEQ_GAP;
          default:        answer_status <= ST_SEQ_OLD;
        endcase
        rx_state <= RX_DECIDE;
      end

      // An answer that finds the previous one still waiting for the transmitter is dropped,
      // as the network may drop it, so that the receiver never stops for an answer
      RX_DECIDE: begin
        byte_count <= '0;
        at_body    <= 1'b0;
        first_byte <= 1'b1;
        in_header  <= 1'b1;
        in_body_first <= 1'b0;
        in_store   <= 1'b0;
        reading    <= action != DO_OPEN_NEW;
        rx_state   <= RX_DATA;
        case (action)
          DO_EXECUTE: begin
            entry_opcode[write_entry]  <= opcode_copy;
            entry_command[write_entry] <= sequence_copy;
            take_slot                  <= take_slot + 1'b1;
            write_entry                <= write_entry + 1'b1;
            last                       <= sequence_copy;
          end
          DO_OPEN_NEW:
            rx_state <= RX_OPEN_WAIT;
          DO_DROP: ;
          default:
            answer_post <= answer_free;
        endcase
      end

      // A new session waits until every command of the old one has ended and been answered
      RX_OPEN_WAIT:
        if (epoch_start)
          rx_state <= RX_OPEN_DONE;

      default:
        if (open_done) begin
          session_open  <= 1'b1;
          session_epoch <= bus_data;
          session_nonce <= nonce;
          base          <= sequence_copy;
          last          <= sequence_copy;
          answer_post   <= 1'b1;
          answer_stored <= 1'b0;
          answer_length <= 10'd16;
          answer_open   <= 1'b1;
          answer_status <= ST_OK;
          reading       <= 1'b1;
          rx_state      <= RX_DATA;
        end
    endcase

    // An Ethernet reset empties the receive FIFO, so a datagram half read is gone
    if (rst_eth_tx_near && rx_state != RX_OPEN_DONE) begin
      settle     <= '0;
      byte_count <= '0;
      at_body    <= 1'b0;
      first_byte <= 1'b1;
      in_header  <= 1'b1;
      in_body_first <= 1'b0;
      in_store   <= 1'b0;
      reading    <= 1'b1;
      rx_state   <= RX_DATA;
    end
    if (rst_sys) begin
      settle       <= '0;
      byte_count   <= '0;
      at_body      <= 1'b0;
      first_byte   <= 1'b1;
      in_header    <= 1'b1;
      in_body_first <= 1'b0;
      in_store     <= 1'b0;
      reading      <= 1'b1;
      rx_state     <= RX_DATA;
      answer_post  <= 1'b0;
      session_open <= 1'b0;
      session_epoch <= '0;
      last         <= '0;
      write_entry  <= '0;
      take_slot    <= '0;
    end
  end

  // Store occupancy, the executing command and the reply count
  always_ff @(posedge clk_sys) begin
    if (rx_state == RX_DECIDE && action == DO_EXECUTE)
      queued <= queued + 1'b1 - 3'(exec_go);
    else
      queued <= queued - 3'(exec_go);

    if (exec_go) begin
      next_entry       <= next_entry + 1'b1;
      exec_slot        <= exec_slot + 1'b1;
      store_read_entry <= next_entry;
      exec_entry       <= entry_command[next_entry][1:0];
      executing        <= 1'b1;
    end else if (exec_finished) begin
      executing <= 1'b0;
    end

    if (exec_finished) begin
      entry_valid[exec_entry]  <= 1'b1;
      entry_length[exec_entry] <= exec_finished_length;
    end

    unanswered <= unanswered + 3'(rx_state == RX_DECIDE && action == DO_EXECUTE) - 3'(exec_gone)
                  - 3'(exec_finished && exec_finished_quiet);

    if (rst_eth_tx_near)
      quiet_count <= queued + 3'(executing) - 3'(exec_finished);
    else if (exec_finished && quiet_count != '0)
      quiet_count <= quiet_count - 1'b1;

    if (rx_state == RX_OPEN_DONE && open_done) begin
      entry_valid <= '0;
      unanswered  <= '0;
    end

    if (rst_sys) begin
      queued      <= '0;
      next_entry  <= '0;
      exec_slot   <= '0;
      executing   <= 1'b0;
      entry_valid <= '0;
      unanswered  <= '0;
      quiet_count <= '0;
    end
  end

  assign last_sequence = last;
  assign bridge_idle   = exec_ready && !executing && queued == '0 && reply_idle;

  logic unused;
  assign unused = ^seg_rsp_count;

endmodule
