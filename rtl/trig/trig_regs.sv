// Control-domain registers of the trigger system and the four channels.
// Host writes land in a register file; an apply walks the channel's written
// fields and sends them, with the gain folded into the taps, as commands to the
// trigger domain, followed by an apply marker. Arm, force, system settings and
// correction-table writes travel through the same ordered command FIFO. When a
// reset of the trigger domain ends, every field the host has written is sent
// again, a step at a time between bus transfers, so the chains use what the
// registers show.
module trig_regs
  import dso_pkg::*;
  import bus_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Register bus slave, 0x0100-0x1FFF; system registers at 0x01xx only
  input  bus_req_t    bus_req,
  output bus_rsp_t    bus_rsp,
  output logic        bus_ready,

  // Commands to the trigger domain
  output logic        cmd_valid,
  output logic [45:0] cmd_data,
  input  logic        cmd_full,
  input  logic        cmd_ready,
  // Every command pushed has been taken by the trigger domain
  input  logic        cmd_drained,

  // Event list from the trigger domain
  input  logic        event_empty,
  input  event_rec_t  event_head,
  output logic        event_pop,
  input  logic        event_overflow,

  // Status from the trigger domain, synchronized here
  input  logic        trig_in_reset,
  input  logic        armed,
  // Toggles once per re-arm of the drain that the trigger domain refused
  input  logic        rearm_refused,
  input  logic [3:0]  chan_valid,
  input  logic [3:0]  chan_acq,
  input  logic [3:0]  chan_locked,

  // Last accepted trigger, quasi-static after its toggle
  input  logic        trigger_toggle,
  input  logic [63:0] trigger_index,
  input  logic [7:0]  trigger_frac,
  input  logic [2:0]  trigger_source,
  input  logic [2:0]  trigger_mode,

  // Counter snapshot handshake, {channel, counter} of the register read
  output logic        snap_req,
  output logic [4:0]  snap_select,
  input  logic        snap_ack,
  input  logic [31:0] snap_value,

  // LENGTH for the segment manager
  output logic [16:0] length
);

  localparam logic [2:0] CMD_SET   = 3'd1;
  localparam logic [2:0] CMD_APPLY = 3'd2;
  localparam logic [2:0] CMD_TABLE = 3'd3;
  localparam logic [2:0] CMD_SYS   = 3'd4;
  localparam logic [2:0] CMD_ARM   = 3'd5;
  localparam logic [2:0] CMD_FORCE = 3'd6;

  localparam logic [7:0] FIELD_EFF_TAP0 = 8'h50;
  localparam logic [7:0] FIELD_EFF_TAP1 = 8'h51;

  localparam int TIMEOUT_SNAPSHOT = 255;
  // A table write waits at most this long for the commands ahead of it, and as
  // long again for its own, so it is answered inside the interconnect's timeout
  localparam int TABLE_WAIT_LIMIT = 100;

  // Nominal period range of the loop, 3 to 512 samples in 2^-20 sample
  localparam logic [31:0] PERIOD_MIN = 32'd3 << 20;
  localparam logic [31:0] PERIOD_MAX = 32'd512 << 20;

  // A request that arrives during a replay step waits here
  bus_req_t    request, held_req;
  logic        held_valid;

  assign request = held_valid ? held_req : bus_req;

  // Address decode
  logic        sel_system, sel_channel;
  logic [1:0]  chan;
  logic [9:0]  chan_offset;
  logic [7:0]  sys_offset;
  logic        read_only;

  assign sel_system  = request.addr[15:8] == 8'h01;
  assign sel_channel = request.addr[15:12] == 4'h1;
  assign chan        = request.addr[11:10];
  assign chan_offset = request.addr[9:0];
  assign sys_offset  = request.addr[7:0];

  // Status, applied bank, counters, trigger record and event list head
  assign read_only = sel_channel && (chan_offset == 10'h041 || chan_offset == 10'h042
                                     || (chan_offset >= 10'h050 && chan_offset <= 10'h056))
                  || sel_system && (sys_offset == 8'h01 || (sys_offset >= 8'h08 && sys_offset <= 8'h0A)
                                    || (sys_offset >= 8'h10 && sys_offset <= 8'h14));

  // Register file, one row of 64 fields per channel. Bit 32 marks a field the
  // host has written, which is the set a replay sends.
  logic [32:0] field_ram [256];
  logic [7:0]  ram_addr;
  logic [32:0] ram_rdata;
  logic        ram_we;
  logic [32:0] ram_wdata;

  always_ff @(posedge clk) begin
    if (ram_we) field_ram[ram_addr] <= ram_wdata;
    ram_rdata <= field_ram[ram_addr];
  end

  initial begin
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < 64; f++) field_ram[c * 64 + f] = 33'd0;
      field_ram[c * 64 + 'h01] = 33'(RESET_OFFSET);
      field_ram[c * 64 + 'h02] = 33'(RESET_GAIN);
      field_ram[c * 64 + 'h03] = 33'(RESET_TAP0);
      field_ram[c * 64 + 'h04] = 33'(RESET_TAP1);
      field_ram[c * 64 + 'h05] = 33'(RESET_THRESHOLD);
      field_ram[c * 64 + 'h06] = 33'(RESET_HYSTERESIS);
      field_ram[c * 64 + 'h08] = 33'(RESET_PERIOD);
      field_ram[c * 64 + 'h09] = 33'(RESET_KP);
      field_ram[c * 64 + 'h0A] = 33'(RESET_KI);
      field_ram[c * 64 + 'h0C] = 33'(RESET_LOCK_COUNT);
      field_ram[c * 64 + 'h0E] = 33'(RESET_EDGE_POL);
      field_ram[c * 64 + 'h0F] = 33'(RESET_LEVEL_TIME);
      field_ram[c * 64 + 'h10] = 33'(RESET_LEVEL_POL);
      field_ram[c * 64 + 'h12] = 33'(RESET_PAT_LENGTH);
      field_ram[c * 64 + 'h13] = 33'(RESET_SEQ_A_LENGTH);
      field_ram[c * 64 + 'h14] = 33'(RESET_SEQ_B_LENGTH);
      field_ram[c * 64 + 'h16] = 33'(RESET_SEQ_LIMIT);
      for (int e = 0; e < 16; e++) begin
        field_ram[c * 64 + 'h20 + e] = 33'(RESET_PAT_VALUE);
        field_ram[c * 64 + 'h30 + e] = 33'(RESET_PAT_MASK);
      end
    end
  end

  // Field widths, so that reads return what the trigger domain holds
  function automatic logic [31:0] field_mask(input logic [5:0] field);
    case (field)
      6'h01:          return 32'h0000_00FF;
      6'h02, 6'h03,
      6'h04, 6'h05,
      6'h06:          return 32'h0000_FFFF;
      6'h07, 6'h0B,
      6'h10, 6'h15:   return 32'h0000_0001;
      6'h08:          return 32'hFFFF_FFFF;
      6'h09, 6'h0C,
      6'h13, 6'h14:   return 32'h0000_000F;
      6'h16:          return 32'h0FFF_FFFF;
      6'h0A, 6'h12:   return 32'h0000_001F;
      6'h0D:          return 32'h0000_0007;
      6'h0E:          return 32'h0000_0003;
      6'h0F:          return 32'h000F_FFFF;
      6'h11:          return 32'h00FF_FFFF;
      default:        return (field >= 6'h20) ? 32'h0000_01FF : 32'h0;
    endcase
  endfunction

  // System settings, trigger domain copies follow through CMD_SYS
  logic [16:0] sys_pre, sys_length;
  logic [3:0]  sys_sources;
  logic        dirty_set;
  logic [7:0]  dirty_field;
  logic [3:0]  dirty_clear;
  logic [3:0]  corr_bank, applied_bank;
  logic [3:0][9:0] table_addr;

  // Trigger record, copied when its toggle has settled. The synchronizer follows
  // the toggle also in reset, so a toggle left odd by earlier acceptances is
  // not taken for a new one when the reset ends.
  logic [2:0]  trigger_toggle_sync;
  logic [31:0] trig_rec [3];
  logic        trig_seen;

  always_ff @(posedge clk) begin
    trigger_toggle_sync <= {trigger_toggle_sync[1:0], trigger_toggle};
    if (rst) begin
      trig_seen <= 1'b0;
      for (int i = 0; i < 3; i++) trig_rec[i] <= '0;
    end else begin
      if (trigger_toggle_sync[2] != trigger_toggle_sync[1]) begin
        trig_rec[0] <= trigger_index[31:0];
        trig_rec[1] <= trigger_index[63:32];
        trig_rec[2] <= {16'd0, trigger_frac, 1'b0, trigger_source, 1'b0, trigger_mode};
        trig_seen <= 1'b1;
      end
    end
  end

  // Refused re-arms, shown until the host arms. The last value follows the
  // toggle also in reset, so the toggle's own power-up value is never counted.
  logic rearm_refused_last, rearm_lost, host_arm;

  always_ff @(posedge clk) begin
    rearm_refused_last <= rearm_refused;
    if (rst)                                         rearm_lost <= 1'b0;
    else if (rearm_refused != rearm_refused_last)    rearm_lost <= 1'b1;
    else if (host_arm)                               rearm_lost <= 1'b0;
  end

  // Bus state machine
  typedef enum logic [4:0] {
    S_IDLE, S_READ_RAM, S_REPLY, S_ERROR, S_APPLY_SCAN, S_APPLY_READ, S_APPLY_PUSH,
    S_FOLD_READ, S_FOLD_PUSH, S_FOLD_PUSH1, S_APPLY_MARK, S_PUSH_ONE, S_SNAPSHOT, S_WAIT_IDLE,
    S_REPLAY_READ, S_REPLAY_PUSH, S_TABLE_DRAIN, S_TABLE_WAIT
  } state_e;

  state_e      state;
  logic [31:0] reply_data;
  logic [5:0]  scan_field;
  logic [1:0]  apply_chan;
  logic [45:0] pending_cmd;
  logic        table_push;
  logic [1:0]  table_chan;
  logic [6:0]  table_wait;
  logic [15:0] fold_gain;
  logic signed [15:0] fold_tap0, fold_tap1;
  logic [1:0]  fold_step;
  logic        fold_needed;
  logic [7:0]  snap_timer;
  logic        snap_ack_sync, snap_ack_prev;
  logic [31:0] error_code;

  // Replay after a trigger reset: the system settings that differ from reset,
  // then each channel's written fields, its folded taps and an apply marker.
  // The fields of one channel form a group that only its marker may close, so a
  // host apply first closes an open group.
  logic        trig_in_reset_last, replaying, replay_fold, replay_open, fold_replay;
  logic [1:0]  replay_system, replay_chan;
  logic [5:0]  replay_field;
  logic        push_free, host_apply;

  assign push_free  = !cmd_full && !cmd_valid;
  assign host_apply = sel_channel && chan_offset == 10'h040 && !request.read && request.wdata[0];

  sync_bit u_snap_ack (.clk, .rst(1'b0), .d(snap_ack), .q(snap_ack_sync));

  function automatic logic [17:0] fold_tap(input logic [15:0] gain, input logic signed [15:0] tap);
    logic signed [33:0] product;
    logic signed [33:0] rounded;
    product = $signed({1'b0, gain}) * tap;
    rounded = (product + 34'sd8192) >>> 14;
    if (rounded > 34'sd131071)       return 18'h1FFFF;
    else if (rounded < -34'sd131072) return 18'h20000;
    else                             return rounded[17:0];
  endfunction

  logic bus_start, bus_waiting;
  assign bus_waiting = request.en && !bus_rsp.ack && !bus_rsp.err;
  assign bus_start   = bus_waiting && state == S_IDLE && !(host_apply && replay_open);
  assign bus_ready   = !rst && !trig_in_reset && cmd_ready;
  assign host_arm    = bus_start && bus_ready && sel_system && sys_offset == 8'h00 && !request.read
                    && request.wdata[0];
  assign length      = sys_length;

  // Written flags, a 64-bit word per channel in distributed RAM. A clear only
  // drops the channel's live flag, and the next set writes the word afresh.
  // The set, the scan and the bus read never fall in one clock and share the
  // one read port.
  (* ram_style = "distributed" *) logic [63:0] dirty_ram [4];
  logic [3:0]  word_live;
  logic [1:0]  dirty_chan;
  logic [63:0] dirty_word;
  logic        dirty_live;

  assign dirty_chan = dirty_set ? dirty_field[7:6] : state == S_IDLE ? chan : apply_chan;
  assign dirty_word = dirty_ram[dirty_chan];
  assign dirty_live = word_live[dirty_chan];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) if (dirty_clear[c]) word_live[c] <= 1'b0;
    if (dirty_set) begin
      dirty_ram[dirty_chan] <= (dirty_live && !dirty_clear[dirty_chan] ? dirty_word : 64'd0)
                               | (64'd1 << dirty_field[5:0]);
      word_live[dirty_chan] <= 1'b1;
    end
    if (rst) word_live <= '0;
  end

  always_ff @(posedge clk) begin
    ram_we    <= 1'b0;
    cmd_valid <= 1'b0;
    event_pop <= 1'b0;
    bus_rsp   <= '0;
    dirty_set <= 1'b0;
    dirty_clear <= '0;

    // The snapshot toggles keep their values through a reset of either side, and
    // the last acknowledge follows also in reset
    snap_ack_prev <= snap_ack_sync;

    if (rst) begin
      state <= S_IDLE;
      corr_bank <= '0;
      applied_bank <= '0;
      table_addr <= '0;
      table_push <= 1'b0;
      sys_pre <= RESET_PRE;
      sys_length <= RESET_LENGTH;
      sys_sources <= RESET_SOURCES;
      snap_select <= '0;
      reply_data <= '0;
      held_valid <= 1'b0;
      error_code <= ERR_OFFSET;
      trig_in_reset_last <= 1'b1;
      replaying <= 1'b0;
      replay_open <= 1'b0;
      fold_replay <= 1'b0;
    end else begin
      trig_in_reset_last <= trig_in_reset;
      if (bus_req.en && !bus_start) begin
        held_req   <= bus_req;
        held_valid <= 1'b1;
      end

      case (state)
        S_IDLE: if (bus_start) begin
          held_valid <= 1'b0;
          reply_data <= '0;
          error_code <= ERR_OFFSET;
          state      <= S_REPLY;

          if (!bus_ready) begin
            error_code <= ERR_NOT_READY;
            state <= S_ERROR;

          end else if (read_only && !request.read) begin
            error_code <= ERR_READ_ONLY;
            state <= S_ERROR;

          // Nominal period outside the loop's range
          end else if (sel_channel && chan_offset == 10'h008 && !request.read
                       && (request.wdata < PERIOD_MIN || request.wdata > PERIOD_MAX)) begin
            error_code <= ERR_RANGE;
            state <= S_ERROR;

          // Sequence lengths outside 1 to 8 and limits outside 1 to 2^28 - 1, on the whole word
          end else if (sel_channel && !request.read
                       && ((chan_offset == 10'h013 || chan_offset == 10'h014)
                           && (request.wdata == 32'd0 || request.wdata > 32'd8)
                           || chan_offset == 10'h016 && (request.wdata == 32'd0 || request.wdata[31:28] != 4'd0))) begin
            error_code <= ERR_RANGE;
            state <= S_ERROR;

          // Channel fields
          end else if (sel_channel && chan_offset < 10'h040 && field_mask(chan_offset[5:0]) != 32'h0) begin
            ram_addr <= {chan, chan_offset[5:0]};
            if (request.read) begin
              state <= S_READ_RAM;
            end else begin
              ram_we <= 1'b1;
              ram_wdata <= {1'b1, request.wdata & field_mask(chan_offset[5:0])};
              dirty_set <= 1'b1;
              dirty_field <= {chan, chan_offset[5:0]};
              if (chan_offset[5:0] == 6'h07) corr_bank[chan] <= request.wdata[0];
            end

          // Channel control and status
          end else if (sel_channel && chan_offset == 10'h040) begin
            if (!request.read && request.wdata[0]) begin
              apply_chan <= chan;
              scan_field <= 6'd1;
              fold_needed <= dirty_live && |dirty_word[4:2];
              applied_bank[chan] <= corr_bank[chan];
              state <= S_APPLY_SCAN;
            end
          end else if (sel_channel && chan_offset == 10'h041) begin
            reply_data <= {28'd0, chan_locked[chan], chan_acq[chan], chan_valid[chan], dirty_live};
          end else if (sel_channel && chan_offset == 10'h042) begin
            reply_data <= {31'd0, applied_bank[chan]};

          // Correction table, inactive bank only. The bank in use is refused as
          // an offset that is not there to be written.
          end else if (sel_channel && chan_offset == 10'h048) begin
            if (request.read) reply_data <= {22'd0, table_addr[chan]};
            else              table_addr[chan] <= request.wdata[9:0];
          end else if (sel_channel && chan_offset == 10'h049 && request.read) begin
            reply_data <= '0;
          end else if (sel_channel && chan_offset == 10'h049) begin
            if (table_addr[chan][9] == applied_bank[chan]) begin
              state <= S_ERROR;
            end else begin
              pending_cmd <= {CMD_TABLE, 1'b0, chan, 8'd0, 14'd0, table_addr[chan], request.wdata[7:0]};
              table_push <= 1'b1;
              table_chan <= chan;
              table_wait <= '0;
              state <= S_TABLE_DRAIN;
            end

          // Counters, read through a snapshot of the trigger domain
          end else if (sel_channel && chan_offset >= 10'h050 && chan_offset <= 10'h056 && request.read) begin
            snap_req <= ~snap_req;
            snap_select <= {chan, chan_offset[2:0]};
            snap_timer <= '0;
            state <= S_SNAPSHOT;

          // System control
          end else if (sel_system && sys_offset == 8'h00) begin
            if (request.read) begin
              reply_data <= '0;
            end else if (request.wdata[0]) begin
              pending_cmd <= {CMD_ARM, 3'd4, 8'd0, 32'd0};
              state <= S_PUSH_ONE;
            end else if (request.wdata[1]) begin
              pending_cmd <= {CMD_FORCE, 3'd4, 8'd0, 32'd0};
              state <= S_PUSH_ONE;
            end
          end else if (sel_system && sys_offset == 8'h01) begin
            reply_data <= {27'd0, rearm_lost, event_overflow, trig_seen, armed, 1'b0};
          end else if (sel_system && sys_offset >= 8'h02 && sys_offset <= 8'h04) begin
            if (request.read) begin
              reply_data <= sys_offset == 8'h02 ? {15'd0, sys_pre} :
                            sys_offset == 8'h03 ? {15'd0, sys_length} : {28'd0, sys_sources};
            end else if (sys_offset == 8'h02 && request.wdata > 32'd65536) begin
              error_code <= ERR_RANGE;
              state <= S_ERROR;
            end else if (sys_offset == 8'h03 && (request.wdata > 32'd65536 || request.wdata == 32'd0)) begin
              error_code <= ERR_RANGE;
              state <= S_ERROR;
            end else begin
              if (sys_offset == 8'h02) sys_pre <= request.wdata[16:0];
              if (sys_offset == 8'h03) sys_length <= request.wdata[16:0];
              if (sys_offset == 8'h04) sys_sources <= request.wdata[3:0];
              pending_cmd <= {CMD_SYS, 3'd4, 8'h3E + sys_offset, request.wdata & (sys_offset == 8'h04 ? 32'hF : 32'h1FFFF)};
              state <= S_PUSH_ONE;
            end
          end else if (sel_system && sys_offset >= 8'h08 && sys_offset <= 8'h0A && request.read) begin
            reply_data <= trig_rec[sys_offset[1:0]];

          // Event list
          end else if (sel_system && sys_offset == 8'h10) begin
            reply_data <= {30'd0, event_overflow, !event_empty};
          end else if (sel_system && sys_offset >= 8'h11 && sys_offset <= 8'h14 && request.read) begin
            case (sys_offset[2:0])
              3'd1:    reply_data <= event_head.index[31:0];
              3'd2:    reply_data <= event_head.index[63:32];
              3'd3:    reply_data <= {5'd0, event_head.channel, 3'd0, event_head.kind, 8'd0, event_head.field};
              default: reply_data <= event_head.value;
            endcase
          end else if (sel_system && sys_offset == 8'h15) begin
            event_pop <= !request.read && !event_empty;
          end else begin
            state <= S_ERROR;
          end

        // A host apply closes the replay's open group with its marker first
        end else if (bus_waiting && host_apply && replay_open) begin
          if (push_free) begin
            cmd_valid <= 1'b1;
            cmd_data <= {CMD_APPLY, 1'b0, replay_chan, 8'd0, 32'd0};
            replay_open <= 1'b0;
          end

        // Replay, one step at a time
        end else if (replaying && push_free) begin
          if (replay_system != 2'd3) begin
            replay_system <= replay_system + 1'b1;
            case (replay_system)
              2'd0: if (sys_pre != RESET_PRE) begin
                cmd_valid <= 1'b1;
                cmd_data <= {CMD_SYS, 3'd4, SET_PRE, 15'd0, sys_pre};
              end
              2'd1: if (sys_length != RESET_LENGTH) begin
                cmd_valid <= 1'b1;
                cmd_data <= {CMD_SYS, 3'd4, SET_LENGTH, 15'd0, sys_length};
              end
              default: if (sys_sources != RESET_SOURCES) begin
                cmd_valid <= 1'b1;
                cmd_data <= {CMD_SYS, 3'd4, SET_SOURCES, 28'd0, sys_sources};
              end
            endcase
          end else if (replay_field != 6'd0) begin
            ram_addr <= {replay_chan, replay_field};
            state <= S_REPLAY_READ;
          end else begin
            if (replay_fold) begin
              apply_chan <= replay_chan;
              fold_step <= 2'd0;
              fold_replay <= 1'b1;
              state <= S_FOLD_READ;
            end else begin
              if (replay_open) begin
                cmd_valid <= 1'b1;
                cmd_data <= {CMD_APPLY, 1'b0, replay_chan, 8'd0, 32'd0};
              end
              replay_open <= 1'b0;
              replay_chan <= replay_chan + 1'b1;
              replay_field <= 6'd1;
              if (replay_chan == 2'd3) replaying <= 1'b0;
            end
          end
        end

        S_REPLAY_READ: state <= S_REPLAY_PUSH;

        // The FIFO had room when the step began, and only this unit writes it
        S_REPLAY_PUSH: begin
          if (ram_rdata[32]) begin
            cmd_valid <= 1'b1;
            cmd_data <= {CMD_SET, 1'b0, replay_chan, 2'b00, replay_field, ram_rdata[31:0]};
            replay_open <= 1'b1;
            if (replay_field >= 6'h02 && replay_field <= 6'h04) replay_fold <= 1'b1;
            if (replay_field == 6'h07) begin
              corr_bank[replay_chan] <= ram_rdata[0];
              applied_bank[replay_chan] <= ram_rdata[0];
            end
          end
          replay_field <= replay_field + 1'b1;
          state <= S_IDLE;
        end

        S_READ_RAM: state <= S_WAIT_IDLE;   // RAM output valid next clock

        S_WAIT_IDLE: begin
          reply_data <= ram_rdata[31:0];
          state <= S_REPLY;
        end

        S_REPLY: begin
          bus_rsp.ack <= 1'b1;
          bus_rsp.rdata <= reply_data;
          state <= S_IDLE;
        end

        S_ERROR: begin
          bus_rsp.err <= 1'b1;
          bus_rsp.rdata <= error_code;
          state <= S_IDLE;
        end

        // Apply: every written field, then the folded taps, then the marker
        S_APPLY_SCAN: begin
          if (scan_field == 6'd0) begin
            fold_step <= 2'd0;
            state <= fold_needed ? S_FOLD_READ : S_APPLY_MARK;
          end else if (dirty_live && dirty_word[scan_field]) begin
            ram_addr <= {apply_chan, scan_field};
            state <= S_APPLY_READ;
          end else begin
            scan_field <= scan_field + 1'b1;
          end
        end

        S_APPLY_READ: state <= S_APPLY_PUSH;

        S_APPLY_PUSH: if (!cmd_full && !cmd_valid) begin
          cmd_valid <= 1'b1;
          cmd_data <= {CMD_SET, 1'b0, apply_chan, 2'b00, scan_field, ram_rdata[31:0]};
          scan_field <= scan_field + 1'b1;
          state <= S_APPLY_SCAN;
        end

        // Fold the gain into the taps. The RAM answers two clocks after the
        // address is set, so the reads overlap.
        S_FOLD_READ: begin
          fold_step <= fold_step + 1'b1;
          case (fold_step)
            2'd0: ram_addr <= {apply_chan, 6'h02};
            2'd1: ram_addr <= {apply_chan, 6'h03};
            2'd2: begin
              ram_addr <= {apply_chan, 6'h04};
              fold_gain <= ram_rdata[15:0];
            end
            default: begin
              fold_tap0 <= ram_rdata[15:0];
              state <= S_FOLD_PUSH;
            end
          endcase
        end

        S_FOLD_PUSH: if (!cmd_full && !cmd_valid) begin
          cmd_valid <= 1'b1;
          cmd_data <= {CMD_SET, 1'b0, apply_chan, FIELD_EFF_TAP0, 14'd0, fold_tap(fold_gain, fold_tap0)};
          fold_tap1 <= ram_rdata[15:0];
          state <= S_FOLD_PUSH1;
        end

        S_FOLD_PUSH1: if (!cmd_full && !cmd_valid) begin
          cmd_valid <= 1'b1;
          cmd_data <= {CMD_SET, 1'b0, apply_chan, FIELD_EFF_TAP1, 14'd0, fold_tap(fold_gain, fold_tap1)};
          state <= S_APPLY_MARK;
        end

        S_APPLY_MARK: if (!cmd_full && !cmd_valid) begin
          cmd_valid <= 1'b1;
          cmd_data <= {CMD_APPLY, 1'b0, apply_chan, 8'd0, 32'd0};
          if (fold_replay) begin
            fold_replay <= 1'b0;
            replay_fold <= 1'b0;
            replay_open <= 1'b0;
            replay_chan <= replay_chan + 1'b1;
            replay_field <= 6'd1;
            if (replay_chan == 2'd3) replaying <= 1'b0;
            state <= S_IDLE;
          end else begin
            dirty_clear[apply_chan] <= 1'b1;
            state <= S_REPLY;
          end
        end

        S_PUSH_ONE: if (!cmd_full && !cmd_valid) begin
          cmd_valid <= 1'b1;
          cmd_data <= pending_cmd;
          table_push <= 1'b0;
          table_wait <= '0;
          state <= table_push ? S_TABLE_WAIT : S_REPLY;
        end

        // A table write is answered once the trigger domain has taken it, and a
        // taken write completes from there on. A reset of that domain empties the
        // FIFO, so a write still in it is refused as not ready and the table
        // address steps back; the host repeats it. The reset and the FIFO's read
        // pointer cross separately, so a write taken just before a reset may be
        // refused too, and its repeat writes the same entry again. The write goes
        // in only behind an empty FIFO, so that its own wait is short. Other
        // commands need no wait: the replay sends the fields and system settings
        // again, and the reset itself ends an arm or a force.
        S_TABLE_DRAIN: begin
          table_wait <= table_wait + 1'b1;
          if (!cmd_ready || trig_in_reset) begin
            table_push <= 1'b0;
            error_code <= ERR_NOT_READY;
            state <= S_ERROR;
          end else if (cmd_drained && !cmd_valid) begin
            table_addr[table_chan] <= table_addr[table_chan] + 1'b1;
            state <= S_PUSH_ONE;
          end else if (table_wait == 7'(TABLE_WAIT_LIMIT)) begin
            table_push <= 1'b0;
            error_code <= ERR_TIMEOUT;
            state <= S_ERROR;
          end
        end

        // A write not taken in time is refused as well. It may still be
        // carried out later, and its repeat then writes the same entry again.
        S_TABLE_WAIT: begin
          table_wait <= table_wait + 1'b1;
          if (!cmd_ready || trig_in_reset) begin
            table_addr[table_chan] <= table_addr[table_chan] - 1'b1;
            error_code <= ERR_NOT_READY;
            state <= S_ERROR;
          end else if (cmd_drained && !cmd_valid) begin
            state <= S_REPLY;
          end else if (table_wait == 7'(TABLE_WAIT_LIMIT)) begin
            table_addr[table_chan] <= table_addr[table_chan] - 1'b1;
            error_code <= ERR_TIMEOUT;
            state <= S_ERROR;
          end
        end

        S_SNAPSHOT: begin
          snap_timer <= snap_timer + 1'b1;
          if (snap_ack_sync != snap_ack_prev) begin
            reply_data <= snap_value;
            state <= S_REPLY;
          end else if (snap_timer == 8'(TIMEOUT_SNAPSHOT)) begin
            error_code <= ERR_TIMEOUT;
            state <= S_ERROR;
          end
        end

        default: state <= S_IDLE;
      endcase

      // A replay starts when the trigger domain leaves reset, and starts again
      // if that domain is reset during one
      if (trig_in_reset) begin
        replaying <= 1'b0;
        replay_open <= 1'b0;
        if (fold_replay) begin
          fold_replay <= 1'b0;
          state <= S_IDLE;
        end
      end else if (trig_in_reset_last) begin
        // The replay sends every field as it reads, so only what the host writes
        // from here on is left to apply
        dirty_clear <= '1;
        replaying <= 1'b1;
        replay_system <= 2'd0;
        replay_chan <= 2'd0;
        replay_field <= 6'd1;
        replay_fold <= 1'b0;
        replay_open <= 1'b0;
      end
    end
  end

endmodule
