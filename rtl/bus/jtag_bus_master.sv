// Register bus master reached through the FPGA's JTAG port and the user data register ER1.
// Every ER1 scan captures the status and read data of the last transfer and, when the
// start bit was shifted in, hands a new request to the control domain at Update-DR.
// The two domains meet through a request toggle and a done toggle. The request and
// result words are only read while their toggle says they are stable.
module jtag_bus_master
  import dso_pkg::*;
  import bus_pkg::ERR_RESET;
(
  input  logic     clk,
  input  logic     rst,

  output bus_req_t bus_req,
  input  bus_rsp_t bus_rsp
);

  localparam int FRAME_BITS = 50;

  // JTAG port
  logic jtck;
  logic jtdi;
  logic jtdo;
  logic jshift;
  logic jupdate;
  logic jrstn;
  logic jce1;

  JTAGG #(.ER1("ENABLED"), .ER2("DISABLED")) u_jtagg (
    .TCK(), .TMS(), .TDI(), .TDO(),
    .JTDO1(jtdo), .JTDO2(1'b0),
    .JTDI(jtdi), .JTCK(jtck),
    .JRTI1(), .JRTI2(),
    .JSHIFT(jshift), .JUPDATE(jupdate), .JRSTN(jrstn),
    .JCE1(jce1), .JCE2()
  );

  // JTCK domain
  //
  // The port launches JTDI, JCE1, JSHIFT and JUPDATE on the rising edge of TCK and JRSTN on the
  // falling edge, so each is sampled on the opposite edge. Every path between two JTCK flops also
  // runs from one edge to the other: the frame is a falling-edge shift register with a rising-edge
  // copy, and each piece of control state is read through a flop of the other edge. That leaves
  // half a TCK period of hold margin against the skew of the JTCK net.
  logic [FRAME_BITS-1:0] frame;
  logic [FRAME_BITS-1:0] frame_held;
  logic [FRAME_BITS-1:0] status_word;
  logic                  capture_next;
  logic                  shift_next;
  logic                  shift_now;
  logic                  update_seen;
  logic                  selected;
  logic                  tdo;
  logic                  tap_reset_rise;
  logic                  tap_reset_fall;
  logic                  request_toggle;
  logic                  request_read;
  logic [15:0]           request_addr;
  logic [31:0]           request_wdata;
  logic                  done_sync;
  logic                  done_new;
  logic                  done_seen;
  logic                  status_ack;
  logic                  status_err;
  logic [31:0]           status_data;
  logic                  lost;
  logic                  busy;
  logic                  busy_held;

  // Control-domain result, read by JTCK only after the done toggle
  logic                  done_toggle;
  logic                  result_ack;
  logic                  result_err;
  logic [31:0]           result_data;

  assign busy        = request_toggle != done_seen;
  assign status_word = {status_data, 14'd0, lost, status_err, status_ack, busy};
  assign jtdo        = tdo;

  // Falling edge
  always_ff @(negedge jtck) begin
    capture_next   <= jce1 && !jshift;
    shift_next     <= jce1 && jshift;
    update_seen    <= jupdate;
    tap_reset_fall <= tap_reset_rise;
    done_sync      <= done_toggle;

    // JTDI holds the bit that TCK took in at the rising edge that left Shift-DR
    if (shift_now)
      frame <= {jtdi, frame_held[FRAME_BITS-1:1]};
    else
      frame <= frame_held;

    // Result of a finished transfer
    if (done_new) begin
      done_seen   <= !done_seen;
      status_ack  <= result_ack;
      status_err  <= result_err;
      status_data <= result_data;
    end

    // JUPDATE comes for ER2 as well, so only a scan that passed through ER1 counts
    if (jupdate && selected) begin
      if (frame_held[0])
        lost <= busy_held;
      if (frame_held[0] && !busy_held) begin
        request_read   <= frame_held[1];
        request_addr   <= frame_held[17:2];
        request_wdata  <= frame_held[49:18];
        request_toggle <= !request_toggle;
      end
    end

    // The toggles keep their values so that both domains stay paired
    if (tap_reset_rise) begin
      frame <= '0;
      lost  <= 1'b0;
    end
  end

  // Rising edge
  always_ff @(posedge jtck) begin
    tap_reset_rise <= !jrstn;
    shift_now      <= shift_next;
    busy_held      <= busy;
    done_new       <= done_sync != done_seen;

    // TDO leaves the port on the next falling edge, when the frame takes its next step
    if (capture_next) begin
      frame_held <= status_word;
      tdo        <= status_word[0];
    end else begin
      frame_held <= frame;
      tdo        <= shift_next ? frame[1] : frame[0];
    end

    if (capture_next)
      selected <= 1'b1;
    else if (update_seen || tap_reset_fall)
      selected <= 1'b0;
  end

  // Control domain
  logic [1:0] request_sync;
  logic       request_seen;
  logic       pending;

  always_ff @(posedge clk) begin
    request_sync <= {request_sync[0], request_toggle};
    bus_req.en   <= 1'b0;

    // New request, held until ack or err
    if (request_sync[1] != request_seen && !pending) begin
      request_seen   <= request_sync[1];
      pending        <= 1'b1;
      bus_req.en     <= 1'b1;
      bus_req.master <= bus_pkg::MASTER_DEBUG;
      bus_req.read   <= request_read;
      bus_req.addr   <= request_addr;
      bus_req.wdata  <= request_wdata;
    end

    if (pending && (bus_rsp.ack || bus_rsp.err)) begin
      pending     <= 1'b0;
      result_ack  <= bus_rsp.ack && !bus_rsp.err;
      result_err  <= bus_rsp.err;
      result_data <= bus_rsp.rdata;
      done_toggle <= request_seen;
    end

    // A transfer open at reset is answered with err, so that JTAG never waits for it.
    // The result is left alone otherwise, because JTCK may be copying it.
    if (rst) begin
      bus_req.en   <= 1'b0;
      pending      <= 1'b0;
      request_seen <= request_sync[1];
      if (done_toggle != request_sync[1]) begin
        done_toggle <= request_sync[1];
        result_ack  <= 1'b0;
        result_err  <= 1'b1;
        result_data <= ERR_RESET;
      end
    end
  end

endmodule
