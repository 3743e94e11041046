// Fixture of the ROM register check: a byte-range flag of a counted offset,
// as an OR of equalities (range_flag) and as a mask indexed by the offset
// register (range_flag_mask), which Yosys makes a ROM that takes in the register
module range_flag (
  input  logic clk,
  input  logic clear,
  input  logic step,
  output logic in_range
);

  logic [5:0] offset;

  function automatic logic between(input logic [5:0] at, input int first, input int last);
    between = 1'b0;
    for (int i = first; i <= last; i++)
      between = between || at == 6'(i);
  endfunction

  always_ff @(posedge clk) begin
    offset   <= clear ? '0 : offset + 6'(step);
    in_range <= !clear && between(offset, 5, 10);
  end

endmodule

module range_flag_mask (
  input  logic clk,
  input  logic clear,
  input  logic step,
  output logic in_range
);

  localparam logic [63:0] MASK = 64'h0000_0000_0000_07E0;

  logic [5:0] offset;

  always_ff @(posedge clk) begin
    offset   <= clear ? '0 : offset + 6'(step);
    in_range <= !clear && MASK[offset];
  end

endmodule
