// Configuration flash pins after configuration, clock through USRMCLK
module flash_io (
  input  logic clk,

  input  logic sclk,
  input  logic cs_n,
  input  logic mosi,
  output logic miso,
  input  logic wp_n,
  input  logic hold_n,

  output logic flash_cs_n,
  output logic flash_mosi,
  input  logic flash_miso,
  output logic flash_wp_n,
  output logic flash_hold_n
);

  (* syn_useioff *) logic cs_n_q, mosi_q, miso_q, wp_n_q, hold_n_q;
  logic                   sclk_q;

  always_ff @(posedge clk) begin
    sclk_q   <= sclk;
    cs_n_q   <= cs_n;
    mosi_q   <= mosi;
    miso_q   <= flash_miso;
    wp_n_q   <= wp_n;
    hold_n_q <= hold_n;
  end

  // The configuration clock pin has no user I/O cell, only this primitive
  USRMCLK user_mclk (.USRMCLKI(sclk_q), .USRMCLKTS(1'b0));

  assign flash_cs_n   = cs_n_q;
  assign flash_mosi   = mosi_q;
  assign miso         = miso_q;
  assign flash_wp_n   = wp_n_q;
  assign flash_hold_n = hold_n_q;

endmodule
