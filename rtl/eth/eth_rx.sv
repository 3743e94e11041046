// Receiver on clk_eth_rx. It finds the SFD, filters on address, type and length,
// checks RX_ER and the FCS, and writes the frame without its FCS into the receive
// FIFO. Bytes are written five bytes late, so the last data byte can carry the
// end-of-frame flag once RX_DV falls, and a frame is committed or discarded two
// clocks after that, when the FIFO has answered for every write.
module eth_rx (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  input  logic [47:0] mac_addr,

  output logic        wr_en,
  output logic [8:0]  wr_data,
  input  logic        wr_full,
  output logic        commit,
  output logic        discard,

  output logic [31:0] frames,
  output logic [31:0] fcs_errors,
  output logic [31:0] dropped
);

  // CRC register after a whole frame whose FCS is correct
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int MAX_FRAME = 1518;

  typedef enum logic [2:0] {IDLE, SKIP, DATA, LAST, VERDICT} state_e;

  state_e      state;
  logic [7:0]  in_byte;
  logic        in_dv;
  logic        in_er;

  logic [10:0] count;
  logic [31:0] crc, crc_next;
  logic [39:0] delay;
  logic        mac_match;
  logic        broadcast;
  logic [7:0]  type_high;
  logic        is_ipv4;
  logic        is_arp;
  logic        error_seen;
  logic        overflow;
  logic        fcs_bad;
  logic        other_bad;
  logic        at_max;      // 1,518 bytes or more
  logic        over_max;    // more than 1,518 bytes


  eth_crc32 u_crc (.crc(crc), .data(in_byte), .next(crc_next));

  // Bytes from the DDR input cells: low nibble on the rising edge, RX_DV xor RX_ER on the falling
  always_ff @(posedge clk) begin
    in_byte <= {rxd_fall, rxd_rise};
    in_dv   <= rx_ctl_rise;
    in_er   <= rx_ctl_rise ^ rx_ctl_fall;
  end

  // Overflow flag, set by a write into a full FIFO and cleared in IDLE. The set
  // and clear go through the data input: with its data input tied high and an
  // enable and a reset of its own, the flop could share a slice with no other
  // flop and was placed 26 to 84 tiles from the unit.
  always_ff @(posedge clk)
    overflow <= !rst && state != IDLE && (overflow || (wr_en && wr_full));

  // Frame state
  always_ff @(posedge clk) begin
    wr_en   <= 1'b0;
    commit  <= 1'b0;
    discard <= 1'b0;

    case (state)
      // Preamble bytes up to the SFD
      IDLE: begin
        count      <= '0;
        crc        <= '1;
        mac_match  <= 1'b1;
        broadcast  <= 1'b1;
        is_ipv4    <= 1'b0;
        is_arp     <= 1'b0;
        error_seen <= 1'b0;
        at_max     <= 1'b0;
        over_max   <= 1'b0;
        if (in_dv && in_byte == 8'hD5)
          state <= DATA;
        else if (in_dv && in_byte != 8'h55)
          state <= SKIP;
      end

      SKIP:
        if (!in_dv)
          state <= IDLE;

      DATA: begin
        if (in_dv) begin
          crc   <= crc_next;
          delay <= {delay[31:0], in_byte};
          if (count != '1)
            count <= count + 1'b1;
          if (count == 11'(MAX_FRAME - 1))
            at_max <= 1'b1;
          if (count == 11'(MAX_FRAME))
            over_max <= 1'b1;
          if (in_er)
            error_seen <= 1'b1;

          if (count[10:3] == '0 && count[2:1] != 2'b11) begin
            if (in_byte != mac_addr[8*(5 - count[2:0]) +: 8])
              mac_match <= 1'b0;
            if (in_byte != 8'hFF)
              broadcast <= 1'b0;
          end
          if (count == 11'd12)
            type_high <= in_byte;
          if (count == 11'd13) begin
            is_ipv4 <= {type_high, in_byte} == 16'h0800;
            is_arp  <= {type_high, in_byte} == 16'h0806;
          end

          // Byte count-5, stopped past the longest frame
          if (!(count[10:3] == '0 && !(count[2] && count[1:0] != '0)) && !at_max) begin
            wr_en   <= 1'b1;
            wr_data <= {1'b0, delay[39:32]};
          end
        end else begin
          fcs_bad   <= error_seen || crc != CRC_RESIDUE;
          other_bad <= !(mac_match || (broadcast && is_arp)) || !(is_ipv4 || is_arp)
                       || count[10:6] == '0 || over_max;
          // Last data byte, with the end flag, of a frame of 64 to 1,518 bytes
          if (!error_seen && crc == CRC_RESIDUE && count[10:6] != '0 && !over_max) begin
            wr_en   <= 1'b1;
            wr_data <= {1'b1, delay[39:32]};
          end
          state <= LAST;
        end
      end

      LAST:
        state <= VERDICT;

      VERDICT: begin
        if (fcs_bad) begin
          fcs_errors <= fcs_errors + 1'b1;
          discard    <= 1'b1;
        end else if (other_bad || overflow) begin
          dropped <= dropped + 1'b1;
          discard <= 1'b1;
        end else begin
          frames <= frames + 1'b1;
          commit <= 1'b1;
        end
        state <= IDLE;
      end

      default: state <= IDLE;
    endcase

    if (rst) begin
      state      <= IDLE;
      wr_en      <= 1'b0;
      commit     <= 1'b0;
      discard    <= 1'b0;
      frames     <= '0;
      fcs_errors <= '0;
      dropped    <= '0;
    end
  end

endmodule
