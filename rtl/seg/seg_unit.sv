// Segment unit: register slave, segment manager, drain and readout engine around
// the two client ports of the SDRAM controller
module seg_unit
  import dso_pkg::*;
  import sys_pkg::*;
#(
  parameter int MS_CYCLES = 125000
) (
  input  logic              clk_ctrl,
  input  logic              rst_ctrl,
  input  logic              clk_sys,
  input  logic              rst_sys,
  input  logic              rst_eth_tx,

  // Register slave 0x3000, control domain
  input  bus_req_t          bus_req,
  output bus_rsp_t          bus_rsp,
  output logic              bus_ready,
  input  logic              sys_in_reset,
  input  logic [16:0]       length_ctrl,

  // Trigger core
  input  logic [3:0]        ring_frozen,
  output logic [3:0]        ring_rd_en,
  output logic [3:0][12:0]  ring_rd_addr,
  input  logic [3:0][63:0]  ring_rd_data,
  input  logic [3:0][1:0]   ring_rd_valid,
  output logic [3:0]        sym_rd_en,
  output logic [3:0][8:0]   sym_rd_addr,
  input  logic [3:0][71:0]  sym_rd_data,
  input  logic [3:0][8:0]   sym_next,
  input  logic [3:0]        sym_wrapped,
  output logic              evt_rd_en,
  output logic [7:0]        evt_rd_addr,
  input  event_rec_t        evt_rd_data,
  input  logic [7:0]        evt_next,
  input  logic              evt_wrapped,
  input  logic [63:0]       seg_trigger_index,
  input  logic [7:0]        seg_trigger_frac,
  input  logic [2:0]        seg_trigger_source,
  input  logic [2:0]        seg_trigger_mode,
  input  logic [16:0]       seg_pre,
  input  logic [16:0]       seg_length,
  input  logic [4:0]        seg_pattern_length,
  input  logic [15:0][10:0] seg_matched,
  input  logic [3:0][2:0]   seg_flags,
  input  logic [31:0]       seg_distance,
  output logic              drain_ready,
  output logic              rearm,

  // SDRAM controller clients and status
  output logic              wr_req,
  output burst_addr_t       wr_addr,
  input  logic              wr_grant,
  input  logic              wr_data_en,
  output logic [31:0]       wr_data,
  input  logic              wr_done,
  output logic              rd_req,
  output burst_addr_t       rd_addr,
  input  logic              rd_grant,
  input  logic              rd_data_valid,
  input  logic [31:0]       rd_data,
  input  logic              rd_done,
  input  logic              init_done,
  input  logic              refresh_pulse,
  input  logic [7:0]        read_wait,
  input  logic              read_wait_valid,

  // Segment commands from the bridge
  input  logic              seg_cmd_valid,
  input  seg_cmd_t          seg_cmd,
  output logic              seg_cmd_ready,
  output logic              seg_list_valid,
  output seg_list_entry_t   seg_list_entry,
  output logic              seg_rsp_valid,
  output status_e           seg_rsp_status,
  output status_e           seg_rsp_release_status,
  output logic [15:0]       seg_rsp_next_slot,
  output logic [15:0]       seg_rsp_count,

  // Readout frames to the transmitter
  output logic              ro_frame_valid,
  output ro_frame_t         ro_frame,
  input  logic              ro_frame_take,
  output logic [7:0]        ro_data,
  output logic              ro_data_valid,
  input  logic              ro_data_ready,
  input  logic [13:0]       frame_payload
);

  // Settings and status
  logic        rearm_enable, overwrite, clear_req, clear_pending;
  logic [15:0] lease_timeout;
  logic [9:0]  clear_slot_count, slots_used;
  logic [16:0] clear_length;
  logic [7:0]  stride;
  logic [31:0] segment_count;
  logic        overwrite_event, timeout_event, dropped_event;

  // Manager and drain
  logic        alloc_valid, alloc_deferred, take_req, disarmed, drain_busy;
  logic [8:0]  alloc_slot;
  logic [31:0] alloc_generation;
  burst_addr_t alloc_base;
  logic        complete_req, complete_dropped, complete_ack;
  logic [15:0] complete_size;

  // Readout queue
  logic [1:0]         q_valid, q_push;
  logic               q_wr_ptr, q_flushing;
  logic [1:0][8:0]    q_slot;
  logic [1:0][31:0]   q_generation, q_offset, q_length;
  logic [1:0][15:0]   q_sequence;
  host_addr_t [1:0]   q_host;
  burst_addr_t [1:0]  q_base;
  logic               burst_end, gen_rd_en;
  logic [8:0]         gen_rd_slot;
  logic [31:0]        gen_rd_data;

  // Boundary stage nets
  logic            write_req, read_req;
  burst_addr_t     write_addr, read_addr;
  logic            read_valid, read_done;
  logic [31:0]     read_data;
  logic            cmd_valid, cmd_ready;
  seg_cmd_t        cmd;
  logic            list_valid, rsp_valid;
  seg_list_entry_t list_entry;
  status_e         rsp_status, rsp_release_status;
  logic [15:0]     rsp_next_slot, rsp_count;

  seg_regs u_regs (
    .clk_ctrl, .rst_ctrl, .clk_sys, .rst_sys,
    .bus_req, .bus_rsp, .bus_ready, .sys_in_reset, .length_ctrl,
    .rearm_enable, .overwrite, .lease_timeout, .clear_req, .clear_slot_count, .clear_length,
    .init_done, .drain_busy, .disarmed, .clear_pending, .drain_ready, .slots_used, .stride,
    .segment_count, .overwrite_event, .timeout_event, .dropped_event,
    .wr_done, .rd_done, .refresh_pulse, .read_wait, .read_wait_valid
  );

  seg_manager #(.MS_CYCLES(MS_CYCLES)) u_manager (
    .clk(clk_sys), .rst(rst_sys), .eth_reset(rst_eth_tx), .init_done,
    .overwrite, .lease_timeout, .clear_req, .clear_slot_count, .clear_length,
    .clear_pending, .stride, .slots_used,
    .alloc_valid, .alloc_deferred, .take_req, .alloc_slot, .alloc_generation, .alloc_base, .disarmed,
    .drain_busy,
    .complete_req, .complete_dropped, .complete_size, .complete_ack,
    .seg_cmd_valid(cmd_valid), .seg_cmd(cmd), .seg_cmd_ready(cmd_ready),
    .seg_list_valid(list_valid), .seg_list_entry(list_entry),
    .seg_rsp_valid(rsp_valid), .seg_rsp_status(rsp_status), .seg_rsp_release_status(rsp_release_status),
    .seg_rsp_next_slot(rsp_next_slot), .seg_rsp_count(rsp_count),
    .q_valid, .q_push, .q_wr_ptr, .q_flushing, .q_slot, .q_generation, .q_offset, .q_length,
    .q_sequence, .q_host, .q_base, .burst_end, .gen_rd_en, .gen_rd_slot, .gen_rd_data,
    .segment_count, .overwrite_event, .timeout_event, .dropped_event
  );

  seg_drain u_drain (
    .clk(clk_sys), .rst(rst_sys),
    .ring_frozen, .ring_rd_en, .ring_rd_addr, .ring_rd_data, .ring_rd_valid,
    .sym_rd_en, .sym_rd_addr, .sym_rd_data, .sym_next, .sym_wrapped,
    .evt_rd_en, .evt_rd_addr, .evt_rd_data, .evt_next, .evt_wrapped,
    .seg_trigger_index, .seg_trigger_frac, .seg_trigger_source, .seg_trigger_mode,
    .seg_pre, .seg_length, .seg_pattern_length, .seg_matched, .seg_flags, .seg_distance,
    .alloc_valid, .alloc_deferred, .take_req, .alloc_slot, .alloc_generation, .alloc_base, .stride,
    .clear_pending,
    .drain_busy, .complete_req, .complete_dropped, .complete_size, .complete_ack,
    .rearm_enable, .drain_ready, .rearm,
    .wr_req(write_req), .wr_addr(write_addr), .wr_grant, .wr_data_en, .wr_data, .wr_done
  );

  readout_engine u_readout (
    .clk(clk_sys), .rst(rst_sys), .eth_reset(rst_eth_tx),
    .q_valid, .q_push, .q_wr_ptr, .q_flushing, .q_slot, .q_generation, .q_offset, .q_length,
    .q_sequence, .q_host, .q_base, .burst_end, .gen_rd_en, .gen_rd_slot, .gen_rd_data, .frame_payload,
    .rd_req(read_req), .rd_addr(read_addr), .rd_grant, .rd_data_valid(read_valid), .rd_data(read_data),
    .rd_done(read_done),
    .ro_frame_valid, .ro_frame, .ro_frame_take,
    .ro_data, .ro_data_valid, .ro_data_ready
  );

  // Boundary stages. The SDRAM controller sits at its pins on the top side and the
  // bridge at the PHY on the bottom side, so the buses to them are registered here
  // once. The command stream has a two-entry slice whose ready is a flop, so the far
  // ready only steers the slice's own registers. The readout engine has its own
  // slice on the bytes to the transmitter.

  // SDRAM requests, one clock later. A client drops its request in the clock after
  // its grant, so the controller sees it for two clocks after the grant, while no
  // slot is open.
  always_ff @(posedge clk_sys) begin
    wr_req  <= write_req;
    wr_addr <= write_addr;
    rd_req  <= read_req;
    rd_addr <= read_addr;
    if (rst_sys) begin
      wr_req <= 1'b0;
      rd_req <= 1'b0;
    end
  end

  // SDRAM read data into the readout engine, one clock later
  always_ff @(posedge clk_sys) begin
    read_valid <= rd_data_valid;
    read_data  <= rd_data;
    read_done  <= rd_done;
    if (rst_sys) begin
      read_valid <= 1'b0;
      read_done  <= 1'b0;
    end
  end

  // Bridge commands into the manager. The skid flag and its two copies are written
  // through their data inputs. As one flop with a reset and an enable of its own it was
  // placed 66 tiles from the manager and 152 tiles from the command flops that it enabled
  // (run r35, seed 2), so the ready to the bridge, the skid register's enable and the
  // command's select now each have a flop that the placer can put by its loads.
  seg_cmd_t cmd_skid;
  logic     cmd_move;
  (* keep *) logic cmd_skid_valid, cmd_skid_hold, cmd_skid_select;

  assign cmd_move      = !cmd_valid || cmd_ready;
  assign seg_cmd_ready = !cmd_skid_valid;

  always_ff @(posedge clk_sys) begin
    cmd_valid       <= !rst_sys && ((cmd_valid && !cmd_ready) || cmd_skid_select || seg_cmd_valid);
    cmd_skid_valid  <= !rst_sys && !cmd_move && (cmd_skid_valid || seg_cmd_valid);
    cmd_skid_hold   <= !rst_sys && !cmd_move && (cmd_skid_hold || seg_cmd_valid);
    cmd_skid_select <= !rst_sys && !cmd_move && (cmd_skid_select || seg_cmd_valid);

    // The skid register follows the bridge while it is empty
    if (!cmd_skid_hold)
      cmd_skid <= seg_cmd;
    if (cmd_move)
      cmd <= cmd_skid_select ? cmd_skid : seg_cmd;
  end

  // List entries and responses to the bridge, in their order
  always_ff @(posedge clk_sys) begin
    seg_list_valid         <= list_valid;
    seg_list_entry         <= list_entry;
    seg_rsp_valid          <= rsp_valid;
    seg_rsp_status         <= rsp_status;
    seg_rsp_release_status <= rsp_release_status;
    seg_rsp_next_slot      <= rsp_next_slot;
    seg_rsp_count          <= rsp_count;
    if (rst_sys) begin
      seg_list_valid <= 1'b0;
      seg_rsp_valid  <= 1'b0;
    end
  end

endmodule
