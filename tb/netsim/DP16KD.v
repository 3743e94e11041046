// ECP5 block RAM in the modes that Yosys maps to: true dual port at 1, 2, 4, 9 or 18 bits,
// and 36 bits with port A writing and port B reading, no output register. The 18,432 bits
// are held as 1,024 rows of 18, in the order of INITVAL_00 to INITVAL_3F (16 rows per value,
// each in a 20-bit field), as the Yosys mapping lays them out. A 9-bit word is half a row and
// a 36-bit word two rows. The 1-, 2- and 4-bit modes are kept in an array of their own, which
// is right only while both ports have one width and the contents start at zero, so any other
// use of them stops the run.
`timescale 1ps/1ps
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, CSA2, CSA1, CSA0, RSTA,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, CSB2, CSB1, CSB0, RSTB,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0;
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0;
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0;
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0;
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0;
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0;
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0;
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0;
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0;
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0;
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0;
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  localparam [64*320-1:0] INIT = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  localparam WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  reg [17:0] rows [0:1023];

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire clka = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clkb = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire sela = {CSA2, CSA1, CSA0} == cs_code(CSDECODE_A);
  wire selb = {CSB2, CSB1, CSB0} == cs_code(CSDECODE_B);

  reg [17:0] doa = 18'd0;
  reg [17:0] dob = 18'd0;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  function [2:0] cs_code(input [39:0] text);
    cs_code = {text[16], text[8], text[0]};
  endfunction

  localparam NARROW_A = DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4;
  localparam NARROW_B = DATA_WIDTH_B == 1 || DATA_WIDTH_B == 2 || DATA_WIDTH_B == 4;

  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" ||
        (WIDE && (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36)) ||
        ((NARROW_A || NARROW_B) && (DATA_WIDTH_A != DATA_WIDTH_B || INIT != 0))) begin
      $display("FAIL DP16KD %m: widths %0d and %0d, %0s and %0s, are not modelled", DATA_WIDTH_A, DATA_WIDTH_B,
               REGMODE_A, REGMODE_B);
      $finish;
    end
  end

  // Taken one INITVAL at a time, because Icarus indexes a vector this wide slowly
  integer row;
  reg [319:0] init_value;

  initial
    for (row = 0; row < 1024; row = row + 1) begin
      if (row % 16 == 0) init_value = INIT[(row / 16) * 320 +: 320];
      rows[row] = init_value[(row % 16) * 20 +: 18];
    end

  // Reads and writes of one port at 9 or 18 bits. At 18 bits the two low address
  // bits are the byte enables.
  function [17:0] read_row(input integer width, input [13:0] address);
    read_row = width == 18 ? rows[address[13:4]]
             : address[3] ? {9'd0, rows[address[13:4]][17:9]} : {9'd0, rows[address[13:4]][8:0]};
  endfunction

  task write_row(input integer width, input [13:0] address, input [17:0] data);
    if (width == 18) begin
      if (address[0]) rows[address[13:4]][8:0]  <= data[8:0];
      if (address[1]) rows[address[13:4]][17:9] <= data[17:9];
    end else if (address[3]) begin
      rows[address[13:4]][17:9] <= data[8:0];
    end else begin
      rows[address[13:4]][8:0] <= data[8:0];
    end
  endtask

  wire async_rsta = RESETMODE == "ASYNC" && RSTA;
  wire async_rstb = RESETMODE == "ASYNC" && RSTB;
  wire sync_rsta  = RESETMODE == "SYNC" && RSTA;
  wire sync_rstb  = RESETMODE == "SYNC" && RSTB;

  generate
    if (WIDE) begin : g_wide
      // Port A writes two rows with four byte enables, port B reads them onto DOA and DOB
      always @(posedge clka)
        if (CEA && sela && WEA) begin
          if (ada[0]) rows[{ada[13:5], 1'b0}][8:0]  <= dia[8:0];
          if (ada[1]) rows[{ada[13:5], 1'b0}][17:9] <= dia[17:9];
          if (ada[2]) rows[{ada[13:5], 1'b1}][8:0]  <= dib[8:0];
          if (ada[3]) rows[{ada[13:5], 1'b1}][17:9] <= dib[17:9];
        end

      always @(posedge clkb or posedge async_rstb)
        if (async_rstb || sync_rstb)
          {dob, doa} <= 36'd0;
        else if (CEB && selb)
          {dob, doa} <= {rows[{adb[13:5], 1'b1}], rows[{adb[13:5], 1'b0}]};

    end else if (NARROW_A) begin : g_narrow
      reg [3:0] words [0:16383];
      wire [13:0] word_a = ada >> (DATA_WIDTH_A == 4 ? 2 : DATA_WIDTH_A == 2 ? 1 : 0);
      wire [13:0] word_b = adb >> (DATA_WIDTH_B == 4 ? 2 : DATA_WIDTH_B == 2 ? 1 : 0);
      integer word;

      initial
        for (word = 0; word < 16384; word = word + 1)
          words[word] = 4'd0;

      always @(posedge clka or posedge async_rsta)
        if (async_rsta || sync_rsta) begin
          doa <= 18'd0;
        end else if (CEA && sela) begin
          if (!WEA || WRITEMODE_A == "READBEFOREWRITE") doa <= {14'd0, words[word_a]};
          else if (WRITEMODE_A == "WRITETHROUGH")     doa <= dia;
          if (WEA) words[word_a] <= dia[3:0];
        end

      always @(posedge clkb or posedge async_rstb)
        if (async_rstb || sync_rstb) begin
          dob <= 18'd0;
        end else if (CEB && selb) begin
          if (!WEB || WRITEMODE_B == "READBEFOREWRITE") dob <= {14'd0, words[word_b]};
          else if (WRITEMODE_B == "WRITETHROUGH")     dob <= dib;
          if (WEB) words[word_b] <= dib[3:0];
        end

    end else begin : g_rows
      always @(posedge clka or posedge async_rsta)
        if (async_rsta || sync_rsta) begin
          doa <= 18'd0;
        end else if (CEA && sela) begin
          if (!WEA || WRITEMODE_A == "READBEFOREWRITE") doa <= read_row(DATA_WIDTH_A, ada);
          else if (WRITEMODE_A == "WRITETHROUGH")     doa <= dia;
          if (WEA) write_row(DATA_WIDTH_A, ada, dia);
        end

      always @(posedge clkb or posedge async_rstb)
        if (async_rstb || sync_rstb) begin
          dob <= 18'd0;
        end else if (CEB && selb) begin
          if (!WEB || WRITEMODE_B == "READBEFOREWRITE") dob <= read_row(DATA_WIDTH_B, adb);
          else if (WRITEMODE_B == "WRITETHROUGH")     dob <= dib;
          if (WEB) write_row(DATA_WIDTH_B, adb, dib);
        end
    end
  endgenerate

endmodule
