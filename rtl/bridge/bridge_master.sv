// Register bus master of the host bridge in the control domain, with the session epoch counter,
// which lives here so that it keeps counting through a system reset. The system side hands over
// one request at a time with a four-phase handshake of req and ack. A transfer already started
// when a system reset comes still completes, and the system side starts no new request until
// the control side reports that it has ended, so its answer never reaches a later request.
module bridge_master
  import dso_pkg::*;
(
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,

  // System side
  input  logic        start,
  input  logic        start_epoch,      // next epoch instead of a bus transfer
  input  logic        start_read,
  input  logic [15:0] start_addr,
  input  logic [31:0] start_wdata,
  output logic        busy,
  output logic        done,             // one clock, with the response
  output logic        done_err,
  output logic [31:0] done_data,
  output logic        done_golden,      // the error code of the flash writer's golden-region guard

  // Control side
  output bus_req_t    bridge_req,
  input  bus_rsp_t    bridge_rsp
);

  // System side of the handshake
  typedef enum logic [1:0] {LINK_IDLE, LINK_WAIT_ACK, LINK_WAIT_RELEASE} link_state_e;

  link_state_e link_state;
  logic        req;
  logic        ack_sys;

  // Request word, stable while req is high. It is never reset, so a request that a
  // system reset cuts short still carries the word the control side may have taken.
  logic        hold_epoch;
  logic        hold_read;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  // Response word, stable while ack is high
  logic        ack;
  logic        result_err;
  logic        result_golden;
  logic [31:0] result_data;

  // Control side serving a request, from taking it until ack falls
  logic        serving;
  logic        serving_sys;

  sync_bit ack_sync (.clk(clk_sys), .rst(1'b0), .d(ack), .q(ack_sys));
  sync_bit serving_sync (.clk(clk_sys), .rst(1'b0), .d(serving), .q(serving_sys));

  assign busy = link_state != LINK_IDLE;

  always_ff @(posedge clk_sys) begin
    if (start && link_state == LINK_IDLE) begin
      hold_epoch <= start_epoch;
      hold_read  <= start_read;
      hold_addr  <= start_addr;
      hold_wdata <= start_wdata;
    end
  end

  always_ff @(posedge clk_sys) begin
    done <= 1'b0;
    case (link_state)
      LINK_IDLE:
        if (start) begin
          req        <= 1'b1;
          link_state <= LINK_WAIT_ACK;
        end
      LINK_WAIT_ACK:
        if (ack_sys) begin
          req         <= 1'b0;
          done        <= 1'b1;
          done_err    <= result_err;
          done_golden <= result_golden;
          done_data   <= result_data;
          link_state  <= LINK_WAIT_RELEASE;
        end
      // A request that a system reset cut short may still be taken by the control side, up
      // to three control clocks after req fell. The reset lasts at least 18 system clocks,
      // so serving has risen by the time this state can be left after it.
      default:
        if (!ack_sys && !serving_sys)
          link_state <= LINK_IDLE;
    endcase
    if (rst_sys) begin
      req        <= 1'b0;
      done       <= 1'b0;
      link_state <= LINK_WAIT_RELEASE;
    end
  end

  // Control side
  typedef enum logic [1:0] {MASTER_IDLE, MASTER_WAIT_BUS, MASTER_ACK} master_state_e;

  master_state_e master_state;
  logic          req_ctrl;
  logic [31:0]   epoch;

  sync_bit req_sync (.clk(clk_ctrl), .rst(rst_ctrl), .d(req), .q(req_ctrl));

  always_ff @(posedge clk_ctrl) begin
    bridge_req.en <= 1'b0;
    case (master_state)
      MASTER_IDLE:
        if (req_ctrl) begin
          serving <= 1'b1;
          if (hold_epoch) begin
            epoch         <= epoch + 1'b1;
            result_err    <= 1'b0;
            result_golden <= 1'b0;
            result_data   <= epoch + 1'b1;
            ack           <= 1'b1;
            master_state  <= MASTER_ACK;
          end else begin
            bridge_req   <= {bus_pkg::MASTER_BRIDGE, 1'b1, hold_read, hold_addr, hold_wdata};
            master_state <= MASTER_WAIT_BUS;
          end
        end
      MASTER_WAIT_BUS:
        if (bridge_rsp.ack || bridge_rsp.err) begin
          result_err    <= bridge_rsp.err;
          result_golden <= bridge_rsp.err && bridge_rsp.rdata == 32'hE000_0008;
          result_data   <= bridge_rsp.rdata;
          ack           <= 1'b1;
          master_state  <= MASTER_ACK;
        end
      default:
        if (!req_ctrl) begin
          ack          <= 1'b0;
          serving      <= 1'b0;
          master_state <= MASTER_IDLE;
        end
    endcase
    if (rst_ctrl) begin
      bridge_req.en <= 1'b0;
      ack           <= 1'b0;
      serving       <= 1'b0;
      epoch         <= '0;
      master_state  <= MASTER_IDLE;
    end
  end

endmodule
