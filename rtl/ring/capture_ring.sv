// Capture ring of one channel: 8K words of eight raw samples, written in the
// trigger domain and read from the system domain through the dual-clock EBRs.
// Blocks reach the ring through a delay line, so the combiner knows the record
// window before any word of it can be overwritten, and every sample has its own
// EBRs and write enable, so the last word of a full-depth record can share its
// address with the first. Two 1-bit banks keep the channel's valid state, one
// written with the enable of sample 0 and one with that of sample 7.
module capture_ring
  import dso_pkg::*;
#(
  parameter int RING_WE_LAG = 35
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [60:0]      block_index,
  input  blk_tag_t         in_tag,
  input  logic [7:0][7:0]  in_x,
  input  logic [7:0]       ring_we,
  input  logic             ring_frozen,
  output logic             frozen,

  input  logic             sys_clk,
  input  logic             rd_en,
  input  logic [12:0]      rd_addr,
  output logic [63:0]      rd_data,
  output logic [1:0]       rd_valid
);

  // Delay line of valid flag and samples in two EBRs. The read runs
  // RING_WE_LAG - 1 writes behind the write, and the read register adds the
  // last clock. Both addresses are 6-bit LFSRs of period 63 rather than
  // counters, so they need no carry chain, and the read address is started
  // 63 - (RING_WE_LAG - 1) steps ahead of the write address.
  localparam logic [5:0] LINE_WRITE_START = 6'h01;

  function automatic logic [5:0] line_step(input logic [5:0] state);
    return {state[4:0], state[5] ^ state[4]};
  endfunction

  function automatic logic [5:0] line_ahead(input logic [5:0] state, input int steps);
    logic [5:0] value;
    value = state;
    for (int n = 0; n < steps; n++) value = line_step(value);
    return value;
  endfunction

  localparam logic [5:0] LINE_READ_START = line_ahead(LINE_WRITE_START, 64 - RING_WE_LAG);

  (* ram_style = "block", no_rw_check *) logic [64:0] line [64];
  logic [5:0]  line_write_addr, line_read_addr;
  logic [64:0] line_out;

  always_ff @(posedge clk) begin
    line[line_write_addr] <= {in_tag.valid, in_x};
    line_out <= line[line_read_addr];
    line_write_addr <= rst ? LINE_WRITE_START : line_step(line_write_addr);
    line_read_addr  <= rst ? LINE_READ_START : line_step(line_read_addr);
  end

  if (RING_WE_LAG < 2 || RING_WE_LAG > 63) begin : g_line_lag
    $error("the delay line needs RING_WE_LAG of 2 to 63");
  end

  // Write register
  logic [12:0]      write_addr;
  logic [7:0]       write_enable;
  logic [7:0][7:0]  write_data;
  logic             write_valid;
  logic [1:0]       frozen_line;

  // Every ring computes the same address, and Yosys would merge the four into
  // one register whose 136 EBR loads span the die. Kept, so each ring's
  // address stays in its quadrant.
  (* keep *)
  always_ff @(posedge clk) write_addr <= 13'(block_index - 61'(RING_WE_LAG));

  always_ff @(posedge clk) begin
    write_enable <= ring_we;
    write_data   <= line_out[63:0];
    write_valid  <= line_out[64];
    frozen_line  <= {frozen_line[0], ring_frozen};
    if (rst) begin
      write_enable <= '0;
      frozen_line  <= '0;
    end
  end

  assign frozen = frozen_line[1];

  // One 8K x 2 bank per sample and bit pair. The read data pass a second
  // register fed only by the EBR, because the drain sits across the die and the
  // EBR's clock-to-out leaves too little of the clock for that route.
  //
  // The banks read in every clock. The drain takes a word only two clocks after
  // its own read enable, so an enable on the EBRs gained nothing, and as one flop
  // driving all 34 read ports of a ring across two block RAM rows it took 6.6 to
  // 7.2 ns (run r29).
  for (genvar s = 0; s < SAMPLES_PER_BLK; s++) begin : g_sample
    for (genvar p = 0; p < 4; p++) begin : g_pair
      logic [1:0] bank [RING_WORDS];
      logic [1:0] read_pair, out_pair;

      always_ff @(posedge clk) begin
        if (write_enable[s]) bank[write_addr] <= write_data[s][2*p +: 2];
      end

      always_ff @(posedge sys_clk) begin
        read_pair <= bank[rd_addr];
        out_pair <= read_pair;
      end

      assign rd_data[8*s + 2*p +: 2] = out_pair;
    end
  end

  // Valid state of the low and the high samples of each word
  for (genvar h = 0; h < 2; h++) begin : g_valid
    logic bank [RING_WORDS];
    logic read_bit, out_bit;

    always_ff @(posedge clk) begin
      if (write_enable[7*h]) bank[write_addr] <= write_valid;
    end

    always_ff @(posedge sys_clk) begin
      read_bit <= bank[rd_addr];
      out_bit <= read_bit;
    end

    assign rd_valid[h] = out_bit;
  end

  // The read enable stays on the port for the drain's side of the interface
  logic unused;
  assign unused = rd_en;

endmodule
