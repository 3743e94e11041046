// RGMII side of the PHY: receive clock and DDR data towards the image, DDR sampling of its transmit pins
`timescale 1ps/1ps
module rgmii_partner #(
  parameter int HALF_PS       = 4_000,
  parameter int PHASE_PS      = 1_111,
  parameter int SKEW_PS       = 500,
  parameter int CLOCK_PATH_PS = 1_600
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  import "DPI-C" function void tb_eth_rx(output int data, output int dv, output int er);
  import "DPI-C" function void tb_eth_tx(input int data, input int en, input int er);

  // A lost link stops the receive clock
  bit stopped = 1'b0;

  // The simulation has no input buffers, routing or clock tree, so the clock
  // leaves late by the image's nominal clock path to its IDDRX1F less the data
  // path: 0.85 ns buffer, 0.25 ns to CLKI, less 0.65 ns of feedback, 2.0 ns tree,
  // less the data buffer's 0.85 ns (clocks chapter, RGMII receive).
  initial begin
    rxc = 1'b0;
    #(PHASE_PS + CLOCK_PATH_PS);
    forever begin
      if (!stopped) rxc = 1'b1;
      #(HALF_PS);
      rxc = 1'b0;
      #(HALF_PS);
    end
  end

  // Rising edge: low nibble and RX_DV. Falling edge: high nibble and RX_DV xor
  // RX_ER. The data leave edge-aligned with the PHY's clock, SKEW_PS after each
  // edge, at most the 500 ps of TskewT in RGMII version 2.0, section 3.3. The
  // image samples 0.4 ns after this clock, so 1.5 ns after the data change.
  int data = 0, dv = 0, er = 0;

  initial begin
    rx_ctl = 1'b0;
    rxd    = 4'd0;
    #(PHASE_PS + SKEW_PS);
    forever begin
      tb_eth_rx(data, dv, er);
      rx_ctl = dv[0];
      rxd    = data[3:0];
      #(HALF_PS);
      rx_ctl = dv[0] ^ er[0];
      rxd    = data[7:4];
      #(HALF_PS);
    end
  end

  // Transmit pins, sampled on the image's transmit clock
  logic [3:0] low_nibble;
  logic       tx_en;

  always @(posedge txc) begin
    low_nibble = txd;
    tx_en      = tx_ctl;
  end

  always @(negedge txc) tb_eth_tx(int'({txd, low_nibble}), int'(tx_en), int'(tx_en ^ tx_ctl));

endmodule
