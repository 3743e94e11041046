// Register bus through the JTAG port and the design's own debug master, included by tb_top.sv
// when TB_JTAG is defined. The TAP pins are dedicated, so they are forced on the JTAGG model.
// TCK runs at 24.4 MHz as in the JTAG unit bench. A transfer is one scan with the start bit,
// then status scans until the master is no longer busy.
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  bit   tap_ready = 1'b0;

  initial begin
    force dut.u_jtag.u_jtagg.TCK = tap_tck;
    force dut.u_jtag.u_jtagg.TMS = tap_tms;
    force dut.u_jtag.u_jtagg.TDI = tap_tdi;
  end

  localparam int TAP_HALF_PS = 20_500;
  localparam int JTAG_FRAME  = 50;
  localparam int JTAG_POLLS  = 40;

  task automatic tap_clock(input logic mode, input logic data, output logic sample);
    tap_tms = mode;
    tap_tdi = data;
    #(TAP_HALF_PS);
    sample = dut.u_jtag.u_jtagg.TDO;
    tap_tck = 1'b1;
    #(TAP_HALF_PS);
    tap_tck = 1'b0;
  endtask

  task automatic tap_move(input logic mode);
    logic ignored;
    tap_clock(mode, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through Capture-DR and Shift-DR to Exit1-DR
  task automatic shift_dr(input logic [JTAG_FRAME-1:0] data_in, output logic [JTAG_FRAME-1:0] data_out);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < JTAG_FRAME; i++)
      tap_clock(i == JTAG_FRAME - 1, data_in[i], data_out[i]);
  endtask

  task automatic scan_dr(input logic [JTAG_FRAME-1:0] data_in, output logic [JTAG_FRAME-1:0] data_out);
    shift_dr(data_in, data_out);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // ER1 into the instruction register, from Run-Test/Idle
  task automatic select_er1();
    logic ignored;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 8; i++)
      tap_clock(i == 7, 1'(8'h32 >> i), ignored);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_start();
    repeat (6) tap_move(1'b1);
    tap_move(1'b0);
    select_er1();
    tap_ready = 1'b1;
  endtask

  task automatic poll(output logic [JTAG_FRAME-1:0] frame);
    int scans = 0;
    do begin
      scan_dr('0, frame);
      scans++;
    end while (frame[0] && scans < JTAG_POLLS);
  endtask

  // Status frame: busy, ack, err, lost, then the read data or error code in bits 49 to 18.
  // The answer limit of the debug bus does not apply, because every scan takes longer.
  task automatic bus_access(input logic read, input logic [15:0] addr, input logic [31:0] wdata,
                            input bit at_once, input int limit, output logic [31:0] rdata, output logic err);
    logic [JTAG_FRAME-1:0] frame;
    if (!tap_ready) tap_start();
    scan_dr({wdata, addr, read, 1'b1}, frame);
    poll(frame);
    rdata = frame[49:18];
    err   = frame[2] || !frame[1] || frame[3] || frame[0];
    if (frame[0]) rdata = 32'hDEAD_0000;
  endtask

  bit tap_reset_seen = 1'b0;
  bit tap_reset_open = 1'b0;

  always @(negedge dut.u_jtag.jrstn) begin
    tap_reset_seen = 1'b1;
    tap_reset_open = dut.u_jtag.busy;
  end

  // A write whose scan leaves Update-DR straight for Test-Logic-Reset, which it holds for
  // six TCK cycles. The result packs whether the transfer was open when JRSTN fell (bit 0),
  // and the busy, ack, err and lost bits of the first status after it (bits 4 to 1).
  task automatic tap_reset_during_write(input logic [15:0] addr, input logic [31:0] wdata,
                                        output logic [31:0] result);
    logic [JTAG_FRAME-1:0] frame;
    if (!tap_ready) tap_start();
    shift_dr({wdata, addr, 1'b0, 1'b1}, frame);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_reset_seen = 1'b0;
    repeat (6) tap_move(1'b1);
    tap_move(1'b0);
    select_er1();
    poll(frame);
    result = {27'd0, frame[3:0], tap_reset_seen && tap_reset_open};
  endtask
