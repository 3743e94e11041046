// Operators that Yosys maps to $alu, at widths on both sides of the CCU2C
// pairing, for the carry-chain check (flow/check_carry_chains.sh). Every
// output is registered, as in the design, so the chains end in flops.
module carry_ops (
  input  logic         clk,
  input  logic [255:0] in,
  output logic [511:0] out
);
  logic [511:0] r;

  always_comb begin
    r = '0;
    // Sums and differences, with the carry bit kept
    r[5:0]     = {1'b0, in[4:0]} + {1'b0, in[12:8]};
    r[13:6]    = in[23:16] - in[31:24];
    r[22:14]   = in[40:32] + in[56:48] + in[57];
    r[38:23]   = in[79:64] - in[95:80] - in[96];
    r[56:39]   = {1'b0, in[113:97]} + {1'b0, in[130:114]};
    r[76:57]   = in[150:131] + 20'd12345;
    r[89:77]   = in[163:151] - 13'd77;
    r[122:90]  = {1'b0, in[194:163]} + {1'b0, in[226:195]};
    // Counters
    r[129:123] = in[233:227] + 1'b1;
    r[141:130] = in[245:234] - 1'b1;
    // Compares, unsigned and signed, odd and even widths
    r[142]     = in[4:0] < in[9:5];
    r[143]     = in[15:10] < in[21:16];
    r[144]     = in[28:22] >= in[35:29];
    r[145]     = in[43:36] > in[51:44];
    r[146]     = $signed(in[60:52]) < $signed(in[69:61]);
    r[147]     = $signed(in[85:70]) >= $signed(in[101:86]);
    r[148]     = in[118:102] <= in[135:119];
    r[149]     = in[155:136] < 20'd500000;
    r[150]     = $signed(in[168:156]) > -13'sd5;
    r[151]     = in[200:169] < in[232:201];
    r[152]     = in[237:233] + in[242:238] > 5'd20;
    // Sum and compare of one operand pair
    r[163:153] = in[10:0] + in[21:11];
    r[164]     = in[10:0] < in[21:11];
    // Signed difference with sign extension
    r[183:165] = 19'($signed(in[99:82]) - $signed(in[117:100]));
    // Carry in from a signal into a wide sum
    r[208:184] = in[224:200] + in[249:225] + {24'd0, in[250]};
  end

  always_ff @(posedge clk) out <= r;
endmodule
