// Behavioural model of a 128 Mb 3.3 V SPI NOR flash in single-bit SPI mode 0.
//
// The model takes the commands the flash writer uses: write enable (0x06), write disable (0x04),
// read status (0x05), read data (0x03), page program (0x02), 64 KiB sector erase (0xD8) and
// JEDEC ID (0x9F). Data are sampled at the rising edge of the clock and shifted out T_CLQV after
// the falling edge. A program or erase needs write enable, is taken only when chip select rises
// after a whole byte, and keeps the part busy for its time; while busy, every command but read
// status is ignored. A program only clears bits. The memory is erased (0xFF) at the start and is
// kept in a sparse table of 256-byte pages.
//
// The busy times are the maximum page program time tPP (3 ms) and 64 KiB block erase time tBE2
// (2,000 ms) of Winbond, "W25Q128JV 3V 128M-bit Serial Flash Memory with Dual/Quad SPI", section
// AC Electrical Characteristics, which are also the figures that the flash layout assumes, and the
// JEDEC ID EFh 40h 18h is that of the same part. BUSY_SCALE shortens both for simulation. The
// clock-to-output time is the 8 ns that the writer's timing budget assumes, and the data setup and
// hold times at the clock pin are assumed.
//
// Broken protocol rules are printed and counted in errors. Commands that the part drops by design
// (a program or erase without write enable, anything but read status while busy, a program or
// erase cut inside a byte) are counted in ignored, which a testbench of a correct master expects
// to stay at zero. A command cut before its first byte is complete, as by a reset of the master,
// does nothing and is not counted. A testbench can hold the part busy, so that the master's time
// limits are reached.
`timescale 1ns/1ps
module spi_flash_model #(
  parameter logic [23:0] JEDEC_ID   = 24'hEF_40_18,
  parameter real         T_PP_MS    = 3.0,
  parameter real         T_BE_MS    = 2000.0,
  parameter real         BUSY_SCALE = 1.0,
  parameter real         T_CLQV_NS  = 8.0,
  parameter real         T_SU_NS    = 2.0,
  parameter real         T_HOLD_NS  = 3.0,
  parameter real         F_READ_MHZ = 50.0,
  parameter int          PAGES      = 2048,
  parameter bit          VERBOSE    = 1'b1
) (
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output wire         miso,
  input  logic        wp_n,
  input  logic        hold_n,
  output int unsigned errors,
  output int unsigned ignored,
  output int unsigned programs,
  output int unsigned erases
);

  localparam logic [7:0] CMD_WRITE_ENABLE  = 8'h06;
  localparam logic [7:0] CMD_WRITE_DISABLE = 8'h04;
  localparam logic [7:0] CMD_READ_STATUS   = 8'h05;
  localparam logic [7:0] CMD_READ          = 8'h03;
  localparam logic [7:0] CMD_PAGE_PROGRAM  = 8'h02;
  localparam logic [7:0] CMD_SECTOR_ERASE  = 8'hD8;
  localparam logic [7:0] CMD_JEDEC_ID      = 8'h9F;

  initial begin
    errors   = 0;
    ignored  = 0;
    programs = 0;
    erases   = 0;
  end

  task automatic fail(input string message);
    errors++;
    if (VERBOSE)
      $display("spi_flash_model: ERROR at %0.3f us: %s", $realtime / 1000.0, message);
  endtask

  task automatic drop(input string message);
    ignored++;
    if (VERBOSE)
      $display("spi_flash_model: ignored at %0.3f us: %s", $realtime / 1000.0, message);
  endtask

  // Sparse store: used pages are kept at the front of the table
  logic [15:0] page_tag [PAGES];
  logic [7:0]  page_data [PAGES * 256];
  int          pages_used = 0;

  function automatic int find_page(input logic [15:0] page);
    for (int i = 0; i < pages_used; i++)
      if (page_tag[i] == page) return i;
    return -1;
  endfunction

  function automatic logic [7:0] peek(input logic [23:0] address);
    int index;
    index = find_page(address[23:8]);
    return index < 0 ? 8'hFF : page_data[index * 256 + int'(address[7:0])];
  endfunction

  // Program: bits can only be cleared
  task automatic poke(input logic [23:0] address, input logic [7:0] value);
    int index;
    index = find_page(address[23:8]);
    if (index < 0) begin
      if (pages_used == PAGES) begin
        fail("sparse store full, raise PAGES");
        return;
      end
      index = pages_used++;
      page_tag[index] = address[23:8];
      for (int b = 0; b < 256; b++) page_data[index * 256 + b] = 8'hFF;
    end
    page_data[index * 256 + int'(address[7:0])] &= value;
  endtask

  task automatic erase_sector(input logic [7:0] sector);
    int i;
    i = 0;
    while (i < pages_used) begin
      if (page_tag[i][15:8] == sector) begin
        pages_used--;
        page_tag[i] = page_tag[pages_used];
        for (int b = 0; b < 256; b++) page_data[i * 256 + b] = page_data[pages_used * 256 + b];
      end else begin
        i++;
      end
    end
  endtask

  // Contents for a testbench, as if programmed from the erased state
  task automatic preload(input logic [23:0] address, input logic [7:0] value);
    poke(address, value);
  endtask

  // Status and busy time
  logic    write_enable = 1'b0;
  realtime busy_until = 0.0;

  // A part held busy, as one whose program or erase never ends: hold(1) from the
  // next program or erase on, hold(2) at once, hold(0) lets it finish
  bit hold_next = 1'b0;
  bit held = 1'b0;

  function automatic logic busy();
    return held || $realtime < busy_until;
  endfunction

  task automatic hold(input int mode);
    hold_next = mode == 1;
    if (mode == 2) begin
      held = 1'b1;
    end else if (held) begin
      held = 1'b0;
      if (!busy()) write_enable = 1'b0;
    end
  endtask

  function automatic logic [7:0] status();
    return {6'd0, write_enable, busy()};
  endfunction

  // write_enable is cleared when the operation ends
  always @(busy_until) begin
    if (busy_until > $realtime) begin
      #(busy_until - $realtime);
      if (!busy()) write_enable = 1'b0;
    end
  end

  // Command shift
  int          bits;
  logic [7:0]  shift;
  logic [7:0]  command;
  logic [23:0] address;
  logic [7:0]  program_data [256];
  int          program_bytes;
  logic        out_active = 1'b0;
  logic [7:0]  out_byte;
  int          out_bit;
  int          jedec_byte;
  logic        miso_value = 1'b1;
  logic        miso_enable = 1'b0;
  realtime     last_rise = -1.0e9;
  realtime     last_mosi = -1.0e9;

  assign miso = miso_enable ? miso_value : 1'bz;

  always @(mosi) begin
    if (!cs_n && $realtime - last_rise < T_HOLD_NS)
      fail($sformatf("MOSI changed %0.2f ns after the clock rose", $realtime - last_rise));
    last_mosi = $realtime;
  end

  always @(negedge cs_n) begin
    if (sclk !== 1'b0) fail("clock not low as chip select falls");
    bits        = 0;
    command     = 8'h00;
    out_active  = 1'b0;
  end

  always @(posedge cs_n) begin
    if (sclk !== 1'b0) fail("clock not low as chip select rises");
    miso_enable = 1'b0;
    out_active  = 1'b0;
    finish_command();
  end

  always @(posedge sclk) begin
    if (!cs_n) begin
      if (hold_n !== 1'b1) fail("HOLD# not high while selected");
      if ($realtime - last_mosi < T_SU_NS)
        fail($sformatf("MOSI set %0.2f ns before the clock rose", $realtime - last_mosi));
      if (command == CMD_READ && $realtime - last_rise < 1000.0 / F_READ_MHZ)
        fail($sformatf("read clock period %0.2f ns", $realtime - last_rise));
      last_rise = $realtime;
      shift = {shift[6:0], mosi};
      bits++;
      if (bits % 8 == 0) take_byte(shift);
    end
  end

  always @(negedge sclk) begin
    if (!cs_n && out_active) begin
      if (out_bit == 0) out_byte = next_out_byte();
      drive_bit(out_byte[7 - out_bit]);
      out_bit = (out_bit + 1) % 8;
    end
  end

  // A bit that comes due after chip select has risen is not driven
  task automatic drive_bit(input logic value);
    fork
      begin
        #(T_CLQV_NS);
        if (!cs_n) begin
          miso_enable = 1'b1;
          miso_value  = value;
        end
      end
    join_none
  endtask

  function automatic logic [7:0] next_out_byte();
    logic [7:0] value;
    case (command)
      CMD_READ_STATUS: value = status();
      CMD_JEDEC_ID: begin
        value = jedec_byte < 3 ? JEDEC_ID[23 - 8 * jedec_byte -: 8] : 8'hFF;
        jedec_byte++;
      end
      CMD_READ: begin
        value   = peek(address);
        address = address + 1'b1;
      end
      default: value = 8'hFF;
    endcase
    return value;
  endfunction

  task automatic take_byte(input logic [7:0] value);
    int index;
    index = bits / 8 - 1;
    if (index == 0) begin
      command = value;
      if (busy() && value != CMD_READ_STATUS) return;
      case (value)
        CMD_READ_STATUS, CMD_JEDEC_ID: begin
          out_active = 1'b1;
          out_bit    = 0;
          jedec_byte = 0;
        end
        CMD_WRITE_ENABLE, CMD_WRITE_DISABLE, CMD_READ, CMD_PAGE_PROGRAM, CMD_SECTOR_ERASE: ;
        default: fail($sformatf("command %h is not used by the writer", value));
      endcase
    end else if (index <= 3) begin
      address = {address[15:0], value};
      if (index == 3 && command == CMD_READ && !busy()) begin
        out_active = 1'b1;
        out_bit    = 0;
      end
      if (index == 3) program_bytes = 0;
    end else if (command == CMD_PAGE_PROGRAM) begin
      program_data[program_bytes % 256] = value;
      program_bytes++;
    end
  endtask

  task automatic finish_command();
    logic whole;
    whole = bits % 8 == 0;
    if (bits < 8) return;
    if (busy()) begin
      if (command != CMD_READ_STATUS) drop($sformatf("command %h while busy", command));
      return;
    end
    case (command)
      CMD_WRITE_ENABLE:  if (bits == 8) write_enable = 1'b1;
      CMD_WRITE_DISABLE: if (bits == 8) write_enable = 1'b0;
      CMD_PAGE_PROGRAM: begin
        if (!write_enable) drop("page program without write enable");
        else if (!whole || bits < 40) drop($sformatf("page program of %0d bits", bits));
        else begin
          // More than a page keeps the last 256 bytes, and the address wraps inside the page
          int count;
          int first;
          count = program_bytes > 256 ? 256 : program_bytes;
          first = program_bytes > 256 ? program_bytes % 256 : 0;
          for (int k = 0; k < count; k++)
            poke({address[23:8], address[7:0] + 8'(k)}, program_data[(first + k) % 256]);
          busy_until = $realtime + T_PP_MS * 1.0e6 * BUSY_SCALE;
          held      = held || hold_next;
          hold_next = 1'b0;
          programs++;
        end
      end
      CMD_SECTOR_ERASE: begin
        if (!write_enable) drop("sector erase without write enable");
        else if (bits != 32) drop($sformatf("sector erase of %0d bits", bits));
        else begin
          erase_sector(address[23:16]);
          busy_until = $realtime + T_BE_MS * 1.0e6 * BUSY_SCALE;
          held      = held || hold_next;
          hold_next = 1'b0;
          erases++;
        end
      end
      default: ;
    endcase
  endtask

  logic unused;
  assign unused = wp_n;

endmodule
