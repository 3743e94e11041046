// SDRAM register slave (0x3000) and its crossings. Settings live in the control
// domain and reach the system domain as one quasi-static word with a four-phase
// apply handshake; a read of a system-domain value asks for a snapshot of that
// one word through a second handshake. After a system reset the settings and a
// clear are applied again, so the layout in use always follows the registers.
module seg_regs
  import dso_pkg::*;
  import bus_pkg::*;
(
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        clk_sys,
  input  logic        rst_sys,

  // Register bus, control domain
  input  bus_req_t    bus_req,
  output bus_rsp_t    bus_rsp,
  output logic        bus_ready,
  input  logic        sys_in_reset,
  input  logic [16:0] length_ctrl,

  // Settings, system domain
  output logic        rearm_enable,
  output logic        overwrite,
  output logic [15:0] lease_timeout,
  output logic        clear_req,
  output logic [9:0]  clear_slot_count,
  output logic [16:0] clear_length,

  // Status and counter events, system domain
  input  logic        init_done,
  input  logic        drain_busy,
  input  logic        disarmed,
  input  logic        clear_pending,
  input  logic        drain_ready,
  input  logic [9:0]  slots_used,
  input  logic [7:0]  stride,
  input  logic [31:0] segment_count,
  input  logic        overwrite_event,
  input  logic        timeout_event,
  input  logic        dropped_event,
  input  logic        wr_done,
  input  logic        rd_done,
  input  logic        refresh_pulse,
  input  logic [7:0]  read_wait,
  input  logic        read_wait_valid
);

  localparam logic [31:0] ID = 32'h5344_524D;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h001;
  localparam logic [11:0] REG_CONTROL        = 12'h002;
  localparam logic [11:0] REG_CLEAR          = 12'h003;
  localparam logic [11:0] REG_SLOT_COUNT     = 12'h004;
  localparam logic [11:0] REG_SLOTS_USED     = 12'h005;
  localparam logic [11:0] REG_SLOT_STRIDE    = 12'h006;
  localparam logic [11:0] REG_OVERWRITE      = 12'h007;
  localparam logic [11:0] REG_LEASE_TIMEOUT  = 12'h008;
  localparam logic [11:0] REG_SEGMENTS       = 12'h010;
  localparam logic [11:0] REG_READ_WAIT_MAX  = 12'h016;
  localparam logic [11:0] REG_REFRESHES      = 12'h017;

  // Apply word, control to system
  typedef struct packed {
    logic        rearm_enable;
    logic        overwrite;
    logic [15:0] lease_timeout;
    logic        clear;
    logic [9:0]  slot_count;
    logic [16:0] length;
    logic        wait_clear;
  } apply_t;

  // Control domain

  logic        ctrl_rearm, ctrl_overwrite;
  logic [15:0] ctrl_timeout;
  logic [9:0]  ctrl_slot_count;
  logic        settings_dirty, clear_wanted, wait_clear_wanted;

  apply_t      apply_word;
  logic        apply_req, apply_ack_ctrl;
  logic        snap_req, snap_ack_ctrl;
  logic [4:0]  snap_addr;
  logic [31:0] snap_data;

  typedef enum logic [1:0] {B_IDLE, B_SNAP_WAIT_IDLE, B_SNAP_WAIT_ACK} bstate_e;
  bstate_e     bstate;
  logic [11:0] offset;
  logic        known, writable, from_system;

  assign offset    = bus_req.addr[11:0];
  assign bus_ready = !rst_ctrl && !sys_in_reset;

  always_comb begin
    known       = 1'b1;
    writable    = 1'b0;
    from_system = 1'b0;
    case (offset)
      REG_ID:                                   ;
      REG_CONTROL, REG_SLOT_COUNT, REG_OVERWRITE,
      REG_LEASE_TIMEOUT, REG_CLEAR:             writable = 1'b1;
      REG_STATUS, REG_SLOTS_USED, REG_SLOT_STRIDE: from_system = 1'b1;
      REG_READ_WAIT_MAX: begin
        writable    = 1'b1;
        from_system = 1'b1;
      end
      default: begin
        known       = offset >= REG_SEGMENTS && offset <= REG_REFRESHES;
        from_system = 1'b1;
      end
    endcase
  end

  function automatic logic [31:0] local_value(input logic [11:0] index, input logic control, input logic over,
                                              input logic [15:0] timeout, input logic [9:0] count);
    case (index)
      REG_ID:            return ID;
      REG_CONTROL:       return {31'd0, control};
      REG_SLOT_COUNT:    return {22'd0, count};
      REG_OVERWRITE:     return {31'd0, over};
      REG_LEASE_TIMEOUT: return {16'd0, timeout};
      default:           return 32'd0;
    endcase
  endfunction

  logic apply_ack_sys, snap_ack_sys;

  sync_bit u_apply_ack (.clk(clk_ctrl), .rst(rst_ctrl), .d(apply_ack_sys), .q(apply_ack_ctrl));
  sync_bit u_snap_ack  (.clk(clk_ctrl), .rst(rst_ctrl), .d(snap_ack_sys),  .q(snap_ack_ctrl));

  always_ff @(posedge clk_ctrl) begin
    bus_rsp <= '0;

    // Register access
    case (bstate)
      B_IDLE: if (bus_req.en) begin
        if (!bus_ready) begin
          bus_rsp <= refuse(ERR_NOT_READY);
        end else if (!known) begin
          bus_rsp <= refuse(ERR_OFFSET);
        end else if (!bus_req.read) begin
          if (!writable) begin
            bus_rsp <= refuse(ERR_READ_ONLY);
          end else begin
            bus_rsp <= answer(32'd0);
            case (offset)
              REG_CONTROL: begin
                ctrl_rearm     <= bus_req.wdata[0];
                settings_dirty <= 1'b1;
              end
              REG_OVERWRITE: begin
                ctrl_overwrite <= bus_req.wdata[0];
                settings_dirty <= 1'b1;
              end
              REG_LEASE_TIMEOUT: begin
                ctrl_timeout   <= bus_req.wdata == 32'd0 ? 16'd1
                                  : bus_req.wdata > 32'd65535 ? 16'hFFFF : bus_req.wdata[15:0];
                settings_dirty <= 1'b1;
              end
              REG_SLOT_COUNT:
                ctrl_slot_count <= bus_req.wdata < 32'd2 ? 10'd2
                                   : bus_req.wdata > 32'd512 ? 10'd512 : bus_req.wdata[9:0];
              REG_CLEAR:         if (bus_req.wdata[0]) clear_wanted <= 1'b1;
              REG_READ_WAIT_MAX: wait_clear_wanted <= 1'b1;
              default: ;
            endcase
          end
        end else if (from_system) begin
          snap_addr <= offset[4:0];
          bstate    <= B_SNAP_WAIT_IDLE;
        end else begin
          bus_rsp <= answer(local_value(offset, ctrl_rearm, ctrl_overwrite, ctrl_timeout, ctrl_slot_count));
        end
      end

      B_SNAP_WAIT_IDLE: if (!snap_ack_ctrl) begin
        snap_req <= 1'b1;
        bstate   <= B_SNAP_WAIT_ACK;
      end

      B_SNAP_WAIT_ACK: if (snap_ack_ctrl) begin
        snap_req <= 1'b0;
        bstate   <= B_IDLE;
        if (snap_addr == REG_STATUS[4:0])
          bus_rsp <= answer(snap_data | {28'd0, clear_wanted || (apply_req && apply_word.clear), 3'd0});
        else
          bus_rsp <= answer(snap_data);
      end

      default: bstate <= B_IDLE;
    endcase

    if (sys_in_reset && bstate != B_IDLE) begin
      bus_rsp  <= refuse(ERR_NOT_READY);
      snap_req <= 1'b0;
      bstate   <= B_IDLE;
    end

    // Apply handshake
    if (!apply_req && !apply_ack_ctrl && !sys_in_reset
        && (settings_dirty || clear_wanted || wait_clear_wanted)) begin
      apply_word <= '{rearm_enable: ctrl_rearm, overwrite: ctrl_overwrite, lease_timeout: ctrl_timeout,
                      clear: clear_wanted, slot_count: ctrl_slot_count, length: length_ctrl,
                      wait_clear: wait_clear_wanted};
      apply_req         <= 1'b1;
      settings_dirty    <= 1'b0;
      clear_wanted      <= 1'b0;
      wait_clear_wanted <= 1'b0;
    end
    if (apply_req && apply_ack_ctrl) apply_req <= 1'b0;

    // The system domain forgets its settings and layout in reset, so both go again afterwards
    if (sys_in_reset) begin
      apply_req         <= 1'b0;
      settings_dirty    <= 1'b1;
      clear_wanted      <= 1'b1;
      wait_clear_wanted <= 1'b0;
    end

    if (rst_ctrl) begin
      bus_rsp           <= '0;
      bstate            <= B_IDLE;
      snap_req          <= 1'b0;
      apply_req         <= 1'b0;
      ctrl_rearm        <= 1'b1;
      ctrl_overwrite    <= 1'b0;
      ctrl_timeout      <= 16'd1000;
      ctrl_slot_count   <= 10'd512;
      settings_dirty    <= 1'b1;
      clear_wanted      <= 1'b1;
      wait_clear_wanted <= 1'b0;
    end
  end

  // System domain

  logic apply_req_sys, snap_req_sys;

  sync_bit u_apply_req (.clk(clk_sys), .rst(rst_sys), .d(apply_req), .q(apply_req_sys));
  sync_bit u_snap_req  (.clk(clk_sys), .rst(rst_sys), .d(snap_req),  .q(snap_req_sys));

  logic        wait_clear;
  logic [31:0] overwrites, lease_timeouts, dropped, drain_bursts, read_bursts, read_wait_max, refreshes;

  // The acknowledge follows the request a clock later. It is written through its
  // data input, because with an enable and a reset of its own it was placed
  // across the die from the LUT that feeds it.
  always_ff @(posedge clk_sys) apply_ack_sys <= !rst_sys && apply_req_sys;

  // Settings
  always_ff @(posedge clk_sys) begin
    clear_req  <= 1'b0;
    wait_clear <= 1'b0;
    if (apply_req_sys && !apply_ack_sys) begin
      rearm_enable     <= apply_word.rearm_enable;
      overwrite        <= apply_word.overwrite;
      lease_timeout    <= apply_word.lease_timeout;
      clear_req        <= apply_word.clear;
      clear_slot_count <= apply_word.slot_count;
      clear_length     <= apply_word.length;
      wait_clear       <= apply_word.wait_clear;
    end
    if (rst_sys) begin
      rearm_enable     <= 1'b1;
      overwrite        <= 1'b0;
      lease_timeout    <= 16'd1000;
      clear_req        <= 1'b0;
      clear_slot_count <= 10'd512;
      clear_length     <= 17'd65536;
      wait_clear       <= 1'b0;
    end
  end

  // Counters
  always_ff @(posedge clk_sys) begin
    overwrites     <= overwrites + 32'(overwrite_event);
    lease_timeouts <= lease_timeouts + 32'(timeout_event);
    dropped        <= dropped + 32'(dropped_event);
    drain_bursts   <= drain_bursts + 32'(wr_done);
    read_bursts    <= read_bursts + 32'(rd_done);
    refreshes      <= refreshes + 32'(refresh_pulse);
    if (read_wait_valid && 32'(read_wait) > read_wait_max) read_wait_max <= 32'(read_wait);
    if (wait_clear) read_wait_max <= '0;
    if (rst_sys) begin
      overwrites     <= '0;
      lease_timeouts <= '0;
      dropped        <= '0;
      drain_bursts   <= '0;
      read_bursts    <= '0;
      read_wait_max  <= '0;
      refreshes      <= '0;
    end
  end

  // Snapshot of one word. The address is copied on the first clock of the
  // request and the word is selected from the copy on the next, so the
  // address crosses flop to flop and the select logic stays in this domain.
  logic [4:0] snap_addr_sys;
  logic       snap_addr_copied;

  always_ff @(posedge clk_sys) begin
    if (snap_req_sys && !snap_ack_sys) begin
      if (!snap_addr_copied) begin
        snap_addr_sys    <= snap_addr;
        snap_addr_copied <= 1'b1;
      end else begin
        snap_ack_sys <= 1'b1;
        case (snap_addr_sys)
          5'h01:   snap_data <= {27'd0, drain_ready, clear_pending, disarmed, drain_busy, init_done};
          5'h05:   snap_data <= {22'd0, slots_used};
          5'h06:   snap_data <= {24'd0, stride};
          5'h10:   snap_data <= segment_count;
          5'h11:   snap_data <= overwrites;
          5'h12:   snap_data <= lease_timeouts;
          5'h13:   snap_data <= dropped;
          5'h14:   snap_data <= drain_bursts;
          5'h15:   snap_data <= read_bursts;
          5'h16:   snap_data <= read_wait_max;
          5'h17:   snap_data <= refreshes;
          default: snap_data <= '0;
        endcase
      end
    end
    if (!snap_req_sys) begin
      snap_ack_sys     <= 1'b0;
      snap_addr_copied <= 1'b0;
    end
    if (rst_sys) begin
      snap_ack_sys     <= 1'b0;
      snap_addr_copied <= 1'b0;
    end
  end

endmodule
