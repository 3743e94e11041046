// Status LED output registers
module led_io (
  input  logic       clk,
  input  logic [3:0] value,
  output logic [3:0] led
);

  (* syn_useioff *) logic [3:0] value_q;

  always_ff @(posedge clk)
    value_q <= value;

  assign led = value_q;

endmodule
