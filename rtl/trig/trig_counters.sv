// Event counters of the four channels and their snapshot for the control domain.
// Each counter keeps its low byte in a register and the carry out of it in a
// flag, and the upper 24 bits of all twenty-four sit in a distributed RAM at
// {channel, counter}. One counter a clock is visited and adds its flag, so each
// is visited every 24 clocks, in which it grows by at most 96 and its low byte
// wraps at most once. The snapshot takes the one counter that the control
// domain names. Counter 5 holds the A matches, which the registers show at
// offset 6, because offset 5 is the loop's period.
module trig_counters (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0][2:0]  inc_overflow,
  input  logic [3:0][2:0]  inc_match,
  input  logic [3:0][2:0]  inc_drop,
  input  logic [3:0]       inc_code_err,
  input  logic [3:0]       inc_disp_err,
  input  logic [3:0]       inc_a_match,
  input  logic [3:0][31:0] chan_period,

  // Snapshot handshake, request and select from the control domain
  input  logic             snap_req,
  input  logic [4:0]       snap_select,
  output logic             snap_ack,
  output logic [31:0]      snap_value
);

  localparam int WORDS = 32;

  logic [WORDS-1:0][2:0] increment;
  logic [WORDS-1:0][7:0] low;
  logic [WORDS-1:0]      carry;
  logic [4:0]            visit_addr;
  logic [23:0]           visit_high;
  logic                  all_written;

  (* ram_style = "distributed" *) logic [23:0] high_ram [WORDS];

  always_comb begin
    increment = '0;
    for (int c = 0; c < 4; c++) begin
      increment[8 * c + 0] = inc_overflow[c];
      increment[8 * c + 1] = inc_match[c];
      increment[8 * c + 2] = inc_drop[c];
      increment[8 * c + 3] = 3'(inc_code_err[c]);
      increment[8 * c + 4] = 3'(inc_disp_err[c]);
      increment[8 * c + 5] = 3'(inc_a_match[c]);
    end
  end

  // Low bytes, and the visit that moves a carry into the upper bits. A word
  // not yet written since the reset reads as zero. The visits after a reset
  // go through the words in rising address order, so the words below the
  // visit address are the ones written, until the first round is complete.
  function automatic logic written(input logic [4:0] addr);
    return addr[2:0] < 3'd6 && (all_written || addr < visit_addr);
  endfunction

  assign visit_high = (all_written ? high_ram[visit_addr] : 24'd0) + 24'(carry[visit_addr]);

  always_ff @(posedge clk) begin
    high_ram[visit_addr] <= visit_high;
    if (visit_addr == 5'd29) all_written <= 1'b1;
    for (int a = 0; a < WORDS; a++) begin
      logic [8:0] sum;
      sum      = {1'b0, low[a]} + 9'(increment[a]);
      low[a]   <= sum[7:0];
      carry[a] <= sum[8] || (carry[a] && 5'(a) != visit_addr);
    end
    visit_addr <= visit_addr[2:0] == 3'd5 ? {visit_addr[4:3] + 1'b1, 3'd0} : visit_addr + 1'b1;

    if (rst) begin
      low         <= '0;
      carry       <= '0;
      all_written <= 1'b0;
      visit_addr  <= '0;
    end
  end

  // Snapshot. A copy of the RAM gives the select its own read port. The select
  // is held by the request, so it has settled long before the toggle arrives.
  (* ram_style = "distributed" *) logic [23:0] high_copy [WORDS];
  logic [23:0] snap_high;
  logic        snap_req_sync, snap_req_seen;

  always_ff @(posedge clk) begin
    high_copy[visit_addr] <= visit_high;
  end

  logic [4:0] snap_word;

  assign snap_word = snap_select[2:0] == 3'd6 ? {snap_select[4:3], 3'd5} : snap_select;
  assign snap_high = (written(snap_word) ? high_copy[snap_word] : 24'd0) + 24'(carry[snap_word]);

  // The handshake has no reset on this side, so a reset of this domain alone
  // neither answers nor drops a request. One seen in reset gets the cleared count.
  sync_bit u_snap_req (.clk, .rst(1'b0), .d(snap_req), .q(snap_req_sync));

  always_ff @(posedge clk) begin
    if (snap_req_sync != snap_req_seen) begin
      snap_req_seen <= snap_req_sync;
      snap_value    <= snap_select[2:0] == 3'd5 ? chan_period[snap_select[4:3]] : {snap_high, low[snap_word]};
      snap_ack      <= ~snap_ack;
    end
  end

endmodule
