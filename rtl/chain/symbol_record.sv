// Ring of the last decoded symbols of one channel with their start times. It is
// written in the trigger domain and read from the system domain through the
// dual-clock EBR. It stops taking symbols when the capture rings freeze and
// starts again empty at re-arm, so while it is frozen its contents, next_addr and
// wrapped are static and may be read from any clock, also after a reset.
module symbol_record
  import dso_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  symbol_rec_t  in_symbol,
  input  logic         freeze,
  input  logic         unfreeze,
  output logic         frozen,
  output logic [8:0]   next_addr,
  output logic         wrapped,

  input  logic         sys_clk,
  input  logic         rd_en,
  input  logic [8:0]   rd_addr,
  output logic [71:0]  rd_data
);

  // Entry: {disp_err, code_err, k, data, code, start}
  localparam int WIDTH = 53;

  logic [WIDTH-1:0] memory [512];
  logic [WIDTH-1:0] entry;
  logic             write;

  assign entry = {in_symbol.disp_err, in_symbol.code_err, in_symbol.k, in_symbol.data,
                  in_symbol.code, in_symbol.start};
  // A symbol in the clock of the re-arm belongs to the record before it
  assign write = in_symbol.valid && !frozen && !unfreeze && !rst;

  always_ff @(posedge clk) begin
    if (write) memory[next_addr] <= entry;
  end

  // No reset: a reset of the trigger domain leaves a frozen ring frozen, with its
  // pointers, because the drain may read it after such a reset. The combiner
  // stays idle after a reset, which freezes a ring that was running, and the
  // next arm starts it again empty.
  always_ff @(posedge clk) begin
    if (unfreeze) begin
      frozen    <= 1'b0;
      next_addr <= '0;
      wrapped   <= 1'b0;
    end else begin
      if (write) begin
        next_addr <= next_addr + 1'b1;
        if (next_addr == 9'd511) wrapped <= 1'b1;
      end
      if (freeze) frozen <= 1'b1;
    end
  end

  // Read port, with a second register fed only by the EBR to leave the drain a
  // whole clock for the route across the die
  logic [WIDTH-1:0] read_word, out_word;

  always_ff @(posedge sys_clk) begin
    if (rd_en) read_word <= memory[rd_addr];
    out_word <= read_word;
  end

  assign rd_data = {{(72 - WIDTH){1'b0}}, out_word};

endmodule
