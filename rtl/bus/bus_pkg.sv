// Register bus address map and error codes
package bus_pkg;

  // Slaves of the interconnect, in decode order
  localparam int SLAVE_GLOBAL = 0;
  localparam int SLAVE_TRIG   = 1;
  localparam int SLAVE_ADC0   = 2;
  localparam int SLAVE_SDRAM  = 6;
  localparam int SLAVE_NET    = 7;
  localparam int SLAVE_FLASH  = 8;
  localparam int SLAVE_MDIO   = 9;
  localparam int SLAVES       = 10;

  // First and last word address of each slave, slave 0 in the low bits
  localparam logic [SLAVES*16-1:0] SLAVE_BASE = {
    16'h5100, 16'h5000, 16'h4000, 16'h3000,
    16'h2300, 16'h2200, 16'h2100, 16'h2000,
    16'h0100, 16'h0000
  };
  localparam logic [SLAVES*16-1:0] SLAVE_LAST = {
    16'h51FF, 16'h50FF, 16'h4FFF, 16'h3FFF,
    16'h23FF, 16'h22FF, 16'h21FF, 16'h20FF,
    16'h1FFF, 16'h00FF
  };

  // Error codes, returned in rdata with err
  localparam logic [31:0] ERR_DECODE    = 32'hE000_0001;
  localparam logic [31:0] ERR_NOT_READY = 32'hE000_0002;
  localparam logic [31:0] ERR_TIMEOUT   = 32'hE000_0003;
  localparam logic [31:0] ERR_OFFSET    = 32'hE000_0004;
  localparam logic [31:0] ERR_READ_ONLY = 32'hE000_0005;
  localparam logic [31:0] ERR_RESET     = 32'hE000_0006;   // a control reset cut a JTAG transfer short
  localparam logic [31:0] ERR_RANGE     = 32'hE000_0009;   // a value outside the register's range
  localparam logic [31:0] ERR_OWNED     = 32'hE000_000A;   // a register sequence claimed by the other master

  // Masters as the mux numbers them in bus_req_t.master
  localparam logic MASTER_BRIDGE = 1'b0;
  localparam logic MASTER_DEBUG  = 1'b1;

  // A claimed register sequence lapses after 10 ms without an access of its owner
  localparam int CLAIM_CYCLES = 500_000;

  localparam int TIMEOUT_CYCLES = 255;

  // Responses
  function automatic dso_pkg::bus_rsp_t answer(input logic [31:0] rdata);
    return {1'b1, 1'b0, rdata};
  endfunction

  function automatic dso_pkg::bus_rsp_t refuse(input logic [31:0] code);
    return {1'b0, 1'b1, code};
  endfunction

endpackage
