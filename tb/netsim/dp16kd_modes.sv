// Block RAMs in the modes that the ECP5 mapping of Yosys gives the design, synthesized on
// their own so that tb_dp16kd can run the mapped DP16KD cells beside this source
module dp16kd_modes (
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         rst,
  input  logic         en_a,
  input  logic         en_b,
  input  logic [3:0]   we_a,
  input  logic [3:0]   we_b,
  input  logic [13:0]  addr_a,
  input  logic [13:0]  addr_b,
  input  logic [35:0]  data_a,
  input  logic [35:0]  data_b,
  output logic [35:0]  wide_q,
  output logic [35:0]  cleared_q,
  output logic [17:0]  half_q,
  output logic [17:0]  row_q_a,
  output logic [17:0]  row_q_b,
  output logic [8:0]   byte_q_a,
  output logic [8:0]   byte_q_b,
  output logic [3:0]   nibble_q,
  output logic [1:0]   pair_q,
  output logic         bit_q,
  output logic [8:0]   table_q
);

  // 36 bits, port A writes with four byte enables, port B reads, initial contents
  (* ram_style = "block" *) logic [35:0] wide [512];

  initial
    for (int i = 0; i < 512; i++) wide[i] = {i[8:0], 9'(i * 7 + 3), 9'(i * 13 + 5), 9'(~i)};

  always_ff @(posedge clk_a)
    if (en_a)
      for (int b = 0; b < 4; b++)
        if (we_a[b]) wide[addr_a[8:0]][9 * b +: 9] <= data_a[9 * b +: 9];

  always_ff @(posedge clk_b)
    if (en_b) wide_q <= wide[addr_b[8:0]];

  // The same without initial contents, the output cleared by a synchronous reset
  (* ram_style = "block" *) logic [35:0] cleared [512];

  always_ff @(posedge clk_a)
    if (en_a)
      for (int b = 0; b < 4; b++)
        if (we_a[b]) cleared[addr_a[8:0]][9 * b +: 9] <= data_a[9 * b +: 9];

  always_ff @(posedge clk_b)
    if (rst) cleared_q <= '0;
    else if (en_b) cleared_q <= cleared[addr_b[8:0]];

  // 18 bits, true dual port with two byte enables, initial contents. Port A reads the old
  // word on a write, port B keeps its output on a write and clears it with a synchronous reset.
  (* ram_style = "block" *) logic [17:0] row [1024];

  initial
    for (int i = 0; i < 1024; i++) row[i] = {i[8:0] ^ 9'h155, 9'(i * 11 + 1)};

  always_ff @(posedge clk_a)
    if (en_a) begin
      row_q_a <= row[addr_a[9:0]];
      if (we_a[0]) row[addr_a[9:0]][8:0]  <= data_a[8:0];
      if (we_a[1]) row[addr_a[9:0]][17:9] <= data_a[17:9];
    end

  always_ff @(posedge clk_b)
    if (rst) begin
      row_q_b <= '0;
    end else if (en_b) begin
      if (we_b[0] || we_b[1]) begin
        if (we_b[0]) row[addr_b[9:0]][8:0]  <= data_b[8:0];
        if (we_b[1]) row[addr_b[9:0]][17:9] <= data_b[17:9];
      end else begin
        row_q_b <= row[addr_b[9:0]];
      end
    end

  // 18 bits, port A writes with two byte enables, port B reads, zero at start
  (* ram_style = "block" *) logic [17:0] half [1024];

  initial
    for (int i = 0; i < 1024; i++) half[i] = '0;

  always_ff @(posedge clk_a)
    if (en_a) begin
      if (we_a[2]) half[addr_a[9:0]][8:0]  <= data_a[26:18];
      if (we_a[3]) half[addr_a[9:0]][17:9] <= data_a[35:27];
    end

  always_ff @(posedge clk_b)
    if (en_b) half_q <= half[addr_b[9:0]];

  // 9 bits, true dual port, zero at start, port B output cleared by an asynchronous reset
  (* ram_style = "block" *) logic [8:0] byte_mem [2048];

  initial
    for (int i = 0; i < 2048; i++) byte_mem[i] = '0;

  always_ff @(posedge clk_a)
    if (en_a) begin
      if (we_a[2]) byte_mem[addr_a[10:0]] <= data_a[26:18];
      else byte_q_a <= byte_mem[addr_a[10:0]];
    end

  always_ff @(posedge clk_b or posedge rst)
    if (rst) byte_q_b <= '0;
    else if (en_b) begin
      if (we_b[2]) byte_mem[addr_b[10:0]] <= data_b[26:18];
      else byte_q_b <= byte_mem[addr_b[10:0]];
    end

  // 4, 2 and 1 bits, port A writes and port B reads, zero at start
  (* ram_style = "block" *) logic [3:0] nibble [4096];
  (* ram_style = "block" *) logic [1:0] pair [8192];
  (* ram_style = "block" *) logic       single [16384];

  initial begin
    for (int i = 0; i < 4096; i++) nibble[i] = '0;
    for (int i = 0; i < 8192; i++) pair[i] = '0;
    for (int i = 0; i < 16384; i++) single[i] = '0;
  end

  always_ff @(posedge clk_a)
    if (en_a && we_a[3]) begin
      nibble[addr_a[11:0]] <= data_a[35:32];
      pair[addr_a[12:0]]   <= data_a[31:30];
      single[addr_a]       <= data_a[29];
    end

  always_ff @(posedge clk_b)
    if (en_b) begin
      nibble_q <= nibble[addr_b[11:0]];
      pair_q   <= pair[addr_b[12:0]];
      bit_q    <= single[addr_b];
    end

  // 9-bit table with initial contents, written by port A with all four enables and read by port B
  (* ram_style = "block" *) logic [8:0] table_mem [2048];

  initial
    for (int i = 0; i < 2048; i++) table_mem[i] = 9'(i * 37 + (i >> 4));

  always_ff @(posedge clk_a)
    if (en_a && we_a == 4'hF) table_mem[addr_a[10:0]] <= data_a[8:0];

  always_ff @(posedge clk_b)
    if (en_b) table_q <= table_mem[addr_b[10:0]];

endmodule
