// Control-domain registers of the trigger system and the four channels.
// Host writes land in a register file; an apply walks the channel's written
// fields and sends them, with the gain folded into the taps, as commands to the
// trigger domain, followed by an apply marker. Arm, force, system settings and
// correction-table writes travel through the same ordered command FIFO.
module trig_regs
  import dso_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Register bus slave, 0x0100-0x1FFF
  input  bus_req_t    bus_req,
  output bus_rsp_t    bus_rsp,
  output logic        bus_ready,

  // Commands to the trigger domain
  output logic        cmd_valid,
  output logic [45:0] cmd_data,
  input  logic        cmd_full,
  input  logic        cmd_ready,

  // Event list from the trigger domain
  input  logic        event_empty,
  input  event_rec_t  event_head,
  output logic        event_pop,
  input  logic        event_overflow,

  // Status from the trigger domain, synchronized here
  input  logic        trig_in_reset,
  input  logic        armed,
  input  logic [3:0]  chan_valid,
  input  logic [3:0]  chan_acq,
  input  logic [3:0]  chan_locked,

  // Last accepted trigger, quasi-static after its toggle
  input  logic        trigger_toggle,
  input  logic [63:0] trigger_index,
  input  logic [7:0]  trigger_frac,
  input  logic [2:0]  trigger_source,
  input  logic [2:0]  trigger_mode,

  // Counter snapshot handshake
  output logic        snap_req,
  input  logic        snap_ack,
  input  logic [3:0][4:0][31:0] snap_counters,
  input  logic [3:0][31:0]      snap_period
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

  // Address decode
  logic        sel_system, sel_channel;
  logic [1:0]  chan;
  logic [9:0]  chan_offset;
  logic [7:0]  sys_offset;

  assign sel_system  = bus_req.addr[15:12] == 4'h0 && bus_req.addr[11:8] != 4'h0;
  assign sel_channel = bus_req.addr[15:12] == 4'h1;
  assign chan        = bus_req.addr[11:10];
  assign chan_offset = bus_req.addr[9:0];
  assign sys_offset  = bus_req.addr[7:0];

  // Register file, one row of 64 fields per channel
  logic [31:0] field_ram [256];
  logic [7:0]  ram_addr;
  logic [31:0] ram_rdata;
  logic        ram_we;
  logic [31:0] ram_wdata;

  always_ff @(posedge clk) begin
    if (ram_we) field_ram[ram_addr] <= ram_wdata;
    ram_rdata <= field_ram[ram_addr];
  end

  initial begin
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < 64; f++) field_ram[c * 64 + f] = 32'd0;
      field_ram[c * 64 + 'h01] = 32'(RESET_OFFSET);
      field_ram[c * 64 + 'h02] = 32'(RESET_GAIN);
      field_ram[c * 64 + 'h03] = 32'(RESET_TAP0);
      field_ram[c * 64 + 'h04] = 32'(RESET_TAP1);
      field_ram[c * 64 + 'h05] = 32'(RESET_THRESHOLD);
      field_ram[c * 64 + 'h06] = 32'(RESET_HYSTERESIS);
      field_ram[c * 64 + 'h08] = 32'(RESET_PERIOD);
      field_ram[c * 64 + 'h09] = 32'(RESET_KP);
      field_ram[c * 64 + 'h0A] = 32'(RESET_KI);
      field_ram[c * 64 + 'h0C] = 32'(RESET_LOCK_COUNT);
      field_ram[c * 64 + 'h0E] = 32'(RESET_EDGE_POL);
      field_ram[c * 64 + 'h0F] = 32'(RESET_LEVEL_TIME);
      field_ram[c * 64 + 'h10] = 32'(RESET_LEVEL_POL);
      field_ram[c * 64 + 'h12] = 32'(RESET_PAT_LENGTH);
      for (int e = 0; e < 16; e++) begin
        field_ram[c * 64 + 'h20 + e] = 32'(RESET_PAT_VALUE);
        field_ram[c * 64 + 'h30 + e] = 32'(RESET_PAT_MASK);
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
      6'h10:          return 32'h0000_0001;
      6'h08:          return 32'hFFFF_FFFF;
      6'h09, 6'h0C:   return 32'h0000_000F;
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
  logic [63:0] dirty;                 // fields written since the channel's last apply
  logic [3:0][63:0] dirty_all;
  logic [3:0]  corr_bank, applied_bank;
  logic [3:0][9:0] table_addr;

  // Trigger record, copied when its toggle has settled
  logic [2:0]  trigger_toggle_sync;
  logic [31:0] trig_rec [3];
  logic        trig_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_toggle_sync <= '0;
      trig_seen <= 1'b0;
      for (int i = 0; i < 3; i++) trig_rec[i] <= '0;
    end else begin
      trigger_toggle_sync <= {trigger_toggle_sync[1:0], trigger_toggle};
      if (trigger_toggle_sync[2] != trigger_toggle_sync[1]) begin
        trig_rec[0] <= trigger_index[31:0];
        trig_rec[1] <= trigger_index[63:32];
        trig_rec[2] <= {16'd0, trigger_frac, 1'b0, trigger_source, 1'b0, trigger_mode};
        trig_seen <= 1'b1;
      end
    end
  end

  // Bus state machine
  typedef enum logic [3:0] {
    S_IDLE, S_READ_RAM, S_REPLY, S_ERROR, S_APPLY_SCAN, S_APPLY_READ, S_APPLY_PUSH,
    S_FOLD_READ, S_FOLD_PUSH, S_FOLD_PUSH1, S_APPLY_MARK, S_PUSH_ONE, S_SNAPSHOT, S_WAIT_IDLE
  } state_e;

  state_e      state;
  logic [31:0] reply_data;
  logic [5:0]  scan_field;
  logic [1:0]  apply_chan;
  logic [45:0] pending_cmd;
  logic [15:0] fold_gain;
  logic signed [15:0] fold_tap0, fold_tap1;
  logic [1:0]  fold_step;
  logic        fold_needed;
  logic [7:0]  snap_timer;
  logic        snap_ack_sync, snap_ack_prev;

  sync_bit u_snap_ack (.clk, .rst, .d(snap_ack), .q(snap_ack_sync));

  function automatic logic [17:0] fold_tap(input logic [15:0] gain, input logic signed [15:0] tap);
    logic signed [33:0] product;
    logic signed [33:0] rounded;
    product = $signed({1'b0, gain}) * tap;
    rounded = (product + 34'sd8192) >>> 14;
    if (rounded > 34'sd131071)       return 18'h1FFFF;
    else if (rounded < -34'sd131072) return 18'h20000;
    else                             return rounded[17:0];
  endfunction

  logic bus_start;
  assign bus_start = bus_req.en && state == S_IDLE && !bus_rsp.ack && !bus_rsp.err;
  assign bus_ready = !rst && !trig_in_reset && cmd_ready;
  assign dirty = dirty_all[apply_chan];

  always_ff @(posedge clk) begin
    ram_we    <= 1'b0;
    cmd_valid <= 1'b0;
    event_pop <= 1'b0;
    bus_rsp   <= '0;

    if (rst) begin
      state <= S_IDLE;
      dirty_all <= '0;
      corr_bank <= '0;
      applied_bank <= '0;
      table_addr <= '0;
      sys_pre <= RESET_PRE;
      sys_length <= RESET_LENGTH;
      sys_sources <= RESET_SOURCES;
      snap_req <= 1'b0;
      snap_ack_prev <= 1'b0;
      reply_data <= '0;
    end else begin
      snap_ack_prev <= snap_ack_sync;

      case (state)
        S_IDLE: if (bus_start) begin
          reply_data <= '0;
          state      <= S_REPLY;

          if (!bus_ready) begin
            state <= S_ERROR;

          // Channel fields
          end else if (sel_channel && chan_offset < 10'h040 && field_mask(chan_offset[5:0]) != 32'h0) begin
            ram_addr <= {chan, chan_offset[5:0]};
            if (bus_req.read) begin
              state <= S_READ_RAM;
            end else begin
              ram_we <= 1'b1;
              ram_wdata <= bus_req.wdata & field_mask(chan_offset[5:0]);
              dirty_all[chan][chan_offset[5:0]] <= 1'b1;
              if (chan_offset[5:0] == 6'h07) corr_bank[chan] <= bus_req.wdata[0];
            end

          // Channel control and status
          end else if (sel_channel && chan_offset == 10'h040) begin
            if (!bus_req.read && bus_req.wdata[0]) begin
              apply_chan <= chan;
              scan_field <= 6'd1;
              fold_needed <= |dirty_all[chan][4:2];
              applied_bank[chan] <= corr_bank[chan];
              state <= S_APPLY_SCAN;
            end
          end else if (sel_channel && chan_offset == 10'h041) begin
            reply_data <= {28'd0, chan_locked[chan], chan_acq[chan], chan_valid[chan], |dirty_all[chan]};
          end else if (sel_channel && chan_offset == 10'h042) begin
            reply_data <= {31'd0, applied_bank[chan]};

          // Correction table, inactive bank only
          end else if (sel_channel && chan_offset == 10'h048) begin
            if (bus_req.read) reply_data <= {22'd0, table_addr[chan]};
            else              table_addr[chan] <= bus_req.wdata[9:0];
          end else if (sel_channel && chan_offset == 10'h049 && !bus_req.read) begin
            if (table_addr[chan][9] == applied_bank[chan]) begin
              state <= S_ERROR;
            end else begin
              pending_cmd <= {CMD_TABLE, 1'b0, chan, 8'd0, 14'd0, table_addr[chan], bus_req.wdata[7:0]};
              table_addr[chan] <= table_addr[chan] + 1'b1;
              state <= S_PUSH_ONE;
            end

          // Counters, read through a snapshot of the trigger domain
          end else if (sel_channel && chan_offset >= 10'h050 && chan_offset <= 10'h055 && bus_req.read) begin
            snap_req <= ~snap_req;
            snap_timer <= '0;
            state <= S_SNAPSHOT;

          // System control
          end else if (sel_system && sys_offset == 8'h00 && !bus_req.read) begin
            if (bus_req.wdata[0]) begin
              pending_cmd <= {CMD_ARM, 3'd4, 8'd0, 32'd0};
              state <= S_PUSH_ONE;
            end else if (bus_req.wdata[1]) begin
              pending_cmd <= {CMD_FORCE, 3'd4, 8'd0, 32'd0};
              state <= S_PUSH_ONE;
            end
          end else if (sel_system && sys_offset == 8'h01) begin
            reply_data <= {28'd0, event_overflow, trig_seen, armed, 1'b0};
          end else if (sel_system && sys_offset >= 8'h02 && sys_offset <= 8'h04) begin
            if (bus_req.read) begin
              reply_data <= sys_offset == 8'h02 ? {15'd0, sys_pre} :
                            sys_offset == 8'h03 ? {15'd0, sys_length} : {28'd0, sys_sources};
            end else if (sys_offset == 8'h02 && bus_req.wdata[16:0] > 17'd65536) begin
              state <= S_ERROR;
            end else if (sys_offset == 8'h03 && (bus_req.wdata[16:0] > 17'd65536 || bus_req.wdata[16:0] == 17'd0)) begin
              state <= S_ERROR;
            end else begin
              if (sys_offset == 8'h02) sys_pre <= bus_req.wdata[16:0];
              if (sys_offset == 8'h03) sys_length <= bus_req.wdata[16:0];
              if (sys_offset == 8'h04) sys_sources <= bus_req.wdata[3:0];
              pending_cmd <= {CMD_SYS, 3'd4, 8'h3E + sys_offset, bus_req.wdata & (sys_offset == 8'h04 ? 32'hF : 32'h1FFFF)};
              state <= S_PUSH_ONE;
            end
          end else if (sel_system && sys_offset >= 8'h08 && sys_offset <= 8'h0A && bus_req.read) begin
            reply_data <= trig_rec[sys_offset[1:0]];

          // Event list
          end else if (sel_system && sys_offset == 8'h10) begin
            reply_data <= {30'd0, event_overflow, !event_empty};
          end else if (sel_system && sys_offset >= 8'h11 && sys_offset <= 8'h14 && bus_req.read) begin
            case (sys_offset[2:0])
              3'd1:    reply_data <= event_head.index[31:0];
              3'd2:    reply_data <= event_head.index[63:32];
              3'd3:    reply_data <= {5'd0, event_head.channel, 3'd0, event_head.kind, 8'd0, event_head.field};
              default: reply_data <= event_head.value;
            endcase
          end else if (sel_system && sys_offset == 8'h15 && !bus_req.read) begin
            event_pop <= !event_empty;
          end else begin
            state <= S_ERROR;
          end
        end

        S_READ_RAM: state <= S_WAIT_IDLE;   // RAM output valid next clock

        S_WAIT_IDLE: begin
          reply_data <= ram_rdata;
          state <= S_REPLY;
        end

        S_REPLY: begin
          bus_rsp.ack <= 1'b1;
          bus_rsp.rdata <= reply_data;
          state <= S_IDLE;
        end

        S_ERROR: begin
          bus_rsp.err <= 1'b1;
          state <= S_IDLE;
        end

        // Apply: every written field, then the folded taps, then the marker
        S_APPLY_SCAN: begin
          if (scan_field == 6'd0) begin
            fold_step <= 2'd0;
            state <= fold_needed ? S_FOLD_READ : S_APPLY_MARK;
          end else if (dirty[scan_field]) begin
            ram_addr <= {apply_chan, scan_field};
            state <= S_APPLY_READ;
          end else begin
            scan_field <= scan_field + 1'b1;
          end
        end

        S_APPLY_READ: state <= S_APPLY_PUSH;

        S_APPLY_PUSH: if (!cmd_full && !cmd_valid) begin
          cmd_valid <= 1'b1;
          cmd_data <= {CMD_SET, 1'b0, apply_chan, 2'b00, scan_field, ram_rdata};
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
          dirty_all[apply_chan] <= '0;
          state <= S_REPLY;
        end

        S_PUSH_ONE: if (!cmd_full && !cmd_valid) begin
          cmd_valid <= 1'b1;
          cmd_data <= pending_cmd;
          state <= S_REPLY;
        end

        S_SNAPSHOT: begin
          snap_timer <= snap_timer + 1'b1;
          if (snap_ack_sync != snap_ack_prev) begin
            reply_data <= (chan_offset[3:0] == 4'h5) ? snap_period[chan] : snap_counters[chan][chan_offset[2:0]];
            state <= S_REPLY;
          end else if (snap_timer == 8'(TIMEOUT_SNAPSHOT)) begin
            state <= S_ERROR;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
