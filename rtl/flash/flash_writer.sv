// Flash writer: erase, program and read of the shipped region of the configuration flash, slave 0x5000.
// A write of FLASH_COMMAND starts a command, which first polls the flash status until the write
// in progress bit is clear, then sends write enable and the erase or program, or the read or JEDEC
// ID, and for erase and program polls the status again until the flash is done or the time limit
// passes. Every SPI transfer is one chip select, run in mode 0 at the control clock divided by 4.
// The golden region guard refuses any command whose bytes reach 0x400000 before anything is sent.
// The first write of FLASH_BUFFER, FLASH_ADDRESS or FLASH_COMMAND claims these registers for its
// master until that master's command has ended, and the other master is refused meanwhile.
module flash_writer
  import dso_pkg::*;
  import bus_pkg::*;
#(
  parameter bit GOLDEN               = 1'b0,
  parameter int ERASE_LIMIT_CYCLES   = 200_000_000,   // 4 s
  parameter int PROGRAM_LIMIT_CYCLES = 500_000,       // 10 ms
  parameter int CLAIM_LIMIT_CYCLES   = CLAIM_CYCLES
) (
  input  logic     clk_ctrl,
  input  logic     rst_ctrl,

  input  bus_req_t bus_req,
  output bus_rsp_t bus_rsp,
  output logic     bus_ready,

  output logic     sclk,
  output logic     cs_n,
  output logic     mosi,
  input  logic     miso,
  output logic     wp_n,
  output logic     hold_n
);

  localparam logic [31:0] ID         = 32'h464C_5348;
  localparam logic [31:0] ERR_BUSY   = 32'hE000_0007;
  localparam logic [31:0] ERR_GOLDEN = 32'hE000_0008;
  localparam logic [32:0] GOLDEN_START = 33'h40_0000;

  localparam logic [7:0] REG_ID      = 8'h00;
  localparam logic [7:0] REG_STATUS  = 8'h01;
  localparam logic [7:0] REG_ADDRESS = 8'h02;
  localparam logic [7:0] REG_COMMAND = 8'h03;
  localparam logic [7:0] REG_JEDEC   = 8'h04;

  // Image kind in flops that the reset loads. With the value as the flops' set or reset
  // kind, and not as constants in the read logic, every build of one tree gives the same
  // netlist apart from those kinds, so it places and routes alike.
  logic golden;

`ifdef STRAP_CELLS
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"),
               .REGSET(GOLDEN ? "SET" : "RESET"))
    u_golden (.CLK(clk_ctrl), .LSR(rst_ctrl), .DI(golden), .Q(golden));
`else
  always_ff @(posedge clk_ctrl)
    if (rst_ctrl) golden <= GOLDEN;
`endif

  localparam logic [3:0] OP_ERASE   = 4'd1;
  localparam logic [3:0] OP_PROGRAM = 4'd2;
  localparam logic [3:0] OP_READ    = 4'd3;
  localparam logic [3:0] OP_JEDEC   = 4'd4;

  localparam int LIMIT_BITS = $clog2(ERASE_LIMIT_CYCLES + 1);
  localparam int CS_GAP     = 8;

  typedef enum logic [2:0] {
    X_STATUS, X_WRITE_ENABLE, X_ERASE, X_PROGRAM, X_READ, X_JEDEC
  } transfer_e;

  typedef enum logic [2:0] {
    STEP_FIRST_POLL, STEP_WRITE_ENABLE, STEP_COMMAND, STEP_LAST_POLL
  } step_e;

  typedef enum logic [2:0] {
    SPI_IDLE, SPI_SELECT, SPI_FETCH, SPI_LOAD, SPI_SHIFT, SPI_STORE, SPI_DESELECT, SPI_GAP
  } spi_e;

  // Registers
  logic [31:0] address;
  logic        busy;
  logic        timed_out;
  logic [7:0]  flash_status;
  logic [23:0] jedec;

  // Command in progress
  logic [3:0]  op;
  logic [23:0] flash_address;
  logic [8:0]  read_length;
  step_e       step;
  logic [LIMIT_BITS-1:0] limit;

  // SPI transfer
  spi_e        spi;
  transfer_e   transfer;
  logic        transfer_start;
  logic        transfer_done;
  logic [8:0]  byte_index;
  logic [8:0]  byte_count;
  logic [2:0]  header_bytes;
  logic [1:0]  phase;
  logic [2:0]  bit_index;
  logic [4:0]  wait_count;
  logic [7:0]  tx_byte;
  logic [7:0]  rx_byte;
  logic [31:0] rx_word;

  // Page buffer, one port shared by the bus while idle and the SPI engine while busy
  logic [31:0] buffer [64];
  logic [5:0]  buffer_address;
  logic        buffer_write;
  logic [31:0] buffer_wdata;
  logic [31:0] buffer_rdata;

  always_ff @(posedge clk_ctrl) begin
    if (buffer_write)
      buffer[buffer_address] <= buffer_wdata;
    buffer_rdata <= buffer[buffer_address];
  end

  // Bus decode
  logic [7:0]  offset;
  logic        buffer_access;
  logic        buffer_read_pending;
  logic [3:0]  new_op;
  logic [32:0] last_byte;
  logic        golden_hit;

  assign offset        = bus_req.addr[7:0];
  assign buffer_access = offset[7:6] == 2'b01;
  assign new_op        = bus_req.wdata[3:0];
  assign last_byte     = {1'b0, address} + (new_op == OP_READ ? 33'(bus_req.wdata[15:8]) : 33'd0);
  assign golden_hit    = (new_op == OP_ERASE || new_op == OP_PROGRAM || new_op == OP_READ) &&
                         last_byte >= GOLDEN_START;
  assign bus_ready     = !rst_ctrl;

  // Register sequence and its owner
  localparam int CLAIM_BITS = $clog2(CLAIM_LIMIT_CYCLES + 1);

  logic                  claimed;
  logic                  owner;
  logic [CLAIM_BITS-1:0] claim_timer;
  logic                  readout_due;
  logic                  busy_last;
  logic                  sequence_access;
  logic                  foreign;
  logic [5:0]            last_word;

  assign sequence_access = buffer_access || offset == REG_ADDRESS || offset == REG_COMMAND;
  assign foreign         = claimed && bus_req.master != owner;
  assign last_word       = 6'((read_length - 9'd1) >> 2);

  // Bytes of each transfer: header, then data
  always_comb begin
    case (transfer)
      X_STATUS:       begin header_bytes = 3'd1; byte_count = 9'd2;                 end
      X_WRITE_ENABLE: begin header_bytes = 3'd1; byte_count = 9'd1;                 end
      X_ERASE:        begin header_bytes = 3'd4; byte_count = 9'd4;                 end
      X_PROGRAM:      begin header_bytes = 3'd4; byte_count = 9'd260;               end
      X_READ:         begin header_bytes = 3'd4; byte_count = 9'd4 + read_length;   end
      default:        begin header_bytes = 3'd1; byte_count = 9'd4;                 end
    endcase
  end

  function automatic logic [7:0] header_byte(input transfer_e kind, input logic [1:0] index,
                                             input logic [23:0] where);
    logic [7:0] opcode;
    case (kind)
      X_STATUS:       opcode = 8'h05;
      X_WRITE_ENABLE: opcode = 8'h06;
      X_ERASE:        opcode = 8'hD8;
      X_PROGRAM:      opcode = 8'h02;
      X_READ:         opcode = 8'h03;
      default:        opcode = 8'h9F;
    endcase
    case (index)
      2'd0:    return opcode;
      2'd1:    return where[23:16];
      2'd2:    return kind == X_ERASE ? 8'h00 : where[15:8];
      default: return kind == X_READ ? where[7:0] : 8'h00;
    endcase
  endfunction

  // Data byte of the current transfer, counted from the end of the header
  logic [8:0] data_index;
  assign data_index = byte_index - 9'(header_bytes);

  // Buffer port: the SPI engine while busy, the bus otherwise
  always_comb begin
    buffer_address = bus_req.addr[5:0];
    buffer_write   = bus_req.en && !bus_req.read && buffer_access && !busy;
    buffer_wdata   = bus_req.wdata;
    if (busy) begin
      buffer_address = data_index[7:2];
      buffer_write   = spi == SPI_STORE && transfer == X_READ && byte_index >= 9'(header_bytes) &&
                       (data_index[1:0] == 2'd3 || byte_index == byte_count - 1'b1);
      buffer_wdata   = data_index[1:0] == 2'd0 ? '0 : rx_word;
      buffer_wdata[8*data_index[1:0] +: 8] = rx_byte;
    end
  end

  // SPI engine: mode 0, SCLK high in phases 2 and 3 of each bit, MISO taken at the end of phase 3,
  // which sees the pin at the rising edge through the I/O registers of flash_io
  assign sclk   = spi == SPI_SHIFT && phase[1];
  assign mosi   = tx_byte[7];
  assign wp_n   = 1'b1;
  assign hold_n = 1'b1;

  always_ff @(posedge clk_ctrl) begin
    transfer_done <= 1'b0;

    case (spi)
      SPI_IDLE: begin
        if (transfer_start) begin
          spi        <= SPI_SELECT;
          cs_n       <= 1'b0;
          byte_index <= '0;
          wait_count <= 5'd1;
        end
      end

      SPI_SELECT: begin
        wait_count <= wait_count - 1'b1;
        if (wait_count == '0)
          spi <= SPI_FETCH;
      end

      // The buffer word of a programmed byte is read here, one clock before it is needed
      SPI_FETCH: spi <= SPI_LOAD;

      SPI_LOAD: begin
        if (byte_index < 9'(header_bytes))
          tx_byte <= header_byte(transfer, byte_index[1:0], flash_address);
        else if (transfer == X_PROGRAM)
          tx_byte <= buffer_rdata[8*data_index[1:0] +: 8];
        else
          tx_byte <= 8'h00;
        phase     <= '0;
        bit_index <= '0;
        spi       <= SPI_SHIFT;
      end

      SPI_SHIFT: begin
        phase <= phase + 1'b1;
        if (phase == 2'd3) begin
          rx_byte   <= {rx_byte[6:0], miso};
          tx_byte   <= {tx_byte[6:0], 1'b0};
          bit_index <= bit_index + 1'b1;
          if (bit_index == 3'd7)
            spi <= SPI_STORE;
        end
      end

      SPI_STORE: begin
        if (transfer == X_STATUS && byte_index == 9'd1)
          flash_status <= rx_byte;
        if (transfer == X_JEDEC && byte_index != 9'd0)
          jedec <= {jedec[15:0], rx_byte};
        if (transfer == X_READ && byte_index >= 9'(header_bytes))
          rx_word <= buffer_wdata;
        byte_index <= byte_index + 1'b1;
        if (byte_index == byte_count - 1'b1) begin
          spi        <= SPI_DESELECT;
          wait_count <= 5'd1;
        end else begin
          spi <= SPI_FETCH;
        end
      end

      SPI_DESELECT: begin
        wait_count <= wait_count - 1'b1;
        if (wait_count == '0) begin
          cs_n       <= 1'b1;
          spi        <= SPI_GAP;
          wait_count <= 5'(CS_GAP);
        end
      end

      SPI_GAP: begin
        wait_count <= wait_count - 1'b1;
        if (wait_count == '0) begin
          spi           <= SPI_IDLE;
          transfer_done <= 1'b1;
        end
      end

      default: spi <= SPI_IDLE;
    endcase

    if (rst_ctrl) begin
      spi           <= SPI_IDLE;
      cs_n          <= 1'b1;
      tx_byte       <= '0;
      transfer_done <= 1'b0;
      flash_status  <= '0;
      jedec         <= '0;
    end
  end

  // Command sequence
  logic status_busy;
  assign status_busy = flash_status[0];

  always_ff @(posedge clk_ctrl) begin
    transfer_start <= 1'b0;
    if (busy && limit != '0)
      limit <= limit - 1'b1;

    if (busy && transfer_done) begin
      case (step)
        STEP_FIRST_POLL: begin
          if (status_busy) begin
            if (limit == '0) begin
              busy      <= 1'b0;
              timed_out <= 1'b1;
            end else begin
              transfer_start <= 1'b1;
            end
          end else if (op == OP_ERASE || op == OP_PROGRAM) begin
            step           <= STEP_WRITE_ENABLE;
            transfer       <= X_WRITE_ENABLE;
            transfer_start <= 1'b1;
          end else begin
            step           <= STEP_COMMAND;
            transfer       <= transfer_e'(op == OP_READ ? X_READ : X_JEDEC);
            transfer_start <= 1'b1;
          end
        end

        STEP_WRITE_ENABLE: begin
          step           <= STEP_COMMAND;
          transfer       <= transfer_e'(op == OP_ERASE ? X_ERASE : X_PROGRAM);
          transfer_start <= 1'b1;
        end

        STEP_COMMAND: begin
          if (op == OP_ERASE || op == OP_PROGRAM) begin
            step           <= STEP_LAST_POLL;
            transfer       <= X_STATUS;
            transfer_start <= 1'b1;
            limit          <= op == OP_ERASE ? LIMIT_BITS'(ERASE_LIMIT_CYCLES) : LIMIT_BITS'(PROGRAM_LIMIT_CYCLES);
          end else begin
            busy <= 1'b0;
          end
        end

        default: begin
          if (!status_busy) begin
            busy <= 1'b0;
          end else if (limit == '0) begin
            busy      <= 1'b0;
            timed_out <= 1'b1;
          end else begin
            transfer_start <= 1'b1;
          end
        end
      endcase
    end

    // Register access
    bus_rsp             <= '0;
    buffer_read_pending <= 1'b0;
    if (buffer_read_pending)
      bus_rsp <= answer(buffer_rdata);

    if (bus_req.en && sequence_access && foreign) begin
      bus_rsp <= refuse(ERR_OWNED);
    end else if (bus_req.en) begin
      if (buffer_access) begin
        if (busy)
          bus_rsp <= refuse(ERR_BUSY);
        else if (bus_req.read)
          buffer_read_pending <= 1'b1;
        else
          bus_rsp <= answer('0);
      end else begin
        case (offset)
          REG_ID:
            bus_rsp <= bus_req.read ? answer(ID) : refuse(ERR_READ_ONLY);
          REG_STATUS:
            bus_rsp <= bus_req.read ? answer({8'd0, flash_status, 7'd0, golden, 6'd0, timed_out, busy})
                                    : refuse(ERR_READ_ONLY);
          REG_ADDRESS: begin
            bus_rsp <= answer(bus_req.read ? address : 32'd0);
            if (!bus_req.read)
              address <= bus_req.wdata;
          end
          REG_COMMAND: begin
            if (bus_req.read) begin
              bus_rsp <= answer('0);
            end else if (busy) begin
              bus_rsp <= refuse(ERR_BUSY);
            end else if (golden_hit) begin
              bus_rsp <= refuse(ERR_GOLDEN);
            end else begin
              bus_rsp <= answer('0);
              if (new_op == OP_ERASE || new_op == OP_PROGRAM || new_op == OP_READ || new_op == OP_JEDEC) begin
                busy           <= 1'b1;
                timed_out      <= 1'b0;
                op             <= new_op;
                flash_address  <= address[23:0];
                read_length    <= 9'(bus_req.wdata[15:8]) + 9'd1;
                step           <= STEP_FIRST_POLL;
                transfer       <= X_STATUS;
                transfer_start <= 1'b1;
                limit          <= LIMIT_BITS'(ERASE_LIMIT_CYCLES);
              end
            end
          end
          REG_JEDEC:
            bus_rsp <= bus_req.read ? answer({8'd0, jedec}) : refuse(ERR_READ_ONLY);
          default:
            bus_rsp <= refuse(ERR_OFFSET);
        endcase
      end
    end

    // Claim: taken by a write, kept by every access of the owner, ended by its command.
    // The timer stands while a command runs.
    busy_last <= busy;
    if (claimed && !busy) begin
      if (claim_timer == '0)
        claimed <= 1'b0;
      else
        claim_timer <= claim_timer - 1'b1;
    end
    if (busy_last && !busy) begin
      if (op == OP_READ)
        readout_due <= 1'b1;
      else
        claimed <= 1'b0;
    end
    if (bus_req.en && sequence_access && !foreign) begin
      claim_timer <= CLAIM_BITS'(CLAIM_LIMIT_CYCLES);
      if (!bus_req.read && !claimed) begin
        claimed     <= 1'b1;
        owner       <= bus_req.master;
        readout_due <= 1'b0;
      end
      // A command that starts nothing ends the sequence at once, and a read ends with the
      // owner's read of the word that holds its last byte
      if (!bus_req.read && offset == REG_COMMAND && !busy
          && (golden_hit || !(new_op == OP_ERASE || new_op == OP_PROGRAM || new_op == OP_READ || new_op == OP_JEDEC)))
        claimed <= 1'b0;
      if (bus_req.read && buffer_access && !busy && readout_due && bus_req.addr[5:0] == last_word) begin
        claimed     <= 1'b0;
        readout_due <= 1'b0;
      end
    end

    if (rst_ctrl) begin
      claimed             <= 1'b0;
      readout_due         <= 1'b0;
      busy_last           <= 1'b0;
      bus_rsp             <= '0;
      buffer_read_pending <= 1'b0;
      address             <= '0;
      busy                <= 1'b0;
      timed_out           <= 1'b0;
      transfer_start      <= 1'b0;
      step                <= STEP_FIRST_POLL;
      transfer            <= X_STATUS;
      limit               <= '0;
    end
  end

  logic unused;
  assign unused = ^{bus_req.addr[15:8], bus_req.wdata[31:16], bus_req.wdata[7:4], data_index[8]};

endmodule
