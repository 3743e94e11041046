// Register bus interconnect: address decode, ready gating, timeout and response return.
// A request is decoded in the cycle it arrives. It goes to its slave one cycle
// later, or err is answered when the address hits no slave. A request for a slave
// that is not ready waits until it is, so an access just after a domain's reset
// ends is taken once the slave sees the end, and err is answered only when the
// slave stays not ready for TIMEOUT_CYCLES. The slave's ack or err is registered
// back to the master, and a slave that stays silent for TIMEOUT_CYCLES gets err
// on its behalf.
module bus_interconnect
  import dso_pkg::*;
  import bus_pkg::*;
#(
  parameter int TIMEOUT = TIMEOUT_CYCLES
) (
  input  logic     clk,
  input  logic     rst,

  input  bus_req_t master_req,
  output bus_rsp_t master_rsp,

  output bus_req_t slave_req   [SLAVES],
  input  bus_rsp_t slave_rsp   [SLAVES],
  input  logic     slave_ready [SLAVES],

  output logic        error_seen,
  output logic [31:0] error_code,
  output logic [15:0] error_addr
);

  localparam int IndexBits = $clog2(SLAVES);
  localparam int TimerBits = $clog2(TIMEOUT + 1);

  bus_req_t              forward;
  logic [SLAVES-1:0]     forward_en;
  logic                  busy;
  logic                  held;
  logic [IndexBits-1:0]  target;
  logic [TimerBits-1:0]  timer;

  // Address decode
  logic                  hit;
  logic [IndexBits-1:0]  hit_index;

  always_comb begin
    hit       = 1'b0;
    hit_index = '0;
    for (int i = 0; i < SLAVES; i++) begin
      if (master_req.addr >= SLAVE_BASE[16*i +: 16] && master_req.addr <= SLAVE_LAST[16*i +: 16]) begin
        hit       = 1'b1;
        hit_index = IndexBits'(i);
      end
    end
  end

  for (genvar i = 0; i < SLAVES; i++) begin : g_slave
    always_comb begin
      slave_req[i]    = forward;
      slave_req[i].en = forward_en[i];
    end
  end

  // Transfer state
  always_ff @(posedge clk) begin
    forward_en <= '0;
    master_rsp <= '0;
    error_seen <= 1'b0;

    if (!busy) begin
      if (master_req.en) begin
        error_addr <= master_req.addr;
        if (!hit) begin
          master_rsp <= refuse(ERR_DECODE);
          error_seen <= 1'b1;
          error_code <= ERR_DECODE;
        end else begin
          forward               <= master_req;
          forward_en[hit_index] <= slave_ready[hit_index];
          busy                  <= 1'b1;
          held                  <= !slave_ready[hit_index];
          target                <= hit_index;
          timer                 <= '0;
        end
      end

    // Held until the slave is ready
    end else if (held) begin
      if (slave_ready[target]) begin
        forward_en[target] <= 1'b1;
        held               <= 1'b0;
        timer              <= '0;
      end else if (timer == TimerBits'(TIMEOUT)) begin
        master_rsp <= refuse(ERR_NOT_READY);
        error_seen <= 1'b1;
        error_code <= ERR_NOT_READY;
        busy       <= 1'b0;
        held       <= 1'b0;
      end else begin
        timer <= timer + 1'b1;
      end

    end else begin
      // The err bit wins when a slave raises both
      if (slave_rsp[target].err) begin
        master_rsp <= refuse(slave_rsp[target].rdata);
        error_seen <= 1'b1;
        error_code <= slave_rsp[target].rdata;
        busy       <= 1'b0;
      end else if (slave_rsp[target].ack) begin
        master_rsp <= slave_rsp[target];
        busy       <= 1'b0;
      end else if (!slave_ready[target]) begin
        master_rsp <= refuse(ERR_NOT_READY);
        error_seen <= 1'b1;
        error_code <= ERR_NOT_READY;
        busy       <= 1'b0;
      end else if (timer == TimerBits'(TIMEOUT)) begin
        master_rsp <= refuse(ERR_TIMEOUT);
        error_seen <= 1'b1;
        error_code <= ERR_TIMEOUT;
        busy       <= 1'b0;
      end else begin
        timer <= timer + 1'b1;
      end
    end

    if (rst) begin
      forward_en <= '0;
      master_rsp <= '0;
      busy       <= 1'b0;
      held       <= 1'b0;
      error_seen <= 1'b0;
      error_code <= '0;
      error_addr <= '0;
    end
  end

endmodule
