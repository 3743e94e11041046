// Four-state check of the PLL models and the domain resets: defined from time zero, released in order
`timescale 1ns / 1ps
module tb_reset;

  reg osc_clk = 1'b0;
  reg sample_ref_clk = 1'b0;
  reg rgmii_rxc = 1'b0;
  reg stop_ref = 1'b0;
  reg [2:0] soft_reset = 3'b000;

  always #10 osc_clk = !osc_clk;
  always #4  sample_ref_clk = stop_ref ? 1'b0 : !sample_ref_clk;
  always #4  rgmii_rxc = !rgmii_rxc;

  wire clk_sys, clk_sys_90, clk_sdram, clk_trig, clk_eth_rx;
  wire sys_locked, trig_locked, eth_rx_locked;
  wire rst_ctrl, rst_sys, rst_eth_tx, rst_trig, rst_eth_rx;
  wire [8:0] rst_trig_copy;
  wire [2:0] rst_eth_tx_copy;

  sys_pll sys (.osc_clk(osc_clk), .clk_sys(clk_sys), .clk_sys_90(clk_sys_90),
               .clk_sdram(clk_sdram), .locked(sys_locked));
  trig_pll trig (.sample_ref_clk(sample_ref_clk), .clk_trig(clk_trig), .locked(trig_locked));
  eth_rx_pll eth (.rgmii_rxc(rgmii_rxc), .clk_eth_rx(clk_eth_rx), .locked(eth_rx_locked));

  reset_ctrl #(.CTRL_HOLD_CYCLES(64)) domains (
    .clk_ctrl(osc_clk), .clk_sys(clk_sys), .clk_trig(clk_trig), .clk_eth_rx(clk_eth_rx),
    .sys_locked(sys_locked), .trig_locked(trig_locked), .eth_rx_locked(eth_rx_locked),
    .soft_sys(soft_reset[0]), .soft_trig(soft_reset[1]), .soft_eth(soft_reset[2]),
    .rst_ctrl(rst_ctrl), .rst_sys(rst_sys), .rst_eth_tx(rst_eth_tx), .rst_trig(rst_trig),
    .rst_trig_copy(rst_trig_copy), .rst_eth_tx_copy(rst_eth_tx_copy), .rst_eth_rx(rst_eth_rx)
  );

  integer errors = 0;

  // The copies of the trigger reset assert and release with it, in the same
  // time step, from time zero on
  integer trig_releases = 0;
  always @(negedge rst_trig) trig_releases = trig_releases + 1;
  always @(rst_trig or rst_trig_copy) begin
    #0.001;
    if (rst_trig_copy !== {9{rst_trig}}) begin
      $display("FAIL trigger reset copies %b, rst_trig %b at %0t", rst_trig_copy, rst_trig, $time);
      errors = errors + 1;
    end
  end
  always @(rst_eth_tx or rst_eth_tx_copy) begin
    #0.001;
    if (rst_eth_tx_copy !== {3{rst_eth_tx}}) begin
      $display("FAIL Ethernet reset copies %b, rst_eth_tx %b at %0t", rst_eth_tx_copy, rst_eth_tx, $time);
      errors = errors + 1;
    end
  end
  wire [4:0] resets = {rst_ctrl, rst_sys, rst_eth_tx, rst_trig, rst_eth_rx};

  task check(input [4:0] expected, input [8*24-1:0] what);
    if (resets !== expected) begin
      $display("FAIL %0s: resets %b, expected %b at %0t", what, resets, expected, $time);
      errors = errors + 1;
    end
  endtask

  // Phase of the system PLL outputs, measured at one rising edge
  realtime rise_sys, rise_90, rise_sdram;
  always @(posedge clk_sys)    rise_sys   = $realtime;
  always @(posedge clk_sys_90) rise_90    = $realtime;
  always @(posedge clk_sdram)  rise_sdram = $realtime;

  initial begin
    #1 check(5'b11111, "at time zero");
    #2000 check(5'b00000, "after lock");
    if (rise_90 - rise_sys != 2.0 || rise_sdram - rise_sys < 3.999 || rise_sdram - rise_sys > 4.001) begin
      $display("FAIL phases %0.3f and %0.3f ns", rise_90 - rise_sys, rise_sdram - rise_sys);
      errors = errors + 1;
    end

    soft_reset = 3'b100;
    #200 check(5'b00101, "Ethernet soft reset");
    soft_reset = 3'b001;
    #200 check(5'b01101, "system soft reset");
    soft_reset = 3'b000;
    #400 check(5'b00000, "soft resets cleared");

    stop_ref = 1'b1;
    #200 check(5'b00010, "reference stopped");
    stop_ref = 1'b0;
    #1000 check(5'b00000, "reference back");

    // The trigger reset was released after lock and after the reference came back
    if (trig_releases != 2) begin
      $display("FAIL trigger reset released %0d times, expected 2", trig_releases);
      errors = errors + 1;
    end

    if (errors == 0) $display("PASS tb_reset");
    else $display("FAIL tb_reset: %0d errors", errors);
    $finish;
  end

endmodule
