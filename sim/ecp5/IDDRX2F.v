// Behavioural model of the ECP5 IDDRX2F 4:1 input gearing
`timescale 1ps/1ps
module IDDRX2F #(
  parameter GSR       = "ENABLED",
  parameter WINDOW_PS = 40
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q0,
  output Q1,
  output Q2,
  output Q3
);

  reg  [3:0] shift;
  reg  [3:0] word;
  reg  [3:0] q;
  reg  [1:0] count;
  reg        align_q;
  reg        align_request;
  reg        align_done;
  realtime   last_change;

  initial begin
    shift         = 4'b0;
    word          = 4'b0;
    q             = 4'b0;
    count         = 2'd0;
    align_q       = 1'b0;
    align_request = 1'b0;
    align_done    = 1'b0;
    last_change   = -1.0e9;
  end

  // A data change within the setup and hold window before an edge gives a
  // random bit. The window is placed wholly before the edge, which moves the
  // sampling point by the hold time and changes nothing else.
  always @(D) last_change = $realtime;

  function automatic reg sample_d(input reg value, input realtime changed);
    if ($realtime - changed < WINDOW_PS)
      sample_d = $urandom & 1;
    else
      sample_d = value;
  endfunction

  // Both edges of ECLK shift one bit in, oldest bit ends in Q0
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      shift      <= 4'b0;
      word       <= 4'b0;
      count      <= 2'd0;
      align_done <= align_request;
    end else begin
      automatic reg bit_in = sample_d(D, last_change);
      shift <= {bit_in, shift[3:1]};
      if (align_done != align_request) begin
        align_done <= align_request;
      end else begin
        count <= count + 2'd1;
        if (count == 2'd3)
          word <= {bit_in, shift[3:1]};
      end
    end
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) q <= 4'b0;
    else     q <= word;
  end

  // ALIGNWD is sampled on the rising edge of ECLK, as in Lattice's simulation
  // model of the cell. Each rising edge of it holds the word boundary for one
  // ECLK edge, so the word moves one bit later in the stream.
  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      align_q <= 1'b0;
    end else begin
      align_q <= ALIGNWD;
      if (ALIGNWD && !align_q)
        align_request <= ~align_request;
    end
  end

  assign {Q3, Q2, Q1, Q0} = q;

endmodule
