// Four-state run of corr_filter and edge_detect in series: no unknown output after reset
module tb_front_four_state;
  import dso_pkg::*;

  localparam int CYCLES = 400;

  logic            clk = 1'b0;
  logic            rst;
  blk_tag_t        in_tag;
  logic [7:0][7:0] in_x;
  chan_settings_t  settings;
  logic            tbl_we;
  logic [9:0]      tbl_addr;
  logic [7:0]      tbl_wdata;

  blk_tag_t              filter_tag;
  filt_t [7:0]           filter_f;
  blk_tag_t              out_tag;
  edge_rec_t [2:0]       out_edges;
  logic [2:0]            out_overflow;

  corr_filter filter (
    .clk, .rst, .in_tag, .in_x, .settings, .out_tag(filter_tag), .out_f(filter_f)
  );

  edge_detect detector (
    .clk, .rst, .in_tag(filter_tag), .in_f(filter_f), .settings, .tbl_we, .tbl_addr, .tbl_wdata,
    .out_tag, .out_edges, .out_overflow
  );

  always #5 clk = ~clk;

  int errors = 0;
  int edges = 0;

  initial begin
    settings = '0;
    settings.tap0_eff = 18'sh04000;
    settings.threshold = 16'sh0800;
    settings.hysteresis = 16'h0040;
    in_tag = '0;
    in_x = '0;
    tbl_we = 1'b0;
    tbl_addr = '0;
    tbl_wdata = '0;

    // Only the reset is driven in the first clocks, and everything else stays unknown
    rst = 1'b1;
    in_tag = 'x;
    in_x = 'x;
    repeat (2) @(posedge clk);
    #1;
    rst = 1'b0;
    in_x = '0;
    in_tag = '0;
    in_tag.apply = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      if ($isunknown(out_tag) || $isunknown(out_overflow) || $isunknown(out_edges)
          || $isunknown(filter_tag) || $isunknown(filter_f)) begin
        errors++;
        if (errors < 10) $display("cycle %0d: unknown output, tag %b edges %b", cycle, out_tag, out_edges);
      end
      for (int k = 0; k < 3; k++) if (out_edges[k].valid === 1'b1) edges++;

      in_tag.apply = 1'b0;
      in_tag.valid = cycle > 4;
      in_tag.first = cycle == 5;
      in_tag.blk   = 21'(cycle);
      for (int n = 0; n < 8; n++) in_x[n] = ((cycle * 8 + n) % 16 < 8) ? 8'd40 : 8'd200;
      tbl_we    = (cycle % 7) == 3;
      tbl_addr  = 10'(cycle);
      tbl_wdata = 8'(cycle);
    end

    if (errors != 0 || edges < CYCLES / 2) begin
      $display("FAIL tb_front_four_state, %0d unknown outputs, %0d edges", errors, edges);
      $fatal(1);
    end
    $display("PASS tb_front_four_state, %0d edges", edges);
    $finish;
  end

endmodule
