// Identity and status slave for the bus testbench
module tb_bus_slave
  import dso_pkg::*;
  import bus_pkg::*;
#(
  parameter logic [31:0] ID          = 32'h0,
  parameter int          OFFSET_BITS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  bus_req_t    bus_req,
  output bus_rsp_t    bus_rsp,
  input  logic [31:0] status
);

  // Identity at offset 0, status at 1, the requesting master at 2
  always_ff @(posedge clk) begin
    bus_rsp <= '0;
    if (bus_req.en) begin
      if (bus_req.addr[OFFSET_BITS-1:0] > OFFSET_BITS'(2))
        bus_rsp <= refuse(ERR_OFFSET);
      else if (!bus_req.read)
        bus_rsp <= refuse(ERR_READ_ONLY);
      else if (bus_req.addr[1])
        bus_rsp <= answer({31'd0, bus_req.master});
      else if (bus_req.addr[0])
        bus_rsp <= answer(status);
      else
        bus_rsp <= answer(ID);
    end
    if (rst)
      bus_rsp <= '0;
  end

  logic unused;
  assign unused = ^{bus_req.addr, bus_req.wdata};

endmodule
