// Acquisition image of the four-channel oscilloscope with the 8b/10b pattern trigger.
// The top level holds the pins, the three PLLs, the domain resets, the register
// bus and its slaves, and the I/O cells of SDRAM, RGMII, MDIO, flash and LEDs.
// The four capture units feed one trigger core, whose frozen rings drain into
// segments in SDRAM that the host reads over Ethernet.
module dso_top
  import dso_pkg::*;
  import bus_pkg::*;
  import sys_pkg::*;
#(
  parameter logic [63:0] INDEX_START      = 64'd0,
  parameter logic [31:0] VERSION          = 32'h0001_0100,
  parameter logic [31:0] BUILD_ID         = 32'h0000_0000,
  parameter bit          GOLDEN           = 1'b0,
  parameter bit          SEQUENCE_OPTION  = 1'b1,
  parameter int          SDRAM_INIT_WAIT  = 25_100,
  parameter int          MS_CYCLES        = 125_000
) (
  // Clocks
  input  logic        osc_clk,
  input  logic        sample_ref_clk,

  // ADC 0, bank 6
  input  logic [7:0]  adc0_d,
  input  logic        adc0_dco,
  output logic        adc0_csb,
  output logic        adc0_sclk,
  inout  wire         adc0_sdio,
  output logic        adc0_sync,

  // ADC 1, bank 6
  input  logic [7:0]  adc1_d,
  input  logic        adc1_dco,
  output logic        adc1_csb,
  output logic        adc1_sclk,
  inout  wire         adc1_sdio,
  output logic        adc1_sync,

  // ADC 2, bank 3
  input  logic [7:0]  adc2_d,
  input  logic        adc2_dco,
  output logic        adc2_csb,
  output logic        adc2_sclk,
  inout  wire         adc2_sdio,
  output logic        adc2_sync,

  // ADC 3, bank 3
  input  logic [7:0]  adc3_d,
  input  logic        adc3_dco,
  output logic        adc3_csb,
  output logic        adc3_sclk,
  inout  wire         adc3_sdio,
  output logic        adc3_sync,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // Ethernet PHY
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_rst_n,
  input  logic        phy_int_n,

  // Configuration flash
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,

  output logic [3:0]  led
);

  // Clocks
  logic clk_ctrl;
  logic clk_sys;
  logic clk_sys_90;
  logic clk_sdram;
  logic clk_trig;
  logic clk_eth_rx;
  logic sys_locked;
  logic trig_locked;
  logic eth_rx_locked;

  assign clk_ctrl = osc_clk;

  sys_pll u_sys_pll (
    .osc_clk(osc_clk), .clk_sys(clk_sys), .clk_sys_90(clk_sys_90), .clk_sdram(clk_sdram),
    .locked(sys_locked)
  );

  trig_pll u_trig_pll (
    .sample_ref_clk(sample_ref_clk), .clk_trig(clk_trig), .locked(trig_locked)
  );

  eth_rx_pll u_eth_rx_pll (
    .rgmii_rxc(rgmii_rxc), .clk_eth_rx(clk_eth_rx), .locked(eth_rx_locked)
  );

  // Resets
  logic       rst_ctrl;
  logic       rst_sys;
  logic       rst_eth_tx;
  logic [2:0] rst_eth_tx_copy;
  logic       rst_trig;
  logic [8:0] rst_trig_copy;
  logic       rst_eth_rx;
  logic [2:0] soft_reset;

  reset_ctrl u_reset (
    .clk_ctrl(clk_ctrl), .clk_sys(clk_sys), .clk_trig(clk_trig), .clk_eth_rx(clk_eth_rx),
    .sys_locked(sys_locked), .trig_locked(trig_locked), .eth_rx_locked(eth_rx_locked),
    .soft_sys(soft_reset[0]), .soft_trig(soft_reset[1]), .soft_eth(soft_reset[2]),
    .rst_ctrl(rst_ctrl), .rst_sys(rst_sys), .rst_eth_tx(rst_eth_tx), .rst_trig(rst_trig),
    .rst_trig_copy(rst_trig_copy), .rst_eth_tx_copy(rst_eth_tx_copy), .rst_eth_rx(rst_eth_rx)
  );

  // Ethernet reset stages, one per unit. The copies stay by their synchronizer, and
  // nextpnr stops on 'slot == nullptr' when they are fixed before packing. A stage
  // takes its data from a flop, so the packer pairs it with no LUT, and the pre-route
  // step (flow/reset_stages.py) moves it to a free slice among its loads. The three
  // units enter and leave the Ethernet reset one clock after the synchronizer.
  (* keep *) logic [2:0] rst_eth_stage;

  always_ff @(posedge clk_sys)
    rst_eth_stage <= rst_eth_tx_copy;

  // Clock status in the control domain
  logic [2:0] locked_now;
  logic [2:0] lock_lost;
  logic [2:0] lost_clear;
  logic [3:0] domain_in_reset;
  logic       sys_in_reset;
  logic       trig_in_reset;
  logic       eth_in_reset;

  clock_status u_clock_status (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .locked({eth_rx_locked, trig_locked, sys_locked}),
    .domain_rst({rst_eth_tx, rst_eth_rx, rst_trig, rst_sys}),
    .lost_clear(lost_clear),
    .locked_now(locked_now), .lock_lost(lock_lost), .domain_in_reset(domain_in_reset)
  );

  assign sys_in_reset  = domain_in_reset[0];
  assign trig_in_reset = domain_in_reset[1];
  assign eth_in_reset  = domain_in_reset[2] || domain_in_reset[3];

  // Register bus masters. The debug master belongs to the testbench, which
  // drives debug_req and reads debug_rsp by name when DSO_DEBUG_BUS is defined.
  // Otherwise it is the JTAG master on ER1.
  bus_req_t bridge_req;
  bus_rsp_t bridge_rsp;
  bus_rsp_t debug_rsp /* verilator public_flat_rd */;
  bus_req_t bus_req;
  bus_rsp_t bus_rsp;

`ifdef DSO_DEBUG_BUS
  bus_req_t debug_req /* verilator public_flat_rw */;
`else
  bus_req_t debug_req;

  jtag_bus_master u_jtag (.clk(clk_ctrl), .rst(rst_ctrl), .bus_req(debug_req), .bus_rsp(debug_rsp));
`endif

  bus_master_mux u_bus_mux (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .bridge_req(bridge_req), .bridge_rsp(bridge_rsp),
    .debug_req(debug_req), .debug_rsp(debug_rsp),
    .bus_req(bus_req), .bus_rsp(bus_rsp)
  );

  // Interconnect
  bus_req_t    slave_req   [SLAVES];
  bus_rsp_t    slave_rsp   [SLAVES];
  logic        slave_ready [SLAVES];
  logic        error_seen;
  logic [31:0] error_code;
  logic [15:0] error_addr;

  bus_interconnect u_bus (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .master_req(bus_req), .master_rsp(bus_rsp),
    .slave_req(slave_req), .slave_rsp(slave_rsp), .slave_ready(slave_ready),
    .error_seen(error_seen), .error_code(error_code), .error_addr(error_addr)
  );

  // Global registers and LEDs
  logic [3:0]  led_value;
  logic        led_host;
  logic [23:0] heartbeat;
  logic        armed;
  logic        armed_ctrl;

  global_regs #(.VERSION(VERSION), .BUILD_ID(BUILD_ID), .SEQUENCE_OPTION(SEQUENCE_OPTION)) u_global (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .bus_req(slave_req[SLAVE_GLOBAL]), .bus_rsp(slave_rsp[SLAVE_GLOBAL]),
    .bus_ready(slave_ready[SLAVE_GLOBAL]),
    .locked(locked_now), .lock_lost(lock_lost), .lost_clear(lost_clear),
    .domain_in_reset(domain_in_reset),
    .error_seen(error_seen), .error_code(error_code), .error_addr(error_addr),
    .soft_reset(soft_reset), .led_value(led_value), .led_host(led_host)
  );

  always_ff @(posedge clk_ctrl) begin
    if (rst_ctrl)
      heartbeat <= '0;
    else
      heartbeat <= heartbeat + 1'b1;
  end

  sync_bit armed_sync (.clk(clk_ctrl), .rst(1'b0), .d(armed), .q(armed_ctrl));

  led_io u_led (
    .clk(clk_ctrl),
    .value(led_host ? led_value : {locked_now[2], armed_ctrl, &locked_now[1:0], heartbeat[23]}),
    .led(led)
  );

  // Capture units
  logic [3:0][7:0][7:0] chan_x;
  logic [3:0]           chan_valid;
  logic [3:0]           retrain_pulse;
  logic [60:0]          block_index;
  logic [3:0]           sdio_out;
  logic [3:0]           sdio_oe;
  logic [3:0]           sdio_in;
  logic [3:0]           adc_clk;

  adc_capture #(.ADC(0)) u_adc0 (
    .adc_d(adc0_d), .adc_dco(adc0_dco), .adc_csb(adc0_csb), .adc_sclk(adc0_sclk),
    .adc_sdio_o(sdio_out[0]), .adc_sdio_oe(sdio_oe[0]), .adc_sdio_i(sdio_in[0]),
    .adc_sync(adc0_sync),
    .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl), .clk_trig(clk_trig), .rst_trig(rst_trig),
    .trig_pll_locked(trig_locked), .block_index(block_index),
    .out_x(chan_x[0]), .out_valid(chan_valid[0]), .retrain_pulse(retrain_pulse[0]),
    .bus_req(slave_req[SLAVE_ADC0]), .bus_rsp(slave_rsp[SLAVE_ADC0]),
    .bus_ready(slave_ready[SLAVE_ADC0]),
    .adc_clk(adc_clk[0])
  );

  adc_capture #(.ADC(1)) u_adc1 (
    .adc_d(adc1_d), .adc_dco(adc1_dco), .adc_csb(adc1_csb), .adc_sclk(adc1_sclk),
    .adc_sdio_o(sdio_out[1]), .adc_sdio_oe(sdio_oe[1]), .adc_sdio_i(sdio_in[1]),
    .adc_sync(adc1_sync),
    .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl), .clk_trig(clk_trig), .rst_trig(rst_trig),
    .trig_pll_locked(trig_locked), .block_index(block_index),
    .out_x(chan_x[1]), .out_valid(chan_valid[1]), .retrain_pulse(retrain_pulse[1]),
    .bus_req(slave_req[SLAVE_ADC0 + 1]), .bus_rsp(slave_rsp[SLAVE_ADC0 + 1]),
    .bus_ready(slave_ready[SLAVE_ADC0 + 1]),
    .adc_clk(adc_clk[1])
  );

  adc_capture #(.ADC(2)) u_adc2 (
    .adc_d(adc2_d), .adc_dco(adc2_dco), .adc_csb(adc2_csb), .adc_sclk(adc2_sclk),
    .adc_sdio_o(sdio_out[2]), .adc_sdio_oe(sdio_oe[2]), .adc_sdio_i(sdio_in[2]),
    .adc_sync(adc2_sync),
    .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl), .clk_trig(clk_trig), .rst_trig(rst_trig),
    .trig_pll_locked(trig_locked), .block_index(block_index),
    .out_x(chan_x[2]), .out_valid(chan_valid[2]), .retrain_pulse(retrain_pulse[2]),
    .bus_req(slave_req[SLAVE_ADC0 + 2]), .bus_rsp(slave_rsp[SLAVE_ADC0 + 2]),
    .bus_ready(slave_ready[SLAVE_ADC0 + 2]),
    .adc_clk(adc_clk[2])
  );

  adc_capture #(.ADC(3)) u_adc3 (
    .adc_d(adc3_d), .adc_dco(adc3_dco), .adc_csb(adc3_csb), .adc_sclk(adc3_sclk),
    .adc_sdio_o(sdio_out[3]), .adc_sdio_oe(sdio_oe[3]), .adc_sdio_i(sdio_in[3]),
    .adc_sync(adc3_sync),
    .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl), .clk_trig(clk_trig), .rst_trig(rst_trig),
    .trig_pll_locked(trig_locked), .block_index(block_index),
    .out_x(chan_x[3]), .out_valid(chan_valid[3]), .retrain_pulse(retrain_pulse[3]),
    .bus_req(slave_req[SLAVE_ADC0 + 3]), .bus_rsp(slave_rsp[SLAVE_ADC0 + 3]),
    .bus_ready(slave_ready[SLAVE_ADC0 + 3]),
    .adc_clk(adc_clk[3])
  );

  // ADC serial data lines
  assign adc0_sdio  = sdio_oe[0] ? sdio_out[0] : 1'bz;
  assign adc1_sdio  = sdio_oe[1] ? sdio_out[1] : 1'bz;
  assign adc2_sdio  = sdio_oe[2] ? sdio_out[2] : 1'bz;
  assign adc3_sdio  = sdio_oe[3] ? sdio_out[3] : 1'bz;
  assign sdio_in[0] = adc0_sdio;
  assign sdio_in[1] = adc1_sdio;
  assign sdio_in[2] = adc2_sdio;
  assign sdio_in[3] = adc3_sdio;

  // Trigger core, with the drain's view of a frozen record
  logic [3:0]        ring_rd_en;
  logic [3:0][12:0]  ring_rd_addr;
  logic [3:0][63:0]  ring_rd_data;
  logic [3:0][1:0]   ring_rd_valid;
  logic [3:0]        sym_rd_en;
  logic [3:0][8:0]   sym_rd_addr;
  logic [3:0][71:0]  sym_rd_data;
  logic [3:0]        ring_frozen;
  logic [3:0][8:0]   sym_next;
  logic [3:0]        sym_wrapped;
  logic              evt_rd_en;
  logic [7:0]        evt_rd_addr;
  event_rec_t        evt_rd_data;
  logic [7:0]        evt_next;
  logic              evt_wrapped;
  logic [63:0]       seg_trigger_index;
  logic [7:0]        seg_trigger_frac;
  logic [2:0]        seg_trigger_source;
  logic [2:0]        seg_trigger_mode;
  logic [16:0]       seg_pre;
  logic [16:0]       seg_length;
  logic [4:0]        seg_pattern_length;
  logic [15:0][10:0] seg_matched;
  logic [31:0]       seg_distance;
  logic [3:0][2:0]   seg_flags;
  logic [16:0]       length_ctrl;
  logic              drain_ready;
  logic              rearm;

  trig_core #(.INDEX_START(INDEX_START), .SEQUENCE_OPTION(SEQUENCE_OPTION)) u_trig (
    .clk_trig(clk_trig), .rst_trig(rst_trig), .rst_trig_copy(rst_trig_copy), .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl),
    .clk_sys(clk_sys),
    .chan_x(chan_x), .chan_valid(chan_valid), .retrain_pulse(retrain_pulse),
    .block_index(block_index),
    .bus_req(slave_req[SLAVE_TRIG]), .bus_rsp(slave_rsp[SLAVE_TRIG]),
    .bus_ready(slave_ready[SLAVE_TRIG]),
    .ring_rd_en(ring_rd_en), .ring_rd_addr(ring_rd_addr), .ring_rd_data(ring_rd_data),
    .ring_rd_valid(ring_rd_valid),
    .sym_rd_en(sym_rd_en), .sym_rd_addr(sym_rd_addr), .sym_rd_data(sym_rd_data),
    .sym_next(sym_next), .sym_wrapped(sym_wrapped),
    .evt_rd_en(evt_rd_en), .evt_rd_addr(evt_rd_addr), .evt_rd_data(evt_rd_data),
    .evt_next(evt_next), .evt_wrapped(evt_wrapped),
    .seg_trigger_index(seg_trigger_index), .seg_trigger_frac(seg_trigger_frac),
    .seg_trigger_source(seg_trigger_source), .seg_trigger_mode(seg_trigger_mode),
    .seg_pre(seg_pre), .seg_length(seg_length),
    .seg_pattern_length(seg_pattern_length), .seg_matched(seg_matched), .seg_flags(seg_flags),
    .seg_distance(seg_distance),
    .length_ctrl(length_ctrl), .drain_ready(drain_ready), .rearm(rearm),
    .armed(armed), .ring_frozen(ring_frozen)
  );

  // SDRAM controller, segments and readout
  logic        sdram_cke_d;
  logic        sdram_cs_n_d;
  logic        sdram_ras_n_d;
  logic        sdram_cas_n_d;
  logic        sdram_we_n_d;
  logic [1:0]  sdram_ba_d;
  logic [12:0] sdram_a_d;
  logic [3:0]  sdram_dqm_d;
  logic [31:0] sdram_dq_out;
  logic [31:0] sdram_dq_oe;
  logic [31:0] sdram_dq_in;

  logic        wr_req, wr_grant, wr_data_en, wr_done;
  burst_addr_t wr_addr;
  logic [31:0] wr_data;
  logic        rd_req, rd_grant, rd_data_valid, rd_done;
  burst_addr_t rd_addr;
  logic [31:0] rd_data;
  logic        sdram_init_done;
  logic        refresh_pulse;
  logic [7:0]  read_wait;
  logic        read_wait_valid;

  sdram_ctrl #(.INIT_WAIT_CYCLES(SDRAM_INIT_WAIT)) u_sdram (
    .clk_sys(clk_sys), .rst_sys(rst_sys),
    .wr_req(wr_req), .wr_addr(wr_addr), .wr_grant(wr_grant), .wr_data_en(wr_data_en),
    .wr_data(wr_data), .wr_done(wr_done),
    .rd_req(rd_req), .rd_addr(rd_addr), .rd_grant(rd_grant), .rd_data_valid(rd_data_valid),
    .rd_data(rd_data), .rd_done(rd_done),
    .init_done(sdram_init_done), .refresh_pulse(refresh_pulse),
    .read_wait(read_wait), .read_wait_valid(read_wait_valid),
    .cke(sdram_cke_d), .cs_n(sdram_cs_n_d), .ras_n(sdram_ras_n_d), .cas_n(sdram_cas_n_d),
    .we_n(sdram_we_n_d), .ba(sdram_ba_d), .a(sdram_a_d), .dqm(sdram_dqm_d),
    .dq_out(sdram_dq_out), .dq_oe(sdram_dq_oe), .dq_in(sdram_dq_in)
  );

  logic            seg_cmd_valid, seg_cmd_ready;
  seg_cmd_t        seg_cmd;
  logic            seg_list_valid;
  seg_list_entry_t seg_list_entry;
  logic            seg_rsp_valid;
  status_e         seg_rsp_status, seg_rsp_release_status;
  logic [15:0]     seg_rsp_next_slot, seg_rsp_count;
  logic            ro_frame_valid, ro_frame_take;
  ro_frame_t       ro_frame;
  logic [7:0]      ro_data;
  logic            ro_data_valid, ro_data_ready;
  logic [13:0]     frame_payload;

  seg_unit #(.MS_CYCLES(MS_CYCLES)) u_seg (
    .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl), .clk_sys(clk_sys), .rst_sys(rst_sys),
    .rst_eth_tx(rst_eth_stage[1]),
    .bus_req(slave_req[SLAVE_SDRAM]), .bus_rsp(slave_rsp[SLAVE_SDRAM]),
    .bus_ready(slave_ready[SLAVE_SDRAM]), .sys_in_reset(sys_in_reset),
    .length_ctrl(length_ctrl),
    .ring_frozen(ring_frozen),
    .ring_rd_en(ring_rd_en), .ring_rd_addr(ring_rd_addr), .ring_rd_data(ring_rd_data),
    .ring_rd_valid(ring_rd_valid),
    .sym_rd_en(sym_rd_en), .sym_rd_addr(sym_rd_addr), .sym_rd_data(sym_rd_data),
    .sym_next(sym_next), .sym_wrapped(sym_wrapped),
    .evt_rd_en(evt_rd_en), .evt_rd_addr(evt_rd_addr), .evt_rd_data(evt_rd_data),
    .evt_next(evt_next), .evt_wrapped(evt_wrapped),
    .seg_trigger_index(seg_trigger_index), .seg_trigger_frac(seg_trigger_frac),
    .seg_trigger_source(seg_trigger_source), .seg_trigger_mode(seg_trigger_mode),
    .seg_pre(seg_pre), .seg_length(seg_length),
    .seg_pattern_length(seg_pattern_length), .seg_matched(seg_matched), .seg_flags(seg_flags),
    .seg_distance(seg_distance),
    .drain_ready(drain_ready), .rearm(rearm),
    .wr_req(wr_req), .wr_addr(wr_addr), .wr_grant(wr_grant), .wr_data_en(wr_data_en),
    .wr_data(wr_data), .wr_done(wr_done),
    .rd_req(rd_req), .rd_addr(rd_addr), .rd_grant(rd_grant), .rd_data_valid(rd_data_valid),
    .rd_data(rd_data), .rd_done(rd_done),
    .init_done(sdram_init_done), .refresh_pulse(refresh_pulse),
    .read_wait(read_wait), .read_wait_valid(read_wait_valid),
    .seg_cmd_valid(seg_cmd_valid), .seg_cmd(seg_cmd), .seg_cmd_ready(seg_cmd_ready),
    .seg_list_valid(seg_list_valid), .seg_list_entry(seg_list_entry),
    .seg_rsp_valid(seg_rsp_valid), .seg_rsp_status(seg_rsp_status),
    .seg_rsp_release_status(seg_rsp_release_status),
    .seg_rsp_next_slot(seg_rsp_next_slot), .seg_rsp_count(seg_rsp_count),
    .ro_frame_valid(ro_frame_valid), .ro_frame(ro_frame), .ro_frame_take(ro_frame_take),
    .ro_data(ro_data), .ro_data_valid(ro_data_valid), .ro_data_ready(ro_data_ready),
    .frame_payload(frame_payload)
  );

  sdram_io u_sdram_io (
    .clk_sys(clk_sys), .clk_sdram(clk_sdram),
    .cke(sdram_cke_d), .cs_n(sdram_cs_n_d), .ras_n(sdram_ras_n_d), .cas_n(sdram_cas_n_d),
    .we_n(sdram_we_n_d), .ba(sdram_ba_d), .a(sdram_a_d), .dqm(sdram_dqm_d),
    .dq_out(sdram_dq_out), .dq_oe(sdram_dq_oe), .dq_in(sdram_dq_in),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  // Ethernet
  logic [3:0] txd_rise;
  logic [3:0] txd_fall;
  logic       tx_ctl_rise;
  logic       tx_ctl_fall;
  logic [3:0] rxd_rise;
  logic [3:0] rxd_fall;
  logic       rx_ctl_rise;
  logic       rx_ctl_fall;

  logic        cmd_valid, cmd_last, cmd_ready;
  logic [7:0]  cmd_data;
  host_addr_t  cmd_host;
  logic        reply_valid, reply_take;
  host_addr_t  reply_host;
  logic [9:0]  reply_length;
  logic [7:0]  reply_data;
  logic        reply_data_valid, reply_data_ready;
  logic        session_open;
  logic [31:0] session_epoch;
  logic [31:0] last_sequence;
  logic        bridge_idle;

  eth_unit u_eth (
    .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl), .clk_sys(clk_sys), .rst_eth_tx(rst_eth_stage[0]),
    .clk_eth_rx(clk_eth_rx), .rst_eth_rx(rst_eth_rx), .eth_rx_locked(eth_rx_locked),
    .bus_req(slave_req[SLAVE_NET]), .bus_rsp(slave_rsp[SLAVE_NET]),
    .bus_ready(slave_ready[SLAVE_NET]), .sys_in_reset(sys_in_reset),
    .eth_in_reset(eth_in_reset),
    .txd_rise(txd_rise), .txd_fall(txd_fall), .tx_ctl_rise(tx_ctl_rise),
    .tx_ctl_fall(tx_ctl_fall), .rxd_rise(rxd_rise), .rxd_fall(rxd_fall),
    .rx_ctl_rise(rx_ctl_rise), .rx_ctl_fall(rx_ctl_fall),
    .cmd_valid(cmd_valid), .cmd_data(cmd_data), .cmd_last(cmd_last), .cmd_ready(cmd_ready),
    .cmd_host(cmd_host),
    .reply_valid(reply_valid), .reply_host(reply_host), .reply_length(reply_length),
    .reply_take(reply_take), .reply_data(reply_data), .reply_data_valid(reply_data_valid),
    .reply_data_ready(reply_data_ready),
    .ro_frame_valid(ro_frame_valid), .ro_frame(ro_frame), .ro_frame_take(ro_frame_take),
    .ro_data(ro_data), .ro_data_valid(ro_data_valid), .ro_data_ready(ro_data_ready),
    .frame_payload(frame_payload),
    .session_open(session_open), .session_epoch(session_epoch), .last_sequence(last_sequence),
    .bridge_idle(bridge_idle)
  );

  host_bridge u_bridge (
    .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl), .clk_sys(clk_sys), .rst_sys(rst_sys),
    .rst_eth_tx(rst_eth_stage[2]),
    .bridge_req(bridge_req), .bridge_rsp(bridge_rsp),
    .cmd_valid(cmd_valid), .cmd_data(cmd_data), .cmd_last(cmd_last), .cmd_ready(cmd_ready),
    .cmd_host(cmd_host),
    .reply_valid(reply_valid), .reply_host(reply_host), .reply_length(reply_length),
    .reply_take(reply_take), .reply_data(reply_data), .reply_data_valid(reply_data_valid),
    .reply_data_ready(reply_data_ready),
    .seg_cmd_valid(seg_cmd_valid), .seg_cmd(seg_cmd), .seg_cmd_ready(seg_cmd_ready),
    .seg_list_valid(seg_list_valid), .seg_list_entry(seg_list_entry),
    .seg_rsp_valid(seg_rsp_valid), .seg_rsp_status(seg_rsp_status),
    .seg_rsp_release_status(seg_rsp_release_status),
    .seg_rsp_next_slot(seg_rsp_next_slot), .seg_rsp_count(seg_rsp_count),
    .session_open(session_open), .session_epoch(session_epoch), .last_sequence(last_sequence),
    .bridge_idle(bridge_idle)
  );

  rgmii_io u_rgmii_io (
    .clk_sys(clk_sys), .clk_sys_90(clk_sys_90), .clk_eth_rx(clk_eth_rx),
    .txd_rise(txd_rise), .txd_fall(txd_fall), .tx_ctl_rise(tx_ctl_rise),
    .tx_ctl_fall(tx_ctl_fall), .rxd_rise(rxd_rise), .rxd_fall(rxd_fall),
    .rx_ctl_rise(rx_ctl_rise), .rx_ctl_fall(rx_ctl_fall),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd)
  );

  // PHY management
  logic mdc;
  logic mdio_out;
  logic mdio_oe;
  logic mdio_in;
  logic phy_reset;
  logic phy_interrupt;

  mdio_master u_mdio (
    .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl),
    .bus_req(slave_req[SLAVE_MDIO]), .bus_rsp(slave_rsp[SLAVE_MDIO]),
    .bus_ready(slave_ready[SLAVE_MDIO]),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in),
    .phy_reset(phy_reset), .phy_interrupt(phy_interrupt)
  );

  mdio_io u_mdio_io (
    .clk(clk_ctrl),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in),
    .phy_reset(phy_reset), .phy_interrupt(phy_interrupt),
    .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_rst_n(phy_rst_n), .phy_int_n(phy_int_n)
  );

  // Configuration flash
  logic flash_sclk;
  logic flash_cs_n_d;
  logic flash_mosi_d;
  logic flash_miso_q;
  logic flash_wp_n_d;
  logic flash_hold_n_d;

  flash_writer #(.GOLDEN(GOLDEN)) u_flash (
    .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl),
    .bus_req(slave_req[SLAVE_FLASH]), .bus_rsp(slave_rsp[SLAVE_FLASH]),
    .bus_ready(slave_ready[SLAVE_FLASH]),
    .sclk(flash_sclk), .cs_n(flash_cs_n_d), .mosi(flash_mosi_d), .miso(flash_miso_q),
    .wp_n(flash_wp_n_d), .hold_n(flash_hold_n_d)
  );

  flash_io u_flash_io (
    .clk(clk_ctrl),
    .sclk(flash_sclk), .cs_n(flash_cs_n_d), .mosi(flash_mosi_d), .miso(flash_miso_q),
    .wp_n(flash_wp_n_d), .hold_n(flash_hold_n_d),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
    .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n)
  );

  logic unused;
  assign unused = ^{trig_in_reset, adc_clk};

endmodule
