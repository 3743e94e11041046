// Offset correction and three-tap trigger filter of one channel. We subtract the
// offset from every raw code and filter with the centre tap e0 and the side tap e1,
// which already carry the gain. Sample 8b+7 needs sample 8b+8, so block b is filtered
// while block b+1 waits in the first stage, and at either end of a run the missing
// neighbour is replaced by the end sample itself.
module corr_filter
  import dso_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  blk_tag_t              in_tag,
  input  logic [7:0][7:0]       in_x,
  input  chan_settings_t        settings,
  output blk_tag_t              out_tag,
  output filt_t [7:0]           out_f
);

  localparam int N = SAMPLES_PER_BLK;

  // Reset taps, RESET_GAIN folded into RESET_TAP0 and RESET_TAP1
  localparam tap_eff_t RESET_TAP0_EFF = 18'sh04000;
  localparam tap_eff_t RESET_TAP1_EFF = 18'sh00000;

  typedef logic signed [9:0]  side_sum_t;
  typedef logic signed [26:0] centre_product_t;
  typedef logic signed [27:0] side_product_t;
  typedef logic signed [28:0] filter_sum_t;

  // Stage 1: offset

  logic [7:0] offset;
  logic [7:0] offset_now;

  assign offset_now = in_tag.apply ? settings.offset : offset;

  blk_tag_t           tag_code;
  offset_code_t [N-1:0] code;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset   <= RESET_OFFSET;
      tag_code <= '0;
    end else begin
      if (in_tag.apply)
        offset <= settings.offset;
      tag_code <= in_tag;
    end

    for (int k = 0; k < N; k++)
      code[k] <= offset_code_t'({1'b0, in_x[k]}) - offset_code_t'({1'b0, offset_now});
  end

  // Stage 2: hold block b until the first code of block b+1 is known

  blk_tag_t             tag_hold;
  offset_code_t [N-1:0] hold;
  offset_code_t         hold_previous_last;

  always_ff @(posedge clk) begin
    if (rst)
      tag_hold <= '0;
    else
      tag_hold <= tag_code;

    hold               <= code;
    hold_previous_last <= hold[N-1];
  end

  // Stage 3: neighbour sums, multiplier inputs

  blk_tag_t          tag_operand;
  tap_eff_t          tap_centre;
  tap_eff_t          tap_side;
  offset_code_t [N-1:0] centre;
  side_sum_t    [N-1:0] side;

  // tag_operand still holds block b-1 while block b is in the hold stage
  logic run_starts;
  logic run_ends;

  assign run_starts = !tag_operand.valid || tag_hold.first;
  assign run_ends   = !tag_code.valid || tag_code.first;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_operand <= '0;
      tap_centre  <= RESET_TAP0_EFF;
      tap_side    <= RESET_TAP1_EFF;
    end else begin
      tag_operand <= tag_hold;
      if (tag_hold.apply) begin
        tap_centre <= settings.tap0_eff;
        tap_side   <= settings.tap1_eff;
      end
    end

    for (int k = 0; k < N; k++) begin
      offset_code_t left, right;
      left  = (k == 0)     ? (run_starts ? hold[0] : hold_previous_last) : hold[k - 1];
      right = (k == N - 1) ? (run_ends ? hold[N - 1] : code[0])          : hold[k + 1];
      centre[k] <= hold[k];
      side[k]   <= side_sum_t'(left) + side_sum_t'(right);
    end
  end

  // Stage 4: products

  blk_tag_t                tag_product;
  centre_product_t [N-1:0] product_centre;
  side_product_t   [N-1:0] product_side;

  always_ff @(posedge clk) begin
    if (rst)
      tag_product <= '0;
    else
      tag_product <= tag_operand;

    for (int k = 0; k < N; k++) begin
      product_centre[k] <= tap_centre * centre[k];
      product_side[k]   <= tap_side * side[k];
    end
  end

  // Stage 5: round, saturate

  function automatic filt_t round_saturate(input filter_sum_t sum);
    logic signed [18:0] scaled;
    scaled = 19'((sum + filter_sum_t'(512)) >>> 10);
    if (scaled > 19'sd32767)
      return 16'sh7FFF;
    else if (scaled < -19'sd32768)
      return 16'sh8000;
    else
      return filt_t'(scaled);
  endfunction

  always_ff @(posedge clk) begin
    if (rst)
      out_tag <= '0;
    else
      out_tag <= tag_product;

    for (int k = 0; k < N; k++)
      out_f[k] <= (tag_product.valid && !rst)
                  ? round_saturate(filter_sum_t'(product_centre[k]) + filter_sum_t'(product_side[k]))
                  : '0;
  end

endmodule
