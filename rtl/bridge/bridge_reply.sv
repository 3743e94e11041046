// Stored replies and the reply sender of the host bridge.
// The four stored replies sit in one EBR as four entries of 128 big-endian words, written by
// the executor. Two replies can wait to be sent: the reply of the command that just ended, and
// an answer of the receiver, which is either a stored entry sent again or a short reply built
// from its header fields. The sender reads the host address of the reply from the bridge's
// host slots, offers the reply to the transmitter and streams it byte by byte.
module bridge_reply
  import sys_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_tx,

  // Store write port
  input  logic             store_en,
  input  logic [8:0]       store_addr,
  input  logic [31:0]      store_data,

  // Reply of an executed command
  input  logic             exec_post,
  input  logic [1:0]       exec_entry,
  input  logic [9:0]       exec_length,
  input  logic [2:0]       exec_slot,
  output logic             exec_free,
  output logic             exec_gone,       // one clock: sent or dropped by an Ethernet reset

  // Answer of the receiver
  input  logic             answer_post,
  input  logic             answer_stored,
  input  logic [1:0]       answer_entry,
  input  logic [9:0]       answer_length,
  input  logic [6:0]       answer_opcode,
  input  logic [31:0]      answer_epoch,
  input  logic [31:0]      answer_sequence,
  input  status_e          answer_status,
  input  logic [31:0]      answer_body,
  output logic             answer_free,
  output logic             answer_reads_store,   // a stored entry waits to be sent again
  output logic [1:0]       answer_read_entry,

  // Host slots, slot 8 for the answer
  output logic [3:0]       host_slot,
  input  logic             host_free,
  input  host_addr_t       host,

  // Transmitter
  output logic             reply_valid,
  output host_addr_t       reply_host,
  output logic [9:0]       reply_length,
  input  logic             reply_take,
  output logic [7:0]       reply_data,
  output logic             reply_data_valid,
  input  logic             reply_data_ready,

  output logic             idle
);

  // Read-during-write is left undefined, so that Yosys puts no collision logic between the
  // EBR output and read_late. The sender never reads an entry that is being written: a reply
  // is posted after its last word, the command behind it writes the next entry, and a stored
  // reply sent again holds back the command that reuses its entry.
  (* no_rw_check *) logic [31:0] store [512];
  logic        write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic [1:0]  read_entry;
  logic [8:0]  read_addr;
  logic [31:0] read_data;
  logic [31:0] read_late;

  // The write is registered, because the executor's store port is a multiplexer of the
  // list words and its own. The last word of a reply then lands in the clock in which the
  // sender takes the post, two clocks before it first reads the entry.
  always_ff @(posedge clk) begin
    write_en   <= store_en && !rst;
    write_addr <= store_addr;
    write_data <= store_data;
  end

  // Two clocks from address to data, which the sender hides behind its four bytes a word
  always_ff @(posedge clk) begin
    if (write_en)
      store[write_addr] <= write_data;
    read_data <= store[read_addr];
    read_late <= read_data;
  end

  // Waiting replies
  logic             exec_pending;
  logic [1:0]       exec_entry_held;
  logic [9:0]       exec_length_held;
  logic [2:0]       exec_slot_held;

  logic             answer_pending;
  logic             answer_stored_held;
  logic [1:0]       answer_entry_held;
  logic [9:0]       answer_length_held;
  logic [6:0]       answer_opcode_held;
  logic [31:0]      answer_epoch_held;
  logic [31:0]      answer_sequence_held;
  status_e          answer_status_held;
  logic [31:0]      answer_body_held;

  assign exec_free          = !exec_pending;
  assign answer_free        = !answer_pending;
  assign answer_reads_store = answer_pending && answer_stored_held;
  assign answer_read_entry  = answer_entry_held;

  // Sender
  typedef enum logic [2:0] {SEND_IDLE, SEND_OFFER, SEND_WAIT, SEND_LOAD, SEND_STREAM} send_state_e;

  send_state_e send_state;
  logic        from_exec;
  logic        from_store;
  logic [6:0]  word_index;
  logic [31:0] word;
  logic [1:0]  byte_index;
  logic [9:0]  bytes_left;
  logic [31:0] next_word;
  logic [4:0]  answer_select;            // word_index 0 to 4, one bit each

  assign idle = send_state == SEND_IDLE && !exec_pending && !answer_pending;

  // The word index is the low part of the read address, so both share one counter
  assign read_addr = {read_entry, word_index};

  // The answer's words are picked by a one-hot copy of the word index, because the index
  // sits by the store, 30 tiles from the word register
  always_comb begin
    next_word = read_late;
    if (!from_store)
      next_word = ({32{answer_select[0]}} & {16'h4B44, 8'h01, 1'b1, answer_opcode_held})
                | ({32{answer_select[1]}} & answer_epoch_held)
                | ({32{answer_select[2]}} & answer_sequence_held)
                | ({32{answer_select[3]}} & {answer_status_held == ST_SEQ_GAP ? 16'd4 : 16'd0,
                                             answer_status_held, 8'h00})
                | ({32{answer_select[4]}} & answer_body_held);
  end

  assign host_slot        = exec_pending ? {1'b0, exec_slot_held} : 4'd8;
  assign reply_valid      = send_state == SEND_OFFER;
  assign reply_length     = from_exec ? exec_length_held : answer_length_held;
  assign reply_data       = word[{~byte_index, 3'd0} +: 8];
  assign reply_data_valid = send_state == SEND_STREAM;

  always_ff @(posedge clk) begin
    exec_gone <= 1'b0;

    if (exec_post) begin
      exec_pending     <= 1'b1;
      exec_entry_held  <= exec_entry;
      exec_length_held <= exec_length;
      exec_slot_held   <= exec_slot;
    end
    if (answer_post) begin
      answer_pending      <= 1'b1;
      answer_stored_held  <= answer_stored;
      answer_entry_held   <= answer_entry;
      answer_length_held  <= answer_length;
      answer_opcode_held   <= answer_opcode;
      answer_epoch_held    <= answer_epoch;
      answer_sequence_held <= answer_sequence;
      answer_status_held   <= answer_status;
      answer_body_held     <= answer_body;
    end

    case (send_state)
      SEND_IDLE:
        // The executed command goes first, it is the older of the two
        if ((exec_pending || answer_pending) && host_free) begin
          from_exec  <= exec_pending;
          reply_host <= host;
          from_store <= exec_pending || answer_stored_held;
          read_entry <= exec_pending ? exec_entry_held : answer_entry_held;
          word_index <= '0;
          answer_select <= 5'd1;
          send_state <= SEND_OFFER;
        end
      SEND_OFFER:
        if (reply_take)
          send_state <= SEND_WAIT;
      SEND_WAIT:
        send_state <= SEND_LOAD;
      SEND_LOAD: begin
        word       <= next_word;
        read_entry <= read_entry + 2'(&word_index);
        word_index <= word_index + 1'b1;
        answer_select <= answer_select << 1;
        byte_index <= '0;
        bytes_left <= reply_length;
        send_state <= SEND_STREAM;
      end
      default:
        if (reply_data_ready) begin
          bytes_left <= bytes_left - 1'b1;
          byte_index <= byte_index + 1'b1;
          if (byte_index == 2'd3) begin
            word       <= next_word;
            read_entry <= read_entry + 2'(&word_index);
            word_index <= word_index + 1'b1;
            answer_select <= answer_select << 1;
          end
          if (bytes_left == 10'd1) begin
            send_state <= SEND_IDLE;
            if (from_exec) begin
              exec_pending <= 1'b0;
              exec_gone    <= 1'b1;
            end else begin
              answer_pending <= 1'b0;
            end
          end
        end
    endcase

    // An Ethernet reset drops every reply that waits or is on its way
    if (rst_tx) begin
      send_state     <= SEND_IDLE;
      exec_pending   <= 1'b0;
      exec_gone      <= exec_pending;
      answer_pending <= 1'b0;
    end
    if (rst) begin
      send_state     <= SEND_IDLE;
      exec_pending   <= 1'b0;
      exec_gone      <= 1'b0;
      answer_pending <= 1'b0;
    end
  end

endmodule
