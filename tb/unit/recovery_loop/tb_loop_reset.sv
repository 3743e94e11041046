// Four-state check of the recovery loop: no unknown control output from the first clock after reset
module tb_loop_reset;
  import dso_pkg::*;

  logic                      clk = 1'b0;
  logic                      rst = 1'b1;
  blk_tag_t                  in_tag;
  edge_rec_t [MAX_EDGES-1:0] in_edges;
  chan_settings_t            settings;
  blk_tag_t                  out_tag;
  bit_rec_t  [MAX_BITS-1:0]  out_bits;
  logic                      status_acq;
  logic [31:0]               status_period;

  recovery_loop dut (
    .clk, .rst, .in_tag, .in_edges, .settings,
    .out_tag, .out_bits, .status_acq, .status_period
  );

  always #8 clk = !clk;

  int errors = 0;
  int cycles = 0;

  // Control outputs are checked in every clock after reset
  always @(negedge clk) begin
    if (!rst) begin
      cycles = cycles + 1;
      if ($isunknown(out_tag) || $isunknown(status_acq) || $isunknown(out_bits[0].valid)
          || $isunknown(out_bits[1].valid) || $isunknown(out_bits[2].valid)) begin
        errors = errors + 1;
        if (errors <= 10) $display("ERROR cycle %0d: unknown control output", cycles);
      end
      // Each field is tested alone, because Icarus misreads a concatenation of struct members here
      for (int j = 0; j < MAX_BITS; j++)
        if (out_bits[j].valid === 1'b1 && ($isunknown(out_bits[j].value) || $isunknown(out_bits[j].start)
                                           || $isunknown(out_bits[j].stop))) begin
          errors = errors + 1;
          if (errors <= 10) $display("ERROR cycle %0d: unknown value or time in bit %0d", cycles, j);
        end
    end
  end

  // Inputs stay unknown during reset, then carry a short edge pattern
  initial begin
    in_tag   = 'x;
    in_edges = 'x;
    settings = 'x;
    // Released just after a clock edge, so that the first check sees the registers
    // as the last reset clock left them
    repeat (2) @(posedge clk);
    #1 rst = 1'b0;
    @(negedge clk);

    settings        = '0;
    settings.period = RESET_PERIOD;
    settings.kp     = RESET_KP;
    settings.ki     = RESET_KI;
    in_edges        = '0;
    in_tag          = '0;
    for (int n = 0; n < 40; n++) begin
      in_tag.valid = n > 0;
      in_tag.first = n == 1;
      in_tag.apply = n == 0;
      in_tag.blk   = 21'(n);
      in_edges     = '0;
      if (n % 3 == 1) begin
        in_edges[0].valid  = 1'b1;
        in_edges[0].rising = n[1];
        in_edges[0].pos    = 3'(n % 8);
        in_edges[0].corr   = 8'(n * 37);
      end
      @(negedge clk);
    end

    if (errors == 0 && cycles >= 40) $display("PASS");
    else $display("FAIL: %0d errors in %0d cycles", errors, cycles);
    $finish;
  end

endmodule
