// Copy of the event list for the segment drain, 256 entries in a dual-clock
// block RAM. It takes every entry sent to the list from an arm until the rings
// freeze, also one that the full list drops, and is read from the system clock
// while the rings are frozen, also after a reset of the trigger domain.
module event_copy
  import dso_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        stop,
  input  logic        in_valid,
  input  event_rec_t  in_event,
  output logic [7:0]  next_addr,
  output logic        wrapped,

  input  logic        sys_clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output event_rec_t  rd_data
);

  logic [$bits(event_rec_t)-1:0] memory [256];
  logic                          active, write;

  // An entry in the clock of the arm belongs to the record before it
  assign write = in_valid && active && !restart;

  always_ff @(posedge clk) begin
    if (write) memory[next_addr] <= in_event;
  end

  // The pointers have no reset, so a copy frozen before a reset of this domain
  // is still whole after it. A reset stops the copy until the next arm.
  always_ff @(posedge clk) begin
    if (restart) begin
      active    <= 1'b1;
      next_addr <= '0;
      wrapped   <= 1'b0;
    end else begin
      if (stop) active <= 1'b0;
      if (write) begin
        next_addr <= next_addr + 1'b1;
        if (next_addr == 8'd255) wrapped <= 1'b1;
      end
    end
    if (rst) active <= 1'b0;
  end

  // Read port, with a second register fed only by the EBR to leave the drain a
  // whole clock for the route across the die
  logic [$bits(event_rec_t)-1:0] read_word;

  always_ff @(posedge sys_clk) begin
    if (rd_en) read_word <= memory[rd_addr];
    rd_data <= read_word;
  end

endmodule
