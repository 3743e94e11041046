// Register bus through the JTAG port of both copies, included by tb_top.sv when TB_NETLIST
// is defined. The TAP pins are dedicated, so they are forced on the JTAGG model of each
// copy. TCK runs at 24.4 MHz as in the JTAG unit bench. A transfer is one scan with the
// start bit and polls until the master is no longer busy.
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  bit   tap_ready = 1'b0;

  initial begin
    force net.\u_jtag.u_jtagg .TCK = tap_tck;
    force net.\u_jtag.u_jtagg .TMS = tap_tms;
    force net.\u_jtag.u_jtagg .TDI = tap_tdi;
    force dut.u_jtag.u_jtagg.TCK = tap_tck;
    force dut.u_jtag.u_jtagg.TMS = tap_tms;
    force dut.u_jtag.u_jtagg.TDI = tap_tdi;
  end

  localparam int TAP_HALF_PS = 20_500;
  localparam int JTAG_FRAME  = 50;

  int tap_differences = 0;

  task automatic tap_clock(input logic mode, input logic data, output logic sample);
    tap_tms = mode;
    tap_tdi = data;
    #(TAP_HALF_PS);
    sample = net.\u_jtag.u_jtagg .TDO;
    if (sample !== dut.u_jtag.u_jtagg.TDO) begin
      tap_differences++;
      if (tap_differences <= 8)
        $display("FAIL netlist TDO %b, RTL %b at %0t ps", sample, dut.u_jtag.u_jtagg.TDO, $time);
    end
    tap_tck = 1'b1;
    #(TAP_HALF_PS);
    tap_tck = 1'b0;
  endtask

  task automatic tap_move(input logic mode);
    logic ignored;
    tap_clock(mode, 1'b0, ignored);
  endtask

  task automatic scan_dr(input logic [JTAG_FRAME-1:0] data_in, output logic [JTAG_FRAME-1:0] data_out);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < JTAG_FRAME; i++)
      tap_clock(i == JTAG_FRAME - 1, data_in[i], data_out[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Test-Logic-Reset, then ER1 into the instruction register
  task automatic tap_start();
    logic ignored;
    repeat (6) tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 8; i++)
      tap_clock(i == 7, 1'(8'h32 >> i), ignored);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_ready = 1'b1;
  endtask

  // Status frame: busy, ack, err, lost, then the read data or error code in bits 49 to 18.
  // The answer limit of the debug bus does not apply, because every scan takes longer.
  task automatic bus_access(input logic read, input logic [15:0] addr, input logic [31:0] wdata,
                            input bit at_once, input int limit, output logic [31:0] rdata, output logic err);
    logic [JTAG_FRAME-1:0] frame;
    int scans;
    if (!tap_ready) tap_start();
    scan_dr({wdata, addr, read, 1'b1}, frame);
    scans = 0;
    do begin
      scan_dr('0, frame);
      scans++;
    end while (frame[0] && scans < 40);
    rdata = frame[49:18];
    err   = frame[2] || !frame[1] || frame[3] || frame[0];
    if (frame[0]) rdata = 32'hDEAD_0000;
  endtask

  final $display("netlist TDO: %0d bits differ", tap_differences);
