// Network registers on the control domain and their crossings. Addresses and
// FRAME_PAYLOAD are offered to the system side, which applies them while the
// bridge is idle, and the MAC address it applied then goes on to the receive
// side, each by a toggle request and acknowledge. The system side keeps its
// settings through an Ethernet reset, and the receive side, which does not, gets
// the MAC address again after one. The counters and the bridge status come back
// by a snapshot loop that runs all the time, so a read is answered at once. A write of
// MAC_ADDR_HIGH claims the address pair for its master until it writes MAC_ADDR_LOW.
module eth_regs
  import dso_pkg::*;
  import bus_pkg::*;
#(
  parameter int CLAIM_LIMIT_CYCLES = CLAIM_CYCLES
) (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  bus_req_t    bus_req,
  output bus_rsp_t    bus_rsp,
  output logic        bus_ready,
  input  logic        sys_in_reset,
  input  logic        eth_in_reset,
  input  logic        eth_rx_locked,

  input  logic        clk_sys,
  input  logic        rst_eth_tx,
  input  logic        bridge_idle,
  input  logic        session_open,
  input  logic [31:0] session_epoch,
  input  logic [31:0] last_sequence,
  input  logic        parser_dropped,
  input  logic        tx_sent,
  input  logic        tx_underrun,
  output logic [47:0] sys_mac,
  output logic [31:0] sys_ip,
  output logic [15:0] sys_port,
  output logic [13:0] frame_payload,

  input  logic        clk_eth_rx,
  input  logic        rst_eth_rx,
  input  logic [31:0] rx_frames,
  input  logic [31:0] rx_fcs_errors,
  input  logic [31:0] rx_dropped,
  output logic [47:0] rx_mac
);

  localparam logic [31:0] NET_ID        = 32'h4554_484D;
  localparam logic [47:0] RESET_MAC     = 48'h024B_4453_4F00;
  localparam logic [31:0] RESET_IP      = 32'hC0A8_010A;
  localparam logic [15:0] RESET_PORT    = 16'd50000;
  localparam logic [13:0] RESET_PAYLOAD = 14'd8192;

  localparam logic [3:0] REG_ID             = 4'h0;
  localparam logic [3:0] REG_STATUS         = 4'h1;
  localparam logic [3:0] REG_MAC_HIGH       = 4'h2;
  localparam logic [3:0] REG_MAC_LOW        = 4'h3;
  localparam logic [3:0] REG_IP             = 4'h4;
  localparam logic [3:0] REG_PORT           = 4'h5;
  localparam logic [3:0] REG_PAYLOAD        = 4'h6;
  localparam logic [3:0] REG_RX_FRAMES      = 4'h8;
  localparam logic [3:0] REG_RX_FCS_ERRORS  = 4'h9;
  localparam logic [3:0] REG_RX_DROPPED     = 4'hA;
  localparam logic [3:0] REG_PARSER_DROPPED = 4'hB;
  localparam logic [3:0] REG_TX_FRAMES      = 4'hC;
  localparam logic [3:0] REG_TX_UNDERRUNS   = 4'hD;
  localparam logic [3:0] REG_EPOCH          = 4'hE;
  localparam logic [3:0] REG_SEQUENCE       = 4'hF;

  // A write is rounded down to a multiple of 8 and clamped to 1,024..8,192
  function automatic logic [13:0] payload_of(input logic [31:0] value);
    if (value[31:14] != '0 || (value[13] && value[12:0] != '0))
      return 14'd8192;
    else if (value[13:10] == '0)
      return 14'd1024;
    else
      return {value[13:3], 3'b000};
  endfunction

  logic ctrl_clear;
  logic clear_launch;

  assign ctrl_clear = rst_ctrl || sys_in_reset;
  assign bus_ready  = !rst_ctrl && !sys_in_reset;

  // Launch flop of the clear crossing
  always_ff @(posedge clk_ctrl) clear_launch <= ctrl_clear;

  // Status bits
  logic locked_ctrl;
  logic session_ctrl;

  sync_bit u_locked_sync (.clk(clk_ctrl), .rst(1'b0), .d(eth_rx_locked), .q(locked_ctrl));
  sync_bit u_session_sync (.clk(clk_ctrl), .rst(1'b0), .d(session_open), .q(session_ctrl));

  // Settings as written
  logic [15:0] mac_high;
  logic [15:0] mac_pair_high;
  logic [31:0] mac_low;
  logic [31:0] ip_addr;
  logic [15:0] udp_port;
  logic [13:0] payload;

  // Settings offered to the other sides, steady while an offer is open
  logic [47:0] offer_mac;
  logic [31:0] offer_ip;
  logic [15:0] offer_port;
  logic [13:0] offer_payload;
  logic [47:0] applied_mac;
  logic [47:0] offer_rx_mac;

  logic dirty;
  logic dirty_rx;
  logic busy_sys;
  logic busy_rx;
  logic request_sys;
  logic request_rx;
  logic ack_sys;
  logic ack_rx;
  logic ack_sys_ctrl;
  logic ack_rx_ctrl;

  // Snapshot loops
  logic         snap_request_sys;
  logic         snap_request_rx;
  logic         snap_ack_sys;
  logic         snap_ack_rx;
  logic         snap_ack_sys_ctrl;
  logic         snap_ack_rx_ctrl;
  logic [159:0] snap_sys;
  logic [95:0]  snap_rx;
  logic [159:0] mirror_sys;
  logic [95:0]  mirror_rx;

  sync_bit u_ack_sys_sync (.clk(clk_ctrl), .rst(1'b0), .d(ack_sys), .q(ack_sys_ctrl));
  sync_bit u_ack_rx_sync (.clk(clk_ctrl), .rst(1'b0), .d(ack_rx), .q(ack_rx_ctrl));
  sync_bit u_snap_sys_sync (.clk(clk_ctrl), .rst(1'b0), .d(snap_ack_sys), .q(snap_ack_sys_ctrl));
  sync_bit u_snap_rx_sync (.clk(clk_ctrl), .rst(1'b0), .d(snap_ack_rx), .q(snap_ack_rx_ctrl));

  // Register decode
  logic [31:0] read_value;
  logic        known;
  logic        writable;

  // Address pair and its owner
  localparam int CLAIM_BITS = $clog2(CLAIM_LIMIT_CYCLES + 1);

  logic                  claimed;
  logic                  owner;
  logic [CLAIM_BITS-1:0] claim_timer;
  logic                  pair_access;
  logic                  foreign;

  assign pair_access = known && (bus_req.addr[3:0] == REG_MAC_HIGH || bus_req.addr[3:0] == REG_MAC_LOW);
  assign foreign     = claimed && bus_req.master != owner;

  always_comb begin
    read_value = '0;
    known      = bus_req.addr[11:4] == 8'h00;
    writable   = 1'b0;
    case (bus_req.addr[3:0])
      REG_ID:             read_value = NET_ID;
      REG_STATUS:         read_value = {29'd0, session_ctrl, locked_ctrl, eth_in_reset};
      REG_MAC_HIGH:       begin read_value = {16'd0, mac_high}; writable = 1'b1; end
      REG_MAC_LOW:        begin read_value = mac_low; writable = 1'b1; end
      REG_IP:             begin read_value = ip_addr; writable = 1'b1; end
      REG_PORT:           begin read_value = {16'd0, udp_port}; writable = 1'b1; end
      REG_PAYLOAD:        begin read_value = {18'd0, payload}; writable = 1'b1; end
      REG_RX_FRAMES:      read_value = mirror_rx[95:64];
      REG_RX_FCS_ERRORS:  read_value = mirror_rx[63:32];
      REG_RX_DROPPED:     read_value = mirror_rx[31:0];
      REG_PARSER_DROPPED: read_value = mirror_sys[159:128];
      REG_TX_FRAMES:      read_value = mirror_sys[127:96];
      REG_TX_UNDERRUNS:   read_value = mirror_sys[95:64];
      REG_EPOCH:          read_value = mirror_sys[63:32];
      REG_SEQUENCE:       read_value = mirror_sys[31:0];
      default:            known = 1'b0;
    endcase
  end

  always_ff @(posedge clk_ctrl) begin
    bus_rsp <= '0;

    if (bus_req.en) begin
      if (!known) begin
        bus_rsp <= refuse(ERR_OFFSET);
      end else if (!bus_req.read && !writable) begin
        bus_rsp <= refuse(ERR_READ_ONLY);
      end else if (pair_access && foreign) begin
        bus_rsp <= refuse(ERR_OWNED);
      end else begin
        bus_rsp <= answer(bus_req.read ? read_value : 32'd0);
        if (!bus_req.read) begin
          case (bus_req.addr[3:0])
            REG_MAC_HIGH: mac_high <= bus_req.wdata[15:0];
            REG_MAC_LOW: begin
              mac_low       <= bus_req.wdata;
              mac_pair_high <= mac_high;
            end
            REG_IP:       ip_addr  <= bus_req.wdata;
            REG_PORT:     udp_port <= bus_req.wdata[15:0];
            REG_PAYLOAD:  payload  <= payload_of(bus_req.wdata);
            default: ;
          endcase
        end
      end
    end

    // Offer to the system side, then the applied MAC address to the receive side
    if (dirty && !busy_sys) begin
      offer_mac     <= {mac_pair_high, mac_low};
      offer_ip      <= ip_addr;
      offer_port    <= udp_port;
      offer_payload <= payload;
      dirty         <= 1'b0;
      request_sys   <= !request_sys;
      busy_sys      <= 1'b1;
    end
    if (busy_sys && ack_sys_ctrl == request_sys) begin
      busy_sys    <= 1'b0;
      applied_mac <= offer_mac;
      dirty_rx    <= 1'b1;
    end
    if (dirty_rx && !busy_rx && !eth_in_reset) begin
      offer_rx_mac <= applied_mac;
      dirty_rx     <= 1'b0;
      request_rx   <= !request_rx;
      busy_rx      <= 1'b1;
    end
    if (busy_rx && ack_rx_ctrl == request_rx)
      busy_rx <= 1'b0;

    if (bus_req.en && !bus_req.read && known && !(pair_access && foreign)
        && (bus_req.addr[3:0] == REG_MAC_LOW || bus_req.addr[3:0] == REG_IP
            || bus_req.addr[3:0] == REG_PORT || bus_req.addr[3:0] == REG_PAYLOAD))
      dirty <= 1'b1;

    // Claim: taken by MAC_ADDR_HIGH, ended by MAC_ADDR_LOW of the same master
    if (claimed) begin
      if (claim_timer == '0)
        claimed <= 1'b0;
      else
        claim_timer <= claim_timer - 1'b1;
    end
    if (bus_req.en && pair_access && !foreign) begin
      claim_timer <= CLAIM_BITS'(CLAIM_LIMIT_CYCLES);
      if (!bus_req.read && bus_req.addr[3:0] == REG_MAC_HIGH) begin
        claimed <= 1'b1;
        owner   <= bus_req.master;
      end
      if (!bus_req.read && bus_req.addr[3:0] == REG_MAC_LOW)
        claimed <= 1'b0;
    end

    // The receive side comes out of an Ethernet reset with the reset address
    if (eth_in_reset)
      dirty_rx <= 1'b1;

    // Counter snapshots, taken again as soon as one arrives
    if (snap_ack_sys_ctrl == snap_request_sys) begin
      mirror_sys       <= snap_sys;
      snap_request_sys <= !snap_request_sys;
    end
    if (snap_ack_rx_ctrl == snap_request_rx) begin
      mirror_rx       <= snap_rx;
      snap_request_rx <= !snap_request_rx;
    end
    if (sys_in_reset)
      mirror_sys <= '0;
    if (eth_in_reset)
      mirror_rx <= '0;

    if (ctrl_clear) begin
      bus_rsp       <= '0;
      mac_high      <= RESET_MAC[47:32];
      mac_pair_high <= RESET_MAC[47:32];
      mac_low       <= RESET_MAC[31:0];
      ip_addr       <= RESET_IP;
      udp_port      <= RESET_PORT;
      payload       <= RESET_PAYLOAD;
      offer_mac     <= RESET_MAC;
      offer_ip      <= RESET_IP;
      offer_port    <= RESET_PORT;
      offer_payload <= RESET_PAYLOAD;
      applied_mac   <= RESET_MAC;
      offer_rx_mac  <= RESET_MAC;
      dirty         <= 1'b0;
      dirty_rx      <= 1'b1;
      claimed       <= 1'b0;
      busy_sys      <= 1'b0;
      request_sys   <= 1'b0;
      mirror_sys    <= '0;
      mirror_rx     <= '0;
    end
    if (rst_ctrl) begin
      busy_rx          <= 1'b0;
      request_rx       <= 1'b0;
      snap_request_sys <= 1'b0;
      snap_request_rx  <= 1'b0;
    end
  end

  // System side
  logic request_sys_at_sys;
  logic snap_request_at_sys;
  logic sys_clear;
  logic [31:0] parser_dropped_count;
  logic [31:0] tx_frames;
  logic [31:0] tx_underruns;

  // The settings, like the counters below, follow the system reset and not the
  // Ethernet reset, so an offer that waits for the bridge survives an Ethernet reset.
  sync_bit u_clear_sync (.clk(clk_sys), .rst(1'b0), .d(clear_launch), .q(sys_clear));
  sync_bit u_request_sys_sync (.clk(clk_sys), .rst(sys_clear), .d(request_sys), .q(request_sys_at_sys));
  sync_bit u_snap_sys_request_sync (.clk(clk_sys), .rst(rst_eth_tx), .d(snap_request_sys), .q(snap_request_at_sys));

  always_ff @(posedge clk_sys) begin
    if (request_sys_at_sys != ack_sys && bridge_idle) begin
      sys_mac       <= offer_mac;
      sys_ip        <= offer_ip;
      sys_port      <= offer_port;
      frame_payload <= offer_payload;
      ack_sys       <= request_sys_at_sys;
    end

    if (snap_request_at_sys != snap_ack_sys) begin
      snap_sys     <= {parser_dropped_count, tx_frames, tx_underruns, session_epoch, last_sequence};
      snap_ack_sys <= snap_request_at_sys;
    end

    if (sys_clear) begin
      sys_mac       <= RESET_MAC;
      sys_ip        <= RESET_IP;
      sys_port      <= RESET_PORT;
      frame_payload <= RESET_PAYLOAD;
      ack_sys       <= 1'b0;
    end
    if (rst_eth_tx)
      snap_ack_sys <= 1'b0;
  end

  // These counters belong to the system reset and keep counting through an Ethernet reset
  always_ff @(posedge clk_sys) begin
    if (parser_dropped)
      parser_dropped_count <= parser_dropped_count + 1'b1;
    if (tx_sent)
      tx_frames <= tx_frames + 1'b1;
    if (tx_underrun)
      tx_underruns <= tx_underruns + 1'b1;
    if (sys_clear) begin
      parser_dropped_count <= '0;
      tx_frames            <= '0;
      tx_underruns         <= '0;
    end
  end

  // Receive side
  logic request_rx_at_rx;
  logic snap_request_at_rx;

  sync_bit u_request_rx_sync (.clk(clk_eth_rx), .rst(rst_eth_rx), .d(request_rx), .q(request_rx_at_rx));
  sync_bit u_snap_rx_request_sync (.clk(clk_eth_rx), .rst(rst_eth_rx), .d(snap_request_rx), .q(snap_request_at_rx));

  always_ff @(posedge clk_eth_rx) begin
    if (request_rx_at_rx != ack_rx) begin
      rx_mac <= offer_rx_mac;
      ack_rx <= request_rx_at_rx;
    end

    if (snap_request_at_rx != snap_ack_rx) begin
      snap_rx     <= {rx_frames, rx_fcs_errors, rx_dropped};
      snap_ack_rx <= snap_request_at_rx;
    end

    if (rst_eth_rx) begin
      rx_mac      <= RESET_MAC;
      ack_rx      <= 1'b0;
      snap_ack_rx <= 1'b0;
    end
  end

endmodule
