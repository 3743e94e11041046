// Reset stages for flow/reset_stages.py: three copies of a synchronizer, each feeding a
// stage flop that resets its own accumulator, and the same with the copies also read by a LUT
module reset_stages (
  input  logic             clk,
  input  logic             clk_status,
  input  logic             request,
  input  logic [2:0][7:0]  step,
  output logic [2:0][15:0] total,
  output logic             seen
);

  // Copies of unequal release, so that synthesis keeps three stages
  logic [3:0] quiet;
  logic [2:0] copy;
  logic [2:0] rst_eth_stage;

  always_ff @(posedge clk or posedge request) begin
    if (request) begin
      quiet <= '0;
      copy  <= '1;
    end else begin
      quiet <= quiet + 4'(quiet != 4'd15);
      for (int i = 0; i < 3; i++)
        copy[i] <= quiet < 4'(13 + i);
    end
  end

  always_ff @(posedge clk)
    rst_eth_stage <= copy;

  // A status synchronizer in another clock also reads one copy, as the clock status
  // does in the design
  logic [1:0] status;

  always_ff @(posedge clk_status)
    status <= {status[0], copy[2]};

  assign seen = status[1];

  for (genvar i = 0; i < 3; i++) begin : g_sum
    always_ff @(posedge clk)
      total[i] <= rst_eth_stage[i] ? '0 : total[i] + 16'(step[i]);
  end

endmodule

module reset_stages_lut (
  input  logic             clk,
  input  logic             request,
  input  logic [2:0][7:0]  step,
  output logic [2:0][15:0] total,
  output logic             busy
);

  logic [3:0] quiet;
  logic [2:0] copy;
  logic [2:0] rst_eth_stage;

  always_ff @(posedge clk or posedge request) begin
    if (request) begin
      quiet <= '0;
      copy  <= '1;
    end else begin
      quiet <= quiet + 4'(quiet != 4'd15);
      for (int i = 0; i < 3; i++)
        copy[i] <= quiet < 4'(13 + i);
    end
  end

  assign busy = |copy;

  always_ff @(posedge clk)
    rst_eth_stage <= copy;

  for (genvar i = 0; i < 3; i++) begin : g_sum
    always_ff @(posedge clk)
      total[i] <= rst_eth_stage[i] ? '0 : total[i] + 16'(step[i]);
  end

endmodule
