// Top-level testbench of the acquisition image, driven from tb_main.cpp
`timescale 1ps/1ps
module tb_top
  import dso_pkg::*;
#(
  parameter logic [63:0] INDEX_START     = 64'd0,
  parameter bit          SEQUENCE_OPTION = 1'b1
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
  import "DPI-C" function void tb_event_refused();
  import "DPI-C" function void tb_match(input int channel, input int blk, input int pulse);
  import "DPI-C" function void tb_a_match(input int channel, input int blk, input int offset);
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
  import "DPI-C" function void tb_domain_reset(input int domain, input int level, input longint time_ps);
  import "DPI-C" function void tb_model_errors(input int model, input int count);
  import "DPI-C" function void tb_rw_collision(input string memory, input int unit, input int address);
  import "DPI-C" function void tb_taken_in_reset(input string port, input int address);
  import "DPI-C" function void tb_record_changed(input string what, input int value);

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

  sdram_model u_sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // Busy times of the part scaled by 1/10,000: a page program takes 0.3 us and
  // a sector erase 200 us, so that an erase fits into a case
  int unsigned flash_errors, flash_ignored, flash_programs, flash_erases;

  spi_flash_model #(.BUSY_SCALE(0.0001)) u_flash (
    .sclk(dut.u_flash_io.user_mclk.mclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso),
    .wp_n(flash_wp_n), .hold_n(flash_hold_n),
    .errors(flash_errors), .ignored(flash_ignored), .programs(flash_programs), .erases(flash_erases)
  );

  mdio_phy_model u_phy (.rst_n(phy_rst_n), .mdc(phy_mdc), .mdio(phy_mdio), .int_n(phy_int_n));

  // Every rule that a part model finds broken fails the case
  always @(u_sdram.errors) tb_model_errors(0, int'(u_sdram.errors));
  always @(flash_errors) tb_model_errors(1, int'(flash_errors));
  always @(flash_ignored) tb_model_errors(3, int'(flash_ignored));
  always @(u_phy.errors) tb_model_errors(2, int'(u_phy.errors));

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

  // Domain resets at their source
  always @(dut.rst_sys)    tb_domain_reset(0, int'(dut.rst_sys), $time);
  always @(dut.rst_trig)   tb_domain_reset(1, int'(dut.rst_trig), $time);
  always @(dut.rst_eth_tx) tb_domain_reset(2, int'(dut.rst_eth_tx), $time);

  // A millisecond of the lease timer lasts 100 us, so that a lease timeout fits into a case
  localparam int MS_CYCLES = 12_500;

`ifdef TB_NETLIST
`include "tb_netlist_dut.svh"
`else
  dso_top #(.INDEX_START(INDEX_START), .MS_CYCLES(MS_CYCLES), .SEQUENCE_OPTION(SEQUENCE_OPTION)) dut (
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

    // Only a skew that a case sets, not the process's first run at time 0, which would
    // overwrite the skew drawn at power-up
    always @(skew_count[c]) if (skew_count[c] != 0) u_adc.sync_skew_ps = skew_ps[c];
  end

`ifdef TB_NETLIST
`include "tb_netlist_bus.svh"
`elsif TB_JTAG
`include "tb_jtag_bus.svh"
`else
  // Register bus through the testbench master of the top level
  task automatic bus_access(input logic read, input logic [15:0] addr, input logic [31:0] wdata,
                            input bit at_once, input int limit, output logic [31:0] rdata, output logic err);
    int wait_clocks;
    if (!at_once) @(negedge osc_clk);
    dut.debug_req = '{master: 1'b1, en: 1'b1, read: read, addr: addr, wdata: wdata};
    @(negedge osc_clk);
    dut.debug_req.en = 1'b0;
    wait_clocks = 0;
    while (!dut.debug_rsp.ack && !dut.debug_rsp.err && wait_clocks < limit) begin
      @(negedge osc_clk);
      wait_clocks++;
    end
    rdata = dut.debug_rsp.rdata;
    err   = dut.debug_rsp.err || wait_clocks >= limit;
    if (wait_clocks >= limit) rdata = 32'hDEAD_0000;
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
  localparam int OP_POWER_OFF  = 11;
  localparam int OP_SYNC_SKEW  = 12;
  localparam int OP_WAIT_ETH   = 13;
  localparam int OP_OSC_PPM    = 14;
  localparam int OP_PHY_SKIP   = 15;
  localparam int OP_RXC_STOP   = 16;
  localparam int OP_OSC_STOP   = 17;
  localparam int OP_PHY_EVENT  = 18;
  localparam int OP_FLASH_HOLD = 19;
  localparam int OP_FLASH_LIMIT = 20;
  localparam int OP_FLASH_CUT  = 21;
  localparam int OP_JTAG_TAP_RESET = 22;
  localparam int OP_WAIT_CTRL  = 23;
  localparam int OP_ACCESS_STOP_REF = 24;

  initial begin
    int op, arg0, arg1, arg2;
    logic [31:0] rdata;
    logic err;
`ifdef DSO_DEBUG_BUS
    dut.debug_req = '0;
`endif
    forever begin
      tb_command(op, arg0, arg1, arg2);
      case (op)
        OP_END: $finish;
        // Bit 0 of the flags presents the transfer at once, bit 1 waits only 100 clocks for its answer
        OP_WRITE: begin
          bus_access(1'b0, arg0[15:0], arg1, arg2[0], arg2[1] ? 100 : 2000, rdata, err);
          tb_bus_done(int'(err), rdata);
        end
        OP_READ: begin
          bus_access(1'b1, arg0[15:0], 32'd0, arg1[0], arg1[1] ? 100 : 2000, rdata, err);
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
        // Ends at a falling edge, where a transfer presented at once starts
        OP_WAIT_CTRL: begin
          repeat (arg0) @(negedge osc_clk);
          tb_wait_done(0);
        end
        // A transfer presented at once (address in arg0[15:0], read in arg0[16], write data in arg1),
        // and the sample reference stopped for arg2 ns from arg0[31:24] control clocks after it, so the
        // trigger PLL can lose lock while the transfer is in flight
        OP_ACCESS_STOP_REF: begin
          fork
            bus_access(arg0[16], arg0[15:0], arg1, 1'b1, 2000, rdata, err);
            begin
              repeat (arg0[31:24]) @(negedge osc_clk);
              ref_stopped = 1'b1;
              #(longint'(arg2) * 1000);
              ref_stopped = 1'b0;
            end
          join
          tb_bus_done(int'(err), rdata);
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
            // Each reset at its source, before the control-side slaves see it through their
            // synchronizers, which lag it by 2 to 3 clocks
            0: while (dut.rst_sys !== arg1[0]) @(negedge osc_clk);
            1: while (dut.rst_trig !== arg1[0]) @(negedge osc_clk);
            2: while (dut.rst_eth_tx !== arg1[0]) @(negedge osc_clk);
            4: while (dut.rst_eth_rx !== arg1[0]) @(negedge osc_clk);
            // Both Ethernet resets, which leave from one request
            5: while (dut.rst_eth_tx !== arg1[0] || dut.rst_eth_rx !== arg1[0]) @(negedge osc_clk);
            // Capture of ADC 0 to 3: the sequencer's reset request, and its end at the release
            8, 9, 10, 11:
              while (arg1[0] ? capture_reset[arg0 - 8] !== 1'b1 : capture_training[arg0 - 8] !== 1'b0)
                @(negedge osc_clk);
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
        OP_WAIT_ETH: begin
          // Up to arg0 ns, or until the next frame from the image ends
          longint deadline;
          int     seen;
          deadline = longint'($time) + longint'(arg0) * 1000;
          seen = tb_eth_wake();
          while (longint'($time) < deadline && tb_eth_wake() == seen) @(posedge rgmii_rxc);
          tb_wait_done(0);
        end
        OP_OSC_STOP: begin
          osc_stopped = 1'b1;
          #(longint'(arg0) * 1000);
          osc_stopped = 1'b0;
          tb_wait_done(0);
        end
        OP_RXC_STOP: begin
          u_partner.stopped = 1'b1;
          #(longint'(arg0) * 1000);
          u_partner.stopped = 1'b0;
          tb_wait_done(0);
        end
        OP_PHY_SKIP: begin
          // The reset ends first and then the start-up time, each a few clocks after the move
          while (!(dut.sys_locked === 1'b1 && dut.rst_ctrl === 1'b0)) @(negedge osc_clk);
          @(negedge osc_clk);
          dut.u_mdio.sequence_count = dut.u_mdio.RESET_CYCLES - 3;
          repeat (10) @(negedge osc_clk);
          dut.u_mdio.sequence_count = dut.u_mdio.RESET_CYCLES + dut.u_mdio.START_CYCLES - 3;
          repeat (10) @(negedge osc_clk);
          tb_wait_done(0);
        end
        OP_PHY_EVENT: begin
          u_phy.raise_event(arg0);
          tb_wait_done(0);
        end
        OP_FLASH_HOLD: begin
          u_flash.hold(arg0);
          tb_wait_done(0);
        end
        OP_FLASH_LIMIT: begin
          // The writer's time limit in the first control clock of poll step arg0 of a command
          while (!(dut.u_flash.busy === 1'b1 && int'(dut.u_flash.step) == arg0)) @(negedge dut.clk_ctrl);
          tb_wait_done(int'(dut.u_flash.limit));
        end
        OP_FLASH_CUT: begin
          // The 10 ms and 4 s limits are cut short like the PHY reset sequence
          @(negedge dut.clk_ctrl);
          dut.u_flash.limit = arg0;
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
        // Only the JTAG build has the port, and the other builds answer all ones
        OP_JTAG_TAP_RESET: begin
`ifdef TB_JTAG
          tap_reset_during_write(arg0[15:0], arg1, rdata);
          tb_wait_done(int'(rdata));
`else
          tb_wait_done(-1);
`endif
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
      if (`TB_CHAIN(c).inc_a_match) \
        tb_a_match(c, int'(`TB_CHAIN(c).decision_tag.blk), int'($signed(`TB_CHAIN(c).decision_offset[0]))); \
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
    if (dut.u_trig.event_valid && dut.u_trig.event_full) tb_event_refused();
    tb_clock_end(longint'(dut.u_trig.chain_index), int'(dut.u_trig.ring_frozen), int'(dut.rst_trig), $time);
  end

  // The trigger record's distance is formed in the two clocks after an acceptance and then
  // holds until the next one, also through a trigger reset, so a record that froze before the
  // reset keeps its own distance and a later record never carries an older one
  logic [31:0] distance_last;
  int          since_accept = 0;

  always @(posedge dut.clk_trig) begin
    if (dut.u_trig.accept) since_accept = 0;
    else if (since_accept < 3) since_accept++;
    else if (dut.u_trig.seg_distance != distance_last)
      tb_record_changed("trigger record distance", int'(dut.u_trig.seg_distance));
    distance_last = dut.u_trig.seg_distance;
  end

  logic [3:0] capture_reset;
  logic [3:0] capture_training;

  assign capture_reset    = {dut.u_adc3.capture_reset_request, dut.u_adc2.capture_reset_request,
                             dut.u_adc1.capture_reset_request, dut.u_adc0.capture_reset_request};
  assign capture_training = {dut.u_adc3.u_ctrl.training, dut.u_adc2.u_ctrl.training,
                             dut.u_adc1.u_ctrl.training, dut.u_adc0.u_ctrl.training};

  // Ports in reset. While the control domain is in reset no transfer may reach a slave or be
  // answered. A transfer that reaches the trigger, SDRAM or network slave three or more
  // control clocks into the reset of the domain behind it, which leaves the slave time to see
  // that reset through its synchronizer, must be refused, and so must a write of the serial
  // port or a training setting of a capture unit while its sequence runs.
  int       trig_reset_clocks = 0;
  int       sys_reset_clocks  = 0;
  bit [2:0] taken_in_reset = '0;
  bit [3:0] capture_port_busy = '0;

`define TB_REFUSE(flag, index, port) \
    if (flag && dut.slave_rsp[index].ack && !dut.slave_rsp[index].err) \
      tb_taken_in_reset(port, int'(dut.slave_req[index].addr)); \
    if (dut.slave_rsp[index].ack || dut.slave_rsp[index].err) flag = 1'b0;

`define TB_CAPTURE_PORT(n) \
    `TB_REFUSE(capture_port_busy[n], bus_pkg::SLAVE_ADC0 + n, "capture serial port or training setting") \
    if (dut.slave_req[bus_pkg::SLAVE_ADC0 + n].en && !dut.slave_req[bus_pkg::SLAVE_ADC0 + n].read) begin \
      automatic logic [7:0] offset = dut.slave_req[bus_pkg::SLAVE_ADC0 + n].addr[7:0]; \
      capture_port_busy[n] = (offset == 8'h0B && dut.u_adc``n.u_ctrl.training) \
                             || ((offset == 8'h06 || offset == 8'h09 || offset == 8'h0A) \
                                 && dut.u_adc``n.u_ctrl.settings_locked); \
    end

  always @(posedge osc_clk) begin
    if (dut.sys_locked === 1'b1 && dut.rst_ctrl === 1'b1) begin
      for (int i = 0; i < bus_pkg::SLAVES; i++)
        if (dut.slave_req[i].en) tb_taken_in_reset("register bus during the control reset", int'(dut.slave_req[i].addr));
      if (dut.debug_rsp.ack || dut.debug_rsp.err || dut.bridge_rsp.ack || dut.bridge_rsp.err)
        tb_taken_in_reset("register bus answer during the control reset", 0);
    end

    `TB_REFUSE(taken_in_reset[0], bus_pkg::SLAVE_TRIG, "trigger slave")
    `TB_REFUSE(taken_in_reset[1], bus_pkg::SLAVE_SDRAM, "SDRAM slave")
    `TB_REFUSE(taken_in_reset[2], bus_pkg::SLAVE_NET, "network slave")
    if (dut.slave_req[bus_pkg::SLAVE_TRIG].en)  taken_in_reset[0] = trig_reset_clocks >= 3;
    if (dut.slave_req[bus_pkg::SLAVE_SDRAM].en) taken_in_reset[1] = sys_reset_clocks >= 3;
    if (dut.slave_req[bus_pkg::SLAVE_NET].en)   taken_in_reset[2] = sys_reset_clocks >= 3;
    trig_reset_clocks = dut.rst_trig === 1'b1 ? trig_reset_clocks + 1 : 0;
    sys_reset_clocks  = dut.rst_sys === 1'b1 ? sys_reset_clocks + 1 : 0;

    `TB_CAPTURE_PORT(0)
    `TB_CAPTURE_PORT(1)
    `TB_CAPTURE_PORT(2)
    `TB_CAPTURE_PORT(3)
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

  // Memories built with no_rw_check. A read and a write of one address in one clock give
  // undefined read data on the device, while the simulation returns the old word, so only a
  // monitor sees it. Each memory's own rule says where the data of such a read may go unused;
  // any other meeting fails the case. Every signal is sampled before the edge updates it.
`define TB_DRAIN dut.u_seg.u_drain
`define TB_BRIDGE dut.u_bridge
`define TB_REPLY dut.u_bridge.u_reply
`define TB_APPLY dut.u_trig.u_apply
`define TB_RECORD dut.u_trig.u_record

  // Drain event table. The fetch of entry 0 repeats in every clock until the generator
  // starts, so it may meet a scan write, but a fresh fetch must follow before the
  // generator loads an event address from it.
  localparam int DRAIN_G_EVENT = 1;
  bit drain_fetch_stale = 1'b0;

  // Meetings that a rule allowed, reported at the end
  int met_drain = 0, met_table = 0, met_replay = 0, met_symbol = 0, met_bridge = 0;

  final $display("memory monitor: allowed meetings of drain fetch %0d, correction table %0d, replay buffer %0d, symbol ring %0d, bridge stores %0d",
                 met_drain, met_table, met_replay, met_symbol, met_bridge);

  always @(posedge dut.clk_sys) begin
    bit scan_write;
    scan_write = `TB_DRAIN.event_pipe[4]
                 && (`TB_DRAIN.start_hi_gt || (&`TB_DRAIN.start_hi_eq && `TB_DRAIN.start_lo_ge))
                 && (`TB_DRAIN.end_hi_lt || (&`TB_DRAIN.end_hi_eq && `TB_DRAIN.end_lo_lt));
    if (`TB_DRAIN.match_read && drain_fetch_stale)
      tb_rw_collision("drain event table, a fetch that met a scan write used without a repeat", 0,
                      int'(`TB_DRAIN.match_index));
    if (scan_write && `TB_DRAIN.match_fetch && `TB_DRAIN.event_count[7:0] == `TB_DRAIN.match_index) begin
      if (int'(`TB_DRAIN.phase) == DRAIN_G_EVENT)
        tb_rw_collision("drain event table, generator fetch", 0, int'(`TB_DRAIN.match_index));
      else begin
        drain_fetch_stale = 1'b1;
        met_drain++;
      end
    end else if (`TB_DRAIN.match_fetch) begin
      drain_fetch_stale = 1'b0;
    end
  end

  // Bridge stores. The command store is read for the command that runs, and the reply
  // store for a stored reply that is being sent.
  always @(posedge dut.clk_sys) begin
    if (`TB_BRIDGE.store_write
        && {`TB_BRIDGE.write_entry, `TB_BRIDGE.store_index} == {`TB_BRIDGE.store_read_entry, `TB_BRIDGE.store_read_addr}) begin
      if (`TB_BRIDGE.executing)
        tb_rw_collision("bridge command store", 0, int'({`TB_BRIDGE.write_entry, `TB_BRIDGE.store_index}));
      else
        met_bridge++;
    end
    if (`TB_REPLY.write_en && `TB_REPLY.write_addr == `TB_REPLY.read_addr) begin
      if (`TB_REPLY.send_state != 3'd0 && `TB_REPLY.from_store)
        tb_rw_collision("bridge reply store", 0, int'(`TB_REPLY.write_addr));
      else
        met_bridge++;
    end
  end

  // Ring delay lines, written and read in every clock at addresses a fixed lag apart once
  // the first reset has loaded them
  logic [3:0] line_loaded = '0;

`define TB_LINE(c) \
    if (line_loaded[c] && dut.u_trig.g_ring[c].u_ring.line_write_addr == dut.u_trig.g_ring[c].u_ring.line_read_addr) \
      tb_rw_collision("ring delay line", c, int'(dut.u_trig.g_ring[c].u_ring.line_write_addr)); \
    if (dut.u_trig.g_ring[c].u_ring.rst) line_loaded[c] = 1'b1;

  // Correction tables. A lookup that meets the table write must take the write data in
  // the next clock instead of the table's output.
  logic [3:0][2:0] table_met = '0;

`define TB_TABLE(c) \
    for (int k = 0; k < 3; k++) begin \
      if (table_met[c][k] && !`TB_CHAIN(c).u_edges.bypass_lookup[k]) \
        tb_rw_collision("correction table, lookup without the write data", 3 * c + k, \
                        int'(`TB_CHAIN(c).u_edges.address[k])); \
      table_met[c][k] = `TB_CHAIN(c).u_edges.write_valid \
                        && `TB_CHAIN(c).u_edges.write_address == `TB_CHAIN(c).u_edges.address[k]; \
      if (table_met[c][k]) met_table++; \
    end

  // Replay buffer of trig_apply. A SET written where the buffer is read is harmless unless
  // the replay takes that read in the next clock.
  localparam logic [2:0] APPLY_CMD_SET = 3'd1;
  bit replay_met = 1'b0;

  // Symbol rings of trig_record. A push where the ring is read is harmless unless the copy
  // of that ring takes the read in the next clock.
  logic [3:0] symbol_met = '0;

`define TB_SYMBOL(c) \
    if (symbol_met[c] && `TB_RECORD.copying && `TB_RECORD.source == 2'(c) \
        && 5'(`TB_RECORD.step) < `TB_RECORD.matched_length) \
      tb_rw_collision("symbol ring, copy", c, int'(`TB_RECORD.read_ptr)); \
    symbol_met[c] = `TB_RECORD.push[c] && `TB_RECORD.write_ptr[c] == `TB_RECORD.read_addr; \
    if (symbol_met[c]) met_symbol++;

  always @(posedge dut.clk_trig) begin
    `TB_LINE(0)
    `TB_LINE(1)
    `TB_LINE(2)
    `TB_LINE(3)
    `TB_TABLE(0)
    `TB_TABLE(1)
    `TB_TABLE(2)
    `TB_TABLE(3)
    if (replay_met && `TB_APPLY.replaying && `TB_APPLY.replay_pos != `TB_APPLY.replay_count && `TB_APPLY.replay_free)
      tb_rw_collision("trig_apply replay buffer, replay", 0, int'(`TB_APPLY.replay_pos));
    replay_met = !`TB_APPLY.rst && `TB_APPLY.cmd_pop && !`TB_APPLY.rearm_take && !`TB_APPLY.replaying
                 && `TB_APPLY.cmd_kind == APPLY_CMD_SET && `TB_APPLY.cmd_field < 8'h50
                 && `TB_APPLY.replay_count == `TB_APPLY.replay_pos;
    if (replay_met) met_replay++;
    `TB_SYMBOL(0)
    `TB_SYMBOL(1)
    `TB_SYMBOL(2)
    `TB_SYMBOL(3)
  end

  // Training results of each capture unit, read by the host while the copy writes
`define TB_RESULTS(n) \
    if (dut.u_adc``n.u_ctrl.copying && !dut.u_adc``n.u_ctrl.copy_wait && dut.u_adc``n.u_ctrl.result_read \
        && dut.u_adc``n.u_ctrl.copy_entry == dut.u_adc``n.u_ctrl.result_entry) \
      tb_rw_collision("capture training results", n, int'(dut.u_adc``n.u_ctrl.copy_entry));

  always @(posedge osc_clk) begin
    `TB_RESULTS(0)
    `TB_RESULTS(1)
    `TB_RESULTS(2)
    `TB_RESULTS(3)
  end

endmodule
