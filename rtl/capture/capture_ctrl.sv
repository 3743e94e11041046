// Control-domain sequencer, clock monitor and register slave of one ADC.
// The sequencer holds the capture domain in reset until the capture clock has
// been steady for the programmed time, runs the edge-clock start-up sequence,
// both training steps and the serial port writes around them, and releases the
// channel. A stopped capture clock, a stop seen by the trigger domain or a
// host request restarts it from the top, and a trigger-side fault reruns only
// the SYNC step.
module capture_ctrl
  import dso_pkg::*;
#(
  parameter logic [15:0] BASE_ADDRESS = 16'h2000
) (
  input  logic             clk,
  input  logic             rst,

  // Register bus
  input  bus_req_t         bus_req,
  output bus_rsp_t         bus_rsp,
  output logic             bus_ready,

  // Trigger PLL lock, asynchronous
  input  logic             trig_pll_locked,

  // Edge clock start-up
  output logic             eclk_stop,
  output logic             cdiv_reset,

  // Domain resets
  output logic             capture_reset,
  output logic             buffer_reset,

  // Clock monitor input, a divided toggle of the capture clock
  input  logic             capture_toggle,

  // Capture-domain lane training
  output logic             lane_train_toggle,
  output logic [6:0]       half_bit_taps,
  input  logic             lane_done_toggle,
  output logic [2:0]       lane_select,
  input  logic [31:0]      lane_result_cdc,
  input  logic [1:0]       lane_error_cdc,

  // Trigger-domain SYNC training and release
  output logic             align_train_toggle,
  output logic             release_toggle,
  output logic             release_retrain,
  output logic [6:0]       nominal_tap,
  output logic [7:0]       target_latency,
  output logic [1:0]       band_margin,
  input  logic             align_done_toggle,
  input  logic             release_done_toggle,
  input  logic [31:0]      sync_result_cdc,
  input  logic [31:0]      latency_result_cdc,
  input  logic [2:0]       align_error_cdc,
  input  logic             trig_released,
  input  logic             trig_stopped,
  input  logic             trig_alive,

  // ADC serial port
  output logic             adc_csb,
  output logic             adc_sclk,
  output logic             adc_sdio_o,
  output logic             adc_sdio_oe,
  input  logic             adc_sdio_i
);

  localparam logic [7:0]  ADC_PATTERN_REGISTER = 8'h0D;
  localparam logic [7:0]  PATTERN_NORMAL       = 8'h00;
  localparam logic [7:0]  PATTERN_ALTERNATING  = 8'h01;
  localparam logic [7:0]  PATTERN_RAMP         = 8'h02;
  localparam int          STEP_CLOCKS          = 8;
  localparam int          RELEASE_GUARD_BITS   = 3;     // guard of 8 clocks
  localparam int          FLUSH_CLOCKS         = 32;    // ramp samples leave the buffer
  localparam int          TIMER_BITS           = 19;
  localparam logic [TIMER_BITS-1:0] TRAIN_TIMEOUT = TIMER_BITS'(500_000);   // 10 ms

  // Register defaults
  localparam logic [15:0] DEFAULT_WINDOW       = 16'd100;       // 2 us
  localparam logic [23:0] DEFAULT_STEADY       = 24'd5_000;     // 100 us
  localparam logic [23:0] DEFAULT_LOCK_HOLD    = 24'd5_000;     // 100 us
  localparam logic [6:0]  DEFAULT_NOMINAL      = 7'd16;         // 0.4 ns
  localparam logic [6:0]  DEFAULT_HALF_BIT     = 7'd40;
  localparam logic [7:0]  DEFAULT_TARGET       = 8'd128;
  localparam logic [1:0]  DEFAULT_MARGIN       = 2'd1;

  typedef enum logic [4:0] {
    S_RESET          = 5'd0,
    S_WAIT_CLOCK     = 5'd1,
    S_ECLK_STOP      = 5'd2,
    S_CDIV_RESET     = 5'd3,
    S_CDIV_RELEASE   = 5'd4,
    S_ECLK_START     = 5'd5,
    S_CAPTURE_START  = 5'd6,
    S_PATTERN_ALT    = 5'd7,
    S_LANE_TRAIN     = 5'd8,
    S_PATTERN_RAMP   = 5'd9,
    S_BUFFER_START   = 5'd10,
    S_SYNC_TRAIN     = 5'd11,
    S_PATTERN_NORMAL = 5'd12,
    S_RELEASE        = 5'd13,
    S_RUN            = 5'd14,
    S_TRIG_WAIT      = 5'd15,
    S_FAILED         = 5'd16,
    S_FLUSH          = 5'd17
  } sequence_state_e;

  sequence_state_e state;

  // Crossings into this domain
  logic lock_sync;
  logic toggle_sync;
  logic lane_done_sync;
  logic align_done_sync;
  logic release_done_sync;
  logic released_sync;
  logic stopped_sync;
  logic alive_sync;

  sync_bit #(.WIDTH(8)) u_sync (
    .clk (clk),
    .rst (rst),
    .d   ({trig_pll_locked, capture_toggle, lane_done_toggle, align_done_toggle,
           release_done_toggle, trig_released, trig_stopped, trig_alive}),
    .q   ({lock_sync, toggle_sync, lane_done_sync, align_done_sync,
           release_done_sync, released_sync, stopped_sync, alive_sync})
  );

  // Registers
  logic        auto_retrain;
  logic [15:0] monitor_window;
  logic [23:0] steady_time;
  logic [23:0] lock_hold;
  logic [15:0] retrain_count;
  logic        retrain_sticky;
  logic        lane_error;
  logic        pattern_error;
  logic [2:0]  align_error;
  logic [7:0]  failures;

  // Clock monitor
  logic        toggle_last;
  logic [15:0] since_toggle;
  logic        clock_present;
  logic [23:0] steady_count;
  logic [24:0] steady_next;
  logic        clock_steady;

  // The steady and lock counts stop at their top value when the increment
  // carries out, which costs less than a compare with all ones
  assign steady_next = {1'b0, steady_count} + 25'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_last   <= 1'b0;
      since_toggle  <= '0;
      clock_present <= 1'b0;
      steady_count  <= '0;
      clock_steady  <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      if (toggle_sync != toggle_last)
        since_toggle <= '0;
      else if (since_toggle != '1)
        since_toggle <= since_toggle + 1'b1;
      clock_present <= since_toggle < monitor_window;

      if (!clock_present)
        steady_count <= '0;
      else if (!steady_next[24])
        steady_count <= steady_next[23:0];
      clock_steady <= clock_present && steady_count >= steady_time;
    end
  end

  // Trigger side health
  logic        trig_ok;
  logic [23:0] lock_count;
  logic [24:0] lock_next;
  logic        trig_steady;

  assign trig_ok   = lock_sync && alive_sync;
  assign lock_next = {1'b0, lock_count} + 25'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_count  <= '0;
      trig_steady <= 1'b0;
    end else begin
      if (!trig_ok)
        lock_count <= '0;
      else if (!lock_next[24])
        lock_count <= lock_next[23:0];
      trig_steady <= trig_ok && lock_count >= lock_hold;
    end
  end

  // Serial port, shared by the sequencer and the host
  logic        spi_start;
  logic        spi_read;
  logic [12:0] spi_address;
  logic [7:0]  spi_write_data;
  logic        spi_busy;
  logic        spi_done;
  logic [7:0]  spi_read_data;
  logic        host_spi_start;
  logic        sequencer_spi_start;
  logic [7:0]  sequencer_pattern;

  capture_spi u_spi (
    .clk        (clk),
    .rst        (rst),
    .start      (spi_start),
    .read       (spi_read),
    .address    (spi_address),
    .write_data (spi_write_data),
    .busy       (spi_busy),
    .done       (spi_done),
    .read_data  (spi_read_data),
    .csb        (adc_csb),
    .sclk       (adc_sclk),
    .sdio_o     (adc_sdio_o),
    .sdio_oe    (adc_sdio_oe),
    .sdio_i     (adc_sdio_i)
  );

  always_comb begin
    if (sequencer_spi_start) begin
      spi_start      = 1'b1;
      spi_read       = 1'b0;
      spi_address    = {5'd0, ADC_PATTERN_REGISTER};
      spi_write_data = sequencer_pattern;
    end else begin
      spi_start      = host_spi_start;
      spi_read       = bus_req.wdata[31];
      spi_address    = bus_req.wdata[20:8];
      spi_write_data = bus_req.wdata[7:0];
    end
  end

  // Sequencer
  logic [TIMER_BITS-1:0] timer;
  logic        trained_once;
  logic        host_train;
  logic        clear_sticky;
  logic        lane_done_seen;
  logic        release_done_seen;
  logic        align_answered;
  logic        sync_answer;
  logic        trig_step;
  logic        spi_issued;
  logic        training;

  assign training = state != S_RUN && state != S_FAILED;

  // The SYNC command is answered when the trigger side's answer toggle equals
  // ours. Our toggle has no reset, so a control reset keeps the two sides in
  // step: a command still open then is the one that the next SYNC step waits
  // for, and the trigger side carries it out once the buffer runs again.
  assign align_answered = align_done_sync == align_train_toggle;
  assign sync_answer    = state == S_SYNC_TRAIN && trig_steady && align_answered;

  // Steps 5 to 8 need the trigger side. When it goes down during one of them,
  // the sequencer waits for it as from a running channel and runs them again.
  assign trig_step = state == S_PATTERN_RAMP || state == S_BUFFER_START || state == S_SYNC_TRAIN
                  || state == S_PATTERN_NORMAL || state == S_FLUSH || state == S_RELEASE;

  // The release guard is a power of two, so an OR of the upper timer bits
  // replaces a compare along the whole timer
  logic guard_passed;

  assign guard_passed = |timer[TIMER_BITS-1:RELEASE_GUARD_BITS];

  always_ff @(posedge clk) begin
    // The states only clear or hold the timer, and it is counted once at the
    // end, so that it has no multiplexer input per state
    logic timer_clear;
    logic timer_hold;
    timer_clear = 1'b0;
    timer_hold  = 1'b0;
    if (rst) begin
      state               <= S_RESET;
      timer_clear         = 1'b1;
      eclk_stop           <= 1'b0;
      cdiv_reset          <= 1'b0;
      capture_reset       <= 1'b1;
      buffer_reset        <= 1'b1;
      lane_train_toggle   <= 1'b0;
      release_toggle      <= 1'b0;
      release_retrain     <= 1'b0;
      lane_done_seen      <= 1'b0;
      release_done_seen   <= 1'b0;
      sequencer_spi_start <= 1'b0;
      sequencer_pattern   <= PATTERN_NORMAL;
      spi_issued          <= 1'b0;
      trained_once        <= 1'b0;
      retrain_count       <= '0;
      retrain_sticky      <= 1'b0;
      lane_error          <= 1'b0;
      pattern_error       <= 1'b0;
      align_error         <= '0;
      failures            <= '0;
    end else begin
      sequencer_spi_start <= 1'b0;

      // Retimed done toggles, so every wait below sees one edge per command
      if (clear_sticky) retrain_sticky <= 1'b0;

      lane_done_seen    <= lane_done_sync;
      release_done_seen <= release_done_sync;

      case (state)
        // The divider runs while we wait, because the monitor watches its output
        S_RESET: begin
          eclk_stop     <= 1'b0;
          cdiv_reset    <= 1'b0;
          capture_reset <= 1'b1;
          buffer_reset  <= 1'b1;
          timer_clear   = 1'b1;
          state         <= S_WAIT_CLOCK;
        end

        S_WAIT_CLOCK: begin
          capture_reset <= 1'b1;
          buffer_reset  <= 1'b1;
          timer_clear   = 1'b1;
          if (clock_steady && trig_steady)
            state <= S_ECLK_STOP;
        end

        // Edge clock start-up
        S_ECLK_STOP: begin
          eclk_stop <= 1'b1;
          if (timer == TIMER_BITS'(STEP_CLOCKS)) begin
            timer_clear = 1'b1;
            state       <= S_CDIV_RESET;
          end
        end

        S_CDIV_RESET: begin
          cdiv_reset <= 1'b1;
          if (timer == TIMER_BITS'(STEP_CLOCKS)) begin
            timer_clear = 1'b1;
            state       <= S_CDIV_RELEASE;
          end
        end

        S_CDIV_RELEASE: begin
          cdiv_reset <= 1'b0;
          if (timer == TIMER_BITS'(STEP_CLOCKS)) begin
            timer_clear = 1'b1;
            state       <= S_ECLK_START;
          end
        end

        S_ECLK_START: begin
          eclk_stop <= 1'b0;
          if (timer == TIMER_BITS'(STEP_CLOCKS)) begin
            timer_clear   = 1'b1;
            capture_reset <= 1'b0;
            state         <= S_CAPTURE_START;
          end
        end

        S_CAPTURE_START: begin
          if (timer == TIMER_BITS'(4 * STEP_CLOCKS)) begin
            timer_clear = 1'b1;
            spi_issued  <= 1'b0;
            state       <= S_PATTERN_ALT;
          end
        end

        // Step 1, lanes on the alternating pattern
        S_PATTERN_ALT: begin
          if (!spi_issued && !spi_busy) begin
            sequencer_spi_start <= 1'b1;
            sequencer_pattern   <= PATTERN_ALTERNATING;
            spi_issued          <= 1'b1;
          end else if (spi_issued && spi_done) begin
            timer_clear       = 1'b1;
            lane_train_toggle <= ~lane_train_toggle;
            state             <= S_LANE_TRAIN;
          end
        end

        S_LANE_TRAIN: begin
          if (lane_done_sync != lane_done_seen) begin
            lane_error    <= lane_error_cdc[0];
            pattern_error <= lane_error_cdc[1];
            spi_issued    <= 1'b0;
            timer_clear   = 1'b1;
            if (|lane_error_cdc)
              state <= S_FAILED;
            else
              state <= S_PATTERN_RAMP;
          end else if (timer == TRAIN_TIMEOUT) begin
            lane_error  <= 1'b1;
            timer_clear = 1'b1;
            state       <= S_FAILED;
          end
        end

        // Step 2, SYNC and latency on the ramp
        S_PATTERN_RAMP: begin
          buffer_reset <= 1'b1;
          if (!spi_issued && !spi_busy) begin
            sequencer_spi_start <= 1'b1;
            sequencer_pattern   <= PATTERN_RAMP;
            spi_issued          <= 1'b1;
          end else if (spi_issued && spi_done) begin
            timer_clear = 1'b1;
            state       <= S_BUFFER_START;
          end
        end

        // A new command only when the last one has been answered
        S_BUFFER_START: begin
          buffer_reset <= 1'b0;
          if (timer == TIMER_BITS'(4 * STEP_CLOCKS)) begin
            timer_clear = 1'b1;
            if (align_answered) align_train_toggle <= ~align_train_toggle;
            state       <= S_SYNC_TRAIN;
          end
        end

        S_SYNC_TRAIN: begin
          if (sync_answer) begin
            align_error <= align_error_cdc;
            spi_issued  <= 1'b0;
            timer_clear = 1'b1;
            if (align_error_cdc != 3'd0)
              state <= S_FAILED;
            else
              state <= S_PATTERN_NORMAL;
          end else if (timer == TRAIN_TIMEOUT) begin
            align_error <= 3'd7;
            timer_clear = 1'b1;
            state       <= S_FAILED;
          end
        end

        S_PATTERN_NORMAL: begin
          if (!spi_issued && !spi_busy) begin
            sequencer_spi_start <= 1'b1;
            sequencer_pattern   <= PATTERN_NORMAL;
            spi_issued          <= 1'b1;
          end else if (spi_issued && spi_done) begin
            timer_clear = 1'b1;
            state       <= S_FLUSH;
          end
        end

        S_FLUSH: begin
          if (timer == TIMER_BITS'(FLUSH_CLOCKS)) begin
            timer_clear     = 1'b1;
            release_retrain <= trained_once;
            release_toggle  <= ~release_toggle;
            state           <= S_RELEASE;
          end
        end

        S_RELEASE: begin
          if (trig_steady && release_done_sync != release_done_seen) begin
            timer_clear = 1'b1;
            state       <= S_RUN;
            if (trained_once) begin
              retrain_sticky <= 1'b1;
              if (retrain_count != '1) retrain_count <= retrain_count + 1'b1;
            end
            trained_once <= 1'b1;
            failures     <= '0;
          end else if (timer == TRAIN_TIMEOUT) begin
            timer_clear = 1'b1;
            state       <= S_FAILED;
          end
        end

        S_RUN: begin
          if (guard_passed) timer_hold = 1'b1;
          if (host_train || (auto_retrain && (!clock_present || stopped_sync))) begin
            state <= S_RESET;
          end else if (guard_passed && (!trig_ok || !released_sync)) begin
            buffer_reset <= 1'b1;
            state        <= S_TRIG_WAIT;
          end
        end

        S_TRIG_WAIT: begin
          buffer_reset <= 1'b1;
          spi_issued   <= 1'b0;
          if (!clock_present) begin
            state <= S_RESET;
          end else if (trig_steady) begin
            state <= S_PATTERN_RAMP;
          end
        end

        // A failed attempt is counted and the whole sequence is retried. The
        // timer stops at the retry point, so that a long wait with auto
        // retrain off does not count the same failure again.
        S_FAILED: begin
          capture_reset <= 1'b1;
          buffer_reset  <= 1'b1;
          if (timer == TIMER_BITS'(256 * STEP_CLOCKS)) timer_hold = 1'b1;
          if (timer == TIMER_BITS'(STEP_CLOCKS)) begin
            if (failures != '1) failures <= failures + 1'b1;
          end
          if (host_train || (auto_retrain && timer == TIMER_BITS'(256 * STEP_CLOCKS)))
            state <= S_RESET;
        end

        default: state <= S_RESET;
      endcase

      if (trig_step && !trig_steady) begin
        buffer_reset <= 1'b1;
        state        <= S_TRIG_WAIT;
      end

      // A lost clock restarts any step that needs it
      if (((state >= S_ECLK_STOP && state <= S_RELEASE) || state == S_FLUSH) && !clock_present)
        state <= S_RESET;
    end

    if (timer_clear)      timer <= '0;
    else if (!timer_hold) timer <= timer + 1'b1;
  end

  // Training results. The lane records are copied one per clock after the
  // lane done toggle and the SYNC results in the two clocks after the align
  // done toggle, while the other side holds them still. The copy waits in
  // every clock that takes a transfer, so that a result is never read in the
  // clock that writes it and the block RAM needs no collision logic.
  (* ram_style = "block", no_rw_check *) logic [31:0] results [16];
  logic        copy_wait;
  logic [3:0]  copy_entry;
  logic [3:0]  copy_last;
  logic        copying;
  logic        lanes_valid;
  logic        align_valid;
  logic [31:0] copy_word;

  assign lane_select = copy_entry[2:0];

  always_comb begin
    if (!copy_entry[3])     copy_word = lane_result_cdc;
    else if (copy_entry[0]) copy_word = sync_result_cdc;
    else                    copy_word = latency_result_cdc;
  end

  always_ff @(posedge clk)
    if (copying && !copy_wait) results[copy_entry] <= copy_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_entry  <= '0;
      copy_last   <= '0;
      copying     <= 1'b0;
      lanes_valid <= 1'b0;
      align_valid <= 1'b0;
    end else if (copying) begin
      if (!copy_wait) copy_entry <= copy_entry + 1'b1;
      if (!copy_wait && copy_entry == copy_last) begin
        copying <= 1'b0;
        if (copy_entry[3]) align_valid <= 1'b1;
        else               lanes_valid <= 1'b1;
      end
    end else if (state == S_LANE_TRAIN && lane_done_sync != lane_done_seen) begin
      copy_entry <= 4'd0;
      copy_last  <= 4'd7;
      copying    <= 1'b1;
    end else if (sync_answer) begin
      copy_entry <= 4'd8;
      copy_last  <= 4'd9;
      copying    <= 1'b1;
    end
  end

  // Register slave. A transfer is answered in the clock after en is seen,
  // and en is ignored in the answer clock.
  logic [7:0] offset;
  logic       hit;

  logic [3:0]  result_entry;
  logic        result_read;
  logic [31:0] result_word;
  bus_rsp_t    response;

  assign offset    = bus_req.addr[7:0];
  assign hit       = bus_req.en && bus_req.addr[15:8] == BASE_ADDRESS[15:8];
  assign bus_ready = !rst;
  assign copy_wait = hit && !response.ack;

  // Lanes at entries 0 to 7, latency result at 8, SYNC result at 9. The
  // memory output is cleared whenever no valid result is read, so it can be
  // ORed into the answer.
  assign result_entry = offset[4] ? {1'b0, offset[2:0]} : {3'b100, offset[0]};
  assign result_read  = !rst && hit && !response.ack && bus_req.read
                        && (offset == 8'h07 || offset == 8'h08 || offset[7:3] == 5'b00010)
                        && (result_entry[3] ? align_valid : lanes_valid);

  always_ff @(posedge clk) begin
    if (!result_read) result_word <= '0;
    else              result_word <= results[result_entry];
  end

  always_comb begin
    bus_rsp       = response;
    bus_rsp.rdata = response.rdata | result_word;
  end

  // The training steps read the settings across the crossing, held still from their toggle to
  // the answer, so a write is refused from the edge clock start-up to the release
  logic settings_locked;

  assign settings_locked = training && state != S_RESET && state != S_WAIT_CLOCK && state != S_TRIG_WAIT;

  always_comb begin
    host_spi_start = 1'b0;
    if (!rst && hit && !response.ack && !bus_req.read && offset == 8'h0B
        && !training && !spi_busy && !sequencer_spi_start)
      host_spi_start = 1'b1;
  end

  always_ff @(posedge clk) begin
    response     <= '0;
    host_train   <= 1'b0;
    clear_sticky <= 1'b0;
    if (rst) begin
      auto_retrain     <= 1'b1;
      monitor_window   <= DEFAULT_WINDOW;
      steady_time      <= DEFAULT_STEADY;
      lock_hold        <= DEFAULT_LOCK_HOLD;
      nominal_tap      <= DEFAULT_NOMINAL;
      half_bit_taps    <= DEFAULT_HALF_BIT;
      target_latency   <= DEFAULT_TARGET;
      band_margin      <= DEFAULT_MARGIN;
      if (hit && !response.ack) begin
        response.ack <= 1'b1;
        response.err <= 1'b1;
      end
    end else if (hit && !response.ack) begin
      response.ack <= 1'b1;
      if (bus_req.read) begin
        case (offset)
          8'h00: response.rdata <= {30'd0, auto_retrain, 1'b0};
          8'h01: response.rdata <= {8'd0, failures, clock_steady, clock_present, trig_ok,
                                    stopped_sync, align_error, pattern_error, lane_error,
                                    released_sync && state == S_RUN, training, state};
          8'h02: response.rdata <= {retrain_sticky, 15'd0, retrain_count};
          8'h03: response.rdata <= {16'd0, monitor_window};
          8'h04: response.rdata <= {8'd0, steady_time};
          8'h05: response.rdata <= {8'd0, lock_hold};
          8'h06: response.rdata <= {25'd0, nominal_tap};
          8'h07, 8'h08: ;
          8'h09: response.rdata <= {14'd0, band_margin, 8'd0, target_latency};
          8'h0A: response.rdata <= {25'd0, half_bit_taps};
          8'h0B: response.rdata <= {23'd0, spi_busy, spi_read_data};
          8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: ;
          default: begin
            response.err   <= 1'b1;
            response.rdata <= 32'hE000_0004;
          end
        endcase
      end else begin
        case (offset)
          8'h00: begin
            auto_retrain <= bus_req.wdata[1];
            host_train   <= bus_req.wdata[0];
          end
          8'h02: clear_sticky   <= bus_req.wdata[31];
          8'h03: monitor_window <= bus_req.wdata[15:0];
          8'h04: steady_time    <= bus_req.wdata[23:0];
          8'h05: lock_hold      <= bus_req.wdata[23:0];
          8'h06, 8'h09, 8'h0A:
            if (settings_locked) begin
              response.err   <= 1'b1;
              response.rdata <= 32'hE000_0007;
            end else if (offset == 8'h06) begin
              nominal_tap <= bus_req.wdata[6:0];
            end else if (offset == 8'h09) begin
              target_latency <= bus_req.wdata[7:0];
              band_margin    <= bus_req.wdata[17:16];
            end else begin
              half_bit_taps <= bus_req.wdata[6:0];
            end
          8'h0B:
            if (!host_spi_start) begin
              response.err   <= 1'b1;
              response.rdata <= 32'hE000_0007;
            end
          8'h01, 8'h07, 8'h08, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: begin
            response.err   <= 1'b1;
            response.rdata <= 32'hE000_0005;
          end
          default: begin
            response.err   <= 1'b1;
            response.rdata <= 32'hE000_0004;
          end
        endcase
      end
    end
  end

endmodule
