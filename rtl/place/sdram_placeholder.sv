// Placeholder for the SDRAM controller and segment manager: pins idle, drain ports idle
module sdram_placeholder
  import dso_pkg::*;
(
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        clk_sys,
  input  logic        rst_sys,

  input  bus_req_t    bus_req,
  output bus_rsp_t    bus_rsp,
  output logic        bus_ready,
  input  logic        sys_in_reset,

  input  logic [3:0]       ring_frozen,
  output logic [3:0]       ring_rd_en,
  output logic [3:0][12:0] ring_rd_addr,
  input  logic [3:0][63:0] ring_rd_data,
  input  logic [3:0][1:0]  ring_rd_valid,
  output logic [3:0]       sym_rd_en,
  output logic [3:0][8:0]  sym_rd_addr,
  input  logic [3:0][71:0] sym_rd_data,

  output logic        cke,
  output logic        cs_n,
  output logic        ras_n,
  output logic        cas_n,
  output logic        we_n,
  output logic [1:0]  ba,
  output logic [12:0] a,
  output logic [3:0]  dqm,
  output logic [31:0] dq_out,
  output logic [31:0] dq_oe,
  input  logic [31:0] dq_in
);

  // Clock enable low and deselect on the command pins, data bus released.
  // Address, bank and mask carry a fold of the ring and symbol read data, which
  // the SDRAM ignores while it is deselected. Without that load, synthesis would
  // remove the rings and every chain in front of them. The fold is pipelined
  // and each ring gets its own address register, so that the placeholder does
  // not add paths across the die that the real drain will not have.
  logic [12:0]        read_addr;
  logic [3:0][12:0]   ring_addr;
  logic [3:0][137:0]  read_data;
  logic [3:0][5:0]    ring_fold;
  logic [18:0]        fold;

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      read_addr <= '0;
      fold      <= '0;
    end else begin
      read_addr <= read_addr + 1'b1;
      fold      <= {fold[17:0], ^{ring_frozen, ring_fold}};
    end
    for (int c = 0; c < 4; c++) begin
      ring_addr[c] <= read_addr;
      read_data[c] <= {sym_rd_data[c], ring_rd_valid[c], ring_rd_data[c]};
      for (int g = 0; g < 6; g++) ring_fold[c][g] <= ^read_data[c][23*g +: 23];
    end
  end

  assign cke          = 1'b0;
  assign cs_n         = 1'b1;
  assign ras_n        = 1'b1;
  assign cas_n        = 1'b1;
  assign we_n         = 1'b1;
  assign a            = fold[12:0];
  assign ba           = fold[14:13];
  assign dqm          = fold[18:15];
  assign dq_out       = '0;
  assign dq_oe        = '0;
  assign ring_rd_en   = '1;
  assign ring_rd_addr = ring_addr;
  assign sym_rd_en    = '1;
  for (genvar c = 0; c < 4; c++) begin : g_sym_addr
    assign sym_rd_addr[c] = ring_addr[c][8:0];
  end

  assign bus_ready = !rst_ctrl && !sys_in_reset;

  placeholder_regs #(.ID(32'h5344_524D), .OFFSET_BITS(12)) regs (
    .clk(clk_ctrl), .rst(rst_ctrl), .bus_req(bus_req), .bus_rsp(bus_rsp),
    .status({30'd0, sys_in_reset})
  );

  logic unused;
  assign unused = ^dq_in;

endmodule
