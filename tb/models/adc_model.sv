// Behavioural ADC with eight LVDS lanes at 500 Mb/s, DDR data clock, SYNC and serial port
`timescale 1ps/1ps
module adc_model #(
  parameter int  CHANNEL        = 0,      // mixed into the seed
  parameter int  SAMPLE_PS      = 2000,
  parameter int  OUTPUT_LATENCY = 8,      // samples from sampling to the pins
  parameter int  RESTART_DELAY  = 16,     // samples from the SYNC latch to ramp zero
  parameter byte CHIP_ID        = 8'h5A
) (
  output logic [7:0]  lane,
  output logic        dco,
  input  logic        sync,
  input  logic        spi_csb,
  input  logic        spi_sclk,
  input  logic        spi_sdio_in,
  output logic        spi_sdio_out,
  output logic        spi_sdio_oe,
  output longint      source_index,
  input  logic [7:0]  source_value
);

  localparam byte PATTERN_NORMAL      = 8'h00;
  localparam byte PATTERN_ALTERNATING = 8'h01;
  localparam byte PATTERN_RAMP        = 8'h02;

  // Board and power-up figures, set by the testbench or by power_up()
  int     sample_phase_ps = 0;
  int     clock_phase_ps  = 1000;
  int     lane_skew_ps [8];
  int     sync_skew_ps    = 0;
  int     jitter_ps       = 15;
  int     tco_ps          = 300;

  // Skew ranges drawn by power_up()
  int     lane_spread_ps  = 800;
  int     sync_nominal_ps = 0;
  int     sync_spread_ps  = 1400;

  // Serial port registers
  byte    pattern         = PATTERN_NORMAL;
  byte    stop_length_us  = 8'd0;

  // Observable state
  longint restart_sample  = 0;
  longint sync_latch_sample = -1;
  int     sync_count      = 0;
  bit     stopped         = 1'b0;

  longint random_state    = 64'h2545_F491_4F6C_DD1D;

  function automatic longint next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    longint span = longint'(high - low + 1);
    longint value = next_random();
    if (value < 0) value = -value;
    return low + int'(value % span);
  endfunction

  task automatic seed(longint value);
    random_state = value ^ 64'h9E37_79B9_7F4A_7C15 ^ (longint'(CHANNEL) << 40);
    if (random_state == 0) random_state = 1;
    void'(next_random());
  endtask

  // New lane skews, clock phase and SYNC skew, as after a power cycle
  task automatic power_up(longint value);
    int common;
    seed(value);
    common = random_range(0, SAMPLE_PS - 1);
    for (int i = 0; i < 8; i++)
      lane_skew_ps[i] = common + random_range(-lane_spread_ps / 2, lane_spread_ps / 2);
    clock_phase_ps = random_range(0, SAMPLE_PS - 1);
    sync_skew_ps   = sync_nominal_ps + random_range(-sync_spread_ps / 2, sync_spread_ps / 2);
    pattern        = PATTERN_NORMAL;
  endtask

  // Clock stop, as when the sample clock is retuned. The data clock comes
  // back with a new phase.
  task automatic stop_clock(longint length_ps);
    stopped = 1'b1;
    #(length_ps);
    clock_phase_ps = random_range(0, SAMPLE_PS - 1);
    stopped = 1'b0;
  endtask

  // Sample values
  byte history [64];

  function automatic byte value_of(longint k, byte source);
    case (pattern)
      PATTERN_ALTERNATING: return k[0] ? 8'h55 : 8'hAA;
      PATTERN_RAMP:        return byte'(k - restart_sample);
      default:             return source;
    endcase
  endfunction

  function automatic longint sample_time(longint k);
    return longint'(sample_phase_ps) + k * SAMPLE_PS;
  endfunction

  // SYNC arrives through its board skew and is latched on the sample clock
  logic sync_pin_delayed = 1'b0;
  logic sync_latched     = 1'b0;

  always @(sync) begin
    if (sync_skew_ps <= 0) begin
      sync_pin_delayed = sync;
    end else begin
      fork
        begin
          automatic logic level = sync;
          automatic int   delay = sync_skew_ps;
          #(delay) sync_pin_delayed = level;
        end
      join_none
    end
  end

  // Sampling. A SYNC change within SYNC_WINDOW_PS before a sample edge is
  // latched at random, as a real input stage would resolve it.
  localparam int SYNC_WINDOW_PS = 10;

  longint sample_number = 1;
  longint sync_change_ps = -1_000_000;
  logic   running = 1'b0;

  always @(sync_pin_delayed) sync_change_ps = longint'($time);

  initial begin
    for (int i = 0; i < 8; i++) lane_skew_ps[i] = 0;
    for (int i = 0; i < 64; i++) history[i] = 0;
    lane         = '0;
    dco          = 1'b0;
    source_index = 0;
    running      = 1'b1;
    forever begin
      automatic longint k = sample_number;
      automatic longint now_ps = longint'($time);
      if (sample_time(k) - SAMPLE_PS / 2 > now_ps)
        #(sample_time(k) - SAMPLE_PS / 2 - now_ps);
      source_index = k;
      #(SAMPLE_PS / 2);
      if (!stopped) begin
        automatic logic level = sync_pin_delayed;
        if (longint'($time) - sync_change_ps < SYNC_WINDOW_PS)
          level = next_random() < 0;
        if (level && !sync_latched) begin
          sync_latch_sample = k;
          restart_sample    = k + RESTART_DELAY;
          sync_count++;
        end
        sync_latched = level;
        history[k % 64] = value_of(k, source_value);
      end
      sample_number = k + 1;
    end
  end

  // Lane drivers. Sample k leaves the pins OUTPUT_LATENCY samples after it
  // was taken, each lane with its own skew and jitter.
  for (genvar i = 0; i < 8; i++) begin : lane_driver
    initial begin
      automatic longint k = OUTPUT_LATENCY + 1;
      wait (running);
      forever begin
        automatic longint launch = sample_time(k) + tco_ps + lane_skew_ps[i] + random_range(-jitter_ps, jitter_ps);
        automatic longint now_ps = longint'($time);
        if (launch > now_ps) #(launch - now_ps);
        if (!stopped)
          lane[i] = history[(k - OUTPUT_LATENCY) % 64][i];
        k = k + 1;
        while (sample_time(k) + tco_ps + lane_skew_ps[i] < longint'($time)) k = k + 1;
      end
    end
  end

  // Data clock, one edge per sample in the middle of the bit, offset by the
  // power-up clock phase
  initial begin
    automatic longint k = OUTPUT_LATENCY + 1;
    wait (running);
    forever begin
      automatic longint edge_time = sample_time(k) + tco_ps + clock_phase_ps;
      automatic longint now_ps = longint'($time);
      if (edge_time > now_ps) #(edge_time - now_ps);
      if (!stopped)
        dco = k[0];
      k = k + 1;
      while (sample_time(k) + tco_ps + clock_phase_ps < longint'($time)) k = k + 1;
    end
  end

  // Serial port: 16-bit instruction (read, two length bits, 13-bit address)
  // then one data byte, MSB first, sampled on rising SCLK
  int          spi_bit = 0;
  logic [15:0] spi_instruction;
  logic [7:0]  spi_data;
  logic [7:0]  spi_read_data;

  function automatic logic [7:0] register_read(logic [12:0] address);
    case (address)
      13'h001: return CHIP_ID;
      13'h00D: return pattern;
      13'h020: return stop_length_us;
      default: return 8'h00;
    endcase
  endfunction

  task automatic register_write(logic [12:0] address, logic [7:0] value);
    case (address)
      13'h00D: pattern = value;
      13'h020: begin
        stop_length_us = value;
        if (value != 0)
          fork
            stop_clock(longint'(value) * 1_000_000);
          join_none
      end
      default: ;
    endcase
  endtask

  initial begin
    spi_sdio_out = 1'b0;
    spi_sdio_oe  = 1'b0;
  end

  always @(posedge spi_csb) begin
    spi_bit     = 0;
    spi_sdio_oe = 1'b0;
  end

  always @(posedge spi_sclk) begin
    if (!spi_csb) begin
      if (spi_bit < 16) begin
        spi_instruction = {spi_instruction[14:0], spi_sdio_in};
        if (spi_bit == 15 && spi_instruction[15])
          spi_read_data = register_read(spi_instruction[12:0]);
      end else if (spi_bit < 24) begin
        spi_data = {spi_data[6:0], spi_sdio_in};
        if (spi_bit == 23 && !spi_instruction[15])
          register_write(spi_instruction[12:0], spi_data);
      end
      spi_bit++;
    end
  end

  always @(negedge spi_sclk) begin
    if (!spi_csb && spi_instruction[15] && spi_bit >= 16 && spi_bit < 24) begin
      spi_sdio_oe  = 1'b1;
      spi_sdio_out = spi_read_data[23 - spi_bit];
    end else begin
      spi_sdio_oe  = 1'b0;
    end
  end

endmodule
