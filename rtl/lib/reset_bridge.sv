// Reset of one side of a crossing, held while either side is in reset
module reset_bridge (
  input  logic clk,
  input  logic rst_local,
  input  logic rst_remote,   // other domain's reset, asynchronous here
  output logic rst_out
);

  (* async_reg = "true" *) logic [2:0] stages;

  always_ff @(posedge clk or posedge rst_remote) begin
    if (rst_remote) stages <= '1;
    else            stages <= {stages[1:0], 1'b0};
  end

  assign rst_out = rst_local | stages[2];

endmodule
