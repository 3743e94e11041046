// Clause 22 MDIO master with the PHY reset and interrupt, register slave at 0x5100.
// A write of MDIO_COMMAND runs one 65-period frame with MDC at the control clock / 24;
// MDIO changes with the falling edge of MDC, and read bits are taken 22 clocks after
// the rising edge that launched them. After the control reset, and after a write of
// PHY_RESET, the PHY is held in reset for 10 ms and left to start for 5 ms, and
// commands are refused with busy for the whole sequence. A write of MDIO_COMMAND claims
// MDIO_COMMAND and MDIO_DATA for its master until its frame ends, or for a read until that
// master reads MDIO_DATA, and the other master is refused meanwhile.
module mdio_master
  import dso_pkg::*;
  import bus_pkg::*;
#(
  parameter int RESET_CYCLES       = 500_000,
  parameter int START_CYCLES       = 250_000,
  parameter int CLAIM_LIMIT_CYCLES = CLAIM_CYCLES
) (
  input  logic     clk_ctrl,
  input  logic     rst_ctrl,

  input  bus_req_t bus_req,
  output bus_rsp_t bus_rsp,
  output logic     bus_ready,

  output logic     mdc,
  output logic     mdio_out,
  output logic     mdio_oe,
  input  logic     mdio_in,
  output logic     phy_reset,
  input  logic     phy_interrupt
);

  localparam logic [31:0] ID       = 32'h4D44_494F;
  localparam logic [31:0] ERR_BUSY = 32'hE000_0007;

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_STATUS    = 8'h01;
  localparam logic [7:0] REG_COMMAND   = 8'h02;
  localparam logic [7:0] REG_DATA      = 8'h03;
  localparam logic [7:0] REG_PHY_RESET = 8'h04;
  localparam logic [7:0] REG_PHY_IRQ   = 8'h05;

  localparam int HALF_PERIOD  = 12;
  localparam int FRAME_BITS   = 64;
  localparam int READ_RELEASE = 46;
  localparam int SEQUENCE_BITS = $clog2(RESET_CYCLES + START_CYCLES + 1);

  // Frame timing: phase counts control clocks within an MDC period, period counts
  // MDC periods within the frame, the first one on the released line
  logic        busy;
  logic [4:0]  phase;
  logic [6:0]  period;
  logic        read_frame;
  logic [63:0] frame;
  logic [15:0] read_data;
  logic        no_answer;

  // MDIO into the control clock: the I/O register of mdio_io and this flop
  (* async_reg *) logic mdio_sync;

  // PHY reset sequence and interrupt
  logic [SEQUENCE_BITS-1:0] sequence_count;
  logic                     sequence_running;
  logic                     interrupt_before;
  logic                     irq_pending;

  // Register decode
  logic [7:0]  offset;
  logic [31:0] read_value;
  logic        known;
  logic        writable;

  assign offset    = bus_req.addr[7:0];
  assign bus_ready = !rst_ctrl;

  // Register sequence and its owner
  localparam int CLAIM_BITS = $clog2(CLAIM_LIMIT_CYCLES + 1);

  logic                  claimed;
  logic                  owner;
  logic [CLAIM_BITS-1:0] claim_timer;
  logic                  readout_due;
  logic                  busy_last;
  logic                  sequence_access;
  logic                  foreign;

  assign sequence_access = offset == REG_COMMAND || offset == REG_DATA;
  assign foreign         = claimed && bus_req.master != owner;

  always_comb begin
    read_value = '0;
    known      = 1'b1;
    writable   = 1'b0;
    case (offset)
      REG_ID:        read_value = ID;
      REG_STATUS:    read_value = {27'd0, no_answer, sequence_running, phy_interrupt, mdio_sync, busy};
      REG_COMMAND:   writable = 1'b1;
      REG_DATA:      read_value = {16'd0, read_data};
      REG_PHY_RESET: writable = 1'b1;
      REG_PHY_IRQ:   begin read_value = {31'd0, irq_pending}; writable = 1'b1; end
      default:       known = 1'b0;
    endcase
  end

  always_ff @(posedge clk_ctrl) begin
    bus_rsp          <= '0;
    mdio_sync        <= mdio_in;
    interrupt_before <= phy_interrupt;

    // Frame
    if (busy) begin
      phase <= phase + 1'b1;
      if (phase == 5'(2 * HALF_PERIOD - 1)) begin
        phase  <= '0;
        period <= period + 1'b1;
        if (period == 7'(FRAME_BITS))
          busy <= 1'b0;
      end

      // Next bit with the falling edge of MDC
      if (phase == 5'(HALF_PERIOD - 1)) begin
        mdio_out <= frame[63];
        frame    <= {frame[62:0], 1'b1};
        mdio_oe  <= period < 7'(read_frame ? READ_RELEASE : FRAME_BITS);
      end

      // Read bits, from the pin two clocks before MDC rises again
      if (read_frame && phase == 5'd0 && period == 7'(READ_RELEASE + 2) && mdio_sync)
        no_answer <= 1'b1;
      if (read_frame && phase == 5'd0 && period > 7'(READ_RELEASE + 2))
        read_data <= {read_data[14:0], mdio_sync};
      if (read_frame && phase == 5'(2 * HALF_PERIOD - 1) && period == 7'(FRAME_BITS) && no_answer)
        read_data <= 16'hFFFF;
    end

    // PHY reset sequence: reset, then start-up
    if (sequence_running) begin
      sequence_count <= sequence_count + 1'b1;
      if (sequence_count == SEQUENCE_BITS'(RESET_CYCLES - 1))
        phy_reset <= 1'b0;
      if (sequence_count == SEQUENCE_BITS'(RESET_CYCLES + START_CYCLES - 1))
        sequence_running <= 1'b0;
    end

    // Register access
    if (bus_req.en) begin
      if (!known) begin
        bus_rsp <= refuse(ERR_OFFSET);
      end else if (!bus_req.read && !writable) begin
        bus_rsp <= refuse(ERR_READ_ONLY);
      end else if (sequence_access && foreign) begin
        bus_rsp <= refuse(ERR_OWNED);
      end else if (!bus_req.read && (offset == REG_COMMAND || offset == REG_PHY_RESET) &&
                   (busy || sequence_running)) begin
        bus_rsp <= refuse(ERR_BUSY);
      end else begin
        bus_rsp <= answer(bus_req.read ? read_value : 32'd0);
        if (!bus_req.read) begin
          case (offset)
            REG_COMMAND: begin
              busy       <= 1'b1;
              phase      <= '0;
              period     <= '0;
              read_frame <= bus_req.wdata[31];
              no_answer  <= 1'b0;
              frame      <= {32'hFFFF_FFFF, 2'b01, bus_req.wdata[31] ? 2'b10 : 2'b01,
                             bus_req.wdata[25:21], bus_req.wdata[20:16],
                             bus_req.wdata[31] ? 2'b11 : 2'b10,
                             bus_req.wdata[31] ? 16'hFFFF : bus_req.wdata[15:0]};
            end
            REG_PHY_RESET: begin
              if (bus_req.wdata[0]) begin
                sequence_running <= 1'b1;
                sequence_count   <= '0;
                phy_reset        <= 1'b1;
              end
            end
            REG_PHY_IRQ: begin
              if (bus_req.wdata[0])
                irq_pending <= 1'b0;
            end
            default: ;
          endcase
        end
      end
    end

    // Claim: taken by a command, ended by its frame, the timer standing while the frame runs
    busy_last <= busy;
    if (claimed && !busy) begin
      if (claim_timer == '0)
        claimed <= 1'b0;
      else
        claim_timer <= claim_timer - 1'b1;
    end
    if (busy_last && !busy) begin
      if (read_frame)
        readout_due <= 1'b1;
      else
        claimed <= 1'b0;
    end
    if (bus_req.en && sequence_access && !foreign) begin
      claim_timer <= CLAIM_BITS'(CLAIM_LIMIT_CYCLES);
      if (!bus_req.read && offset == REG_COMMAND && !busy && !sequence_running) begin
        claimed     <= 1'b1;
        owner       <= bus_req.master;
        readout_due <= 1'b0;
      end
      if (bus_req.read && offset == REG_DATA && !busy && readout_due) begin
        claimed     <= 1'b0;
        readout_due <= 1'b0;
      end
    end

    // An assertion in the clock of a clearing write wins, so no edge is lost
    if (phy_interrupt && !interrupt_before)
      irq_pending <= 1'b1;

    // The reset starts the PHY reset sequence
    if (rst_ctrl) begin
      bus_rsp          <= '0;
      busy             <= 1'b0;
      phase            <= '0;
      period           <= '0;
      read_frame       <= 1'b0;
      frame            <= '1;
      mdio_out         <= 1'b1;
      mdio_oe          <= 1'b0;
      read_data        <= '0;
      no_answer        <= 1'b0;
      sequence_running <= 1'b1;
      sequence_count   <= '0;
      phy_reset        <= 1'b1;
      irq_pending      <= 1'b0;
      interrupt_before <= 1'b0;
      claimed          <= 1'b0;
      readout_due      <= 1'b0;
      busy_last        <= 1'b0;
    end
  end

  assign mdc = busy && phase < 5'(HALF_PERIOD);

  logic unused;
  assign unused = ^{bus_req.addr[15:8], bus_req.wdata[30:26]};

endmodule
