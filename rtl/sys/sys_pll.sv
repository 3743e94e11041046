// System PLL: 125 MHz at 0 and 90 degrees and the SDRAM clock phase, from the 50 MHz oscillator
module sys_pll (
  input  logic osc_clk,
  output logic clk_sys,
  output logic clk_sys_90,
  output logic clk_sdram,
  output logic locked
);

  // VCO at 625 MHz. One VCO cycle is 1.6 ns and a fine step 0.2 ns, so
  // 90 degrees (2.0 ns) is one coarse and two fine steps. The SDRAM clock sits
  // 4.0 ns (180 degrees) late, where the read setup and the write setup at the
  // SDRAM have about the same margin (interface timing).
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (2),
    .CLKFB_DIV     (5),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (5),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (5),
    .CLKOS_CPHASE  (3),
    .CLKOS_FPHASE  (2),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (5),
    .CLKOS2_CPHASE (4),
    .CLKOS2_FPHASE (4)
  ) pll (
    .CLKI         (osc_clk),
    .CLKFB        (clk_sys),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_sys),
    .CLKOS        (clk_sys_90),
    .CLKOS2       (clk_sdram),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

endmodule
