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
  logic [FRAME_BITS-1:0] frame;
  logic                  selected;
  logic                  request_toggle;
  logic                  request_read;
  logic [15:0]           request_addr;
  logic [31:0]           request_wdata;
  logic [1:0]            done_sync;
  logic                  done_seen;
  logic                  status_ack;
  logic                  status_err;
  logic [31:0]           status_data;
  logic                  lost;
  logic                  busy;

  // Control-domain result, read by JTCK only after the done toggle
  logic                  done_toggle;
  logic                  result_ack;
  logic                  result_err;
  logic [31:0]           result_data;

  assign busy = request_toggle != done_seen;
  assign jtdo = frame[0];

  always_ff @(posedge jtck) begin
    done_sync <= {done_sync[0], done_toggle};

    // Result of a finished transfer
    if (done_sync[1] != done_seen) begin
      done_seen   <= done_sync[1];
      status_ack  <= result_ack;
      status_err  <= result_err;
      status_data <= result_data;
    end

    // Capture and shift
    if (jce1 && !jshift) begin
      frame    <= {status_data, 14'd0, lost, status_err, status_ack, busy};
      selected <= 1'b1;
    end else if (jce1 && jshift) begin
      frame <= {jtdi, frame[FRAME_BITS-1:1]};
    end

    // JUPDATE comes for every data register, so only a scan that passed through ER1 counts
    if (jupdate && selected) begin
      selected <= 1'b0;
      if (frame[0])
        lost <= busy;
      if (frame[0] && !busy) begin
        request_read   <= frame[1];
        request_addr   <= frame[17:2];
        request_wdata  <= frame[49:18];
        request_toggle <= !request_toggle;
      end
    end

    // The toggles keep their values so that both domains stay paired
    if (!jrstn) begin
      frame    <= '0;
      selected <= 1'b0;
      lost     <= 1'b0;
    end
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
      request_seen  <= request_sync[1];
      pending       <= 1'b1;
      bus_req.en    <= 1'b1;
      bus_req.read  <= request_read;
      bus_req.addr  <= request_addr;
      bus_req.wdata <= request_wdata;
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
