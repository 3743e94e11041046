// Frame parser on clk_sys. It reads each frame from the receive FIFO once to the
// end, collecting the header bytes and the IPv4, ICMP and UDP sums, and then
// decides. A UDP datagram or an echo request is read a second time from a mark
// saved in the first pass, by the bridge on the command stream or by the
// transmitter, and the frame leaves the FIFO only after that.
module eth_parser
  import sys_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [8:0]  rd_data,
  input  logic        rd_avail,
  input  logic [12:0] rd_ptr,
  output logic        rd_advance,
  output logic        rd_seek,
  output logic        rd_release,
  output logic [12:0] rd_seek_ptr,

  input  logic [31:0] ip_addr,
  input  logic [15:0] udp_port,

  output logic        cmd_valid,
  output logic [7:0]  cmd_data,
  output logic        cmd_last,
  input  logic        cmd_ready,
  output host_addr_t  cmd_host,

  // Sender of the ARP request or echo request on offer, one at a time
  output logic [47:0] peer_mac,
  output logic [31:0] peer_ip,

  output logic        arp_valid,
  input  logic        arp_take,

  output logic        echo_valid,
  output logic [15:0] echo_length,
  output logic [15:0] echo_checksum,
  input  logic        echo_take,
  output logic [7:0]  echo_data,
  output logic        echo_data_valid,
  input  logic        echo_data_ready,

  output logic        dropped
);

  typedef enum logic [3:0] {
    READ, SUM1, SUM2, CHECK, DECIDE, ECHO_OFFER, ECHO_SEND, CMD_SEEK, CMD_SEND, SETTLE
  } state_e;

  state_e      state;
  logic [10:0] offset;
  logic [10:0] send_offset;      // offset of the byte sent in the second pass
  logic [12:0] frame_end;
  logic [12:0] mark_echo;
  logic [12:0] mark_udp;
  logic [16:0] l4_limit;

  // Copies of state == ECHO_SEND and state == CMD_SEND, kept so that each stream valid
  // is one LUT from flops. The transmitter's body decisions hang on echo_data_valid.
  logic        echo_sending;
  logic        cmd_sending;

  // Bytes 12 to 41 of the frame, byte 41 in the low bits
  logic [239:0] window;

  function automatic logic [7:0] field(input logic [239:0] bytes, input int index);
    return bytes[8*(41 - index) +: 8];
  endfunction

  // Ones' complement sums with the carry of each step added in the next one. Each word is
  // added a clock after its byte, because the byte comes late from the FIFO's read buffer.
  logic [16:0] ip_sum;
  logic [16:0] l4_sum;
  logic [15:0] sum_word;
  logic        ip_add;
  logic        l4_add;
  logic        l4_udp;
  logic        ip_sum_ok;
  logic        l4_sum_ok;

  logic [15:0] byte_word;
  logic        take_byte;
  logic        send_byte;
  logic        last_byte;          // send_offset is l4_limit

  // Byte ranges of the offset being read, set one byte ahead. A range is an OR of
  // equalities, because a mask indexed by the offset is made a ROM whose read port takes
  // in the offset register, and the copies of the offset that this leaves are single flops
  // with resets of their own, placed far from the parser.
  function automatic logic in_range(input logic [5:0] at, input int first, input int last);
    in_range = 1'b0;
    for (int i = first; i <= last; i++)
      in_range = in_range || at == 6'(i);
  endfunction

  logic early;
  logic l4_complete;
  logic in_window;
  logic in_sender_mac;
  logic in_sender_ip;
  logic arp_frame;
  logic in_ip_header;
  logic in_pseudo;
  logic in_l4;

  assign byte_word = offset[0] ? {8'h00, rd_data[7:0]} : {rd_data[7:0], 8'h00};
  assign early     = offset[10:6] == '0;
  assign take_byte = state == READ && rd_avail;
  assign send_byte = rd_avail && ((echo_sending && echo_data_ready) || (cmd_sending && cmd_ready));

  // A sum folds to 0xFFFF when its value is 0xFFFF, or 0xFFFE with the carry still to add
  assign ip_sum_ok = &ip_sum[15:1] && (ip_sum[0] ^ ip_sum[16]);
  assign l4_sum_ok = &l4_sum[15:1] && (l4_sum[0] ^ l4_sum[16]);

  // Header fields
  logic [15:0] ethertype;
  logic [15:0] total_length;
  logic [47:0] sender_mac;
  logic [31:0] sender_ip;
  logic [31:0] target_ip;
  logic [15:0] source_port;
  logic        arp_ok;
  logic        ip_ok;
  logic        icmp_ok;
  logic        udp_ok;
  logic        arp_hit;
  logic        icmp_hit;
  logic        udp_hit;
  logic [15:0] checksum_step;
  logic [15:0] request_checksum;
  logic        checksum_wraps;

  assign ethertype    = {field(window, 12), field(window, 13)};
  assign total_length = {field(window, 16), field(window, 17)};
  assign target_ip    = window[8*(41 - 33) +: 32];
  assign source_port  = {field(window, 34), field(window, 35)};

  assign request_checksum = {field(window, 36), field(window, 37)};
  assign checksum_wraps   = &request_checksum[15:12] && (request_checksum[11] || &request_checksum[10:0]);

  // Field checks, in two steps during the sums to keep the decision short
  logic        arp_header_ok;
  logic        arp_target_ok;
  logic        ip_header_ok;
  logic        ip_target_ok;
  logic        ip_length_ok;
  logic        udp_length_ok;
  logic        udp_port_ok;
  logic [15:0] ip_payload;
  logic        arp_fields_ok;
  logic        ip_fields_ok;
  logic        udp_fields_ok;

  always_ff @(posedge clk) begin
    if (state == SUM1) begin
      arp_header_ok <= ethertype == 16'h0806
                    && {field(window, 14), field(window, 15)} == 16'h0001
                    && {field(window, 16), field(window, 17)} == 16'h0800
                    && field(window, 18) == 8'd6 && field(window, 19) == 8'd4
                    && {field(window, 20), field(window, 21)} == 16'h0001;
      arp_target_ok <= window[0 +: 32] == ip_addr;
      ip_header_ok  <= ethertype == 16'h0800 && field(window, 14) == 8'h45
                    && ({field(window, 20), field(window, 21)} & 16'h3FFF) == 16'h0;
      ip_target_ok  <= target_ip == ip_addr;
      // At least 28 and 29 bytes
      ip_length_ok  <= total_length[15:5] != '0 || total_length[4:2] == 3'b111;
      udp_length_ok <= total_length[15:5] != '0 || (total_length[4:2] == 3'b111 && total_length[1:0] != '0);
      udp_port_ok   <= {field(window, 36), field(window, 37)} == udp_port;
      ip_payload    <= total_length - 16'd20;
    end
    if (state == SUM2) begin
      arp_fields_ok <= arp_header_ok && arp_target_ok;
      ip_fields_ok  <= ip_header_ok && ip_target_ok && ip_length_ok && l4_complete;
      udp_fields_ok <= udp_length_ok && udp_port_ok && {field(window, 38), field(window, 39)} == ip_payload;
    end
  end

  always_comb begin
    arp_ok  = arp_fields_ok;
    ip_ok   = ip_fields_ok && ip_sum_ok;
    icmp_ok = ip_ok && field(window, 23) == 8'd1
           && field(window, 34) == 8'd8 && field(window, 35) == 8'd0
           && l4_sum_ok;
    udp_ok  = ip_ok && l4_udp && udp_fields_ok
           && ({field(window, 40), field(window, 41)} == 16'h0 || l4_sum_ok);
  end

  // FIFO read port. Seeks and releases are registered, and the parser reads
  // nothing in the clock in which a seek empties the read buffer.
  assign rd_advance = take_byte || send_byte;

  // Streams
  assign cmd_valid       = cmd_sending && rd_avail;
  assign cmd_data        = rd_data[7:0];
  assign cmd_last        = last_byte;
  assign cmd_host        = {sender_mac, sender_ip, source_port};
  assign echo_data       = rd_data[7:0];
  assign echo_data_valid = echo_sending && rd_avail;
  assign echo_length     = total_length;

  // Offset, byte ranges and sum enables, written through the data input. With the clear
  // and the byte enable as a reset and an enable of their own, single flops of this group
  // were placed 27 to 70 tiles from the parser.
  logic framing;
  logic l4_end;
  logic in_l4_next;

  assign framing    = !rst && (state == READ || state == SUM1);
  assign l4_end     = 17'(offset) == l4_limit;
  assign in_l4_next = offset == 11'd33 ? l4_limit[16:6] != '0 || in_range(l4_limit[5:0], 34, 63) : in_l4 && !l4_end;

  always_ff @(posedge clk) begin
    offset        <= {11{framing}} & (take_byte ? offset + 1'b1 : offset);
    in_window     <= framing && (take_byte ? early && in_range(offset[5:0], 11, 40) : in_window);
    in_ip_header  <= framing && (take_byte ? early && in_range(offset[5:0], 13, 32) : in_ip_header);
    in_pseudo     <= framing && (take_byte ? early && in_range(offset[5:0], 25, 32) : in_pseudo);

    // The ICMP or UDP bytes run from offset 34 to l4_limit, and the IPv4 packet ends
    // within the frame when byte l4_limit is read
    in_l4         <= framing && (take_byte ? in_l4_next : in_l4);
    l4_complete   <= framing && (l4_complete || (take_byte && in_l4 && l4_end));

    // The sender is the source of an IPv4 frame and the sender of an ARP request
    in_sender_mac <= framing && (take_byte ? early && (in_range(offset[5:0], 5, 10)
                                                       || (arp_frame && in_range(offset[5:0], 21, 26)))
                                           : in_sender_mac);
    in_sender_ip  <= framing && (take_byte ? early && (arp_frame ? in_range(offset[5:0], 27, 30)
                                                                 : in_range(offset[5:0], 25, 28))
                                           : in_sender_ip);

    // A UDP sum starts with the protocol and takes the addresses of the pseudo header, and
    // the UDP length of the pseudo header goes in after the frame
    ip_add <= take_byte && in_ip_header;
    l4_add <= (take_byte && ((in_pseudo && l4_udp) || in_l4)) || (state == SUM1 && l4_udp);
  end

  // The send offset is written through its data input as well. Yosys made its two start
  // values a set and a reset of their own and its step an enable, and these flops were
  // placed far from the parser. It is loaded in every DECIDE clock, which is harmless
  // because only the sending states read it.
  logic        send_start;
  logic [10:0] send_base;

  assign send_start = state == DECIDE;
  assign send_base  = icmp_hit ? 11'd38 : 11'd42;

  always_ff @(posedge clk)
    send_offset <= ({11{send_start}} & send_base) | ({11{!send_start}} & (send_offset + 11'(send_byte)));

  always_ff @(posedge clk) begin
    dropped    <= 1'b0;
    rd_seek    <= 1'b0;
    rd_release <= 1'b0;

    if (arp_take)
      arp_valid <= 1'b0;

    if (ip_add)
      ip_sum <= 17'(ip_sum[15:0]) + 17'(sum_word) + 17'(ip_sum[16]);
    if (l4_add)
      l4_sum <= 17'(l4_sum[15:0]) + 17'(sum_word) + 17'(l4_sum[16]);

    case (state)
      READ:
        if (take_byte) begin
          if (in_window)
            window <= {window[231:0], rd_data[7:0]};
          if (offset == 11'd14)
            arp_frame <= window[15:0] == 16'h0806;
          if (in_sender_mac)
            sender_mac <= {sender_mac[39:0], rd_data[7:0]};
          if (in_sender_ip)
            sender_ip <= {sender_ip[23:0], rd_data[7:0]};

          sum_word <= byte_word;
          if (offset == 11'd24) begin
            l4_udp <= window[7:0] == 8'd17;
            l4_sum <= window[7:0] == 8'd17 ? 17'd17 : 17'd0;
          end
          // Total length is in the last two window bytes here
          if (offset == 11'd18)
            l4_limit <= 17'(window[15:0]) + 17'd13;
          if (offset == 11'd38)
            mark_echo <= rd_ptr;
          if (offset == 11'd42)
            mark_udp <= rd_ptr;
          if (rd_data[8])
            state <= SUM1;
        end

      // The UDP length of the pseudo header. The read pointer has passed the last byte.
      SUM1: begin
        frame_end <= rd_ptr;
        sum_word  <= {field(window, 38), field(window, 39)};
        state     <= SUM2;
      end

      SUM2:
        state <= CHECK;

      // The echo reply's checksum ~(~HC + ~0x0800 + 0x0000) of the incremental update
      // for type 8 to 0 comes out as HC + 0x0800, plus one from HC = 0xF7FF up. That is
      // one adder with a carry in, where the end-around carry would take a second one.
      CHECK: begin
        checksum_step <= request_checksum + 16'h0800 + 16'(checksum_wraps);
        arp_hit       <= arp_ok;
        icmp_hit      <= icmp_ok;
        udp_hit       <= udp_ok;
        state         <= DECIDE;
      end

      // The payload after the ICMP header and its four echo bytes, or after the UDP header,
      // runs to l4_limit
      DECIDE: begin
        last_byte <= l4_limit == (icmp_hit ? 17'd38 : 17'd42);
        // An echo request waits for an ARP reply on offer, because they share the peer address
        if (icmp_hit) begin
          if (!arp_valid) begin
            echo_valid    <= 1'b1;
            peer_mac      <= sender_mac;
            peer_ip       <= sender_ip;
            echo_checksum <= checksum_step;
            rd_seek       <= 1'b1;
            rd_seek_ptr   <= mark_echo;
            state         <= ECHO_OFFER;
          end
        end else if (udp_hit) begin
          rd_seek     <= 1'b1;
          rd_seek_ptr <= mark_udp;
          state       <= CMD_SEEK;
        end else if (arp_hit) begin
          // One ARP reply waits at a time, and a second request waits behind it
          if (!arp_valid) begin
            arp_valid   <= 1'b1;
            peer_mac    <= sender_mac;
            peer_ip     <= sender_ip;
            rd_release  <= 1'b1;
            rd_seek_ptr <= frame_end;
            state       <= READ;
          end
        end else begin
          dropped     <= 1'b1;
          rd_release  <= 1'b1;
          rd_seek_ptr <= frame_end;
          state       <= READ;
        end
      end

      ECHO_OFFER:
        if (echo_take) begin
          echo_valid   <= 1'b0;
          echo_sending <= 1'b1;
          state        <= ECHO_SEND;
        end

      CMD_SEEK: begin
        cmd_sending <= 1'b1;
        state       <= CMD_SEND;
      end

      ECHO_SEND, CMD_SEND:
        if (send_byte) begin
          last_byte <= 17'(send_offset + 1'b1) == l4_limit;
          if (last_byte) begin
            echo_sending <= 1'b0;
            cmd_sending  <= 1'b0;
            rd_seek      <= 1'b1;
            rd_release   <= 1'b1;
            rd_seek_ptr  <= frame_end;
            state        <= SETTLE;
          end
        end

      SETTLE:
        state <= READ;

      default: state <= READ;
    endcase

    // The IPv4 sum starts again with every frame
    if (state == DECIDE)
      ip_sum <= '0;

    if (rst) begin
      state         <= READ;
      ip_sum        <= '0;
      arp_valid     <= 1'b0;
      echo_valid    <= 1'b0;
      echo_sending  <= 1'b0;
      cmd_sending   <= 1'b0;
      dropped       <= 1'b0;
      rd_seek       <= 1'b0;
      rd_release    <= 1'b0;
    end
  end

endmodule
