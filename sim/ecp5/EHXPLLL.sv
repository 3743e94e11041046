// Behavioural model of the ECP5 PLL: measured input period, static phases, lock after 16 reference edges
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LockEdges = 16;

  // String parameters are compared at run time, which every simulator takes
  int   feedback_div;
  logic enable_op, enable_os, enable_os2, enable_os3;

  initial begin
    string path;
    path = FEEDBK_PATH;
    feedback_div = path == "CLKOS" ? CLKOS_DIV : path == "CLKOS2" ? CLKOS2_DIV :
                   path == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;
    enable_op  = is_enabled(CLKOP_ENABLE);
    enable_os  = is_enabled(CLKOS_ENABLE);
    enable_os2 = is_enabled(CLKOS2_ENABLE);
    enable_os3 = is_enabled(CLKOS3_ENABLE);
  end

  function automatic logic is_enabled(input string setting);
    return setting == "ENABLED";
  endfunction

  // Reference period, measured edge to edge
  longint last_edge = -1;
  longint period_in = 0;
  longint vco_period_x8 = 0;
  int     good_edges = 0;
  logic   locked;

  // Lock is unknown for the first picosecond and then low, so that every
  // process already waits on it when it falls, as after configuration
  initial begin
    locked = 1'bx;
    #1 locked = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      good_edges = 0;
      locked     = 1'b0;
      last_edge  = -1;
    end else begin
      if (last_edge >= 0) begin
        period_in     = longint'($time) - last_edge;
        vco_period_x8 = 8 * period_in * CLKI_DIV / (CLKFB_DIV * feedback_div);
        if (good_edges < LockEdges)
          good_edges = good_edges + 1;
      end
      last_edge = longint'($time);
      if (good_edges == LockEdges)
        locked = 1'b1;
    end
  end

  // Lock is lost when the reference stops for two periods
  always begin
    #(period_in > 0 ? 2 * period_in : 1000);
    if (period_in > 0 && longint'($time) - last_edge > 2 * period_in) begin
      locked     = 1'b0;
      good_edges = 0;
      last_edge  = -1;
    end
  end

  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // Phase of an output from the feedback output, in eighths of a VCO cycle
  function automatic longint phase_x8(input int cphase, input int fphase);
    return 64'(8 * (cphase - CLKOP_CPHASE) + fphase - CLKOP_FPHASE);
  endfunction

  EHXPLLL_output op (.locked(locked), .enable(enable_op),
    .vco_period_x8(vco_period_x8), .divider(CLKOP_DIV), .phase_x8(64'd0), .clk(CLKOP));
  EHXPLLL_output os (.locked(locked), .enable(enable_os),
    .vco_period_x8(vco_period_x8), .divider(CLKOS_DIV),
    .phase_x8(phase_x8(CLKOS_CPHASE, CLKOS_FPHASE)), .clk(CLKOS));
  EHXPLLL_output os2 (.locked(locked), .enable(enable_os2),
    .vco_period_x8(vco_period_x8), .divider(CLKOS2_DIV),
    .phase_x8(phase_x8(CLKOS2_CPHASE, CLKOS2_FPHASE)), .clk(CLKOS2));
  EHXPLLL_output os3 (.locked(locked), .enable(enable_os3),
    .vco_period_x8(vco_period_x8), .divider(CLKOS3_DIV),
    .phase_x8(phase_x8(CLKOS3_CPHASE, CLKOS3_FPHASE)), .clk(CLKOS3));

  logic unused;
  assign unused = ^{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY,
                    PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

endmodule

// One divided output of the PLL model. It starts low, waits for its phase after
// lock and then follows the measured VCO period, so a drifting reference drifts
// the output with it.
module EHXPLLL_output (
  input  logic   locked,
  input  logic   enable,
  input  longint vco_period_x8,
  input  int     divider,
  input  longint phase_x8,
  output logic   clk
);

  timeunit 1ps;
  timeprecision 1ps;

  longint half;
  longint shift;

  initial begin
    clk = 1'b0;
    forever begin
      wait (locked && enable);
      shift = ((phase_x8 % (8 * divider)) + 8 * divider) % (8 * divider);
      #(shift * vco_period_x8 / 64);
      while (locked) begin
        half = vco_period_x8 * divider / 16;
        clk = 1'b1;
        #(half);
        clk = 1'b0;
        #(vco_period_x8 * divider / 8 - half);
      end
    end
  end

endmodule
