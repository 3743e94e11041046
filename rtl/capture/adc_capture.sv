// LVDS capture of one ADC, from its pins to eight samples per trigger clock
module adc_capture
  import dso_pkg::*;
#(
  parameter int ADC = 0
) (
  // ADC pins
  input  logic            adc_dco,
  input  logic [7:0]      adc_d,
  output logic            adc_csb,
  output logic            adc_sclk,
  output logic            adc_sdio_o,
  output logic            adc_sdio_oe,
  input  logic            adc_sdio_i,
  output logic            adc_sync,

  // Control domain
  input  logic            clk_ctrl,
  input  logic            rst_ctrl,
  input  bus_req_t        bus_req,
  output bus_rsp_t        bus_rsp,
  output logic            bus_ready,

  // Trigger domain
  input  logic            clk_trig,
  input  logic            rst_trig,
  input  logic            trig_pll_locked,
  input  logic [60:0]     block_index,
  output logic [7:0][7:0] out_x,
  output logic            out_valid,
  output logic            retrain_pulse,

  // Capture clock, for the clock plan and for monitoring
  output logic            adc_clk
);

  // Control-domain outputs
  logic             eclk_stop;
  logic             cdiv_reset;
  logic             capture_reset_request;
  logic             buffer_reset_request;
  logic             lane_train_toggle;
  logic [6:0]       half_bit_taps;
  logic             align_train_toggle;
  logic             release_toggle;
  logic             release_retrain;
  logic [6:0]       nominal_tap;
  logic [7:0]       target_latency;
  logic [1:0]       band_margin;

  // Capture-domain signals
  logic             capture_rst;
  logic             buffer_write_rst;
  logic             monitor_rst;
  logic [3:0]       monitor_divider;
  logic             delay_loadn;
  logic [7:0]       delay_move;
  logic             delay_direction;
  logic [7:0][3:0]  lane_word;
  logic [3:0][7:0]  sample_word;
  logic             lane_done_toggle;
  logic [31:0]      lane_result_cdc;
  logic [2:0]       lane_select;
  logic [1:0]       lane_error_cdc;

  // Trigger-domain signals
  logic             buffer_reset_trig;
  logic             align_rst;
  logic             pll_locked_trig;
  logic [7:0][7:0]  read_block;
  logic             read_block_ok;
  logic [4:0]       distance;
  logic             read_start;
  logic             delay_add;
  logic [6:0]       delay_samples;
  logic             band_enable;
  logic [4:0]       band_low;
  logic [4:0]       band_high;
  logic             sync_launch_next;
  logic             sync_loadn;
  logic             sync_move;
  logic             sync_direction;
  logic             align_done_toggle;
  logic             release_done_toggle;
  logic [31:0]      sync_result_cdc;
  logic [31:0]      latency_result_cdc;
  logic [2:0]       align_error_cdc;
  logic             trig_released;
  logic             trig_stopped;
  logic             trig_alive;
  logic             train_toggle_trig;
  logic             release_toggle_trig;
  logic             lane_train_toggle_capture;

  // I/O primitives
  capture_io u_io (
    .adc_dco          (adc_dco),
    .adc_d            (adc_d),
    .adc_sync         (adc_sync),
    .eclk_stop        (eclk_stop),
    .cdiv_reset       (cdiv_reset),
    .adc_clk          (adc_clk),
    .delay_loadn      (delay_loadn),
    .delay_move       (delay_move),
    .delay_direction  (delay_direction),
    .lane_word        (lane_word),
    .clk_trig         (clk_trig),
    .sync_launch_next (sync_launch_next),
    .sync_loadn       (sync_loadn),
    .sync_move        (sync_move),
    .sync_direction   (sync_direction)
  );

  // Capture-domain resets. The request is held by the control domain, so the
  // domain enters reset as soon as its clock runs again. The requests leave
  // from flops of this unit, so rst_ctrl crosses the die in its own domain.
  logic [2:0] reset_launch;

  // Kept, because Yosys would otherwise merge the rst_ctrl copies of the four
  // units into one flop, far from three of their synchronizers
  (* keep *)
  always_ff @(posedge clk_ctrl) begin
    if (rst_ctrl) reset_launch <= '1;
    else          reset_launch <= {capture_reset_request, capture_reset_request | buffer_reset_request, 1'b0};
  end

  sync_bit #(.WIDTH(3), .RESET_VALUE(3'h7)) u_capture_resets (
    .clk (adc_clk),
    .rst (1'b0),
    .d   (reset_launch),
    .q   ({capture_rst, buffer_write_rst, monitor_rst})
  );

  sync_bit u_capture_train (
    .clk (adc_clk),
    .rst (1'b0),
    .d   (lane_train_toggle),
    .q   (lane_train_toggle_capture)
  );

  // Divided toggle for the clock monitor
  always_ff @(posedge adc_clk) begin
    if (monitor_rst) monitor_divider <= '0;
    else             monitor_divider <= monitor_divider + 1'b1;
  end

  capture_lanes u_lanes (
    .clk             (adc_clk),
    .rst             (capture_rst),
    .lane_word       (lane_word),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .sample_word     (sample_word),
    .train_toggle    (lane_train_toggle_capture),
    .half_bit_taps   (half_bit_taps),
    .done_toggle     (lane_done_toggle),
    .result_lane     (lane_select),
    .lane_result_cdc (lane_result_cdc),
    .train_error_cdc (lane_error_cdc)
  );

  // Trigger-domain resets and commands
  sync_bit #(.WIDTH(2), .RESET_VALUE(2'h1)) u_trig_resets (
    .clk (clk_trig),
    .rst (rst_trig),
    .d   ({buffer_reset_request, trig_pll_locked}),
    .q   ({buffer_reset_trig, pll_locked_trig})
  );

  assign align_rst = rst_trig || buffer_reset_trig;

  sync_bit #(.WIDTH(2)) u_trig_commands (
    .clk (clk_trig),
    .rst (1'b0),
    .d   ({align_train_toggle, release_toggle}),
    .q   ({train_toggle_trig, release_toggle_trig})
  );

  capture_fifo u_fifo (
    .write_clk     (adc_clk),
    .write_rst     (buffer_write_rst),
    .write_word    (sample_word),
    .read_clk      (clk_trig),
    .read_rst      (align_rst),
    .read_start    (read_start),
    .delay_add     (delay_add),
    .delay_samples (delay_samples),
    .band_enable   (band_enable),
    .band_low      (band_low),
    .band_high     (band_high),
    .read_block    (read_block),
    .read_block_ok (read_block_ok),
    .distance      (distance)
  );

  capture_align u_align (
    .clk                 (clk_trig),
    .rst                 (align_rst),
    .block_index         (block_index),
    .pll_locked          (pll_locked_trig),
    .read_block          (read_block),
    .read_block_ok       (read_block_ok),
    .distance            (distance),
    .read_start          (read_start),
    .delay_add           (delay_add),
    .delay_samples       (delay_samples),
    .band_enable         (band_enable),
    .band_low            (band_low),
    .band_high           (band_high),
    .sync_launch_next    (sync_launch_next),
    .sync_loadn          (sync_loadn),
    .sync_move           (sync_move),
    .sync_direction      (sync_direction),
    .out_x               (out_x),
    .out_valid           (out_valid),
    .retrain_pulse       (retrain_pulse),
    .train_toggle        (train_toggle_trig),
    .release_toggle      (release_toggle_trig),
    .release_retrain     (release_retrain),
    .nominal_tap         (nominal_tap),
    .half_bit_taps       (half_bit_taps),
    .target_latency      (target_latency),
    .band_margin         (band_margin),
    .done_toggle         (align_done_toggle),
    .release_done_toggle (release_done_toggle),
    .sync_result_cdc     (sync_result_cdc),
    .latency_result_cdc  (latency_result_cdc),
    .align_error_cdc     (align_error_cdc),
    .released            (trig_released),
    .stopped             (trig_stopped)
  );

  // Trigger side out of reset, seen by the sequencer even while the buffer
  // itself is held in reset
  always_ff @(posedge clk_trig) trig_alive <= !rst_trig;

  // Control domain
  capture_ctrl #(
    .BASE_ADDRESS (16'h2000 + 16'(ADC) * 16'h0100)
  ) u_ctrl (
    .clk                 (clk_ctrl),
    .rst                 (rst_ctrl),
    .bus_req             (bus_req),
    .bus_rsp             (bus_rsp),
    .bus_ready           (bus_ready),
    .trig_pll_locked     (trig_pll_locked),
    .eclk_stop           (eclk_stop),
    .cdiv_reset          (cdiv_reset),
    .capture_reset       (capture_reset_request),
    .buffer_reset        (buffer_reset_request),
    .capture_toggle      (monitor_divider[3]),
    .lane_train_toggle   (lane_train_toggle),
    .half_bit_taps       (half_bit_taps),
    .lane_done_toggle    (lane_done_toggle),
    .lane_select         (lane_select),
    .lane_result_cdc     (lane_result_cdc),
    .lane_error_cdc      (lane_error_cdc),
    .align_train_toggle  (align_train_toggle),
    .release_toggle      (release_toggle),
    .release_retrain     (release_retrain),
    .nominal_tap         (nominal_tap),
    .target_latency      (target_latency),
    .band_margin         (band_margin),
    .align_done_toggle   (align_done_toggle),
    .release_done_toggle (release_done_toggle),
    .sync_result_cdc     (sync_result_cdc),
    .latency_result_cdc  (latency_result_cdc),
    .align_error_cdc     (align_error_cdc),
    .trig_released       (trig_released),
    .trig_stopped        (trig_stopped),
    .trig_alive          (trig_alive),
    .adc_csb             (adc_csb),
    .adc_sclk            (adc_sclk),
    .adc_sdio_o          (adc_sdio_o),
    .adc_sdio_oe         (adc_sdio_oe),
    .adc_sdio_i          (adc_sdio_i)
  );

endmodule
