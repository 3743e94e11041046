// Compares the RTL of carry_ops with its netlist after the carry-chain map, on
// random inputs and on the corners of every operand (flow/check_carry_chains.sh).
module tb_carry_ops;
  logic         clk = 1'b0;
  logic [255:0] in;
  logic [511:0] out_rtl, out_net;
  int           errors = 0;

  carry_ops     u_rtl (.clk, .in, .out(out_rtl));
  carry_ops_net u_net (.clk, .in, .out(out_net));

  task automatic step();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
    if (out_rtl !== out_net) begin
      errors++;
      if (errors <= 5) $display("MISMATCH in=%h rtl=%h net=%h diff=%h", in, out_rtl, out_net, out_rtl ^ out_net);
    end
  endtask

  initial begin
    // Corners: all zeros, all ones, alternating, single bits
    in = '0;          step(); step();
    in = '1;          step(); step();
    in = {64{4'h5}};  step(); step();
    in = {64{4'hA}};  step(); step();
    for (int b = 0; b < 256; b++) begin
      in = 256'd1 << b; step(); step();
      in = ~(256'd1 << b); step(); step();
    end
    for (int n = 0; n < 5000; n++) begin
      for (int w = 0; w < 8; w++) in[w*32 +: 32] = $urandom;
      step();
    end
    if (errors == 0) $display("PASS: carry_ops netlist equals RTL on 5,000 random and 1,032 corner inputs");
    else $display("FAIL: %0d mismatches", errors);
    $finish;
  end
endmodule
