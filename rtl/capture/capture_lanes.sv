// Capture-domain lane alignment and lane training of one ADC.
// Each lane's IDDRX2F word is delayed by its own bit slip, and the eight lanes
// are regrouped into four samples per clock for the elastic buffer. Training
// steps every DELAYF through its 128 taps with the alternating pattern, finds
// the eye edges, sets each lane half a bit from an edge on a side it has seen
// stable, and derives the bit slips that put every lane on the same sample.
// Only the stability test runs on all lanes at once. The edge bookkeeping, the
// slip arithmetic and the delay load work on one lane at a time, with the lane
// records kept in a small LUT memory that the control domain also reads.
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
  input  logic [2:0]      result_lane,
  output logic [31:0]     lane_result_cdc,
  output logic [1:0]      train_error_cdc
);

  localparam logic [6:0] MAX_TAP = 7'd127;
  localparam logic [4:0] SETTLE_CLOCKS = 5'd8;
  localparam logic [4:0] SCAN_WORDS    = 5'd16;
  localparam logic [4:0] LOAD_CLOCKS   = 5'd4;

  typedef enum logic [3:0] {
    T_IDLE, T_LOAD, T_SETTLE, T_MEASURE, T_UPDATE, T_MOVE_HIGH, T_MOVE_LOW,
    T_COMPUTE, T_SLIP, T_SET_LOAD, T_SET_MOVE, T_SET_SETTLE, T_CHECK, T_DONE, T_DRAIN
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
      logic [5:1] coarse;
      stream = {word_now[lane], word_last[lane]};
      for (int m = 1; m < 6; m++)
        coarse[m] = slip[lane][1] ? stream[m] : stream[m + 2];
      for (int k = 0; k < 4; k++)
        aligned[lane][k] = slip[lane][0] ? coarse[k + 1] : coarse[k + 2];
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
  logic [3:0]  count;
  logic [7:0]  move_count;
  logic [7:0]  word_equal;
  logic        check_ok;

  // Lane records. The edge fields and the setting fields are written with
  // separate enables. The setting fields take the low 12 bits, so that each
  // group fills its own 4-bit columns of the LUT memory.
  typedef struct packed {
    logic [1:0] phase;        // 0 none, 1 first stable run, 2 second run, 3 both edges
    logic       level;        // Q0 of the current stable run
    logic [6:0] flip_first;
    logic [6:0] flip_second;
    logic [6:0] tap;          // last stable tap while scanning, then the setting
    logic       centred;      // setting is after the first edge
    logic       lane_ok;
    logic [2:0] bit_offset;   // bit captured relative to lane 0, then the slip
  } lane_record_t;

  lane_record_t records [8];
  lane_record_t record_read;
  lane_record_t record;
  lane_record_t write_data;
  logic         write_enable;
  logic         write_edges;
  logic [2:0]   write_lane;
  logic [2:0]   lane_index;

  // The control domain reads the records after the done toggle. This side
  // then sits in T_IDLE and writes nothing, so the read is quasi-static.
  assign record_read = records[(state == T_IDLE) ? result_lane : lane_index];

  always_ff @(posedge clk) begin
    if (write_enable) begin
      records[write_lane].tap        <= write_data.tap;
      records[write_lane].centred    <= write_data.centred;
      records[write_lane].lane_ok    <= write_data.lane_ok;
      records[write_lane].bit_offset <= write_data.bit_offset;
    end
    if (write_edges) begin
      records[write_lane].phase       <= write_data.phase;
      records[write_lane].level       <= write_data.level;
      records[write_lane].flip_first  <= write_data.flip_first;
      records[write_lane].flip_second <= write_data.flip_second;
    end
    record <= record_read;
  end

  assign lane_result_cdc = {record_read.phase == 2'd3, record_read.flip_second,
                            1'b0, record_read.flip_first,
                            4'(0), record_read.lane_ok, record_read.centred,
                            record_read.bit_offset[1:0], 1'b0, record_read.tap};

  // Training state
  logic  [7:0]      stable_lanes;
  logic  [7:0]      level_lanes;
  logic  [6:0]      update_tap;
  logic             clearing;
  logic             updating;
  logic             update_write;
  logic  [2:0]      update_lane;
  logic             update_stable;
  logic             update_level;
  logic             move_valid;
  logic             lanes_ok;
  logic             slip_error;
  logic signed [2:0] lowest;
  logic [2:0]       compute_step;
  logic [6:0]       pick_tap;
  logic             pick_centred;
  logic [6:0]       first_edge_zero;
  logic signed [8:0] edge_distance;
  logic [7:0]       distance_size;
  logic             distance_negative;
  logic [2:0]       rounded;

  function automatic logic word_is_pattern(logic [3:0] w);
    return w == 4'b0101 || w == 4'b1010;
  endfunction

  // Edge bookkeeping of one lane after one tap
  function automatic lane_record_t scan_update(lane_record_t r, logic stable, logic level,
                                               logic [6:0] at_tap);
    lane_record_t next;
    logic [6:0]   flip;
    next = r;
    flip = 7'((8'(r.tap) + 8'(at_tap)) >> 1);
    if (stable) begin
      case (r.phase)
        2'd0: begin
          next.phase = 2'd1;
          next.level = level;
          next.tap   = at_tap;
        end
        2'd1, 2'd2: begin
          next.tap = at_tap;
          if (level != r.level) begin
            next.level = level;
            next.phase = r.phase + 2'd1;
            if (r.phase == 2'd1) next.flip_first  = flip;
            else                 next.flip_second = flip;
          end
        end
        default: ;
      endcase
    end
    return next;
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
      write_enable    <= 1'b0;
      write_edges     <= 1'b0;
      write_lane      <= '0;
      write_data      <= '0;
      stable_lanes    <= '0;
      level_lanes     <= '0;
      update_tap      <= '0;
      clearing        <= 1'b0;
      updating        <= 1'b0;
      update_write    <= 1'b0;
      update_lane     <= '0;
      update_stable   <= 1'b0;
      update_level    <= 1'b0;
      move_valid      <= 1'b0;
      lanes_ok        <= 1'b0;
      slip_error      <= 1'b0;
      lane_index      <= '0;
      lowest          <= '0;
      compute_step    <= '0;
      pick_tap        <= '0;
      pick_centred    <= 1'b0;
      first_edge_zero <= '0;
      edge_distance   <= '0;
      distance_size   <= '0;
      distance_negative <= 1'b0;
      rounded         <= '0;
      word_equal      <= '0;
      check_ok        <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      write_edges  <= 1'b0;

      // Record clear and per-tap update, beside the scan. The update reads
      // one lane per clock and writes it back two clocks later.
      if (clearing) begin
        write_enable <= 1'b1;
        write_edges  <= 1'b1;
        write_lane   <= lane_index;
        lane_index   <= lane_index + 1'b1;
        if (lane_index == 3'd7) clearing <= 1'b0;
      end

      if (updating) begin
        lane_index <= lane_index + 1'b1;
        if (lane_index == 3'd7) updating <= 1'b0;
      end
      update_write  <= updating;
      update_lane   <= lane_index;
      update_stable <= stable_lanes[lane_index];
      update_level  <= level_lanes[lane_index];
      if (update_write) begin
        write_enable <= 1'b1;
        write_edges  <= 1'b1;
        write_lane   <= update_lane;
        write_data   <= scan_update(record, update_stable, update_level, update_tap);
      end

      case (state)
        T_IDLE: begin
          delay_loadn <= 1'b1;
          if (train_start) begin
            state       <= T_LOAD;
            delay_loadn <= 1'b0;
            count       <= '0;
            tap         <= '0;
            slip        <= '0;
            lane_index  <= '0;
            clearing    <= 1'b1;
          end
        end

        // Scan from tap 0 upwards
        T_LOAD: begin
          count <= count + 1'b1;
          if (count == 4'(LOAD_CLOCKS - 5'd1)) begin
            delay_loadn <= 1'b1;
            count       <= '0;
            state       <= T_SETTLE;
          end
        end

        T_SETTLE: begin
          count <= count + 1'b1;
          if (count == 4'(SETTLE_CLOCKS - 5'd1)) begin
            count      <= '0;
            word_equal <= '1;
            state      <= T_MEASURE;
          end
        end

        // Sixteen words equal to the one before. The pattern test then needs
        // only the last of them.
        T_MEASURE: begin
          count <= count + 1'b1;
          for (int lane = 0; lane < 8; lane++)
            if (word_now[lane] != word_last[lane]) word_equal[lane] <= 1'b0;
          if (count == 4'(SCAN_WORDS - 5'd1)) begin
            count <= '0;
            state <= T_UPDATE;
          end
        end

        T_UPDATE: begin
          for (int lane = 0; lane < 8; lane++) begin
            stable_lanes[lane] <= word_equal[lane] && word_is_pattern(word_last[lane]);
            level_lanes[lane]  <= word_last[lane][0];
          end
          update_tap <= tap;
          lane_index <= '0;
          updating   <= 1'b1;
          if (tap == MAX_TAP) begin
            count <= '0;
            state <= T_DRAIN;
          end else begin
            delay_move <= '1;
            state      <= T_MOVE_HIGH;
          end
        end

        T_MOVE_HIGH: begin
          count <= count + 1'b1;
          if (count == 4'd1) begin
            count      <= '0;
            delay_move <= '0;
            state      <= T_MOVE_LOW;
          end
        end

        T_MOVE_LOW: begin
          count <= count + 1'b1;
          if (count == 4'd1) begin
            count <= '0;
            tap   <= tap + 1'b1;
            state <= T_SETTLE;
          end
        end

        // Last record update
        T_DRAIN: begin
          count <= count + 1'b1;
          if (count == 4'd11) begin
            count        <= '0;
            lane_index   <= '0;
            compute_step <= '0;
            state        <= T_COMPUTE;
          end
        end

        // Settings and slips, one lane every five clocks. The bit a lane
        // captured is its edge distance in whole bits, less one when it was
        // set after its edge.
        T_COMPUTE: begin
          compute_step <= compute_step + 3'd1;
          case (compute_step)
            3'd0: ;
            3'd1: begin
              logic [7:0] pick;
              pick = pick_setting(record.phase, record.flip_first, record.flip_second,
                                  half_bit_taps);
              pick_tap     <= pick[6:0];
              pick_centred <= pick[7];
              if (lane_index == 3'd0) begin
                first_edge_zero <= record.flip_first;
                edge_distance   <= '0;
              end else begin
                edge_distance <= $signed({2'b00, first_edge_zero})
                                 - $signed({2'b00, record.flip_first});
              end
            end
            3'd2: begin
              distance_negative <= edge_distance < 0;
              distance_size     <= 8'(edge_distance < 0 ? -edge_distance : edge_distance);
            end
            3'd3: begin
              logic [2:0] bits;
              logic [8:0] beyond_half;
              // One bit from h on, two from 3h on, which is 2h beyond h
              beyond_half = {1'b0, distance_size} - {2'b00, half_bit_taps};
              bits = 3'(!beyond_half[8] && beyond_half >= {1'b0, half_bit_taps, 1'b0}) + 3'(!beyond_half[8]);
              rounded <= distance_negative ? -bits : bits;
            end
            default: begin
              logic signed [2:0] captured;
              logic              ok;
              captured = $signed(rounded - {2'b00, pick_centred});
              ok       = record.phase >= 2'd2;

              write_enable          <= 1'b1;
              write_lane            <= lane_index;
              write_data.tap        <= pick_tap;
              write_data.centred    <= pick_centred;
              write_data.lane_ok    <= ok;
              write_data.bit_offset <= captured;

              lanes_ok <= (lane_index == 3'd0) ? ok : lanes_ok && ok;
              if (lane_index == 3'd0 || captured < lowest) lowest <= captured;
              compute_step <= '0;
              lane_index   <= lane_index + 1'b1;
              if (lane_index == 3'd7) begin
                slip_error <= 1'b0;
                state      <= T_SLIP;
              end
            end
          endcase
        end

        // Two clocks per lane, the record arrives in the first
        T_SLIP: begin
          compute_step <= compute_step + 3'd1;
          if (compute_step[0]) begin
            logic signed [3:0] offset;
            offset = 4'($signed(record.bit_offset)) - 4'(lowest);
            slip[lane_index] <= offset[1:0];
            if (offset > 4'sd3) slip_error <= 1'b1;

            write_enable          <= 1'b1;
            write_lane            <= lane_index;
            write_data.tap        <= record.tap;
            write_data.centred    <= record.centred;
            write_data.lane_ok    <= record.lane_ok;
            write_data.bit_offset <= {1'b0, offset[1:0]};

            compute_step <= '0;
            lane_index   <= lane_index + 1'b1;
            if (lane_index == 3'd7) begin
              delay_loadn <= 1'b0;
              count       <= '0;
              state       <= T_SET_LOAD;
            end
          end
        end

        // Load every lane with its own setting. The lanes take turns at the
        // comparator, one per clock from the lane memory, so each MOVE is high
        // for four clocks and low for four.
        T_SET_LOAD: begin
          count <= count + 1'b1;
          if (count == 4'(LOAD_CLOCKS - 5'd1)) begin
            delay_loadn <= 1'b1;
            count       <= '0;
            move_count  <= '0;
            lane_index  <= '0;
            move_valid  <= 1'b0;
            state       <= T_SET_MOVE;
          end
        end

        T_SET_MOVE: begin
          lane_index <= lane_index + 1'b1;
          move_valid <= 1'b1;
          if (move_valid) begin
            delay_move[update_lane]        <= move_count < {1'b0, record.tap};
            delay_move[update_lane + 3'd4] <= 1'b0;
            if (update_lane == 3'd7) begin
              move_count <= move_count + 1'b1;
              if (move_count == {1'b0, MAX_TAP}) state <= T_SET_SETTLE;
            end
          end
        end

        // The last four pulses end here
        T_SET_SETTLE: begin
          count <= count + 1'b1;
          if (count == 4'd3) delay_move <= '0;
          if (count == 4'(SETTLE_CLOCKS + 5'd3)) begin
            count    <= '0;
            check_ok <= 1'b1;
            state    <= T_CHECK;
          end
        end

        // Every aligned sample must be 0xAA or 0x55, alternating, so a word
        // can only be one of two values
        T_CHECK: begin
          count <= count + 1'b1;
          if (sample_word != 32'h55AA_55AA && sample_word != 32'hAA55_AA55) check_ok <= 1'b0;
          if (count == 4'(SCAN_WORDS - 5'd1)) begin
            count <= '0;
            state <= T_DONE;
          end
        end

        T_DONE: begin
          train_error_cdc[0] <= !lanes_ok || slip_error;
          train_error_cdc[1] <= !check_ok;
          done_toggle        <= ~done_toggle;
          state              <= T_IDLE;
        end

        default: state <= T_IDLE;
      endcase

      // The clear comes last, so that it maps onto the reset of write_data
      if (clearing) write_data <= '0;
    end
  end

endmodule
