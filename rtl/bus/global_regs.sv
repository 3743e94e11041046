// Global registers: identity, build, soft resets, clock status, bus errors and LEDs
module global_regs
  import dso_pkg::*;
  import bus_pkg::*;
#(
  parameter logic [31:0] VERSION         = 32'h0001_0100,
  parameter logic [31:0] BUILD_ID        = 32'h0000_0000,
  parameter bit          SEQUENCE_OPTION = 1'b1
) (
  input  logic        clk,
  input  logic        rst,

  input  bus_req_t    bus_req,
  output bus_rsp_t    bus_rsp,
  output logic        bus_ready,

  input  logic [2:0]  locked,
  input  logic [2:0]  lock_lost,
  output logic [2:0]  lost_clear,
  input  logic [3:0]  domain_in_reset,

  input  logic        error_seen,
  input  logic [31:0] error_code,
  input  logic [15:0] error_addr,

  output logic [2:0]  soft_reset,
  output logic [3:0]  led_value,
  output logic        led_host
);

  localparam logic [31:0] ID = 32'h4B44_534F;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_VERSION     = 8'h01;
  localparam logic [7:0] REG_BUILD       = 8'h02;
  localparam logic [7:0] REG_SCRATCH     = 8'h03;
  localparam logic [7:0] REG_SOFT_RESET  = 8'h04;
  localparam logic [7:0] REG_CLOCKS      = 8'h05;
  localparam logic [7:0] REG_LOCK_LOST   = 8'h06;
  localparam logic [7:0] REG_LED         = 8'h07;
  localparam logic [7:0] REG_BUS_ERROR   = 8'h08;
  localparam logic [7:0] REG_ERROR_CODE  = 8'h09;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h0A;
  localparam logic [7:0] REG_CAPABILITY  = 8'h0B;

  // A system or Ethernet reset that the network master sets releases itself,
  // because that reset cuts the network master off from the write that would
  // clear it
  localparam int NET_RESET_CLOCKS = 1024;

  logic [9:0]  net_reset_count;
  logic        net_reset_timed;

  logic [31:0] scratch;
  logic [31:0] last_error_code;
  logic [15:0] last_error_addr;
  logic [31:0] error_count;
  logic [31:0] read_value;
  logic        known;
  logic        writable;

  assign bus_ready = 1'b1;

  // Build number in flops that the reset loads. With the value as the flops' set or reset
  // kind, and not as constants in the read logic, every build of one tree gives the same
  // netlist apart from those kinds, so it places and routes alike.
  logic [31:0] build_id;

`ifdef STRAP_CELLS
  for (genvar b = 0; b < 32; b++) begin : g_build_id
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"),
                 .REGSET(BUILD_ID[b] ? "SET" : "RESET"))
      u_bit (.CLK(clk), .LSR(rst), .DI(build_id[b]), .Q(build_id[b]));
  end
`else
  always_ff @(posedge clk)
    if (rst) build_id <= BUILD_ID;
`endif

  // Sequence option, a strap like the build number
  logic sequence_option;

`ifdef STRAP_CELLS
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"),
               .REGSET(SEQUENCE_OPTION ? "SET" : "RESET"))
    u_option (.CLK(clk), .LSR(rst), .DI(sequence_option), .Q(sequence_option));
`else
  always_ff @(posedge clk)
    if (rst) sequence_option <= SEQUENCE_OPTION;
`endif

  always_comb begin
    read_value = '0;
    known      = 1'b1;
    writable   = 1'b0;
    case (bus_req.addr[7:0])
      REG_ID:          read_value = ID;
      REG_VERSION:     read_value = VERSION;
      REG_BUILD:       read_value = build_id;
      REG_SCRATCH:     begin read_value = scratch; writable = 1'b1; end
      REG_SOFT_RESET:  begin read_value = {29'd0, soft_reset}; writable = 1'b1; end
      REG_CLOCKS:      read_value = {20'd0, domain_in_reset, 5'd0, locked};
      REG_LOCK_LOST:   begin read_value = {29'd0, lock_lost}; writable = 1'b1; end
      REG_LED:         begin read_value = {23'd0, led_host, 4'd0, led_value}; writable = 1'b1; end
      REG_BUS_ERROR:   read_value = {16'd0, last_error_addr};
      REG_ERROR_CODE:  read_value = last_error_code;
      REG_ERROR_COUNT: begin read_value = error_count; writable = 1'b1; end
      REG_CAPABILITY:  read_value = {31'd0, sequence_option};
      default:         known = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    bus_rsp    <= '0;
    lost_clear <= '0;

    if (bus_req.en) begin
      if (!known) begin
        bus_rsp <= refuse(ERR_OFFSET);
      end else if (!bus_req.read && !writable) begin
        bus_rsp <= refuse(ERR_READ_ONLY);
      end else begin
        bus_rsp <= answer(bus_req.read ? read_value : 32'd0);
        if (!bus_req.read) begin
          case (bus_req.addr[7:0])
            REG_SCRATCH:    scratch    <= bus_req.wdata;
            REG_SOFT_RESET: begin
              soft_reset      <= bus_req.wdata[2:0];
              net_reset_timed <= bus_req.master == MASTER_BRIDGE && (bus_req.wdata[0] || bus_req.wdata[2]);
              net_reset_count <= '0;
            end
            REG_LOCK_LOST:  lost_clear <= bus_req.wdata[2:0];
            REG_LED: begin
              led_value <= bus_req.wdata[3:0];
              led_host  <= bus_req.wdata[8];
            end
            default: ;
          endcase
        end
      end
    end

    if (net_reset_timed && !(bus_req.en && !bus_req.read && bus_req.addr[7:0] == REG_SOFT_RESET)) begin
      net_reset_count <= net_reset_count + 1'b1;
      if (net_reset_count == 10'(NET_RESET_CLOCKS - 1)) begin
        soft_reset[0]   <= 1'b0;
        soft_reset[2]   <= 1'b0;
        net_reset_timed <= 1'b0;
      end
    end

    // A write of the count clears it, and an error in the same cycle is lost
    if (error_seen) begin
      last_error_code <= error_code;
      last_error_addr <= error_addr;
      error_count     <= error_count + 1'b1;
    end
    if (bus_req.en && !bus_req.read && bus_req.addr[7:0] == REG_ERROR_COUNT)
      error_count <= '0;

    if (rst) begin
      bus_rsp         <= '0;
      lost_clear      <= '0;
      scratch         <= '0;
      soft_reset      <= '0;
      net_reset_timed <= 1'b0;
      net_reset_count <= '0;
      led_value       <= '0;
      led_host        <= 1'b0;
      last_error_code <= '0;
      last_error_addr <= '0;
      error_count     <= '0;
    end
  end

endmodule
