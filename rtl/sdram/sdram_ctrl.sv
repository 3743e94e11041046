// SDRAM controller for the segment drain and the readout engine.
// Every transfer is a burst of 64 words in one row: an activate, eight BL8 reads or
// writes 8 clocks apart and a precharge of that bank, so a burst holds the SDRAM for a
// fixed 72 clocks whatever ran before it. A free-running counter asks for a refresh
// every 975 clocks. The arbiter decides in the last clock of a burst or refresh: refresh
// first, then the client that did not have the last burst if both wait.
module sdram_ctrl
  import sys_pkg::*;
#(
  parameter int INIT_WAIT_CYCLES = 25100
) (
  input  logic        clk_sys,
  input  logic        rst_sys,

  // Write client
  input  logic        wr_req,
  input  burst_addr_t wr_addr,
  output logic        wr_grant,
  output logic        wr_data_en,
  input  logic [31:0] wr_data,
  output logic        wr_done,

  // Read client
  input  logic        rd_req,
  input  burst_addr_t rd_addr,
  output logic        rd_grant,
  output logic        rd_data_valid,
  output logic [31:0] rd_data,
  output logic        rd_done,

  // Status
  output logic        init_done,
  output logic        refresh_pulse,
  output logic [7:0]  read_wait,
  output logic        read_wait_valid,

  // Pins, through the I/O registers of sdram_io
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

  // Clocks of each phase, counted from its first command
  localparam int BURST_CYCLES    = 72;
  localparam int REFRESH_CYCLES  = 9;
  localparam int REFRESH_PERIOD  = 975;
  localparam int INIT_REFRESHES  = 8;
  localparam int INIT_MODE_STEP  = 3 + INIT_REFRESHES * REFRESH_CYCLES;
  localparam int INIT_CYCLES     = INIT_MODE_STEP + 3;
  localparam int FIRST_COMMAND   = 3;
  localparam int LAST_COMMAND    = FIRST_COMMAND + 7 * 8;
  localparam int LAST_WORD       = FIRST_COMMAND + 63;
  localparam int READ_PRECHARGE  = 67;
  localparam int WRITE_PRECHARGE = 68;

  // From a command at the controller's outputs to its first word on dq_in: the output
  // register of sdram_io, CAS latency 3 on the SDRAM clock that trails clk_sys by at most
  // 7.6 ns at the part, and the input register, which samples 2 clocks after the clk_sys
  // edge that launched the SDRAM edge driving the data. The command register here adds
  // one more clock.
  localparam int READ_LATENCY    = 5;
  localparam int CAPTURE_DELAY   = READ_LATENCY + 1;

  // Mode register: burst length 8, sequential, CAS latency 3, programmed write bursts
  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_011;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  localparam int WAIT_BITS = $clog2(INIT_WAIT_CYCLES + 1);

  // The sequencer takes the system reset through a flop of our own, placed among
  // the pick logic, because the reset block sits near the centre of the die and the
  // reset enters the sequencer's next-state logic. The sequencer therefore enters and
  // leaves reset one clock after the rest of the domain. The pin and read data
  // registers keep the system reset, which reaches only their reset pins, so the pins
  // still go idle in the first clock of a reset. Kept, so that no equal flop elsewhere
  // absorbs it.
  logic rst_near;

  (* keep *)
  always_ff @(posedge clk_sys) rst_near <= rst_sys;

  typedef enum logic [2:0] {
    PH_POWER_UP,
    PH_INIT,
    PH_IDLE,
    PH_WRITE,
    PH_READ,
    PH_REFRESH
  } phase_e;

  phase_e              phase;
  logic [6:0]          step;
  logic [WAIT_BITS-1:0] power_up_count;
  logic [9:0]          refresh_count;
  logic                refresh_wrap;
  logic                refresh_due;
  logic                last_read;
  burst_addr_t         burst_addr;
  logic [7:0]          wait_count;

  // Arbiter. Whether the slot is free in this clock, and whether a refresh takes
  // it, is registered a clock ahead (slot_open, refresh_go), so a pick is one LUT
  // from these flags and the client requests. step_restart clears the step
  // through power-up and at a refresh.
  logic slot_ending;
  logic slot_open;
  logic refresh_go;
  logic step_restart;
  logic slot_free_next;
  logic refresh_due_next;
  logic pick_read;
  logic pick_write;
  logic pick_burst;
  logic read_running;

  always_comb begin
    pick_read        = slot_open && rd_req && (!wr_req || !last_read);
    pick_write       = slot_open && wr_req && (!rd_req || last_read);
    pick_burst       = slot_open && (rd_req || wr_req);
    slot_free_next   = (slot_open && !rd_req && !wr_req) || slot_ending;
    refresh_due_next = (refresh_due && !refresh_go) || refresh_wrap;
  end

  // Sequencer
  always_ff @(posedge clk_sys) begin
    wr_grant        <= 1'b0;
    rd_grant        <= 1'b0;
    read_wait_valid <= 1'b0;
    step            <= step + 1'b1;

    case (phase)
      PH_POWER_UP: begin
        power_up_count <= power_up_count - 1'b1;
        if (power_up_count == '0)
          phase <= PH_INIT;
      end
      PH_INIT: begin
        if (step == 7'(INIT_CYCLES - 1)) begin
          phase     <= PH_IDLE;
          init_done <= 1'b1;
        end
      end
      default: ;
    endcase

    if (refresh_go) begin
      phase <= PH_REFRESH;
    end else if (pick_burst) begin
      phase      <= pick_read ? PH_READ : PH_WRITE;
      last_read  <= pick_read;
      burst_addr <= pick_read ? rd_addr : wr_addr;
      wr_grant   <= pick_write;
      rd_grant   <= pick_read;
    end else if (slot_open) begin
      phase <= PH_IDLE;
    end
    if (step_restart || pick_burst)
      step <= '0;

    // Flags of the next clock
    slot_ending  <= (phase == PH_INIT && step == 7'(INIT_CYCLES - 2))
                    || ((phase == PH_WRITE || phase == PH_READ) && step == 7'(BURST_CYCLES - 3))
                    || (phase == PH_REFRESH && step == 7'(REFRESH_CYCLES - 3));
    slot_open    <= slot_free_next && !refresh_due_next;
    refresh_go   <= slot_free_next && refresh_due_next;
    step_restart <= (phase == PH_POWER_UP && power_up_count != '0) || (slot_free_next && refresh_due_next);
    read_running <= pick_read || (read_running && step != 7'(BURST_CYCLES - 2));
    refresh_due  <= refresh_due_next;

    // Refresh requests, from the end of the initialization
    refresh_wrap <= init_done && refresh_count == 10'(REFRESH_PERIOD - 2);
    if (init_done)
      refresh_count <= refresh_wrap ? '0 : refresh_count + 1'b1;

    // Read wait, counted up to the clock before the grant. A request made while
    // the client's own read burst runs starts to wait at that burst's last clock,
    // so READ_WAIT_MAX shows the wait behind others only. The count is cleared in
    // the clock after the grant, when no read can be picked or counted.
    if (pick_read) begin
      read_wait       <= (wait_count == 8'hFF) ? 8'hFF : wait_count + 1'b1;
      read_wait_valid <= 1'b1;
    end
    if (rd_grant)
      wait_count <= '0;
    else if (rd_req && !read_running)
      wait_count <= wait_count + 8'(wait_count != 8'hFF);

    // The step is left alone here because power-up, which always follows, clears it
    if (rst_near) begin
      phase          <= PH_POWER_UP;
      power_up_count <= WAIT_BITS'(INIT_WAIT_CYCLES - 1);
      init_done      <= 1'b0;
      refresh_count  <= '0;
      refresh_wrap   <= 1'b0;
      refresh_due    <= 1'b0;
      slot_ending    <= 1'b0;
      slot_open      <= 1'b0;
      refresh_go     <= 1'b0;
      step_restart   <= 1'b1;
      read_running   <= 1'b0;
      last_read      <= 1'b0;
      burst_addr     <= '0;
      wait_count     <= '0;
      read_wait      <= '0;
      wr_grant       <= 1'b0;
      rd_grant       <= 1'b0;
    end
  end

  // Steps that carry a command, decoded a clock ahead. Within the initialization and
  // a burst the step only counts up, and the first step follows a restart or a pick.
  logic step_first;
  logic init_refresh;
  logic init_mode;
  logic transfer_step;
  logic precharge_step;

  always_ff @(posedge clk_sys) begin
    step_first    <= step_restart || pick_burst;
    init_refresh  <= 1'b0;
    for (int k = 0; k < INIT_REFRESHES; k++)
      if (phase == PH_INIT && step == 7'(3 + k * REFRESH_CYCLES - 1))
        init_refresh <= 1'b1;
    init_mode      <= phase == PH_INIT && step == 7'(INIT_MODE_STEP - 1);
    transfer_step  <= (phase == PH_WRITE || phase == PH_READ) && step[2:0] == 3'(FIRST_COMMAND - 1)
                      && step <= 7'(LAST_COMMAND - 1);
    precharge_step <= (phase == PH_READ && step == 7'(READ_PRECHARGE - 1))
                      || (phase == PH_WRITE && step == 7'(WRITE_PRECHARGE - 1));
    if (rst_near) begin
      init_refresh   <= 1'b0;
      init_mode      <= 1'b0;
      transfer_step  <= 1'b0;
      precharge_step <= 1'b0;
    end
  end

  // Command of the current step
  logic [3:0]  command;
  logic [1:0]  command_ba;
  logic [12:0] command_a;

  always_comb begin
    command    = CMD_NOP;
    command_ba = burst_addr[17:16];
    command_a  = '0;
    case (phase)
      PH_INIT: begin
        if (step_first) begin
          command       = CMD_PRECHARGE;
          command_a[10] = 1'b1;
        end else if (init_refresh) begin
          command = CMD_REFRESH;
        end else if (init_mode) begin
          command    = CMD_MODE;
          command_ba = 2'd0;
          command_a  = MODE_WORD;
        end
      end
      PH_WRITE, PH_READ: begin
        if (step_first) begin
          command   = CMD_ACTIVE;
          command_a = burst_addr[15:3];
        end else if (transfer_step) begin
          command        = (phase == PH_READ) ? CMD_READ : CMD_WRITE;
          command_a[8:0] = {burst_addr[2:0], step[5:3], 3'b000};
        end else if (precharge_step) begin
          command = CMD_PRECHARGE;
        end
      end
      PH_REFRESH: begin
        if (step_first)
          command = CMD_REFRESH;
      end
      default: ;
    endcase
  end

  // Write windows, decoded a clock ahead because they enable or drive the 32 data
  // pins. A burst's steps follow one another from its first clock to its last.
  logic write_drive;
  logic write_word;

  always_ff @(posedge clk_sys) begin
    write_drive <= phase == PH_WRITE && step >= 7'(FIRST_COMMAND - 2) && step <= 7'(LAST_WORD - 1);
    write_word  <= phase == PH_WRITE && step >= 7'(FIRST_COMMAND - 1) && step <= 7'(LAST_WORD - 1);
    if (rst_near) begin
      write_drive <= 1'b0;
      write_word  <= 1'b0;
    end
  end

  // Pins
  always_ff @(posedge clk_sys) begin
    {cs_n, ras_n, cas_n, we_n} <= command;
    cke           <= 1'b1;
    ba            <= command_ba;
    a             <= command_a;
    dqm           <= init_done ? 4'h0 : 4'hF;
    dq_oe         <= {32{write_drive}};
    wr_data_en    <= phase == PH_WRITE && step >= 7'(FIRST_COMMAND - 2) && step <= 7'(LAST_WORD - 2);
    wr_done       <= phase == PH_WRITE && step == 7'(BURST_CYCLES - 2);
    // From the command register, so that the pulse to the far counter is one LUT from flops
    refresh_pulse <= {cs_n, ras_n, cas_n, we_n} == CMD_REFRESH;
    if (write_word)
      dq_out <= wr_data;

    if (rst_sys) begin
      {cs_n, ras_n, cas_n, we_n} <= CMD_INHIBIT;
      cke           <= 1'b0;
      dqm           <= 4'hF;
      dq_oe         <= '0;
      wr_data_en    <= 1'b0;
      wr_done       <= 1'b0;
      refresh_pulse <= 1'b0;
    end
  end

  // Read data, taken from dq_in CAPTURE_DELAY clocks after the step of its READ
  logic [CAPTURE_DELAY-1:0] capture_word;
  logic [CAPTURE_DELAY:0]   capture_last;

  always_ff @(posedge clk_sys) begin
    capture_word  <= {capture_word[CAPTURE_DELAY-2:0],
                      phase == PH_READ && step >= 7'(FIRST_COMMAND) && step <= 7'(LAST_WORD)};
    capture_last  <= {capture_last[CAPTURE_DELAY-1:0], phase == PH_READ && step == 7'(LAST_WORD)};
    rd_data_valid <= capture_word[CAPTURE_DELAY-1];
    rd_done       <= capture_last[CAPTURE_DELAY];
    if (capture_word[CAPTURE_DELAY-1])
      rd_data <= dq_in;

    if (rst_sys) begin
      capture_word  <= '0;
      capture_last  <= '0;
      rd_data_valid <= 1'b0;
      rd_done       <= 1'b0;
    end
  end

endmodule
