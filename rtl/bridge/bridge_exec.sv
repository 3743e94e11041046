// Command executor of the host bridge. It runs one command at a time from the command store:
// register commands as one bus transfer, segment commands at the segment manager, and flash
// commands as the register sequence of the flash writer with a status poll every 10 us. It
// writes the reply into the command's stored entry, header last, and then posts it to the
// sender unless the reply is suppressed by an Ethernet reset.
module bridge_exec
  import sys_pkg::*;
#(
  parameter int POLL_CLOCKS = 1250
) (
  input  logic         clk,
  input  logic         rst,

  // Next command from the store
  input  logic         go,
  input  logic [7:0]   go_opcode,
  input  logic [31:0]  go_sequence,
  input  logic [2:0]   go_slot,         // slot of the command's host address
  output logic         ready,
  output logic         host_read,       // the host address is read in this clock
  output logic [2:0]   host_slot,
  input  host_addr_t   host,
  output logic [8:0]   body_addr,
  input  logic [7:0]   body_data,       // two clocks after body_addr
  input  logic [31:0]  epoch,
  input  logic         suppress,        // the command was taken before an Ethernet reset

  output logic         finished,        // one clock, the command has ended
  output logic [9:0]   finished_length,
  output logic         finished_quiet,  // its reply is not sent

  // Bus master
  output logic         bus_start,
  output logic         bus_read,
  output logic [15:0]  bus_addr,
  output logic [31:0]  bus_wdata,
  input  logic         bus_busy,
  input  logic         bus_done,
  input  logic         bus_err,
  input  logic [31:0]  bus_data,
  input  logic         bus_golden,

  // Segment manager
  output logic         seg_cmd_valid,
  output seg_cmd_t     seg_cmd,
  input  logic         seg_cmd_ready,
  input  logic         seg_list_valid,
  input  seg_list_entry_t seg_list_entry,
  input  logic         seg_rsp_valid,
  input  status_e      seg_rsp_status,
  input  status_e      seg_rsp_release_status,
  input  logic [15:0]  seg_rsp_next_slot,

  // Stored reply
  output logic         store_en,
  output logic [8:0]   store_addr,
  output logic [31:0]  store_data,
  output logic         post,
  output logic [1:0]   post_entry,
  output logic [9:0]   post_length,
  output logic [2:0]   post_slot,
  input  logic         post_free
);

  localparam logic [7:0] OP_REG_READ      = 8'h02;
  localparam logic [7:0] OP_REG_WRITE     = 8'h03;
  localparam logic [7:0] OP_LIST          = 8'h10;
  localparam logic [7:0] OP_READ          = 8'h11;
  localparam logic [7:0] OP_RELEASE       = 8'h12;
  localparam logic [7:0] OP_FLASH_ERASE   = 8'h20;
  localparam logic [7:0] OP_FLASH_PROGRAM = 8'h21;

  localparam logic [15:0] FLASH_STATUS  = 16'h5001;
  localparam logic [15:0] FLASH_ADDRESS = 16'h5002;
  localparam logic [15:0] FLASH_COMMAND = 16'h5003;
  localparam logic [15:0] FLASH_BUFFER  = 16'h5040;
  localparam int          FETCH_BYTES   = 28;

  typedef enum logic [4:0] {
    EXEC_IDLE, EXEC_FETCH, EXEC_DISPATCH, EXEC_BUS, EXEC_BUS_WAIT,
    EXEC_REG_DONE, EXEC_SEG_WAIT, EXEC_LIST_END, EXEC_PROGRAM_FETCH,
    EXEC_FLASH_ADDRESS, EXEC_FLASH_COMMAND, EXEC_POLL_WAIT, EXEC_POLL_CHECK,
    EXEC_READ_BUFFER, EXEC_READ_STORE, EXEC_HEADER, EXEC_POST
  } exec_state_e;

  exec_state_e  state;
  // Where a bus transfer returns to. Kept apart from the state codes, so that the state
  // register only takes constants and synthesis can recode it one-hot.
  typedef enum logic [2:0] {
    AFTER_REG, AFTER_PROGRAM, AFTER_ADDRESS, AFTER_COMMAND, AFTER_POLL_WAIT, AFTER_POLL_CHECK, AFTER_READ
  } after_e;

  after_e       after_bus;
  logic [7:0]   opcode;
  logic         is_list;
  logic         is_read;
  logic         is_reg_read;
  logic         is_reg_write;
  logic         is_segment;
  logic         is_erase;
  logic         is_program;
  logic [31:0]  command_sequence;
  logic [2:0]   slot;
  logic         quiet;
  logic [7:0]   body [FETCH_BYTES];
  logic [1:0]   fetch_valid;              // read pipeline of the store, one bit per stage
  logic [2:0]   issue_count;
  status_e      status;
  status_e      release_status;
  logic [9:0]   body_length;
  logic [6:0]   word_count;
  logic [1:0]   byte_count;
  logic [16:0]  poll_timer;               // expired when negative
  logic [1:0]   header_word;

  assign ready = state == EXEC_IDLE;

  // Body fields
  logic [15:0] field_address16;
  logic [31:0] field_word4;
  logic [31:0] field_address;
  logic [8:0]  flash_length;
  logic [6:0]  flash_last_word;

  assign field_address16 = {body[0], body[1]};
  assign field_word4     = {body[4], body[5], body[6], body[7]};
  assign field_address   = {body[0], body[1], body[2], body[3]};

  function automatic seg_name_t name_at(input int offset);
    return {body[offset], body[offset+1], body[offset+4], body[offset+5], body[offset+6], body[offset+7]};
  endfunction

  // Bus master transfers. The master sits by the register bus, up to 85 tiles away, so
  // requests leave and results arrive through flops at both ends, a clock each. The done
  // flop also reads the wait state, so that it is placed here.
  logic         request_start;
  logic         request_read;
  logic [15:0]  request_addr;
  logic [31:0]  request_wdata;
  logic         bus_done_here;
  logic         bus_err_here;
  logic [31:0]  bus_data_here;
  logic         bus_golden_here;

  always_ff @(posedge clk) begin
    bus_start       <= request_start && !rst;
    bus_read        <= request_read;
    bus_addr        <= request_addr;
    bus_wdata       <= request_wdata;
    bus_done_here   <= bus_done && state == EXEC_BUS_WAIT && !rst;
    bus_err_here    <= bus_err;
    bus_data_here   <= bus_data;
    bus_golden_here <= bus_golden;
  end

  status_e bus_status;

  assign bus_status = status_e'(bus_golden_here ? ST_GOLDEN : ST_BUS_ERROR);

  // LIST entries wait here until the store takes them, two words each
  logic [55:0] list_fifo [32];             // the entry without its zero byte
  logic [4:0]  list_write;
  logic [4:0]  list_read;
  logic [5:0]  list_count;
  logic        list_half;
  logic        list_rsp_seen;
  logic        list_done;
  logic [15:0] list_next_slot;
  logic [55:0] list_head;
  logic        list_take;
  logic        list_empty;
  logic        list_full;

  assign list_empty = list_write == list_read;
  assign list_full  = &list_count[5:2];     // 60 entries
  assign list_head  = list_fifo[list_read];

  always_ff @(posedge clk) begin
    if (seg_list_valid && state == EXEC_SEG_WAIT && !list_full)
      list_fifo[list_write] <= {seg_list_entry.slot, seg_list_entry.state, seg_list_entry.generation};
  end

  // Store writes: list words while a LIST runs, otherwise the state machine's own
  logic        own_store_en;
  logic [8:0]  own_store_addr;
  logic [31:0] own_store_data;

  assign list_take = state == EXEC_SEG_WAIT && is_list && !list_empty && list_half;

  always_comb begin
    store_en   = own_store_en;
    store_addr = own_store_addr;
    store_data = own_store_data;
    if (state == EXEC_SEG_WAIT && is_list && !list_empty) begin
      store_en   = 1'b1;
      store_addr = {command_sequence[1:0], 7'd5 + word_count};
      store_data = list_half ? list_head[31:0] : {list_head[55:32], 8'h00};
    end
  end

  always_ff @(posedge clk) begin
    finished      <= 1'b0;
    post          <= 1'b0;
    request_start     <= 1'b0;
    own_store_en  <= 1'b0;
    list_done     <= list_rsp_seen && list_empty;

    case (state)
      EXEC_IDLE:
        if (go) begin
          opcode         <= go_opcode;
          is_list        <= go_opcode == OP_LIST;
          is_read        <= go_opcode == OP_READ;
          is_reg_read    <= go_opcode == OP_REG_READ;
          is_reg_write   <= go_opcode == OP_REG_WRITE;
          is_segment     <= go_opcode == OP_LIST || go_opcode == OP_READ || go_opcode == OP_RELEASE;
          is_erase       <= go_opcode == OP_FLASH_ERASE;
          is_program     <= go_opcode == OP_FLASH_PROGRAM;
          command_sequence <= go_sequence;
          slot           <= go_slot;
          quiet          <= suppress;
          body_length    <= '0;
          fetch_valid    <= '0;
          body_addr      <= '0;
          state          <= EXEC_FETCH;
        end

      // Each byte of the store lands two clocks after its address and shifts in at the end
      EXEC_FETCH: begin
        if (fetch_valid[1]) begin
          for (int i = 0; i < FETCH_BYTES - 1; i++)
            body[i] <= body[i + 1];
          body[FETCH_BYTES - 1] <= body_data;
        end
        fetch_valid <= {fetch_valid[0], body_addr[8:5] == '0 && body_addr[4:2] != 3'b111};   // below 28
        body_addr   <= body_addr + 1'b1;
        if (body_addr == 9'(FETCH_BYTES + 1))
          state <= EXEC_DISPATCH;
      end

      // The flash length is kept in registers of its own, because the body bytes are
      // placed by their other loads, up to 30 tiles away
      EXEC_DISPATCH: begin
        status          <= ST_OK;
        release_status  <= ST_OK;
        flash_length    <= {body[6][0], body[7]};
        flash_last_word <= 7'(({body[6][0], body[7]} + 9'd3) >> 2) - 7'd1;
        if (is_reg_read || is_reg_write) begin
          request_read  <= is_reg_read;
          request_addr  <= field_address16;
          request_wdata <= field_word4;
          after_bus <= AFTER_REG;
          state     <= EXEC_BUS;
        end else if (is_segment) begin
          seg_cmd_valid <= 1'b1;
          // Positional, because Verilator takes the member name sequence for the keyword
          seg_cmd <= '{seg_op_e'(is_list ? SEG_LIST : is_read ? SEG_READ : SEG_RELEASE),
                       name_at(0), {body[8], body[9], body[10], body[11]},
                       {body[12], body[13], body[14], body[15]}, is_read && body[19][0],
                       name_at(20), field_address16, command_sequence[15:0], host};
          list_write    <= '0;
          list_read     <= '0;
          list_count    <= '0;
          list_half     <= 1'b0;
          list_rsp_seen <= 1'b0;
          list_done     <= 1'b0;
          word_count    <= '0;
          state         <= EXEC_SEG_WAIT;
        end else if (is_program) begin
          word_count  <= '0;
          byte_count  <= '0;
          issue_count <= '0;
          body_addr   <= 9'd4;
          fetch_valid <= '0;
          state       <= EXEC_PROGRAM_FETCH;
        end else begin
          state <= EXEC_FLASH_ADDRESS;
        end
      end

      // One transfer through the bus master, then on as after_bus says
      EXEC_BUS:
        if (!bus_busy) begin
          request_start <= 1'b1;
          state     <= EXEC_BUS_WAIT;
        end
      EXEC_BUS_WAIT:
        if (bus_done_here) begin
          if (bus_err_here && after_bus != AFTER_REG) begin
            status <= bus_status;
            state  <= EXEC_HEADER;
          end else begin
            case (after_bus)
              AFTER_REG:        state <= EXEC_REG_DONE;
              AFTER_PROGRAM:    state <= EXEC_PROGRAM_FETCH;
              AFTER_ADDRESS:    state <= EXEC_FLASH_ADDRESS;
              AFTER_COMMAND:    state <= EXEC_FLASH_COMMAND;
              AFTER_POLL_WAIT:  state <= EXEC_POLL_WAIT;
              AFTER_POLL_CHECK: state <= EXEC_POLL_CHECK;
              default:          state <= EXEC_READ_STORE;
            endcase
          end
        end

      EXEC_REG_DONE: begin
        if (bus_err_here)
          status <= bus_status;
        if (is_reg_read) begin
          own_store_en   <= 1'b1;
          own_store_addr <= {command_sequence[1:0], 7'd4};
          own_store_data <= bus_data_here;
          body_length    <= 10'd4;
        end
        state <= EXEC_HEADER;
      end

      EXEC_SEG_WAIT: begin
        if (seg_cmd_ready)
          seg_cmd_valid <= 1'b0;
        if (seg_list_valid && !list_full) begin
          list_write <= list_write + 1'b1;
          list_count <= list_count + 1'b1;
        end
        if (is_list && !list_empty) begin
          list_half  <= !list_half;
          word_count <= word_count + 1'b1;
          if (list_take)
            list_read <= list_read + 1'b1;
        end
        if (seg_rsp_valid) begin
          status         <= seg_rsp_status;
          release_status <= status_e'(is_read ? seg_rsp_release_status : ST_OK);
          list_next_slot <= seg_rsp_next_slot;
          list_rsp_seen  <= 1'b1;
        end
        if (!is_list && seg_rsp_valid)
          state <= EXEC_HEADER;
        // Entries never follow the response, so done stays set once seen
        if (is_list && list_done)
          state <= EXEC_LIST_END;
      end

      EXEC_LIST_END: begin
        own_store_en   <= 1'b1;
        own_store_addr <= {command_sequence[1:0], 7'd4};
        own_store_data <= {list_next_slot, 10'd0, list_count};
        body_length    <= 10'd4 + {1'b0, list_count, 3'd0};
        state          <= EXEC_HEADER;
      end

      // FLASH_BUFFER word i holds page bytes 4i to 4i+3, the first in the low bits
      EXEC_PROGRAM_FETCH: begin
        fetch_valid <= {fetch_valid[0], !issue_count[2]};
        if (!issue_count[2]) begin
          issue_count <= issue_count + 1'b1;
          body_addr   <= body_addr + 1'b1;
        end
        if (fetch_valid[1]) begin
          request_wdata  <= {body_data, request_wdata[31:8]};
          byte_count <= byte_count + 1'b1;
        end
        if (fetch_valid[1] && byte_count == 2'd3) begin
          issue_count <= '0;
          fetch_valid <= '0;
          request_read    <= 1'b0;
          request_addr    <= {FLASH_BUFFER[15:6], word_count[5:0]};
          word_count  <= word_count + 1'b1;
          after_bus   <= after_e'(word_count == 7'd63 ? AFTER_ADDRESS : AFTER_PROGRAM);
          state       <= EXEC_BUS;
        end
      end

      EXEC_FLASH_ADDRESS: begin
        request_read  <= 1'b0;
        request_addr  <= FLASH_ADDRESS;
        request_wdata <= field_address;
        after_bus <= AFTER_COMMAND;
        state     <= EXEC_BUS;
      end

      EXEC_FLASH_COMMAND: begin
        request_read   <= 1'b0;
        request_addr   <= FLASH_COMMAND;
        request_wdata  <= is_erase ? 32'd1 : is_program ? 32'd2 : {16'd0, 8'(flash_length - 9'd1), 8'd3};
        after_bus  <= AFTER_POLL_WAIT;
        poll_timer <= 17'(POLL_CLOCKS - 2);
        state      <= EXEC_BUS;
      end

      EXEC_POLL_WAIT:
        if (poll_timer[16]) begin
          request_read  <= 1'b1;
          request_addr  <= FLASH_STATUS;
          after_bus <= AFTER_POLL_CHECK;
          state     <= EXEC_BUS;
        end else begin
          poll_timer <= poll_timer - 1'b1;
        end

      EXEC_POLL_CHECK:
        if (bus_data_here[0]) begin
          poll_timer <= 17'(POLL_CLOCKS - 2);
          state      <= EXEC_POLL_WAIT;
        end else if (bus_data_here[1]) begin
          status <= ST_BUS_ERROR;
          state  <= EXEC_HEADER;
        end else if (is_erase || is_program) begin
          state <= EXEC_HEADER;
        end else begin
          word_count <= '0;
          state      <= EXEC_READ_BUFFER;
        end

      EXEC_READ_BUFFER: begin
        request_read  <= 1'b1;
        request_addr  <= {FLASH_BUFFER[15:6], word_count[5:0]};
        after_bus <= AFTER_READ;
        state     <= EXEC_BUS;
      end

      // Reply bytes are big-endian words, the buffer's are little-endian
      EXEC_READ_STORE: begin
        own_store_en   <= 1'b1;
        own_store_addr <= {command_sequence[1:0], 7'd4 + word_count};
        own_store_data <= {bus_data_here[7:0], bus_data_here[15:8], bus_data_here[23:16], bus_data_here[31:24]};
        word_count     <= word_count + 1'b1;
        if (word_count == flash_last_word) begin
          body_length <= {1'b0, flash_length};
          state       <= EXEC_HEADER;
        end else begin
          state <= EXEC_READ_BUFFER;
        end
      end

      EXEC_HEADER: begin
        own_store_en   <= 1'b1;
        own_store_addr <= {command_sequence[1:0], 5'd0, header_word};
        case (header_word)
          2'd0:    own_store_data <= {16'h4B44, 8'h01, opcode | 8'h80};
          2'd1:    own_store_data <= epoch;
          2'd2:    own_store_data <= command_sequence;
          default: own_store_data <= {6'd0, body_length, status, release_status};
        endcase
        header_word <= header_word + 1'b1;
        if (header_word == 2'd3)
          state <= EXEC_POST;
      end

      default:
        if (quiet || suppress || post_free) begin
          finished        <= 1'b1;
          finished_length <= body_length + 10'd16;
          finished_quiet  <= quiet || suppress;
          post            <= !(quiet || suppress);
          state           <= EXEC_IDLE;
        end
    endcase

    if (rst) begin
      state         <= EXEC_IDLE;
      finished      <= 1'b0;
      post          <= 1'b0;
      request_start     <= 1'b0;
      seg_cmd_valid <= 1'b0;
      own_store_en  <= 1'b0;
      header_word   <= '0;
    end
  end

  assign post_entry  = command_sequence[1:0];
  assign post_length = body_length + 10'd16;
  assign post_slot   = slot;
  assign host_read   = state == EXEC_DISPATCH;
  assign host_slot   = slot;

  // The zero byte of a LIST entry is written as zero
  logic unused;
  assign unused = ^seg_list_entry.zero;

endmodule
