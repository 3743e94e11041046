// Two register bus masters onto one bus, round robin, one transfer at a time, each marked with its master
module bus_master_mux
  import dso_pkg::*;
(
  input  logic     clk,
  input  logic     rst,

  input  bus_req_t bridge_req,
  output bus_rsp_t bridge_rsp,

  input  bus_req_t debug_req,
  output bus_rsp_t debug_rsp,

  output bus_req_t bus_req,
  input  bus_rsp_t bus_rsp
);

  bus_req_t   held [2];
  logic [1:0] waiting;
  logic       busy;
  logic       owner;
  logic       pick;

  // Round robin: the master that went last yields
  always_comb begin
    if (waiting[0] && waiting[1])
      pick = !owner;
    else
      pick = waiting[1];
  end

  always_ff @(posedge clk) begin
    bus_req.en <= 1'b0;

    // Requests are held until granted
    if (bridge_req.en) begin
      held[0]    <= bridge_req;
      waiting[0] <= 1'b1;
    end
    if (debug_req.en) begin
      held[1]    <= debug_req;
      waiting[1] <= 1'b1;
    end

    if (!busy && waiting != 2'b00) begin
      bus_req        <= held[pick];
      bus_req.master <= pick;
      busy          <= 1'b1;
      owner         <= pick;
      waiting[pick] <= 1'b0;
    end else if (busy && (bus_rsp.ack || bus_rsp.err)) begin
      busy <= 1'b0;
    end

    if (rst) begin
      bus_req.en <= 1'b0;
      waiting    <= 2'b00;
      busy       <= 1'b0;
      owner      <= 1'b1;
    end
  end

  // Response to the owner only
  always_comb begin
    bridge_rsp = '0;
    debug_rsp  = '0;
    if (busy && !owner)
      bridge_rsp = bus_rsp;
    if (busy && owner)
      debug_rsp = bus_rsp;
  end

endmodule
