// Fixture of the coverage report: +full runs every line of the design, without it the framer stays in its first states
module bench;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       load = 1'b0;
  logic       start = 1'b0;
  logic [3:0] count;
  logic       wrapped;
  logic [1:0] quarter;
  logic [1:0] state;
  logic [7:0] frames;
  logic       busy;
  bit         full;

  counter u_counter (.clk, .rst, .load, .value(4'd12), .count, .wrapped, .quarter);
  framer u_framer (.clk, .rst, .start, .wrapped, .state, .frames);
  wiring u_wiring (.state, .busy);

  always #5 clk = !clk;

  initial begin
    full = $test$plusargs("full");
    repeat (2) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    load <= 1'b1;
    @(posedge clk);
    load <= 1'b0;
    if (full) start <= 1'b1;
    repeat (12) @(posedge clk);
    $display("frames %0d, state %0d, busy %0d", frames, state, busy);
    $finish;
  end

endmodule
