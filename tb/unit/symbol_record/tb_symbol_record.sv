// Symbol record: writes in the trigger clock, freeze, read-back from the system clock, re-arm
module tb_symbol_record;
  import dso_pkg::*;

  logic clk = 1'b0;
  logic sys_clk = 1'b0;
  logic rst = 1'b1;
  logic sys_rst = 1'b1;
  always #8 clk = ~clk;
  always #3 sys_clk = ~sys_clk;

  symbol_rec_t in_symbol;
  logic        freeze, unfreeze, frozen, wrapped;
  logic [8:0]  next_addr;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [71:0] rd_data;

  symbol_record dut (.*);

  function automatic symbol_rec_t symbol_of(input int n);
    symbol_rec_t s;
    s = '0;
    s.valid = 1'b1;
    s.code = 10'(n * 37);
    s.k = n[0];
    s.data = 8'(n * 5);
    s.code_err = n % 7 == 0;
    s.disp_err = n % 11 == 0;
    s.start = 32'(n * 2600 + 13);
    s.stop = s.start + 32'd2560;
    return s;
  endfunction

  function automatic logic [71:0] entry_of(input int n);
    symbol_rec_t s;
    s = symbol_of(n);
    return {19'd0, s.disp_err, s.code_err, s.k, s.data, s.code, s.start};
  endfunction

  int errors = 0;
  int written = 0;

  task automatic compare(input int address, input logic [71:0] expected);
    if (rd_data != expected) begin
      $display("FAIL: address %0d holds %h, expected %h", address, rd_data, expected);
      errors++;
    end
  endtask

  task automatic read_check(input int address, input logic [71:0] expected);
    @(negedge sys_clk);
    rd_en <= 1'b1;
    rd_addr <= 9'(address);
    @(negedge sys_clk);
    rd_en <= 1'b0;
    @(negedge sys_clk);
    compare(address, expected);
  endtask

  initial begin
    in_symbol = '0;
    freeze = 1'b0;
    unfreeze = 1'b0;
    rd_en = 1'b0;
    rd_addr = '0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    sys_rst <= 1'b0;

    // 600 symbols, one every other clock, so the ring wraps
    for (int n = 0; n < 1200; n++) begin
      @(posedge clk);
      in_symbol <= n[0] ? '0 : symbol_of(n / 2);
    end
    @(posedge clk);
    in_symbol <= '0;
    freeze <= 1'b1;
    @(posedge clk);
    freeze <= 1'b0;

    // Symbols after the freeze are not taken
    for (int n = 0; n < 20; n++) begin
      @(posedge clk);
      in_symbol <= symbol_of(5000 + n);
    end
    @(posedge clk);
    in_symbol <= '0;
    if (!frozen || !wrapped || next_addr != 9'(600 % 512)) begin
      $display("FAIL: frozen %0d wrapped %0d next %0d", frozen, wrapped, next_addr);
      errors++;
    end

    // One address a clock, each entry exactly two clocks after its address
    for (int step = 0; step < 514; step++) begin
      int a;
      @(negedge sys_clk);
      rd_en <= step < 512;
      rd_addr <= 9'(step);
      a = step - 2;
      if (a >= 0) compare(a, entry_of(a < 600 - 512 ? 512 + a : a));
    end

    // Re-arm starts the record again empty, and a symbol in its clock is not taken
    @(posedge clk);
    unfreeze <= 1'b1;
    in_symbol <= symbol_of(6999);
    @(posedge clk);
    unfreeze <= 1'b0;
    in_symbol <= symbol_of(7000);
    @(posedge clk);
    in_symbol <= '0;
    @(posedge clk);
    if (frozen || wrapped || next_addr != 9'd1) begin
      $display("FAIL: after the re-arm frozen %0d wrapped %0d next %0d, expected 0 0 1", frozen, wrapped, next_addr);
      errors++;
    end
    read_check(0, entry_of(7000));
    read_check(1, entry_of(513));

    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: symbol record wrapped, froze and restarted at the re-arm");
    $finish;
  end

endmodule
