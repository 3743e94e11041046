// Behavioural model of the ECP5 DELAYF dynamic delay element
`timescale 1ps/1ps
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter STEP_PS   = 25
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  integer tap;
  reg     down;
  reg     z_out;

  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $display("DELAYF %m: DEL_MODE %s is not modelled, USER_DEFINED used", DEL_MODE);
    tap   = DEL_VALUE;
    down  = 1'b0;
    z_out = 1'b0;
  end

  // Tap counter, as in Lattice's simulation model of the cell. A step happens
  // at the falling edge of MOVE in the direction taken at the step before, so
  // the first step after a change of DIRECTION still goes the old way. At an
  // end of the range CFLAG masks MOVE, and with it the taking of DIRECTION, so
  // only LOADN leaves that end.
  assign CFLAG = down ? (tap == 0) : (tap == 127);

  always @(LOADN) begin
    if (!LOADN) begin
      tap  = DEL_VALUE;
      down = 1'b0;
    end
  end

  always @(negedge MOVE) begin
    if (LOADN && !CFLAG) begin
      if (down) tap = tap - 1;
      else      tap = tap + 1;
      down = DIRECTION;
    end
  end

  // Transport delay, so pulses shorter than the delay still pass
  always @(A) begin
    if (tap == 0) begin
      z_out = A;
    end else begin
      fork
        begin : launch
          automatic reg value = A;
          automatic integer delay = tap * STEP_PS;
          #(delay) z_out = value;
        end
      join_none
    end
  end

  assign Z = z_out;

endmodule
