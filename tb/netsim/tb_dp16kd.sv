// DP16KD model against the source of the block RAMs that Yosys mapped onto it
`timescale 1ps/1ps
module tb_dp16kd;

  logic        clk_a = 1'b0, clk_b = 1'b0, rst = 1'b1;
  logic        en_a = 1'b0, en_b = 1'b0;
  logic [3:0]  we_a = '0, we_b = '0;
  logic [13:0] addr_a = '0, addr_b = '0;
  logic [35:0] data_a = '0, data_b = '0;

  // Port B runs a quarter period behind port A, so that no two edges meet
  always #5000 clk_a = ~clk_a;
  initial begin
    #2500;
    forever #5000 clk_b = ~clk_b;
  end

  localparam int WIDTH = 36 + 18 + 18 + 9 + 9 + 4 + 2 + 1 + 9 + 36 + 18;

  wire [WIDTH-1:0] source_q, netlist_q;

  dp16kd_modes source (
    .clk_a, .clk_b, .rst, .en_a, .en_b, .we_a, .we_b, .addr_a, .addr_b, .data_a, .data_b,
    .wide_q(source_q[35:0]), .row_q_a(source_q[53:36]), .row_q_b(source_q[71:54]),
    .byte_q_a(source_q[80:72]), .byte_q_b(source_q[89:81]), .nibble_q(source_q[93:90]),
    .pair_q(source_q[95:94]), .bit_q(source_q[96]), .table_q(source_q[105:97]),
    .cleared_q(source_q[141:106]), .half_q(source_q[159:142])
  );

  dp16kd_modes_netlist netlist (
    .clk_a, .clk_b, .rst, .en_a, .en_b, .we_a, .we_b, .addr_a, .addr_b, .data_a, .data_b,
    .wide_q(netlist_q[35:0]), .row_q_a(netlist_q[53:36]), .row_q_b(netlist_q[71:54]),
    .byte_q_a(netlist_q[80:72]), .byte_q_b(netlist_q[89:81]), .nibble_q(netlist_q[93:90]),
    .pair_q(netlist_q[95:94]), .bit_q(netlist_q[96]), .table_q(netlist_q[105:97]),
    .cleared_q(netlist_q[141:106]), .half_q(netlist_q[159:142])
  );

  // Addresses in 32 words at each end of every RAM, so that reads find earlier writes
  // and both ends of the initial contents are read
  function automatic logic [13:0] address();
    logic [4:0] low;
    low = 5'($urandom);
    return $urandom_range(1) ? {9'h1FF, low} : {9'h000, low};
  endfunction

  string names [11] = '{"wide", "row port A", "row port B", "byte port A", "byte port B", "nibble", "pair",
                        "bit", "table", "cleared", "half"};
  int    lows  [11] = '{0, 36, 54, 72, 81, 90, 94, 96, 97, 106, 142};
  int    highs [11] = '{35, 53, 71, 80, 89, 93, 95, 96, 105, 141, 159};
  int    errors = 0, compared = 0;

  task automatic compare();
    for (int i = 0; i < 11; i++)
      for (int b = lows[i]; b <= highs[i]; b++)
        if (source_q[b] !== 1'bx && source_q[b] !== netlist_q[b]) begin
          errors++;
          if (errors <= 10)
            $display("FAIL %0t ps: %s output bit %0d is %b in the model, %b in the source", $time, names[i],
                     b - lows[i], netlist_q[b], source_q[b]);
          break;
        end
    compared++;
  endtask

  // Every output is compared before each edge, once the source has loaded it (a DP16KD
  // output starts at zero, the source's register unknown)
  always @(negedge clk_a) if (!rst) compare();
  always @(negedge clk_b) if (!rst) compare();

  initial begin
    repeat (3) @(posedge clk_b);
    @(negedge clk_b);
    rst = 1'b0;

    fork
      repeat (20000) begin
        @(negedge clk_a);
        en_a   = $urandom_range(7) != 0;
        we_a   = $urandom_range(2) == 0 ? 4'($urandom) : 4'd0;
        addr_a = address();
        data_a = {4'($urandom), $urandom};
      end
      repeat (20000) begin
        @(negedge clk_b);
        en_b   = $urandom_range(7) != 0;
        we_b   = $urandom_range(3) == 0 ? 4'($urandom) : 4'd0;
        addr_b = address();
        data_b = {4'($urandom), $urandom};
        rst    = $urandom_range(50) == 0;
      end
    join

    if (compared < 38000) begin
      errors++;
      $display("FAIL only %0d comparisons", compared);
    end
    $display("summary: %0d comparisons of %0d output bits, %0d differ", compared, WIDTH, errors);
    if (errors == 0) $display("PASS tb_dp16kd");
    else $display("FAIL tb_dp16kd: %0d differences", errors);
    $finish;
  end

endmodule
