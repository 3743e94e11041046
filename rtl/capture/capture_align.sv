// Trigger-domain SYNC training, channel release and stop detection of one ADC.
// SYNC is launched every 32 blocks through its DELAYF, and the ramp restart that
// it causes is read back from the buffer output as a latency in samples. The
// sweep over all taps finds the rising steps of that latency. Every step seen
// also stands for the step one sample period (two half bits) earlier, which may
// lie below tap 0, and the candidate nearest the calibrated nominal phase is
// taken. SYNC is launched half a bit after it, which for an earlier step is half
// a bit before the step seen. The buffer is moved back so that the restart lands
// at the target latency, and the pointer distance seen afterwards becomes the
// trained band.
module capture_align
  import dso_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [60:0]     block_index,
  input  logic            pll_locked,

  // Elastic buffer read side
  input  logic [7:0][7:0] read_block,
  input  logic            read_block_ok,
  input  logic [4:0]      distance,
  output logic            read_start,
  output logic            delay_add,
  output logic [6:0]      delay_samples,
  output logic            band_enable,
  output logic [4:0]      band_low,
  output logic [4:0]      band_high,

  // SYNC launch, registered in its I/O cell, and its DELAYF controls
  output logic            sync_launch_next,
  output logic            sync_loadn,
  output logic            sync_move,
  output logic            sync_direction,

  // Channel output
  output logic [7:0][7:0] out_x,
  output logic            out_valid,
  output logic            retrain_pulse,

  // Control crossing, quasi-static while a command is pending
  input  logic            train_toggle,
  input  logic            release_toggle,
  input  logic            release_retrain,
  input  logic [6:0]      nominal_tap,
  input  logic [6:0]      half_bit_taps,
  input  logic [7:0]      target_latency,
  input  logic [1:0]      band_margin,
  output logic            done_toggle,
  output logic            release_done_toggle,
  output logic [31:0]     sync_result_cdc,
  output logic [31:0]     latency_result_cdc,
  output logic [2:0]      align_error_cdc,
  output logic            released,
  output logic            stopped
);

  localparam int MAX_TAP       = 127;
  localparam int MEASURE_BLOCK = 29;
  localparam int VERIFY_COUNT  = 4;
  localparam int BAND_CLOCKS   = 64;
  // Clocks out of reset before a command is taken. The sequencer sends a new
  // command 32 control clocks (40 of these) after it releases the buffer, so
  // this delays only a command kept through a reset, which would otherwise
  // start before the buffer has filled.
  localparam int START_CLOCKS  = 32;

  typedef enum logic [3:0] {
    A_IDLE, A_START, A_LOAD, A_SWEEP, A_CHOOSE, A_SET_LOAD, A_SET_MOVE_HIGH,
    A_SET_MOVE_LOW, A_VERIFY, A_OFFSET, A_CONFIRM, A_BAND, A_DONE
  } align_state_e;

  localparam logic [2:0] ERR_NONE          = 3'd0;
  localparam logic [2:0] ERR_NO_STEP       = 3'd1;
  localparam logic [2:0] ERR_UNSTABLE      = 3'd2;
  localparam logic [2:0] ERR_OUT_OF_RANGE  = 3'd3;
  localparam logic [2:0] ERR_CONFIRM       = 3'd4;

  align_state_e state;

  // Output stage
  always_ff @(posedge clk) out_x <= read_block;

  // Launch cycle of 32 blocks
  logic [4:0] phase;
  logic       launch_enable;
  logic       launched;
  logic       measure_now;
  logic       decide_now;

  assign phase       = block_index[4:0];
  assign measure_now = phase == 5'(MEASURE_BLOCK) && launched;
  assign decide_now  = phase == 5'(MEASURE_BLOCK + 1);

  // SYNC is high in blocks 0 to 3 of every launched cycle. Only its next value
  // leaves here, because its flop sits in the I/O cell and drives nothing else.
  always_ff @(posedge clk) begin
    if (rst)                 launched <= 1'b0;
    else if (phase == 5'h1F) launched <= launch_enable;
  end

  assign sync_launch_next = !rst && (phase == 5'h1F ? launch_enable : launched && phase < 5'h3);

  // Latency of the ramp restart behind the launch block, from the ramp value
  // seen in block MEASURE_BLOCK after it
  logic [7:0] latency;
  logic       latency_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency    <= '0;
      latency_ok <= 1'b0;
    end else if (measure_now) begin
      logic       ramp;
      logic [8:0] behind;
      logic [3:0] low_sum;
      // The high bits of a ramp sample are those of sample 0, or those of
      // sample 7 where the low bits carried, so only sample 7 needs an adder
      ramp = 1'b1;
      for (int j = 1; j < 8; j++) begin
        low_sum = {1'b0, out_x[0][2:0]} + 4'(j);
        if (out_x[j][2:0] != low_sum[2:0]) ramp = 1'b0;
        if (j < 7 && out_x[j][7:3] != (low_sum[3] ? out_x[7][7:3] : out_x[0][7:3])) ramp = 1'b0;
        if (j == 7 && out_x[7][7:3] != out_x[0][7:3] + 5'(low_sum[3])) ramp = 1'b0;
      end
      behind     = 9'(8 * MEASURE_BLOCK) - {1'b0, out_x[0]};
      latency    <= behind[7:0];
      latency_ok <= ramp && !behind[8];
    end
  end

  // Training sequence. A command is pending while the control side's toggle
  // differs from our answer toggle, and the answer copies the toggle of the
  // command carried out. Neither toggle has a reset: a reset ends the step here
  // but leaves the command pending, so it is carried out once the reset ends,
  // and only an answer moves the answer toggle. It starts from its
  // configuration value (zero), as does the control side's toggle.
  logic       train_cmd;
  logic [5:0] start_wait;
  logic [6:0] tap;
  logic [6:0] transition;
  logic       launch_before;
  logic [8:0] best_distance;
  logic [6:0] first_step;
  logic [6:0] last_step;
  logic [6:0] launch_tap;
  logic [6:0] margin;
  logic [3:0] steps_up;
  logic [3:0] glitches;
  logic [7:0] latency_last;
  logic       have_last;
  logic [7:0] latency_final;
  logic [6:0] offset_added;
  logic [2:0] verify_count;
  logic [5:0] count;
  logic [4:0] distance_low;
  logic [4:0] distance_high;
  logic [2:0] error_code;

  function automatic logic [6:0] tap_distance(logic [6:0] a, logic [6:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= A_IDLE;
      start_wait    <= '0;
      read_start    <= 1'b0;
      delay_add     <= 1'b0;
      delay_samples <= '0;
      band_enable   <= 1'b0;
      band_low      <= '0;
      band_high     <= '0;
      sync_loadn    <= 1'b0;
      sync_move     <= 1'b0;
      launch_enable <= 1'b0;
      tap           <= '0;
      transition    <= '0;
      launch_before <= 1'b0;
      best_distance <= '1;
      first_step    <= '0;
      last_step     <= '0;
      launch_tap    <= '0;
      margin        <= '0;
      steps_up      <= '0;
      glitches      <= '0;
      latency_last  <= '0;
      have_last     <= 1'b0;
      latency_final <= '0;
      offset_added  <= '0;
      verify_count  <= '0;
      count         <= '0;
      distance_low  <= '0;
      distance_high <= '0;
      error_code    <= ERR_NONE;
    end else begin
      read_start <= 1'b0;
      delay_add  <= 1'b0;
      sync_move  <= 1'b0;

      case (state)
        A_IDLE: begin
          sync_loadn <= 1'b1;
          if (start_wait != 6'(START_CLOCKS)) begin
            start_wait <= start_wait + 1'b1;
          end else if (train_toggle != done_toggle) begin
            train_cmd   <= train_toggle;
            read_start  <= 1'b1;
            band_enable <= 1'b0;
            count       <= '0;
            state       <= A_START;
          end
        end

        A_START: begin
          count <= count + 1'b1;
          if (count == 6'd15) begin
            count         <= '0;
            sync_loadn    <= 1'b0;
            tap           <= '0;
            best_distance <= '1;
            steps_up      <= '0;
            glitches      <= '0;
            have_last     <= 1'b0;
            error_code    <= ERR_NONE;
            state         <= A_LOAD;
          end
        end

        A_LOAD: begin
          count <= count + 1'b1;
          if (count == 6'd1) begin
            sync_loadn    <= 1'b1;
            launch_enable <= 1'b1;
            state         <= A_SWEEP;
          end
        end

        // One launch per tap, latency compared with the tap before
        A_SWEEP: begin
          if (decide_now && launched) begin
            have_last    <= latency_ok;
            latency_last <= latency;
            if (have_last && latency_ok) begin
              if (latency == latency_last + 8'd1) begin
                logic [8:0] step_distance;
                logic [8:0] earlier_reach;
                logic [8:0] earlier_distance;
                logic       earlier_usable;
                logic       use_earlier;
                logic [8:0] chosen;

                step_distance    = 9'(tap_distance(tap, nominal_tap));
                earlier_reach    = 9'(nominal_tap) + {1'b0, half_bit_taps, 1'b0};
                earlier_distance = (earlier_reach > 9'(tap)) ? earlier_reach - 9'(tap)
                                                             : 9'(tap) - earlier_reach;
                earlier_usable   = tap >= half_bit_taps;

                if (steps_up == 4'd0) first_step <= tap;
                last_step <= tap;
                if (steps_up != 4'hF) steps_up <= steps_up + 1'b1;

                // A step below tap 0 shows up only one period later, so every
                // step seen also offers the one before it
                use_earlier = earlier_usable && earlier_distance < step_distance;
                chosen      = use_earlier ? earlier_distance : step_distance;
                if (chosen < best_distance) begin
                  best_distance <= chosen;
                  transition    <= tap;
                  launch_before <= use_earlier;
                end
              end else if (latency != latency_last) begin
                if (glitches != 4'hF) glitches <= glitches + 1'b1;
              end
            end else if (!latency_ok) begin
              if (glitches != 4'hF) glitches <= glitches + 1'b1;
            end
            if (tap == 7'(MAX_TAP)) begin
              launch_enable <= 1'b0;
              state         <= A_CHOOSE;
            end else begin
              tap       <= tap + 1'b1;
              sync_move <= 1'b1;
            end
          end
        end

        // Launch half a bit after the chosen step, always on that side
        A_CHOOSE: begin
          if (steps_up == 4'd0) begin
            error_code <= ERR_NO_STEP;
            state      <= A_DONE;
          end else begin
            logic [7:0] later;
            logic [6:0] chosen;

            later = 8'(transition) + 8'(half_bit_taps);
            if (launch_before)
              chosen = transition - half_bit_taps;
            else
              chosen = (later > 8'(MAX_TAP)) ? 7'(MAX_TAP) : later[6:0];
            launch_tap <= chosen;
            sync_loadn <= 1'b0;
            count      <= '0;
            state      <= A_SET_LOAD;
          end
        end

        // The margin is measured to the nearest step actually seen, to the first
        // one and then to the last while the delay loads
        A_SET_LOAD: begin
          logic [6:0] step_margin;
          step_margin = tap_distance(launch_tap, count[0] ? last_step : first_step);
          count <= count + 1'b1;
          if (!count[0] || step_margin < margin) margin <= step_margin;
          if (count == 6'd1) begin
            sync_loadn <= 1'b1;
            tap        <= '0;
            state      <= A_SET_MOVE_LOW;
          end
        end

        A_SET_MOVE_HIGH: begin
          tap   <= tap + 1'b1;
          state <= A_SET_MOVE_LOW;
        end

        A_SET_MOVE_LOW: begin
          if (tap == launch_tap) begin
            launch_enable <= 1'b1;
            verify_count  <= '0;
            have_last     <= 1'b0;
            state         <= A_VERIFY;
          end else begin
            sync_move <= 1'b1;
            state     <= A_SET_MOVE_HIGH;
          end
        end

        // The latency must repeat at the chosen launch tap
        A_VERIFY: begin
          if (decide_now && launched) begin
            verify_count  <= verify_count + 1'b1;
            have_last     <= 1'b1;
            latency_final <= latency;
            if (!latency_ok || (have_last && latency != latency_final)) begin
              launch_enable <= 1'b0;
              error_code    <= ERR_UNSTABLE;
              state         <= A_DONE;
            end else if (verify_count == 3'(VERIFY_COUNT - 1)) begin
              state <= A_OFFSET;
            end
          end
        end

        A_OFFSET: begin
          if (latency_final > target_latency
              || target_latency - latency_final > 8'd63) begin
            launch_enable <= 1'b0;
            error_code    <= ERR_OUT_OF_RANGE;
            state         <= A_DONE;
          end else begin
            delay_add     <= 1'b1;
            delay_samples <= 7'(target_latency - latency_final);
            offset_added  <= 7'(target_latency - latency_final);
            verify_count  <= '0;
            state         <= A_CONFIRM;
          end
        end

        // Skip the launch in flight, then check the target on the next one
        A_CONFIRM: begin
          if (decide_now && launched) begin
            verify_count <= verify_count + 1'b1;
            if (verify_count == 3'd1) begin
              launch_enable <= 1'b0;
              count         <= '0;
              distance_low  <= '1;
              distance_high <= '0;
              if (!latency_ok || latency != target_latency) begin
                error_code <= ERR_CONFIRM;
                state      <= A_DONE;
              end else begin
                state <= A_BAND;
              end
            end
          end
        end

        // Trained band of the pointer distance
        A_BAND: begin
          count <= count + 1'b1;
          if (distance < distance_low)  distance_low  <= distance;
          if (distance > distance_high) distance_high <= distance;
          if (count == 6'(BAND_CLOCKS - 1)) begin
            logic [5:0] lowered;
            lowered      = {1'b0, distance_low} - 6'(band_margin);
            band_low    <= (!lowered[5] && lowered[4:0] > 5'd2) ? lowered[4:0] : 5'd2;
            band_high   <= (distance_high + 5'(band_margin) < 5'd24) ? distance_high + 5'(band_margin) : 5'd24;
            band_enable <= 1'b1;
            state       <= A_DONE;
          end
        end

        A_DONE: begin
          done_toggle <= train_cmd;
          state       <= A_IDLE;
        end

        default: state <= A_IDLE;
      endcase
    end
  end

  assign sync_direction = 1'b0;

  // Release and stop detection. The channel is valid from the clock after the
  // release request arrives, and a block that fails the buffer checks makes it
  // invalid in that same block until the next release. A release that arrives
  // in a reset is withdrawn without an answer, because the channel needs the
  // SYNC step again first: the sequencer sees the trigger side go down, runs
  // the step again and sends a new release. The answer toggle has no reset, so
  // only a release moves it; it starts from its configuration value (zero).
  logic release_seen;
  logic retrain_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_seen        <= release_toggle;
      released            <= 1'b0;
      stopped             <= 1'b0;
      retrain_pending     <= 1'b0;
      out_valid           <= 1'b0;
      retrain_pulse       <= 1'b0;
    end else begin
      retrain_pulse <= 1'b0;
      out_valid     <= 1'b0;

      if (release_toggle != release_seen) begin
        release_seen        <= release_toggle;
        release_done_toggle <= ~release_done_toggle;
        released            <= 1'b1;
        stopped             <= 1'b0;
        retrain_pending     <= release_retrain;
      end else if (!pll_locked) begin
        released <= 1'b0;
      end else if (released && !stopped) begin
        if (read_block_ok) begin
          out_valid       <= 1'b1;
          retrain_pulse   <= retrain_pending;
          retrain_pending <= 1'b0;
        end else begin
          stopped <= 1'b1;
        end
      end
    end
  end

  // Results
  assign sync_result_cdc    = {glitches, steps_up, 1'b0, margin, 1'b0, launch_tap, launch_before, transition};
  assign latency_result_cdc = {6'd0, distance_high, distance_low, 1'b0, offset_added, latency_final};
  assign align_error_cdc    = error_code;

endmodule
