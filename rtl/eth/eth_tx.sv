// Transmitter on clk_sys. Between frames it takes the next frame in the order
// bridge reply, ARP reply, echo reply, readout data frame, and latches its fields.
// The IPv4 checksum is summed a word a clock during the preamble, and the header
// goes out a byte a clock from a table of the fields indexed by position. The body
// comes from the chosen stream, and the frame is padded and closed with its FCS. A
// stream that runs dry ends the frame with the FCS inverted, and the rest of that
// frame's bytes is read and dropped after the gap.
module eth_tx
  import sys_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] mac_addr,
  input  logic [31:0] ip_addr,
  input  logic [15:0] udp_port,

  input  logic        reply_valid,
  input  host_addr_t  reply_host,
  input  logic [9:0]  reply_length,
  output logic        reply_take,
  input  logic [7:0]  reply_data,
  input  logic        reply_data_valid,
  output logic        reply_data_ready,

  input  logic [47:0] peer_mac,      // of the ARP or echo request on offer
  input  logic [31:0] peer_ip,
  input  logic        arp_valid,
  output logic        arp_take,

  input  logic        echo_valid,
  input  logic [15:0] echo_length,
  input  logic [15:0] echo_checksum,
  output logic        echo_take,
  input  logic [7:0]  echo_data,
  input  logic        echo_data_valid,
  output logic        echo_data_ready,

  input  logic        ro_frame_valid,
  input  ro_frame_t   ro_frame,
  output logic        ro_frame_take,
  input  logic [7:0]  ro_data,
  input  logic        ro_data_valid,
  output logic        ro_data_ready,

  output logic [3:0]  txd_rise,
  output logic [3:0]  txd_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall,

  output logic        sent,
  output logic        underrun
);

  localparam int GAP_BYTES = 12;

  typedef enum logic [1:0] {KIND_REPLY, KIND_ARP, KIND_ECHO, KIND_DATA} kind_e;
  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, BODY, PAD, FCS, GAP, DISCARD} state_e;
  typedef enum logic [1:0] {OUT_IDLE, OUT_RAW, OUT_DATA, OUT_FCS} out_e;

  state_e      state;
  kind_e       kind;
  logic [3:0]  count;
  logic [5:0]  position;       // frame byte, held at 63 past the minimum frame
  logic [5:0]  header_stop;    // position before the last header byte
  logic        header_end;
  logic        body_empty;
  logic [13:0] body_left;

  // Fields of the frame, latched when it is taken
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic [47:0] dest_mac;
  logic [31:0] dest_ip;
  logic [15:0] dest_port;
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic        icmp;
  logic [15:0] identification;
  logic [15:0] next_identification;
  logic [15:0] icmp_checksum;
  logic [15:0] slot;
  logic [31:0] generation;
  logic [31:0] data_offset;
  logic [15:0] read_sequence;
  logic [1:0]  data_flags;

  // Follow the kind. As flops loaded with constants they took a set or reset of their own
  // from the pick and were placed 15 to 33 tiles from the unit.
  assign icmp = kind == KIND_ECHO;

  always_comb
    case (kind)
      KIND_ECHO: header_stop = 6'd36;
      KIND_DATA: header_stop = 6'd56;
      default:   header_stop = 6'd40;
    endcase

  // IPv4 header checksum, one word a clock from the take. Two steps of zero fold
  // the end-around carry, so the sum has settled long before header byte 24.
  logic [3:0]  sum_step;
  logic [15:0] sum_word;
  logic [16:0] sum;
  logic [15:0] ip_checksum;

  always_comb
    case (sum_step)
      4'd1:    sum_word = total_length;
      4'd2:    sum_word = identification;
      4'd3:    sum_word = source_ip[31:16];
      4'd4:    sum_word = source_ip[15:0];
      4'd5:    sum_word = dest_ip[31:16];
      4'd6:    sum_word = dest_ip[15:0];
      4'd7:    sum_word = {8'hC5, icmp ? 8'd1 : 8'd17};   // 0x4500 + 0x4000 + TTL 64, protocol
      default: sum_word = '0;
    endcase

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      sum_step <= '0;
      sum      <= '0;
    end else if (sum_step != 4'd10) begin
      sum_step <= sum_step + 1'b1;
      sum      <= 17'(sum[15:0]) + 17'(sum_word) + 17'(sum[16]);
    end
  end

  assign ip_checksum = ~sum[15:0];

  // Header bytes, laid out as an IPv4 frame with its UDP and readout headers. An ARP reply
  // takes its bytes from the same table through a map of its positions, and so do the
  // type, code and checksum of an echo reply. Positions 58 to 63 hold the bytes that only
  // those two need. The table is read in two registered steps, eight bytes of a row by
  // the low index bits and then the row, so the index runs three bytes ahead of the wire.
  logic [7:0] header_bytes [64];
  logic [5:0] table_index;
  logic [7:0] header_row [8];
  logic [2:0] row_index;
  logic [7:0] header_next;

  function automatic logic [383:0] arp_map();
    for (int at = 0; at < 64; at++) begin
      arp_map[6*at +: 6] = 6'(at);
      if (at == 13 || at == 18)
        arp_map[6*at +: 6] = 6'd58;
      else if (at == 14 || at == 17 || at == 20)
        arp_map[6*at +: 6] = 6'd13;
      else if (at == 15)
        arp_map[6*at +: 6] = 6'd59;
      else if (at == 16)
        arp_map[6*at +: 6] = 6'd12;
      else if (at == 19)
        arp_map[6*at +: 6] = 6'd60;
      else if (at == 21)
        arp_map[6*at +: 6] = 6'd61;
      else if (at >= 22 && at <= 27)
        arp_map[6*at +: 6] = 6'(at - 16);
      else if (at >= 28 && at <= 31)
        arp_map[6*at +: 6] = 6'(at - 2);
      else if (at >= 32 && at <= 37)
        arp_map[6*at +: 6] = 6'(at - 32);
      else if (at >= 38 && at <= 41)
        arp_map[6*at +: 6] = 6'(at - 8);
    end
  endfunction

  function automatic logic [383:0] echo_map();
    for (int at = 0; at < 64; at++)
      echo_map[6*at +: 6] = 6'(at);
    echo_map[6*34 +: 6] = 6'd13;
    echo_map[6*35 +: 6] = 6'd13;
    echo_map[6*36 +: 6] = 6'd62;
    echo_map[6*37 +: 6] = 6'd63;
  endfunction

  localparam logic [383:0] ARP_MAP  = arp_map();
  localparam logic [383:0] ECHO_MAP = echo_map();

  function automatic logic [5:0] table_index_of(input kind_e frame_kind, input logic [5:0] at);
    case (frame_kind)
      KIND_ARP:  return ARP_MAP[6*at +: 6];
      KIND_ECHO: return ECHO_MAP[6*at +: 6];
      default:   return at;
    endcase
  endfunction

  always_comb begin
    for (int i = 0; i < 64; i++)
      header_bytes[i] = 8'h00;
    for (int i = 0; i < 6; i++) begin
      header_bytes[i]     = dest_mac[8*(5 - i) +: 8];
      header_bytes[6 + i] = source_mac[8*(5 - i) +: 8];
    end
    for (int i = 0; i < 4; i++) begin
      header_bytes[26 + i] = source_ip[8*(3 - i) +: 8];
      header_bytes[30 + i] = dest_ip[8*(3 - i) +: 8];
      header_bytes[46 + i] = generation[8*(3 - i) +: 8];
      header_bytes[50 + i] = data_offset[8*(3 - i) +: 8];
    end
    for (int i = 0; i < 2; i++) begin
      header_bytes[16 + i] = total_length[8*(1 - i) +: 8];
      header_bytes[18 + i] = identification[8*(1 - i) +: 8];
      header_bytes[24 + i] = ip_checksum[8*(1 - i) +: 8];
      header_bytes[34 + i] = source_port[8*(1 - i) +: 8];
      header_bytes[36 + i] = dest_port[8*(1 - i) +: 8];
      header_bytes[38 + i] = udp_length[8*(1 - i) +: 8];
      header_bytes[44 + i] = slot[8*(1 - i) +: 8];
      header_bytes[54 + i] = read_sequence[8*(1 - i) +: 8];
      header_bytes[62 + i] = icmp_checksum[8*(1 - i) +: 8];
    end
    header_bytes[12] = 8'h08;
    header_bytes[14] = 8'h45;
    header_bytes[20] = 8'h40;
    header_bytes[22] = 8'd64;
    header_bytes[23] = icmp ? 8'd1 : 8'd17;
    header_bytes[42] = 8'h4B;
    header_bytes[43] = 8'h46;
    header_bytes[56] = {6'd0, data_flags};
    header_bytes[58] = 8'h06;
    header_bytes[59] = 8'h01;
    header_bytes[60] = 8'h04;
    header_bytes[61] = 8'h02;
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++)
      header_row[row] <= header_bytes[{3'(row), table_index[2:0]}];
    row_index   <= table_index[5:3];
    header_next <= header_row[row_index];
  end

  // Body stream of the frame being sent. Each stream has a flag, set when the frame is
  // taken, and the valid is an AND-OR of these flags with the stream valids instead of
  // a multiplexer on the kind. The valid fans out to the position, length, state and
  // output stage, and we keep it two LUTs from flops. An ARP reply has no stream.
  logic [7:0] body_data;
  logic       body_valid;
  logic       body_ready;
  logic       stream_reply;
  logic       stream_echo;
  logic       stream_data;

  always_comb
    case (kind)
      KIND_REPLY: body_data = reply_data;
      KIND_ECHO:  body_data = echo_data;
      default:    body_data = ro_data;
    endcase

  assign body_valid = (stream_reply && reply_data_valid) || (stream_echo && echo_data_valid)
                   || (stream_data && ro_data_valid);

  assign body_ready       = state == BODY || state == DISCARD;
  assign reply_data_ready = body_ready && stream_reply;
  assign echo_data_ready  = body_ready && stream_echo;
  assign ro_data_ready    = body_ready && stream_data;

  // First output stage: what goes on the wire next. A body byte has its own
  // register, because the streams arrive late from the far side of the unit.
  out_e       stage_kind;
  logic [7:0] stage_byte;
  logic [7:0] body_byte;
  logic       from_body;
  logic [7:0] wire_byte;
  logic [1:0] stage_index;
  logic       invert;
  logic       short;

  always_ff @(posedge clk) begin
    body_byte <= body_data;
    from_body <= state == BODY;
  end

  assign wire_byte = from_body ? body_byte : stage_byte;

  // Frame lengths
  logic [15:0] length_sum;
  logic [15:0] length_extra;

  always_comb
    case (kind)
      KIND_REPLY: length_extra = count[0] ? 16'd8 : 16'd28;
      KIND_ECHO:  length_extra = count[0] ? 16'd4 : 16'd24;
      default:    length_extra = count[0] ? 16'd24 : 16'd44;
    endcase

  assign length_sum = 16'(body_left) + length_extra;

  // Next frame, picked a clock ahead from the offers in priority order. The fields and
  // stream flags load from these flops, because the offers come from the far side of the
  // unit and would otherwise steer the enables of every field. Only the takes and the
  // state read the offer again, so an offer that is withdrawn is never taken.
  logic pick_reply;
  logic pick_arp;
  logic pick_echo;
  logic pick_data;
  logic offer_stands;

  always_ff @(posedge clk) begin
    pick_reply <= reply_valid;
    pick_arp   <= !reply_valid && arp_valid;
    pick_echo  <= !reply_valid && !arp_valid && echo_valid;
    pick_data  <= !reply_valid && !arp_valid && !echo_valid && ro_frame_valid;
  end

  assign offer_stands = (pick_reply && reply_valid) || (pick_arp && arp_valid)
                     || (pick_echo && echo_valid) || (pick_data && ro_frame_valid);

  // Takes are written through the data input. With a reset and an enable of their own
  // these flops were placed 27 to 30 tiles from the unit.
  always_ff @(posedge clk) begin
    reply_take    <= !rst && state == IDLE && pick_reply && reply_valid;
    arp_take      <= !rst && state == IDLE && pick_arp && arp_valid;
    echo_take     <= !rst && state == IDLE && pick_echo && echo_valid;
    ro_frame_take <= !rst && state == IDLE && pick_data && ro_frame_valid;
  end

  // The body length holds from the take to the end of the header, so this is settled
  // long before the header end reads it
  always_ff @(posedge clk)
    body_empty <= body_left == '0;

  // Fewer than 60 bytes so far with this one
  assign short     = !(position[5:3] == 3'b111 && (position[2] || position[1:0] == 2'b11));

  always_ff @(posedge clk) begin
    sent          <= 1'b0;
    underrun      <= 1'b0;
    stage_kind    <= OUT_IDLE;

    case (state)
      IDLE: begin
        count       <= '0;
        position    <= '0;
        header_end  <= 1'b0;
        invert      <= 1'b0;
        source_mac  <= mac_addr;
        source_ip   <= ip_addr;
        source_port <= udp_port;
        if (offer_stands)
          state <= PREAMBLE;

        stream_reply <= pick_reply;
        stream_echo  <= pick_echo;
        stream_data  <= pick_data;

        if (pick_reply) begin
          kind         <= KIND_REPLY;
          dest_mac     <= reply_host.mac;
          dest_ip      <= reply_host.ip;
          dest_port    <= reply_host.port;
          body_left    <= 14'(reply_length);
        end else if (pick_arp) begin
          kind        <= KIND_ARP;
          dest_mac    <= peer_mac;
          dest_ip     <= peer_ip;
          body_left   <= '0;
        end else if (pick_echo) begin
          kind          <= KIND_ECHO;
          dest_mac      <= peer_mac;
          dest_ip       <= peer_ip;
          icmp_checksum <= echo_checksum;
          body_left     <= 14'(echo_length - 16'd24);
        end else if (pick_data) begin
          kind          <= KIND_DATA;
          dest_mac      <= ro_frame.host.mac;
          dest_ip       <= ro_frame.host.ip;
          dest_port     <= ro_frame.host.port;
          slot          <= ro_frame.slot;
          generation    <= ro_frame.generation;
          data_offset   <= ro_frame.offset;
          read_sequence <= ro_frame.seq_low;
          data_flags    <= {ro_frame.error, ro_frame.last};
          body_left     <= ro_frame.payload_bytes;
        end
      end

      // IPv4 total length and UDP length from the body in turn, one adder for both. The
      // checksum reads the total length from the second clock on.
      PREAMBLE: begin
        if (count == 4'd0 && kind != KIND_ARP)
          identification <= next_identification;
        if (count[0])
          udp_length <= length_sum;
        else
          total_length <= length_sum;
        stage_kind  <= OUT_RAW;
        stage_byte  <= count == 4'd7 ? 8'hD5 : 8'h55;
        count       <= count + 1'b1;
        if (count == 4'd7)
          table_index <= table_index_of(kind, 6'd2);
        else if (count == 4'd6)
          table_index <= table_index_of(kind, 6'd1);
        else
          table_index <= '0;
        if (count == 4'd7)
          state <= HEADER;
      end

      HEADER: begin
        stage_kind <= OUT_DATA;
        stage_byte  <= header_next;
        table_index <= table_index_of(kind, position + 6'd3);
        position    <= position + 1'b1;
        header_end <= position == header_stop;
        count      <= '0;
        if (header_end) begin
          if (!body_empty)
            state <= BODY;
          else if (short)
            state <= PAD;
          else
            state <= FCS;
        end
      end

      BODY:
        if (body_valid) begin
          stage_kind <= OUT_DATA;
          body_left  <= body_left - 1'b1;
          if (position != '1)
            position <= position + 1'b1;
          if (body_left == 14'd1 && short)
            state <= PAD;
          else if (body_left == 14'd1)
            state <= FCS;
        end else begin
          // Underrun: the FCS follows at once, inverted
          stage_kind  <= OUT_FCS;
          stage_index <= 2'd0;
          invert      <= 1'b1;
          underrun    <= 1'b1;
          count       <= 4'd1;
          state       <= FCS;
        end

      PAD: begin
        stage_kind <= OUT_DATA;
        stage_byte <= 8'h00;
        position   <= position + 1'b1;
        if (!short)
          state <= FCS;
      end

      FCS: begin
        stage_kind  <= OUT_FCS;
        stage_index <= count[1:0];
        count       <= count + 1'b1;
        if (count == 4'd3) begin
          sent  <= 1'b1;
          count <= '0;
          state <= GAP;
        end
      end

      GAP: begin
        count <= count + 1'b1;
        if (count == 4'(GAP_BYTES - 1) && body_left != '0)
          state <= DISCARD;
        else if (count == 4'(GAP_BYTES - 1))
          state <= IDLE;
      end

      DISCARD:
        if (body_valid) begin
          body_left <= body_left - 1'b1;
          if (body_left == 14'd1)
            state <= IDLE;
        end

      default: state <= IDLE;
    endcase

    if (rst) begin
      state          <= IDLE;
      kind           <= KIND_REPLY;
      stream_reply   <= 1'b0;
      stream_echo    <= 1'b0;
      stream_data    <= 1'b0;
      stage_kind     <= OUT_IDLE;
      body_left      <= '0;
      identification <= '0;
      sent           <= 1'b0;
      underrun       <= 1'b0;
    end
  end

  assign next_identification = identification + 1'b1;

  // Second output stage: CRC and the DDR output bits
  logic [31:0] crc, crc_next;
  logic [7:0]  out_byte;
  logic        out_enable;

  eth_crc32 u_crc (.crc(crc), .data(wire_byte), .next(crc_next));

  always_ff @(posedge clk) begin
    out_enable <= stage_kind != OUT_IDLE;
    case (stage_kind)
      OUT_RAW: begin
        out_byte <= wire_byte;
        crc      <= '1;
      end
      OUT_DATA: begin
        out_byte <= wire_byte;
        crc      <= crc_next;
      end
      OUT_FCS:
        out_byte <= crc[8*stage_index +: 8] ^ {8{!invert}};
      default:
        out_byte <= 8'h00;
    endcase
    if (rst)
      out_enable <= 1'b0;
  end

  assign txd_rise    = out_byte[3:0];
  assign txd_fall    = out_byte[7:4];
  assign tx_ctl_rise = out_enable;
  assign tx_ctl_fall = out_enable;

endmodule
