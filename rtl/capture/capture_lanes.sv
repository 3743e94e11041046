// Capture-domain lane alignment and lane training of one ADC.
// Each lane's IDDRX2F word is delayed by its own bit slip, and the eight lanes
// are regrouped into four samples per clock for the elastic buffer. Training
// steps every DELAYF through its 128 taps with the alternating pattern, finds
// the eye edges, sets each lane half a bit from an edge on a side it has seen
// stable, and derives the bit slips that put every lane on the same sample.
module capture_lanes
  import dso_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // IDDRX2F words, Q0 (oldest bit) in bit 0
  input  logic [7:0][3:0] lane_word,

  // DELAYF controls
  output logic            delay_loadn,
  output logic [7:0]      delay_move,
  output logic            delay_direction,

  // Samples for the elastic buffer, sample 0 first
  output logic [3:0][7:0] sample_word,

  // Training command and result, quasi-static across the crossing
  input  logic            train_toggle,
  input  logic [6:0]      half_bit_taps,
  output logic            done_toggle,
  output logic [7:0][31:0] lane_result_cdc,
  output logic [1:0]      train_error_cdc
);

  localparam logic [6:0] MAX_TAP = 7'd127;
  localparam logic [4:0] SETTLE_CLOCKS = 5'd8;
  localparam logic [4:0] SCAN_WORDS    = 5'd16;
  localparam logic [4:0] LOAD_CLOCKS   = 5'd4;

  typedef enum logic [3:0] {
    T_IDLE, T_LOAD, T_SETTLE, T_MEASURE, T_UPDATE, T_MOVE_HIGH, T_MOVE_LOW,
    T_COMPUTE, T_SLIP, T_SET_LOAD, T_SET_MOVE_HIGH, T_SET_MOVE_LOW, T_SET_SETTLE,
    T_CHECK, T_DONE
  } train_state_e;

  train_state_e state;

  // Lane words and bit slip
  logic [7:0][3:0] word_now;
  logic [7:0][3:0] word_last;
  logic [7:0][1:0] slip;
  logic [7:0][3:0] aligned;

  always_ff @(posedge clk) begin
    word_now  <= lane_word;
    word_last <= word_now;
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] stream;
      stream = {word_now[lane], word_last[lane]};
      for (int k = 0; k < 4; k++)
        aligned[lane][k] = stream[4 + k - int'(slip[lane])];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      for (int lane = 0; lane < 8; lane++)
        sample_word[k][lane] <= aligned[lane][k];
  end

  // Command edge
  logic train_seen;
  logic train_start;

  always_ff @(posedge clk)
    train_seen <= train_toggle;

  assign train_start = (train_toggle != train_seen) && !rst;

  // Scan bookkeeping
  logic [6:0]  tap;
  logic [4:0]  count;
  logic [7:0]  move_count;
  logic [7:0]  word_equal;
  logic [7:0]  word_pattern;
  logic [7:0][3:0] word_first;
  logic        check_ok;

  typedef struct packed {
    logic [1:0] phase;        // 0 none, 1 first stable run, 2 second run, 3 both edges
    logic       level;        // Q0 of the current stable run
    logic [6:0] last_stable;
    logic [6:0] flip_first;
    logic [6:0] flip_second;
  } scan_t;

  scan_t [7:0] scan;
  logic  [7:0][6:0] setting;
  logic  [7:0]      centred;  // setting is after the first edge
  logic  [7:0]      lane_ok;
  logic  [7:0][2:0] capture_bit;
  logic             slip_error;
  logic [2:0]       lane_index;
  logic signed [2:0] lowest;
  logic [1:0]       compute_step;
  logic [1:0]       selected_phase;
  logic [6:0]       selected_first;
  logic [6:0]       selected_second;
  logic signed [8:0] edge_distance;
  logic [2:0]       rounded;
  logic [8:0]       half_triple;

  function automatic logic word_is_pattern(logic [3:0] w);
    return w == 4'b0101 || w == 4'b1010;
  endfunction

  // Setting from the edges of one lane
  function automatic logic [7:0] pick_setting(logic [1:0] phase, logic [6:0] flip_first,
                                              logic [6:0] flip_second, logic [6:0] half);
    logic [7:0] value;
    logic       after_edge;
    if (phase == 2'd3) begin
      value      = ({1'b0, flip_first} + {1'b0, flip_second}) >> 1;
      after_edge = 1'b1;
    end else if (flip_first >= half) begin
      value      = {1'b0, flip_first - half};
      after_edge = 1'b0;
    end else begin
      value      = {1'b0, flip_first} + {1'b0, half};
      if (value > {1'b0, MAX_TAP}) value = {1'b0, MAX_TAP};
      after_edge = 1'b1;
    end
    return {after_edge, value[6:0]};
  endfunction

  // Distance between the first edges of lane 0 and a lane, rounded to whole bits
  function automatic logic [2:0] whole_bits(logic signed [8:0] distance,
                                            logic [6:0] half, logic [8:0] triple);
    logic signed [8:0] h;
    logic signed [8:0] h3;
    logic signed [2:0] bits;
    h  = $signed({2'b00, half});
    h3 = $signed(triple);
    if (distance >= h3)          bits = 3'sd2;
    else if (distance >= h)      bits = 3'sd1;
    else if (distance > -h)      bits = 3'sd0;
    else if (distance > -h3)     bits = -3'sd1;
    else                         bits = -3'sd2;
    return bits;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= T_IDLE;
      delay_loadn     <= 1'b0;
      delay_move      <= '0;
      delay_direction <= 1'b0;
      done_toggle     <= 1'b0;
      train_error_cdc <= '0;
      tap             <= '0;
      count           <= '0;
      move_count      <= '0;
      slip            <= '0;
      scan            <= '0;
      setting         <= '0;
      centred         <= '0;
      lane_ok         <= '0;
      capture_bit     <= '0;
      slip_error      <= 1'b0;
      lane_index      <= '0;
      lowest          <= '0;
      compute_step    <= '0;
      selected_phase  <= '0;
      selected_first  <= '0;
      selected_second <= '0;
      edge_distance   <= '0;
      rounded         <= '0;
      half_triple     <= '0;
      word_equal      <= '0;
      word_pattern    <= '0;
      word_first      <= '0;
      check_ok        <= 1'b0;
    end else begin
      case (state)
        T_IDLE: begin
          delay_loadn <= 1'b1;
          if (train_start) begin
            state       <= T_LOAD;
            delay_loadn <= 1'b0;
            count       <= '0;
            tap         <= '0;
            scan        <= '0;
            slip        <= '0;
          end
        end

        // Scan from tap 0 upwards
        T_LOAD: begin
          count <= count + 1'b1;
          if (count == LOAD_CLOCKS - 5'd1) begin
            delay_loadn <= 1'b1;
            count       <= '0;
            state       <= T_SETTLE;
          end
        end

        T_SETTLE: begin
          count <= count + 1'b1;
          if (count == SETTLE_CLOCKS - 5'd1) begin
            count        <= '0;
            word_equal   <= '1;
            word_pattern <= '1;
            word_first   <= word_now;
            state        <= T_MEASURE;
          end
        end

        T_MEASURE: begin
          count <= count + 1'b1;
          for (int lane = 0; lane < 8; lane++) begin
            if (word_now[lane] != word_first[lane]) word_equal[lane] <= 1'b0;
            if (!word_is_pattern(word_now[lane]))   word_pattern[lane] <= 1'b0;
          end
          if (count == SCAN_WORDS - 5'd1) begin
            count <= '0;
            state <= T_UPDATE;
          end
        end

        T_UPDATE: begin
          for (int lane = 0; lane < 8; lane++) begin
            logic stable;
            logic level;
            stable = word_equal[lane] && word_pattern[lane];
            level  = word_first[lane][0];
            if (stable) begin
              case (scan[lane].phase)
                2'd0: begin
                  scan[lane].phase       <= 2'd1;
                  scan[lane].level       <= level;
                  scan[lane].last_stable <= tap;
                end
                2'd1, 2'd2: begin
                  scan[lane].last_stable <= tap;
                  if (level != scan[lane].level) begin
                    scan[lane].level <= level;
                    scan[lane].phase <= scan[lane].phase + 2'd1;
                    if (scan[lane].phase == 2'd1)
                      scan[lane].flip_first <= 7'((8'(scan[lane].last_stable) + 8'(tap)) >> 1);
                    else
                      scan[lane].flip_second <= 7'((8'(scan[lane].last_stable) + 8'(tap)) >> 1);
                  end
                end
                default: ;
              endcase
            end
          end
          if (tap == MAX_TAP) begin
            lane_index     <= '0;
            compute_step   <= '0;
            half_triple    <= {2'b00, half_bit_taps} + {1'b0, half_bit_taps, 1'b0};
            state          <= T_COMPUTE;
          end else begin
            delay_move <= '1;
            state      <= T_MOVE_HIGH;
          end
        end

        T_MOVE_HIGH: begin
          count <= count + 1'b1;
          if (count == 5'd1) begin
            count      <= '0;
            delay_move <= '0;
            state      <= T_MOVE_LOW;
          end
        end

        T_MOVE_LOW: begin
          count <= count + 1'b1;
          if (count == 5'd1) begin
            count <= '0;
            tap   <= tap + 1'b1;
            state <= T_SETTLE;
          end
        end

        // Settings and slips, one lane every four clocks. The bit a lane
        // captured is its edge distance in whole bits, less one when it was
        // set after its edge.
        T_COMPUTE: begin
          compute_step <= compute_step + 2'd1;
          case (compute_step)
            2'd0: begin
              selected_phase  <= scan[lane_index].phase;
              selected_first  <= scan[lane_index].flip_first;
              selected_second <= scan[lane_index].flip_second;
              edge_distance <= $signed({2'b00, scan[0].flip_first})
                               - $signed({2'b00, scan[lane_index].flip_first});
            end
            2'd1: begin
              logic [7:0] pick;
              pick = pick_setting(selected_phase, selected_first, selected_second, half_bit_taps);
              setting[lane_index] <= pick[6:0];
              centred[lane_index] <= pick[7];
              lane_ok[lane_index] <= selected_phase >= 2'd2;
            end
            2'd2: begin
              rounded <= whole_bits(edge_distance, half_bit_taps, half_triple);
            end
            default: begin
              logic signed [2:0] captured;
              captured = $signed(rounded - {2'b00, centred[lane_index]});
              capture_bit[lane_index] <= captured;
              if (lane_index == 3'd0 || captured < lowest) lowest <= captured;
              lane_index <= lane_index + 1'b1;
              if (lane_index == 3'd7) begin
                slip_error <= 1'b0;
                state      <= T_SLIP;
              end
            end
          endcase
        end

        T_SLIP: begin
          logic signed [3:0] offset;
          offset = 4'($signed(capture_bit[lane_index])) - 4'(lowest);
          slip[lane_index] <= offset[1:0];
          if (offset > 4'sd3) slip_error <= 1'b1;
          lane_index <= lane_index + 1'b1;
          if (lane_index == 3'd7) begin
            delay_loadn <= 1'b0;
            count       <= '0;
            state       <= T_SET_LOAD;
          end
        end

        // Load every lane with its own setting
        T_SET_LOAD: begin
          count <= count + 1'b1;
          if (count == LOAD_CLOCKS - 5'd1) begin
            delay_loadn <= 1'b1;
            count       <= '0;
            move_count  <= '0;
            state       <= T_SET_MOVE_LOW;
          end
        end

        T_SET_MOVE_HIGH: begin
          count <= count + 1'b1;
          if (count == 5'd1) begin
            count      <= '0;
            delay_move <= '0;
            move_count <= move_count + 1'b1;
            state      <= T_SET_MOVE_LOW;
          end
        end

        T_SET_MOVE_LOW: begin
          count <= count + 1'b1;
          if (count == 5'd1) begin
            count <= '0;
            if (move_count == {1'b0, MAX_TAP} + 8'd1) begin
              state <= T_SET_SETTLE;
            end else begin
              for (int lane = 0; lane < 8; lane++)
                delay_move[lane] <= move_count < {1'b0, setting[lane]};
              state <= T_SET_MOVE_HIGH;
            end
          end
        end

        T_SET_SETTLE: begin
          count <= count + 1'b1;
          if (count == SETTLE_CLOCKS - 5'd1) begin
            count    <= '0;
            check_ok <= 1'b1;
            state    <= T_CHECK;
          end
        end

        // Every aligned sample must be 0xAA or 0x55, alternating
        T_CHECK: begin
          count <= count + 1'b1;
          for (int k = 0; k < 4; k++) begin
            if (sample_word[k] != 8'hAA && sample_word[k] != 8'h55) check_ok <= 1'b0;
            if (k > 0 && sample_word[k] != ~sample_word[k-1])       check_ok <= 1'b0;
          end
          if (count == SCAN_WORDS - 5'd1) begin
            count <= '0;
            state <= T_DONE;
          end
        end

        T_DONE: begin
          train_error_cdc[0] <= !(&lane_ok) || slip_error;
          train_error_cdc[1] <= !check_ok;
          done_toggle        <= ~done_toggle;
          state              <= T_IDLE;
        end

        default: state <= T_IDLE;
      endcase
    end
  end

  // Results per lane
  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      lane_result_cdc[lane] = {scan[lane].phase == 2'd3, scan[lane].flip_second,
                               1'b0, scan[lane].flip_first,
                               4'(0), lane_ok[lane], centred[lane], slip[lane],
                               1'b0, setting[lane]};
  end

endmodule
