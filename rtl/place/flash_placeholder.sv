// Placeholder for the flash writer: flash deselected, write protect and hold released
module flash_placeholder
  import dso_pkg::*;
(
  input  logic     clk_ctrl,
  input  logic     rst_ctrl,

  input  bus_req_t bus_req,
  output bus_rsp_t bus_rsp,
  output logic     bus_ready,

  output logic     sclk,
  output logic     cs_n,
  output logic     mosi,
  input  logic     miso,
  output logic     wp_n,
  output logic     hold_n
);

  assign sclk   = 1'b0;
  assign cs_n   = 1'b1;
  assign mosi   = 1'b0;
  assign wp_n   = 1'b1;
  assign hold_n = 1'b1;

  assign bus_ready = !rst_ctrl;

  placeholder_regs #(.ID(32'h464C_5348), .OFFSET_BITS(8)) regs (
    .clk(clk_ctrl), .rst(rst_ctrl), .bus_req(bus_req), .bus_rsp(bus_rsp),
    .status('0)
  );

  logic unused;
  assign unused = miso;

endmodule
