// 8b/10b decoder with running disparity and error flags.
// The decode table is built at elaboration from the encoder rules and maps to
// LUTs. Every code keeps the {K, data} value it encodes and whether it is found
// in the RD- column, the RD+ column or both. The running disparity is unknown
// at the start of a run and after every lock of the comma aligner.
module decoder_8b10b
  import dso_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  blk_tag_t    in_tag,
  input  logic        in_valid,
  input  logic [9:0]  in_code,
  input  short_time_t in_start,
  input  short_time_t in_stop,
  input  logic        in_lock,
  input  logic        in_lock_late,

  output blk_tag_t    out_tag,
  output symbol_rec_t out_symbol,
  output logic        out_lock,
  output logic        out_lock_late
);

  // Encoder rules, RD- column of each sub-block
  function automatic logic [5:0] code_6b(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code_4b_data(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  function automatic logic [3:0] code_4b_control(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b0110;
      3'd2: return 4'b1010;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b0101;
      3'd6: return 4'b1001;
      default: return 4'b0111;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] bits, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) count += int'(bits[i]);
    return count;
  endfunction

  // Returns {valid, code}; rd_plus is the running disparity before the code
  function automatic logic [10:0] encode(input logic [8:0] value, input logic rd_plus);
    logic [4:0] x;
    logic [2:0] y;
    logic       control, rd_mid, alternate_7;
    logic [5:0] six;
    logic [3:0] four;
    int         weight;

    x = value[4:0];
    y = value[7:5];
    control = value[8];
    if (control && !(x == 5'd28 || (y == 3'd7 && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30))))
      return '0;

    six = (control && x == 5'd28) ? 6'b001111 : code_6b(x);
    weight = ones({4'd0, six}, 6);
    if (rd_plus && (weight != 3 || x == 5'd7)) six = ~six;

    weight = ones({4'd0, six}, 6);
    if (weight > 3 || six == 6'b000111)      rd_mid = 1'b1;
    else if (weight < 3 || six == 6'b111000) rd_mid = 1'b0;
    else                                     rd_mid = rd_plus;

    if (control) begin
      four = code_4b_control(y);
      if (rd_mid) four = ~four;
    end else begin
      alternate_7 = (!rd_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20))
                 || (rd_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14));
      four = (y == 3'd7 && alternate_7) ? 4'b0111 : code_4b_data(y);
      if (rd_mid && (y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7)) four = ~four;
    end
    return {1'b1, six, four};
  endfunction

  // Table entry: {in RD- column, in RD+ column, K, data}
  typedef logic [10:0] entry_t;

  // One 1024-bit column per entry bit, so that the lookup is logic and never a ROM
  function automatic logic [10:0][1023:0] build_table();
    logic [10:0][1023:0] columns;
    logic [10:0]         encoded;
    for (int bit_index = 0; bit_index < 11; bit_index++) columns[bit_index] = '0;
    for (int column = 0; column < 2; column++) begin
      for (int value = 0; value < 512; value++) begin
        encoded = encode(9'(value), column[0]);
        if (encoded[10]) begin
          columns[10 - column][encoded[9:0]] = 1'b1;
          for (int bit_index = 0; bit_index < 9; bit_index++)
            columns[bit_index][encoded[9:0]] = value[bit_index];
        end
      end
    end
    return columns;
  endfunction

  localparam logic [10:0][1023:0] DECODE_TABLE = build_table();

  entry_t lookup;

  always_comb begin
    for (int bit_index = 0; bit_index < 11; bit_index++) lookup[bit_index] = DECODE_TABLE[bit_index][in_code];
  end

  // Stage 1: table lookup and weight class
  blk_tag_t    tag_1;
  logic        valid_1, lock_1, lock_late_1;
  logic [9:0]  code_1;
  short_time_t start_1, stop_1;
  entry_t      entry_1;
  logic        heavy_1, light_1;

  always_ff @(posedge clk) begin
    tag_1       <= in_tag;
    valid_1     <= in_valid && in_tag.valid;
    lock_1      <= in_lock;
    lock_late_1 <= in_lock_late;
    code_1      <= in_code;
    start_1     <= in_start;
    stop_1      <= in_stop;
    entry_1     <= lookup;
    heavy_1     <= ones(in_code, 10) > 5;
    light_1     <= ones(in_code, 10) < 5;
    if (rst) begin
      tag_1   <= '0;
      valid_1 <= 1'b0;
      lock_1  <= 1'b0;
    end
  end

  // Stage 2: running disparity
  logic        rd_known, rd_plus;
  logic        known_before, plus_before;
  logic        in_minus, in_plus, code_err, disp_err;
  logic        column_known, column_plus;
  logic        known_after, plus_after;
  symbol_rec_t symbol_2;
  blk_tag_t    tag_2;
  logic        lock_2, lock_late_2;

  always_comb begin
    known_before = rd_known;
    plus_before  = rd_plus;
    if (!tag_1.valid || tag_1.first || (lock_1 && !lock_late_1)) known_before = 1'b0;

    in_minus = entry_1[10];
    in_plus  = entry_1[9];
    code_err = !in_minus && !in_plus;
    disp_err = 1'b0;

    // Column in which the code is taken
    column_known = known_before;
    column_plus  = plus_before;
    if (code_err) begin
      column_known = known_before;
      column_plus  = plus_before;
    end else if (known_before) begin
      disp_err    = plus_before ? !in_plus : !in_minus;
      column_plus = disp_err ? !plus_before : plus_before;
    end else begin
      column_known = !(in_minus && in_plus);
      column_plus  = in_plus;
    end

    known_after = known_before;
    plus_after  = plus_before;
    if (valid_1) begin
      if (heavy_1) begin
        known_after = 1'b1;
        plus_after  = 1'b1;
      end else if (light_1) begin
        known_after = 1'b1;
        plus_after  = 1'b0;
      end else begin
        known_after = column_known;
        plus_after  = column_plus;
      end
    end
    if (lock_1 && lock_late_1) known_after = 1'b0;
  end

  always_ff @(posedge clk) begin
    rd_known <= known_after;
    rd_plus  <= plus_after;

    tag_2       <= tag_1;
    lock_2      <= lock_1;
    lock_late_2 <= lock_late_1;
    symbol_2.valid    <= valid_1;
    symbol_2.code     <= code_1;
    symbol_2.k        <= code_err ? 1'b0 : entry_1[8];
    symbol_2.data     <= code_err ? 8'd0 : entry_1[7:0];
    symbol_2.code_err <= valid_1 && code_err;
    symbol_2.disp_err <= valid_1 && disp_err;
    symbol_2.start    <= start_1;
    symbol_2.stop     <= stop_1;

    if (rst) begin
      rd_known <= 1'b0;
      rd_plus  <= 1'b0;
      tag_2    <= '0;
      lock_2   <= 1'b0;
      symbol_2.valid <= 1'b0;
    end
  end

  // Stage 3: output register
  always_ff @(posedge clk) begin
    out_tag       <= tag_2;
    out_symbol    <= symbol_2;
    out_lock      <= lock_2;
    out_lock_late <= lock_late_2;
    if (rst) begin
      out_tag          <= '0;
      out_symbol.valid <= 1'b0;
      out_lock         <= 1'b0;
    end
  end

endmodule
