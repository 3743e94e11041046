// Top-level testbench of the acquisition image, driven from tb_main.cpp
`timescale 1ps/1ps
module tb_top
  import dso_pkg::*;
#(
  parameter logic [63:0] INDEX_START = 64'd0
);

  // Testbench side, implemented in tb_main.cpp
  import "DPI-C" function byte unsigned tb_source(input int channel, input longint sample);
  import "DPI-C" function void tb_command(output int op, output int arg0, output int arg1, output int arg2);
  import "DPI-C" function void tb_bus_done(input int err, input int rdata);
  import "DPI-C" function void tb_wait_done(input int value);
  import "DPI-C" function void tb_note_time(input longint time_ps);
  import "DPI-C" function void tb_clock_begin(input longint chain_index, input int rst_trig);
  import "DPI-C" function void tb_block(input longint index, input int valid, input int channel,
                                        input longint samples);
  import "DPI-C" function void tb_edge(input int channel, input int blk, input int slot, input int pos,
                                       input int rising, input int raw, input int corr, input int stamp);
  import "DPI-C" function void tb_bit(input int channel, input int blk, input int slot, input int value,
                                      input int start, input int stop);
  import "DPI-C" function void tb_symbol(input int channel, input int blk, input int code, input int k,
                                         input int data, input int code_err, input int disp_err,
                                         input int start, input int stop);
  import "DPI-C" function void tb_decision(input int channel, input int blk, input int mode,
                                           input longint index, input int frac, input int slot);
  import "DPI-C" function void tb_held(input int channel, input int mask, input int drops, input int blk);
  import "DPI-C" function void tb_overflow(input int channel, input int blk, input int count);
  import "DPI-C" function void tb_accept(input int source, input int mode, input longint index, input int frac);
  import "DPI-C" function void tb_event(input longint index, input int channel, input int kind,
                                        input int field, input int value);
  import "DPI-C" function void tb_match(input int channel, input int blk, input int pulse);
  import "DPI-C" function void tb_clock_end(input longint chain_index, input int frozen, input int rst_trig,
                                            input longint time_ps);
  import "DPI-C" function void tb_ring_word(input int channel, input int address, input longint data,
                                            input int valid);
  import "DPI-C" function int tb_eth_wake();
  import "DPI-C" function void tb_sdram_pins(input int cke, input int cs_n, input int ras_n, input int cas_n,
                                             input int we_n, input int ba, input int a, input int dqm, input int dq);
  import "DPI-C" function void tb_flash_clock(input int cs_n, input int mosi);
  import "DPI-C" function void tb_flash_deselect();
  import "DPI-C" function void tb_bus_meeting();
  import "DPI-C" function void tb_model_errors(input int model, input int count);

  // Board clocks. The sample reference and the ADC sample clocks come from one
  // generator, so the reference edge sits at a fixed phase of the sample grid.
  localparam int OSC_HALF_PS   = 10_000;
  localparam int REF_HALF_PS   = 4_000;
  localparam int REF_PHASE_PS  = 600;

  logic osc_clk        = 1'b0;
  logic sample_ref_clk = 1'b0;
  bit   ref_stopped    = 1'b0;
  bit   osc_stopped    = 1'b0;

  // Offset of the system clock against the PHY receive clock. The PLL model
  // measures its reference in whole picoseconds and cannot follow a receive
  // clock a fraction of a picosecond off 8 ns, so the oscillator moves
  // instead: an oscillator period of 20,004 ps gives a system clock of
  // 8,001 ps and one of 19,999 ps gives 7,999 ps, and a mix of those with
  // 20,000 ps sets the average. rx_ppm > 0 makes the receive clock fast
  // against the system clock.
  int rx_ppm = 0;
  int ppm_accumulator = 0;

  initial begin
    int period;
    #(3_217);
    forever begin
      period = 2 * OSC_HALF_PS;
      if (rx_ppm != 0) begin
        ppm_accumulator += 8 * (rx_ppm < 0 ? -rx_ppm : rx_ppm);
        if (ppm_accumulator >= 1000) begin
          ppm_accumulator -= 1000;
          period = rx_ppm > 0 ? 20_004 : 19_999;
        end
      end
      if (!osc_stopped) osc_clk = 1'b1;
      #(period / 2);
      osc_clk = 1'b0;
      #(period - period / 2);
    end
  end

  initial begin
    #(REF_PHASE_PS);
    forever begin
      if (!ref_stopped) sample_ref_clk = 1'b1;
      #(REF_HALF_PS);
      sample_ref_clk = 1'b0;
      #(REF_HALF_PS);
    end
  end

  // Pins
  logic [3:0][7:0] adc_d;
  logic [3:0]      adc_dco;
  logic [3:0]      adc_csb, adc_sclk, adc_sync;
  wire  [3:0]      adc_sdio;
  logic [3:0]      model_sdio_out, model_sdio_oe;
  longint          source_index [4];
  logic [7:0]      source_value [4];

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        rgmii_rxc, rgmii_rx_ctl;
  logic [3:0]  rgmii_rxd;
  logic        phy_mdc, phy_rst_n;
  wire         phy_mdio;
  logic        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
  logic [3:0]  led;

  // Board pull-ups on the shared lines
  for (genvar i = 0; i < 32; i++) begin : g_dq_pull
    pullup (sdram_dq[i]);
  end
  pullup (phy_mdio);

  logic flash_miso;
  logic phy_int_n;

  rgmii_partner u_partner (
    .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd)
  );

`ifdef TB_SDRAM_MODEL
  sdram_model u_sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );
`endif

`ifdef TB_FLASH_MODEL
  // Busy times of the part scaled by 1/10,000: a page program takes 0.3 us and
  // a sector erase 200 us, so that an erase fits into a case
  int unsigned flash_errors, flash_ignored, flash_programs, flash_erases;

  spi_flash_model #(.BUSY_SCALE(0.0001)) u_flash (
    .sclk(dut.u_flash_io.user_mclk.mclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso),
    .wp_n(flash_wp_n), .hold_n(flash_hold_n),
    .errors(flash_errors), .ignored(flash_ignored), .programs(flash_programs), .erases(flash_erases)
  );
`else
  assign flash_miso = 1'b1;
`endif

`ifdef TB_MDIO_MODEL
  mdio_phy_model u_phy (.rst_n(phy_rst_n), .mdc(phy_mdc), .mdio(phy_mdio), .int_n(phy_int_n));
`else
  assign phy_int_n = 1'b1;
`endif

  // Every rule that a part model finds broken fails the case
`ifdef TB_SDRAM_MODEL
  always @(u_sdram.errors) tb_model_errors(0, int'(u_sdram.errors));
`endif
`ifdef TB_FLASH_MODEL
  always @(flash_errors) tb_model_errors(1, int'(flash_errors));
  always @(flash_ignored) tb_model_errors(3, int'(flash_ignored));
`endif
`ifdef TB_MDIO_MODEL
  always @(u_phy.errors) tb_model_errors(2, int'(u_phy.errors));
`endif

  // Commands and write data on the SDRAM pins, as the part samples them
  always @(posedge sdram_clk)
    tb_sdram_pins(int'(sdram_cke), int'(sdram_cs_n), int'(sdram_ras_n), int'(sdram_cas_n), int'(sdram_we_n),
                  int'(sdram_ba), int'(sdram_a), int'(sdram_dqm), int'(sdram_dq));

  // Flash commands. The clock leaves through USRMCLK and has no pin of its own.
  always @(posedge dut.u_flash_io.user_mclk.mclk) tb_flash_clock(int'(flash_cs_n), int'(flash_mosi));
  always @(posedge flash_cs_n) tb_flash_deselect();

  // The bridge requests while a debug transfer is open
  bit debug_open = 1'b0;

  always @(posedge osc_clk) begin
    if (dut.bridge_req.en && (debug_open || dut.debug_req.en)) tb_bus_meeting();
    if (dut.debug_req.en) debug_open = 1'b1;
    else if (dut.debug_rsp.ack || dut.debug_rsp.err) debug_open = 1'b0;
  end

  // A millisecond of the lease timer lasts 100 us, so that a lease timeout fits into a case
  localparam int MS_CYCLES = 12_500;

`ifdef TB_NETLIST
`include "tb_netlist_dut.svh"
`else
  dso_top #(.INDEX_START(INDEX_START), .MS_CYCLES(MS_CYCLES)) dut (
    .osc_clk(osc_clk), .sample_ref_clk(sample_ref_clk),
    .adc0_d(adc_d[0]), .adc0_dco(adc_dco[0]), .adc0_csb(adc_csb[0]), .adc0_sclk(adc_sclk[0]),
    .adc0_sdio(adc_sdio[0]), .adc0_sync(adc_sync[0]),
    .adc1_d(adc_d[1]), .adc1_dco(adc_dco[1]), .adc1_csb(adc_csb[1]), .adc1_sclk(adc_sclk[1]),
    .adc1_sdio(adc_sdio[1]), .adc1_sync(adc_sync[1]),
    .adc2_d(adc_d[2]), .adc2_dco(adc_dco[2]), .adc2_csb(adc_csb[2]), .adc2_sclk(adc_sclk[2]),
    .adc2_sdio(adc_sdio[2]), .adc2_sync(adc_sync[2]),
    .adc3_d(adc_d[3]), .adc3_dco(adc_dco[3]), .adc3_csb(adc_csb[3]), .adc3_sclk(adc_sclk[3]),
    .adc3_sdio(adc_sdio[3]), .adc3_sync(adc_sync[3]),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_rst_n(phy_rst_n), .phy_int_n(phy_int_n),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso), .flash_wp_n(flash_wp_n),
    .flash_hold_n(flash_hold_n),
    .led(led)
  );
`endif

  // ADC models
  int     power_up_count = 0;
  int     power_up_seed  = 1;
  int     stop_count [4] = '{0, 0, 0, 0};
  longint stop_length_ps [4];
  int     skew_count [4] = '{0, 0, 0, 0};
  int     skew_ps [4];

  for (genvar c = 0; c < 4; c++) begin : g_adc
    adc_model #(.CHANNEL(c)) u_adc (
      .lane(adc_d[c]), .dco(adc_dco[c]), .sync(adc_sync[c]),
      .spi_csb(adc_csb[c]), .spi_sclk(adc_sclk[c]), .spi_sdio_in(adc_sdio[c]),
      .spi_sdio_out(model_sdio_out[c]), .spi_sdio_oe(model_sdio_oe[c]),
      .source_index(source_index[c]), .source_value(source_value[c])
    );

    assign adc_sdio[c] = model_sdio_oe[c] ? model_sdio_out[c] : 1'bz;

    always @(source_index[c]) source_value[c] = tb_source(c, source_index[c]);

    // New skews and phases, as after a power cycle of the board
    always @(power_up_count) begin
      u_adc.sync_nominal_ps = 1000;
      u_adc.sync_spread_ps  = 1400;
      u_adc.lane_spread_ps  = 800;
      u_adc.power_up(longint'(power_up_seed) * 4 + c);
    end

    always @(stop_count[c]) u_adc.stop_clock(stop_length_ps[c]);

    always @(skew_count[c]) u_adc.sync_skew_ps = skew_ps[c];
  end

`ifdef TB_NETLIST
`include "tb_netlist_bus.svh"
`else
  // Register bus through the testbench master of the top level
  task automatic bus_access(input logic read, input logic [15:0] addr, input logic [31:0] wdata,
                            input bit at_once, output logic [31:0] rdata, output logic err);
    int wait_clocks;
    if (!at_once) @(negedge osc_clk);
    dut.debug_req = '{en: 1'b1, read: read, addr: addr, wdata: wdata};
    @(negedge osc_clk);
    dut.debug_req.en = 1'b0;
    wait_clocks = 0;
    while (!dut.debug_rsp.ack && !dut.debug_rsp.err && wait_clocks < 2000) begin
      @(negedge osc_clk);
      wait_clocks++;
    end
    rdata = dut.debug_rsp.rdata;
    err   = dut.debug_rsp.err || wait_clocks >= 2000;
    if (wait_clocks >= 2000) rdata = 32'hDEAD_0000;
  endtask
`endif

  // Command loop. tb_main.cpp hands out one command at a time and gets its result.
  localparam int OP_END        = 0;
  localparam int OP_WRITE      = 1;
  localparam int OP_READ       = 2;
  localparam int OP_WAIT_NS    = 3;
  localparam int OP_WAIT_TRIG  = 4;
  localparam int OP_POWER_UP   = 5;
  localparam int OP_STOP_ADC   = 6;
  localparam int OP_STOP_REF   = 7;
  localparam int OP_WAIT_RESET = 8;
  localparam int OP_SET_INDEX  = 9;
  localparam int OP_RING_READ  = 10;
  localparam int OP_POWER_OFF  = 11;
  localparam int OP_SYNC_SKEW  = 12;
  localparam int OP_WAIT_ETH   = 13;
  localparam int OP_OSC_PPM    = 14;
  localparam int OP_PHY_SKIP   = 15;
  localparam int OP_RXC_STOP   = 16;

  // The ring read address is taken over from the drain while a record is read back
  logic [12:0] ring_force_address = '0;
  bit          ring_forcing = 1'b0;

  always @(ring_forcing) begin
    if (ring_forcing) force dut.ring_rd_addr = {4{ring_force_address}};
    else              release dut.ring_rd_addr;
  end

  initial begin
    int op, arg0, arg1, arg2;
    logic [31:0] rdata;
    logic err;
`ifndef TB_NETLIST
    dut.debug_req = '0;
`endif
    forever begin
      tb_command(op, arg0, arg1, arg2);
      case (op)
        OP_END: $finish;
        OP_WRITE: begin
          bus_access(1'b0, arg0[15:0], arg1, 1'b0, rdata, err);
          tb_bus_done(int'(err), rdata);
        end
        OP_READ: begin
          bus_access(1'b1, arg0[15:0], 32'd0, arg1[0], rdata, err);
          tb_bus_done(int'(err), rdata);
        end
        OP_WAIT_NS: begin
          #(longint'(arg0) * 1000 + longint'(arg1));
          tb_wait_done(0);
        end
        OP_WAIT_TRIG: begin
          repeat (arg0) @(posedge dut.clk_trig);
          tb_wait_done(0);
        end
        OP_POWER_UP: begin
          power_up_seed = arg0;
          power_up_count++;
          #1;
          tb_wait_done(0);
        end
        OP_STOP_ADC: begin
          stop_length_ps[arg0[1:0]] = longint'(arg1) * 1000;
          stop_count[arg0[1:0]]++;
          tb_wait_done(0);
        end
        OP_STOP_REF: begin
          ref_stopped = 1'b1;
          #(longint'(arg0) * 1000);
          ref_stopped = 1'b0;
          tb_wait_done(0);
        end
        OP_WAIT_RESET: begin
          // arg0 selects the domain reset to wait for, arg1 its level
          case (arg0)
            0: while (dut.rst_sys !== arg1[0]) @(negedge osc_clk);
            1: while (dut.rst_trig !== arg1[0]) @(negedge osc_clk);
            2: while (dut.rst_eth_tx !== arg1[0]) @(negedge osc_clk);
            4: while (dut.rst_eth_rx !== arg1[0]) @(negedge osc_clk);
            // The control reset is asserted by the first clock edge, so wait for the lock first
            default: while (!(dut.sys_locked === 1'b1 && dut.rst_ctrl === arg1[0])) @(negedge osc_clk);
          endcase
          tb_wait_done(0);
        end
        OP_SET_INDEX: begin
          // Start index of the sample counter, written in the first trigger
          // clock after the reset, so that one build serves every start value
          while (!(dut.trig_locked === 1'b1 && dut.sys_locked === 1'b1 && dut.rst_ctrl === 1'b0
                   && dut.rst_trig === 1'b0)) @(negedge osc_clk);
          @(negedge dut.clk_trig);
          dut.u_trig.u_apply.block_index = 61'({arg1, arg0});
          tb_wait_done(0);
        end
        OP_RING_READ: begin
          ring_force_address = arg0[12:0];
          ring_forcing = 1'b1;
          @(negedge dut.clk_sys);
          for (int i = 0; i < arg1; i++) begin
            ring_force_address = 13'(arg0 + i);
            @(negedge dut.clk_sys);
          end
          repeat (3) @(negedge dut.clk_sys);
          ring_forcing = 1'b0;
          tb_wait_done(0);
        end
        OP_WAIT_ETH: begin
          // Up to arg0 ns, or until the next frame from the image ends
          longint deadline;
          int     seen;
          deadline = longint'($time) + longint'(arg0) * 1000;
          seen = tb_eth_wake();
          while (longint'($time) < deadline && tb_eth_wake() == seen) @(posedge rgmii_rxc);
          tb_wait_done(0);
        end
        OP_RXC_STOP: begin
          u_partner.stopped = 1'b1;
          #(longint'(arg0) * 1000);
          u_partner.stopped = 1'b0;
          tb_wait_done(0);
        end
        OP_PHY_SKIP: begin
`ifdef TB_MDIO_MASTER
          // The reset ends first and then the start-up time, each a few clocks after the move
          while (!(dut.sys_locked === 1'b1 && dut.rst_ctrl === 1'b0)) @(negedge osc_clk);
          @(negedge osc_clk);
          dut.u_mdio.sequence_count = dut.u_mdio.RESET_CYCLES - 3;
          repeat (10) @(negedge osc_clk);
          dut.u_mdio.sequence_count = dut.u_mdio.RESET_CYCLES + dut.u_mdio.START_CYCLES - 3;
          repeat (10) @(negedge osc_clk);
`endif
          tb_wait_done(0);
        end
        OP_OSC_PPM: begin
          rx_ppm = arg0;
          tb_wait_done(0);
        end
        OP_SYNC_SKEW: begin
          skew_ps[arg0[1:0]] = arg1;
          skew_count[arg0[1:0]]++;
          #1;
          tb_wait_done(0);
        end
        OP_POWER_OFF: begin
          // Board power cycle: both clock sources stop, the ADCs come back with new skews
          osc_stopped = 1'b1;
          ref_stopped = 1'b1;
          power_up_seed = arg1;
          power_up_count++;
          #(longint'(arg0) * 1000);
          osc_stopped = 1'b0;
          ref_stopped = 1'b0;
          tb_wait_done(0);
        end
        default: begin
          $display("tb_top: unknown command %0d", op);
          $finish;
        end
      endcase
      tb_note_time($time);
    end
  end

  // Trigger domain, sampled at every trigger clock edge before it updates
`define TB_CHAIN(c) dut.u_trig.g_chan[c].u_chain

`define TB_OBSERVE(c) \
    tb_block(longint'(dut.u_trig.chain_index), int'(dut.u_trig.chain_tag[c].valid), c, \
             longint'(dut.u_trig.chain_x[c])); \
    if (`TB_CHAIN(c).tap_edge_tag.valid) \
      for (int s = 0; s < 3; s++) \
        if (`TB_CHAIN(c).tap_edges[s].valid) \
          tb_edge(c, int'(`TB_CHAIN(c).tap_edge_tag.blk), s, int'(`TB_CHAIN(c).tap_edges[s].pos), \
                  int'(`TB_CHAIN(c).tap_edges[s].rising), int'(`TB_CHAIN(c).tap_edges[s].raw), \
                  int'(`TB_CHAIN(c).tap_edges[s].corr), int'(`TB_CHAIN(c).tap_edges[s].stamp)); \
    if (`TB_CHAIN(c).tap_bit_tag.valid) \
      for (int s = 0; s < 3; s++) \
        if (`TB_CHAIN(c).tap_bits[s].valid) \
          tb_bit(c, int'(`TB_CHAIN(c).tap_bit_tag.blk), s, int'(`TB_CHAIN(c).tap_bits[s].value), \
                 int'(`TB_CHAIN(c).tap_bits[s].start), int'(`TB_CHAIN(c).tap_bits[s].stop)); \
    if (`TB_CHAIN(c).tap_symbol_tag.valid && `TB_CHAIN(c).tap_symbol.valid) \
      tb_symbol(c, int'(`TB_CHAIN(c).tap_symbol_tag.blk), int'(`TB_CHAIN(c).tap_symbol.code), \
                int'(`TB_CHAIN(c).tap_symbol.k), int'(`TB_CHAIN(c).tap_symbol.data), \
                int'(`TB_CHAIN(c).tap_symbol.code_err), int'(`TB_CHAIN(c).tap_symbol.disp_err), \
                int'(`TB_CHAIN(c).tap_symbol.start), int'(`TB_CHAIN(c).tap_symbol.stop)); \
    tb_held(c, int'(dut.u_trig.u_combiner.decision_held[c]), int'(dut.u_trig.u_combiner.inc_drop[c]), \
            decision_blk_last[c]); \
    decision_blk_last[c] = int'(`TB_CHAIN(c).decision_tag.blk); \
    if (`TB_CHAIN(c).tap_edge_tag.valid && `TB_CHAIN(c).inc_overflow != 0) \
      tb_overflow(c, int'(`TB_CHAIN(c).tap_edge_tag.blk), int'(`TB_CHAIN(c).inc_overflow)); \
    if (`TB_CHAIN(c).decision_tag.valid) begin \
      for (int k = 0; k < 4; k++) \
        if (`TB_CHAIN(c).decision[k].valid) \
          tb_decision(c, int'(`TB_CHAIN(c).decision_tag.blk), int'(`TB_CHAIN(c).decision[k].mode), \
                      longint'(`TB_CHAIN(c).decision[k].index), int'(`TB_CHAIN(c).decision[k].frac), k); \
      tb_match(c, int'(`TB_CHAIN(c).decision_tag.blk), int'(`TB_CHAIN(c).inc_match)); \
    end

  int decision_blk_last [4] = '{0, 0, 0, 0};

  always @(posedge dut.clk_trig) begin
    tb_clock_begin(longint'(dut.u_trig.chain_index), int'(dut.rst_trig));
    `TB_OBSERVE(0)
    `TB_OBSERVE(1)
    `TB_OBSERVE(2)
    `TB_OBSERVE(3)
    if (dut.u_trig.accept)
      tb_accept(int'(dut.u_trig.accept_source), int'(dut.u_trig.accept_mode),
                longint'(dut.u_trig.accept_index), int'(dut.u_trig.accept_frac));
    if (dut.u_trig.event_valid)
      tb_event(longint'(dut.u_trig.event_rec.index), int'(dut.u_trig.event_rec.channel),
               int'(dut.u_trig.event_rec.kind), int'(dut.u_trig.event_rec.field),
               int'(dut.u_trig.event_rec.value));
    tb_clock_end(longint'(dut.u_trig.chain_index), int'(dut.u_trig.ring_frozen), int'(dut.rst_trig), $time);
  end

  // Ring read port in the system domain. The data of an address arrives two
  // clocks after it.
  logic [3:0][12:0] ring_address_last, ring_address_before;
  logic [3:0]       ring_enable_last = '0, ring_enable_before = '0;

`define TB_RING(c) \
    if (ring_enable_before[c] && !dut.rst_sys) \
      tb_ring_word(c, int'(ring_address_before[c]), longint'(dut.ring_rd_data[c]), \
                   int'(dut.u_trig.g_ring[c].u_ring.rd_valid)); \
    ring_address_before[c] = ring_address_last[c]; \
    ring_enable_before[c]  = ring_enable_last[c]; \
    ring_address_last[c]   = dut.ring_rd_addr[c]; \
    ring_enable_last[c]    = dut.ring_rd_en[c];

  always @(posedge dut.clk_sys) begin
    `TB_RING(0)
    `TB_RING(1)
    `TB_RING(2)
    `TB_RING(3)
  end

endmodule
