// Ethernet unit: receiver and receive FIFO, frame parser, transmitter and the network registers
module eth_unit
  import dso_pkg::*;
  import sys_pkg::*;
(
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        clk_sys,
  input  logic        rst_eth_tx,
  input  logic        clk_eth_rx,
  input  logic        rst_eth_rx,
  input  logic        eth_rx_locked,

  input  bus_req_t    bus_req,
  output bus_rsp_t    bus_rsp,
  output logic        bus_ready,
  input  logic        sys_in_reset,
  input  logic        eth_in_reset,

  output logic [3:0]  txd_rise,
  output logic [3:0]  txd_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall,
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  output logic        cmd_valid,
  output logic [7:0]  cmd_data,
  output logic        cmd_last,
  input  logic        cmd_ready,
  output host_addr_t  cmd_host,

  input  logic        reply_valid,
  input  host_addr_t  reply_host,
  input  logic [9:0]  reply_length,
  output logic        reply_take,
  input  logic [7:0]  reply_data,
  input  logic        reply_data_valid,
  output logic        reply_data_ready,

  input  logic        ro_frame_valid,
  input  ro_frame_t   ro_frame,
  output logic        ro_frame_take,
  input  logic [7:0]  ro_data,
  input  logic        ro_data_valid,
  output logic        ro_data_ready,
  output logic [13:0] frame_payload,

  input  logic        session_open,
  input  logic [31:0] session_epoch,
  input  logic [31:0] last_sequence,
  input  logic        bridge_idle
);

  // Settings as applied on each side
  logic [47:0] rx_mac;
  logic [47:0] sys_mac;
  logic [31:0] sys_ip;
  logic [15:0] sys_port;

  // Receive path
  logic        fifo_wr_en;
  logic [8:0]  fifo_wr_data;
  logic        fifo_wr_full;
  logic        fifo_commit;
  logic        fifo_discard;
  logic [31:0] rx_frames;
  logic [31:0] rx_fcs_errors;
  logic [31:0] rx_dropped;

  eth_rx u_rx (
    .clk(clk_eth_rx), .rst(rst_eth_rx),
    .rxd_rise(rxd_rise), .rxd_fall(rxd_fall), .rx_ctl_rise(rx_ctl_rise), .rx_ctl_fall(rx_ctl_fall),
    .mac_addr(rx_mac),
    .wr_en(fifo_wr_en), .wr_data(fifo_wr_data), .wr_full(fifo_wr_full),
    .commit(fifo_commit), .discard(fifo_discard),
    .frames(rx_frames), .fcs_errors(rx_fcs_errors), .dropped(rx_dropped)
  );

  logic [8:0]  fifo_rd_data;
  logic        fifo_rd_avail;
  logic [12:0] fifo_rd_ptr;
  logic        fifo_rd_advance;
  logic        fifo_rd_seek;
  logic        fifo_rd_release;
  logic [12:0] fifo_rd_seek_ptr;

  eth_rx_fifo u_rx_fifo (
    .wr_clk(clk_eth_rx), .wr_rst(rst_eth_rx),
    .wr_en(fifo_wr_en), .wr_data(fifo_wr_data), .wr_full(fifo_wr_full),
    .commit(fifo_commit), .discard(fifo_discard),
    .rd_clk(clk_sys), .rd_rst(rst_eth_tx),
    .rd_data(fifo_rd_data), .rd_avail(fifo_rd_avail), .rd_ptr(fifo_rd_ptr),
    .rd_advance(fifo_rd_advance), .rd_seek(fifo_rd_seek), .rd_release(fifo_rd_release),
    .rd_seek_ptr(fifo_rd_seek_ptr)
  );

  // Parser
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic        arp_valid;
  logic        arp_take;
  logic        echo_valid;
  logic [15:0] echo_length;
  logic [15:0] echo_checksum;
  logic        echo_take;
  logic [7:0]  echo_data;
  logic        echo_data_valid;
  logic        echo_data_ready;
  logic        parser_dropped;

  // The parser takes the reset through a flop of its own, placed among it, because the reset
  // copy sits by its synchronizer far from the unit and the parser's sync resets are deep.
  // It enters and leaves the reset one clock after the receive FIFO's read side.
  logic rst_parser;
  always_ff @(posedge clk_sys)
    rst_parser <= rst_eth_tx;

  eth_parser u_parser (
    .clk(clk_sys), .rst(rst_parser),
    .rd_data(fifo_rd_data), .rd_avail(fifo_rd_avail), .rd_ptr(fifo_rd_ptr),
    .rd_advance(fifo_rd_advance), .rd_seek(fifo_rd_seek), .rd_release(fifo_rd_release),
    .rd_seek_ptr(fifo_rd_seek_ptr),
    .ip_addr(sys_ip), .udp_port(sys_port),
    .cmd_valid(cmd_valid), .cmd_data(cmd_data), .cmd_last(cmd_last), .cmd_ready(cmd_ready),
    .cmd_host(cmd_host),
    .peer_mac(peer_mac), .peer_ip(peer_ip), .arp_valid(arp_valid), .arp_take(arp_take),
    .echo_valid(echo_valid), .echo_length(echo_length),
    .echo_checksum(echo_checksum), .echo_take(echo_take),
    .echo_data(echo_data), .echo_data_valid(echo_data_valid), .echo_data_ready(echo_data_ready),
    .dropped(parser_dropped)
  );

  // Readout stream slice. The readout engine sits by the SDRAM controller, 60 to 90 tiles
  // from the transmitter, so the stream crosses that distance in flops both ways: its ready
  // is the slice's spare flag, and the transmitter reads a valid and byte from flops here.
  logic [7:0] slice_data;
  logic [7:0] slice_spare;
  logic       slice_valid;
  logic       slice_spare_valid;
  logic       slice_ready;
  logic       slice_load;

  assign ro_data_ready = !slice_spare_valid;
  assign slice_load    = !slice_valid || slice_ready;

  always_ff @(posedge clk_sys) begin
    if (slice_load)
      slice_data <= slice_spare_valid ? slice_spare : ro_data;
    if (!slice_spare_valid)
      slice_spare <= ro_data;
    slice_valid       <= !rst_parser && (slice_load ? slice_spare_valid || ro_data_valid : slice_valid);
    slice_spare_valid <= !rst_parser && !slice_load && (slice_spare_valid || ro_data_valid);
  end

  // Transmit path
  logic tx_sent;
  logic tx_underrun;

  eth_tx u_tx (
    .clk(clk_sys), .rst(rst_eth_tx),
    .mac_addr(sys_mac), .ip_addr(sys_ip), .udp_port(sys_port),
    .reply_valid(reply_valid), .reply_host(reply_host), .reply_length(reply_length),
    .reply_take(reply_take), .reply_data(reply_data), .reply_data_valid(reply_data_valid),
    .reply_data_ready(reply_data_ready),
    .peer_mac(peer_mac), .peer_ip(peer_ip), .arp_valid(arp_valid), .arp_take(arp_take),
    .echo_valid(echo_valid), .echo_length(echo_length),
    .echo_checksum(echo_checksum), .echo_take(echo_take),
    .echo_data(echo_data), .echo_data_valid(echo_data_valid), .echo_data_ready(echo_data_ready),
    .ro_frame_valid(ro_frame_valid), .ro_frame(ro_frame), .ro_frame_take(ro_frame_take),
    .ro_data(slice_data), .ro_data_valid(slice_valid), .ro_data_ready(slice_ready),
    .txd_rise(txd_rise), .txd_fall(txd_fall), .tx_ctl_rise(tx_ctl_rise), .tx_ctl_fall(tx_ctl_fall),
    .sent(tx_sent), .underrun(tx_underrun)
  );

  // Registers
  eth_regs u_regs (
    .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl), .bus_req(bus_req), .bus_rsp(bus_rsp),
    .bus_ready(bus_ready), .sys_in_reset(sys_in_reset), .eth_in_reset(eth_in_reset),
    .eth_rx_locked(eth_rx_locked),
    .clk_sys(clk_sys), .rst_eth_tx(rst_eth_tx), .bridge_idle(bridge_idle),
    .session_open(session_open), .session_epoch(session_epoch), .last_sequence(last_sequence),
    .parser_dropped(parser_dropped), .tx_sent(tx_sent), .tx_underrun(tx_underrun),
    .sys_mac(sys_mac), .sys_ip(sys_ip), .sys_port(sys_port), .frame_payload(frame_payload),
    .clk_eth_rx(clk_eth_rx), .rst_eth_rx(rst_eth_rx),
    .rx_frames(rx_frames), .rx_fcs_errors(rx_fcs_errors), .rx_dropped(rx_dropped),
    .rx_mac(rx_mac)
  );

endmodule
