// Segment manager: the slot table, the four leases, the readout queue and the
// segment commands of the bridge. The table sits in block RAM and every change is
// one read-modify-write operation; operations run one at a time in a fixed order
// of priority, so none of them ever sees a stale entry. Scans (allocation, LIST)
// read one slot a clock and hold the table until they end.
module seg_manager
  import sys_pkg::*;
#(
  parameter int MS_CYCLES = 125000
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    eth_reset,
  input  logic                    init_done,

  // Settings
  input  logic                    overwrite,
  input  logic [15:0]             lease_timeout,
  input  logic                    clear_req,
  input  logic [9:0]              clear_slot_count,
  input  logic [16:0]             clear_length,
  output logic                    clear_pending,
  output logic [7:0]              stride,
  output logic [9:0]              slots_used,

  // Drain
  output logic                    alloc_valid,
  output logic                    alloc_deferred,     // overwrite victim chosen, taken at the freeze
  input  logic                    take_req,
  output logic [8:0]              alloc_slot,
  output logic [31:0]             alloc_generation,
  output burst_addr_t             alloc_base,
  output logic                    disarmed,
  input  logic                    drain_busy,
  input  logic                    complete_req,
  input  logic                    complete_dropped,
  input  logic [15:0]             complete_size,
  output logic                    complete_ack,

  // Bridge commands
  input  logic                    seg_cmd_valid,
  input  seg_cmd_t                seg_cmd,
  output logic                    seg_cmd_ready,
  output logic                    seg_list_valid,
  output seg_list_entry_t         seg_list_entry,
  output logic                    seg_rsp_valid,
  output status_e                 seg_rsp_status,
  output status_e                 seg_rsp_release_status,
  output logic [15:0]             seg_rsp_next_slot,
  output logic [15:0]             seg_rsp_count,

  // Readout queue
  output logic [1:0]              q_valid,
  output logic [1:0]              q_push,
  output logic                    q_wr_ptr,
  output logic                    q_flushing,
  output logic [1:0][8:0]         q_slot,
  output logic [1:0][31:0]        q_generation,
  output logic [1:0][31:0]        q_offset,
  output logic [1:0][31:0]        q_length,
  output logic [1:0][15:0]        q_sequence,
  output host_addr_t [1:0]        q_host,
  output burst_addr_t [1:0]       q_base,
  input  logic                    burst_end,
  input  logic                    gen_rd_en,
  input  logic [8:0]              gen_rd_slot,
  output logic [31:0]             gen_rd_data,

  // Counter events
  output logic [31:0]             segment_count,
  output logic                    overwrite_event,
  output logic                    timeout_event,
  output logic                    dropped_event
);

  localparam logic [1:0] SLOT_FREE    = 2'd0;
  localparam logic [1:0] SLOT_WRITTEN = 2'd1;
  localparam logic [1:0] SLOT_READY   = 2'd2;
  localparam logic [1:0] SLOT_LEASED  = 2'd3;

  localparam int LIST_MAX = 60;
  localparam int CYCLE_BITS = $clog2(MS_CYCLES);

  // Slot table
  logic [33:0] table_state [512];   // {state, generation}
  logic [31:0] table_number [512];
  logic [15:0] table_size [512];

  logic [8:0]  tbl_addr;
  logic        tbl_we;
  logic [33:0] tbl_wstate;
  logic [31:0] tbl_wnumber;
  logic [15:0] tbl_wsize;

  logic [33:0] tbl_rstate, tbl_state_q;
  logic [31:0] tbl_rnumber, tbl_number_q;
  logic [15:0] tbl_rsize, tbl_size_q;
  logic [31:0] gen_word;

  // A decision only names the write, and the word is put together from registers
  // in the clock that writes it
  typedef enum logic [1:0] {W_INIT, W_STATE, W_COMPLETE, W_CLAIM} write_kind_e;
  write_kind_e write_kind;
  logic [1:0]  write_state;

  always_ff @(posedge clk) begin
    if (tbl_we) begin
      table_state[tbl_addr]  <= tbl_wstate;
      table_number[tbl_addr] <= tbl_wnumber;
      table_size[tbl_addr]   <= tbl_wsize;
    end
    tbl_rstate  <= table_state[tbl_addr];
    tbl_rnumber <= table_number[tbl_addr];
    tbl_rsize   <= table_size[tbl_addr];
  end

  // Second read port, generation check of the readout engine
  always_ff @(posedge clk) begin
    if (gen_rd_en) gen_word <= table_state[gen_rd_slot][31:0];
  end
  assign gen_rd_data = gen_word;

  // Table data are registered once more before any decision, to keep the block
  // RAM's clock-to-output delay off the compare and increment paths.
  always_ff @(posedge clk) begin
    tbl_state_q  <= tbl_rstate;
    tbl_number_q <= tbl_rnumber;
    tbl_size_q   <= tbl_rsize;
  end

  logic [1:0]  row_state;
  logic [31:0] row_generation;
  logic        row_named;
  assign row_state      = tbl_state_q[33:32];
  assign row_generation = tbl_state_q[31:0];
  assign row_named      = row_state == SLOT_READY || row_state == SLOT_LEASED;

  always_comb begin
    case (write_kind)
      W_INIT:     tbl_wstate = {SLOT_FREE, 32'd0};
      W_CLAIM:    tbl_wstate = {write_state, alloc_generation};
      default:    tbl_wstate = {write_state, row_generation};
    endcase
    case (write_kind)
      W_INIT:     tbl_wnumber = '0;
      W_COMPLETE: tbl_wnumber = segment_count;
      default:    tbl_wnumber = tbl_number_q;
    endcase
    case (write_kind)
      W_INIT, W_CLAIM: tbl_wsize = '0;
      W_COMPLETE:      tbl_wsize = complete_size;
      default:         tbl_wsize = tbl_size_q;
    endcase
  end

  // Leases
  logic [3:0]                  lease_valid;
  logic [3:0][8:0]             lease_slot;
  logic [3:0][31:0]            lease_generation;
  logic [3:0][CYCLE_BITS-1:0]  lease_phase;
  logic [3:0][15:0]            lease_ms;
  logic [3:0]                  lease_busy;
  logic [3:0]                  lease_expired;
  logic [3:0]                  lease_restart;
  logic [1:0][1:0]             q_lease;

  always_comb begin
    for (int l = 0; l < 4; l++)
      lease_busy[l] = (q_valid[0] && q_lease[0] == 2'(l)) || (q_valid[1] && q_lease[1] == 2'(l));
  end

  // Expiry is registered, a clock late, which the check at grant tolerates because
  // nothing but the manager's own operations can restart a timer
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++)
      lease_expired[l] <= lease_valid[l] && !lease_busy[l] && lease_ms[l] >= lease_timeout && !lease_restart[l];
    if (rst) lease_expired <= '0;
  end

  // One clock counter modulo a millisecond serves the four timers. Each lease
  // notes the count when its timer restarts, and its millisecond ends exactly
  // when the counter comes round to that count again. The counter is kept a
  // clock ahead as well, so the end of a millisecond is compared a clock early
  // and the timer's enable comes from a register.
  logic [CYCLE_BITS-1:0] ms_clock, ms_clock_ahead;
  logic [3:0]            lease_hold, ms_tick;

  always_ff @(posedge clk) begin
    ms_clock       <= ms_clock_ahead;
    ms_clock_ahead <= ms_clock_ahead == CYCLE_BITS'(MS_CYCLES - 1) ? '0 : ms_clock_ahead + 1'b1;
    if (rst) begin
      ms_clock       <= '0;
      ms_clock_ahead <= CYCLE_BITS'(1);
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++)
      lease_hold[l] = rst || lease_restart[l] || !lease_valid[l] || lease_busy[l];
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      ms_tick[l] <= !lease_hold[l] && ms_clock_ahead == lease_phase[l];
      if (lease_hold[l]) begin
        lease_phase[l] <= ms_clock;
        lease_ms[l]    <= '0;
      end else if (ms_tick[l]) begin
        lease_ms[l] <= lease_ms[l] + 16'(lease_ms[l] != 16'hFFFF);
      end
    end
  end

  // Lease lookup by the slot of the operation, and the first free lease. A slot
  // has at most one lease, so the hits are one-hot. The slot compares are
  // registered before they are combined, which the decisions allow because the
  // operation's slot and the leases stay as they are from its first clock on.
  logic [3:0]  lookup_hits;
  logic        lookup_hit, lookup_free;
  logic [1:0]  lookup_hit_index, lookup_free_index;
  logic [8:0]  op_slot;
  logic [31:0] op_generation;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) lookup_hits[l] <= lease_valid[l] && lease_slot[l] == op_slot;
  end

  always_comb begin
    lookup_free       = 1'b0;
    lookup_free_index = 2'd0;
    lookup_hit       = |lookup_hits;
    lookup_hit_index = {lookup_hits[3] || lookup_hits[2], lookup_hits[3] || lookup_hits[1]};
    for (int l = 3; l >= 0; l--)
      if (!lease_valid[l]) begin
        lookup_free       = 1'b1;
        lookup_free_index = 2'(l);
      end
  end

  // Sequencer
  typedef enum logic [5:0] {
    M_INIT, M_IDLE,
    M_CLEAR_ADDR, M_CLEAR_WAIT, M_CLEAR_DECIDE, M_CLEAR_WRITE,
    M_COMPLETE_ADDR, M_COMPLETE_WAIT, M_COMPLETE_DECIDE, M_COMPLETE_WRITE,
    M_SCAN, M_CLAIM_SETUP, M_CLAIM_ADDR, M_CLAIM_WAIT, M_CLAIM_DECIDE, M_CLAIM_BASE, M_CLAIM_WRITE,
    M_CMD, M_LIST, M_RELEASE_ADDR, M_RELEASE_WAIT, M_RELEASE_FLAGS, M_RELEASE_MATCH, M_RELEASE_DECIDE,
    M_READ, M_READ_ADDR, M_READ_WAIT, M_READ_FLAGS, M_READ_MATCH, M_READ_DECIDE, M_READ_BASE, M_READ_ACT,
    M_TIMEOUT_ADDR, M_TIMEOUT_WAIT, M_TIMEOUT_FLAGS, M_TIMEOUT_MATCH, M_TIMEOUT_DECIDE, M_RESPOND
  } mstate_e;

  (* fsm_encoding = "one-hot" *) mstate_e state;
  logic [9:0]  sweep;
  logic        sweep_end;

  // Command latch
  logic        cmd_pending;
  seg_cmd_t    cmd;
  logic [32:0] cmd_end;
  status_e     release_status, read_status;
  logic        read_accept, read_shared;
  logic [1:0]  read_lease;

  assign seg_cmd_ready = !rst && !cmd_pending;

  // Set by a command and cleared by its response. Written through its data input,
  // because with an enable and a reset of its own it was placed far from its LUT.
  always_ff @(posedge clk)
    cmd_pending <= !rst && (cmd_pending ? state != M_RESPOND : seg_cmd_valid);

  // Slots of the command against the layout, its first table slot, and whether its
  // range is misaligned, empty or longer than any segment, a clock ahead of their use
  logic first_in_range, name_in_range, release_in_range, cmd_shape_bad;
  logic [8:0] cmd_slot;

  always_ff @(posedge clk) begin
    case (cmd.op)
      SEG_LIST:    cmd_slot <= cmd.first_slot[8:0];
      SEG_RELEASE: cmd_slot <= cmd.name.slot[8:0];
      default:     cmd_slot <= cmd.release_name.slot[8:0];
    endcase
    first_in_range   <= cmd.first_slot < 16'(slots_used);
    name_in_range    <= cmd.name.slot < 16'(slots_used);
    release_in_range <= cmd.release_name.slot < 16'(slots_used);
    cmd_shape_bad    <= cmd.offset[2:0] != 3'd0 || cmd.length[2:0] != 3'd0 || cmd.length == 32'd0
                        || cmd_end[32:19] != 14'd0;
  end

  // Layout
  logic [9:0]  new_slot_count;
  logic [7:0]  new_stride;
  logic [16:0] row_end;
  logic [9:0]  slots_fit;

  // Allocation
  logic        alloc_retry;
  logic        alloc_failed;
  logic [9:0]  issue_slot;
  logic [9:0]  issue_left;          // slots still to read, this one included
  logic        issuing;
  logic [1:0]  scan_pipe;
  logic [1:0][8:0] scan_pipe_slot;
  logic [1:0]  scan_pipe_more;      // LIST slots with slots left after them
  logic        scan_done;           // no slot issued or in flight, registered
  logic        found_free, found_ready;
  logic [8:0]  free_slot, ready_slot;
  logic [31:0] ready_number;
  logic        ready_take;
  logic [8:0]  ready_row_slot;
  logic [31:0] ready_row_number;
  logic        ready_any;
  logic [8:0]  ready_best;
  logic        claim_overwrite;
  logic [8:0]  claim_slot;
  burst_addr_t op_base;

  // Decisions of a read-modify-write, registered from the table word and the leases.
  // The generation compare and the range check take two clocks, the compare in
  // halves and then combined, so the release, read and timeout operations have a
  // clock for them before they decide.
  logic        flag_match, flag_leased, flag_range_bad, flag_busy, flag_lease_busy, flag_expired;
  logic        flag_named, flag_timed_out, flag_lease_expired, generation_low_equal, generation_high_equal;
  logic        flag_hit, flag_free, flag_in_use, range_over;
  logic [1:0]  flag_hit_index, flag_free_index;

  // LIST
  logic [6:0]  list_count;
  logic [15:0] list_next;
  logic        list_stop;
  logic        list_last;

  // Burst ends, and the flush after an Ethernet reset
  logic [1:0]  end_pending;
  logic        flushing;
  logic        q_rd_ptr;
  logic [1:0]  q_count;
  logic [1:0]  timeout_lease, op_lease;
  logic        timeout_any;

  assign q_count    = 2'(q_valid[0]) + 2'(q_valid[1]);
  assign q_flushing = flushing || eth_reset;

  always_comb begin
    timeout_any   = 1'b0;
    timeout_lease = 2'd0;
    for (int l = 3; l >= 0; l--)
      if (lease_expired[l]) begin
        timeout_any   = 1'b1;
        timeout_lease = 2'(l);
      end
  end

  // Base of a slot in SDRAM bursts, eight to a 2 KiB row: slot x stride by shift
  // and add, one stride bit a clock. An operation waits for it where it needs it,
  // which costs a few clocks and keeps a multiplier off the clock's critical path.
  logic        base_start, base_busy;
  logic [8:0]  base_slot;
  logic [7:0]  base_bits;
  logic [16:0] base_addend, base_sum;

  always_ff @(posedge clk) begin
    if (base_start) begin
      base_bits   <= stride;
      base_addend <= 17'(base_slot);
      base_sum    <= '0;
      base_busy   <= 1'b1;
    end else if (base_busy) begin
      if (base_bits[0]) base_sum <= base_sum + base_addend;
      base_addend <= base_addend << 1;
      base_bits   <= base_bits >> 1;
      base_busy   <= base_bits[7:1] != 7'd0;
    end
    if (rst) base_busy <= 1'b0;
  end

  assign op_base = {base_sum[14:0], 3'b000};

  // Oldest ready slot of an allocation scan, in two steps so that the 32-bit age
  // compare reaches no enable. A row is compared in the clock it arrives, with the
  // best so far, or with the row before it when that row won, and the best takes
  // the winner a clock later. The end of the scan sees the last row through
  // ready_any and ready_best.
  always_ff @(posedge clk) begin
    ready_take       <= state == M_SCAN && scan_pipe[1] && row_state == SLOT_READY
                        && (ready_take ? $signed(tbl_number_q - ready_row_number) < 0
                                       : !found_ready || $signed(tbl_number_q - ready_number) < 0);
    ready_row_slot   <= scan_pipe_slot[1];
    ready_row_number <= tbl_number_q;
    found_ready      <= state == M_SCAN && (found_ready || ready_take);
    if (ready_take) begin
      ready_slot   <= ready_row_slot;
      ready_number <= ready_row_number;
    end
  end

  assign ready_any  = found_ready || ready_take;
  assign ready_best = ready_take ? ready_row_slot : ready_slot;

  // End of a scan or LIST, a clock ahead: nothing issued and nothing in flight
  always_ff @(posedge clk) begin
    scan_done <= (state == M_SCAN || state == M_LIST) && !issuing && !scan_pipe[0];
  end

  logic clear_ready;
  logic alloc_needed;
  logic take_needed;
  logic scan_take;
  logic overwrite_seen;
  logic read_busy;
  logic release_named;

  assign clear_ready   = clear_pending && !drain_busy && q_count == 2'd0 && !flushing;
  assign alloc_needed  = !alloc_valid && init_done && !clear_pending && alloc_retry;
  assign take_needed   = alloc_valid && alloc_deferred && take_req && alloc_retry;
  assign read_busy     = q_count == 2'd2 || clear_pending || eth_reset || flushing;
  assign disarmed      = alloc_failed;
  assign release_named = cmd.op == SEG_READ;

  always_ff @(posedge clk) begin
    flag_named      <= row_named;
    generation_low_equal  <= row_generation[15:0] == op_generation[15:0];
    generation_high_equal <= row_generation[31:16] == op_generation[31:16];
    flag_match      <= flag_named && generation_low_equal && generation_high_equal;
    flag_expired    <= flag_timed_out && generation_low_equal && generation_high_equal;
    flag_leased     <= row_state == SLOT_LEASED;
    flag_hit        <= lookup_hit;
    flag_hit_index  <= lookup_hit_index;
    flag_free       <= lookup_free;
    flag_free_index <= lookup_free_index;
    flag_lease_busy <= |(lookup_hits & lease_busy);
    flag_in_use     <= flag_leased && flag_hit && flag_lease_busy;
    range_over      <= cmd_end[18:0] > {tbl_size_q, 3'd0};
    flag_range_bad  <= cmd_shape_bad || range_over;
    flag_busy       <= read_busy;
    flag_timed_out  <= lease_expired[op_lease] && row_state == SLOT_LEASED;
    flag_lease_expired <= lease_expired[op_lease];
  end

  // The idle state acts on a choice registered in the clock before, and waits a
  // clock after each action so that the next choice sees its result. A clear
  // that arrives in the choosing clock holds an allocation off, as its pending
  // flag would in the next one. The take of an overwrite victim goes ahead,
  // because the drain holds the clear off until it has its slot.
  logic       idle_armed;
  logic       go_clear, go_complete, go_alloc, go_cmd, go_pop, go_timeout;
  logic [1:0] go_lease;
  logic [8:0] go_slot;
  logic [31:0] go_generation;

  always_ff @(posedge clk) begin
    logic wants_clear, wants_complete, wants_alloc, wants_cmd, wants_pop;

    wants_clear    = clear_ready;
    wants_complete = complete_req && alloc_valid;
    wants_alloc    = (alloc_needed && !clear_req) || take_needed;
    wants_cmd      = cmd_pending;
    wants_pop      = (end_pending != 2'd0 || burst_end || flushing) && q_count != 2'd0;

    go_clear    <= wants_clear;
    go_complete <= !wants_clear && wants_complete;
    go_alloc    <= !wants_clear && !wants_complete && wants_alloc;
    go_cmd      <= !wants_clear && !wants_complete && !wants_alloc && wants_cmd;
    go_pop      <= !wants_clear && !wants_complete && !wants_alloc && !wants_cmd && wants_pop;
    go_timeout  <= !wants_clear && !wants_complete && !wants_alloc && !wants_cmd && !wants_pop && timeout_any;
    go_lease      <= timeout_lease;
    go_slot       <= lease_slot[timeout_lease];
    go_generation <= lease_generation[timeout_lease];

    idle_armed  <= state == M_IDLE && !(idle_armed && (go_clear || go_complete || go_alloc || go_cmd || go_pop
                                                       || go_timeout));
    if (rst) idle_armed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    logic [1:0] end_next;

    tbl_we          <= 1'b0;
    base_start      <= 1'b0;
    complete_ack    <= 1'b0;
    seg_list_valid  <= 1'b0;
    seg_rsp_valid   <= 1'b0;
    overwrite_event <= 1'b0;
    timeout_event   <= 1'b0;
    dropped_event   <= 1'b0;
    lease_restart   <= '0;
    q_push          <= '0;
    end_next         = end_pending + 2'(burst_end);

    // Commands, clears and burst ends are taken in any state
    if (seg_cmd_valid && seg_cmd_ready) begin
      cmd         <= seg_cmd;
      cmd_end     <= {1'b0, seg_cmd.offset} + {1'b0, seg_cmd.length};
    end
    if (clear_req) begin
      clear_pending  <= 1'b1;
      new_slot_count <= clear_slot_count;
      new_stride     <= 8'd4 + 8'((clear_length + 17'd511) >> 9);
    end

    case (state)
      M_INIT: begin
        tbl_we      <= 1'b1;
        tbl_addr    <= sweep[8:0];
        write_kind  <= W_INIT;
        sweep       <= sweep + 1'b1;
        sweep_end   <= sweep == 10'd510;
        if (sweep_end) state <= M_IDLE;
      end

      M_IDLE: begin
        if (idle_armed) begin
          if (go_clear) begin
            sweep     <= '0;
            sweep_end <= 1'b0;
            row_end   <= 17'(new_stride);
            slots_fit <= '0;
            tbl_addr  <= '0;
            state     <= M_CLEAR_ADDR;
          end
          if (go_complete) begin
            tbl_addr <= alloc_slot;
            state    <= M_COMPLETE_ADDR;
          end
          if (go_alloc) begin
            scan_take   <= take_needed;
            issue_slot  <= '0;
            issue_left  <= slots_used;
            issuing     <= 1'b1;
            scan_pipe   <= '0;
            found_free  <= 1'b0;
            tbl_addr    <= '0;
            state       <= M_SCAN;
          end
          if (go_cmd) state <= M_CMD;
          if (go_pop) begin
            // Burst end: the head leaves the queue and its lease timer restarts
            q_valid[q_rd_ptr] <= 1'b0;
            q_rd_ptr          <= !q_rd_ptr;
            lease_restart[q_lease[q_rd_ptr]] <= 1'b1;
            if (end_next != 2'd0) end_next = end_next - 1'b1;
          end
          if (go_timeout) begin
            op_lease      <= go_lease;
            op_generation <= go_generation;
            tbl_addr      <= go_slot;
            state         <= M_TIMEOUT_ADDR;
          end
        end
        if (flushing && q_count == 2'd0) flushing <= 1'b0;
      end

      // Clear: every slot free, generations kept, and the new layout
      M_CLEAR_ADDR: state <= M_CLEAR_WAIT;
      M_CLEAR_WAIT: state <= M_CLEAR_DECIDE;
      M_CLEAR_DECIDE: begin
        tbl_we      <= 1'b1;
        write_kind  <= W_STATE;
        write_state <= SLOT_FREE;
        if (row_end <= 17'd32768) slots_fit <= slots_fit + 1'b1;
        row_end <= row_end + 17'(new_stride);
        state   <= M_CLEAR_WRITE;
      end
      M_CLEAR_WRITE: begin
        sweep     <= sweep + 1'b1;
        sweep_end <= sweep == 10'd510;
        if (sweep_end) begin
          stride        <= new_stride;
          slots_used    <= (new_slot_count < slots_fit) ? new_slot_count : slots_fit;
          clear_pending <= clear_req;
          lease_valid   <= '0;
          alloc_valid   <= 1'b0;
          alloc_deferred <= 1'b0;
          alloc_retry   <= 1'b1;
          alloc_failed  <= 1'b0;
          state         <= M_IDLE;
        end else begin
          tbl_addr <= tbl_addr + 1'b1;
          state    <= M_CLEAR_ADDR;
        end
      end

      // Drain completion: written to ready, or back to free when dropped
      M_COMPLETE_ADDR: state <= M_COMPLETE_WAIT;
      M_COMPLETE_WAIT: state <= M_COMPLETE_DECIDE;
      M_COMPLETE_DECIDE: begin
        tbl_we      <= 1'b1;
        write_kind  <= W_COMPLETE;
        write_state <= complete_dropped ? SLOT_FREE : SLOT_READY;
        state       <= M_COMPLETE_WRITE;
      end
      M_COMPLETE_WRITE: begin
        if (complete_dropped) dropped_event <= 1'b1;
        else                  segment_count <= segment_count + 1'b1;
        alloc_valid  <= 1'b0;
        alloc_retry  <= 1'b1;
        complete_ack <= 1'b1;
        state        <= M_IDLE;
      end

      // Allocation scan: the lowest free slot, else the oldest ready slot in overwrite mode
      M_SCAN: begin
        scan_pipe      <= {scan_pipe[0], issuing};
        scan_pipe_slot <= {scan_pipe_slot[0], issue_slot[8:0]};
        if (issuing) begin
          issue_slot <= issue_slot + 1'b1;
          issue_left <= issue_left - 1'b1;
          issuing    <= issue_left[9:1] != 9'd0;
          tbl_addr   <= tbl_addr + 1'b1;
        end
        if (scan_pipe[1] && row_state == SLOT_FREE && !found_free) begin
          found_free <= 1'b1;
          free_slot  <= scan_pipe_slot[1];
        end
        // A free slot is taken at once. An overwrite victim stays ready until the
        // freeze, when the drain asks for it and the scan runs again.
        if (scan_done) begin
          if (found_free || (scan_take && overwrite && ready_any)) begin
            claim_slot      <= found_free ? free_slot : ready_best;
            claim_overwrite <= !found_free;
            state           <= M_CLAIM_SETUP;
          end else if (overwrite && ready_any) begin
            alloc_slot     <= ready_best;
            alloc_valid    <= 1'b1;
            alloc_deferred <= 1'b1;
            alloc_failed   <= 1'b0;
            state          <= M_IDLE;
          end else begin
            alloc_retry  <= 1'b0;
            alloc_failed <= 1'b1;
            state        <= M_IDLE;
          end
        end
      end
      M_CLAIM_SETUP: begin
        tbl_addr   <= claim_slot;
        base_slot  <= claim_slot;
        base_start <= 1'b1;
        state      <= M_CLAIM_ADDR;
      end
      M_CLAIM_ADDR: state <= M_CLAIM_WAIT;
      M_CLAIM_WAIT: state <= M_CLAIM_DECIDE;
      M_CLAIM_DECIDE: begin
        tbl_we           <= 1'b1;
        write_kind       <= W_CLAIM;
        write_state      <= SLOT_WRITTEN;
        alloc_slot       <= claim_slot;
        alloc_generation <= row_generation + 1'b1;
        state            <= M_CLAIM_BASE;
      end
      M_CLAIM_BASE: if (!base_busy) state <= M_CLAIM_WRITE;
      M_CLAIM_WRITE: begin
        alloc_base      <= op_base;
        alloc_valid     <= 1'b1;
        alloc_deferred  <= 1'b0;
        alloc_failed    <= 1'b0;
        overwrite_event <= claim_overwrite;
        state           <= M_IDLE;
      end

      // Bridge command
      M_CMD: begin
        release_status <= ST_OK;
        read_status    <= ST_OK;
        list_count     <= '0;
        list_last      <= 1'b0;
        list_stop      <= 1'b0;
        scan_pipe      <= '0;
        case (cmd.op)
          SEG_LIST: begin
            if (first_in_range) begin
              issue_slot <= cmd.first_slot[9:0];
              issue_left <= slots_used - cmd.first_slot[9:0];
              issuing    <= 1'b1;
              tbl_addr   <= cmd_slot;
              state      <= M_LIST;
            end else begin
              state <= M_RESPOND;
            end
          end
          SEG_RELEASE: begin
            op_slot       <= cmd.name.slot[8:0];
            op_generation <= cmd.name.generation;
            if (name_in_range) begin
              tbl_addr <= cmd_slot;
              state    <= M_RELEASE_ADDR;
            end else begin
              read_status <= ST_STALE;
              state       <= M_RESPOND;
            end
          end
          SEG_READ: begin
            op_slot       <= cmd.release_name.slot[8:0];
            op_generation <= cmd.release_name.generation;
            if (cmd.release_valid && release_in_range) begin
              tbl_addr <= cmd_slot;
              state    <= M_RELEASE_ADDR;
            end else begin
              if (cmd.release_valid) release_status <= ST_STALE;
              state <= M_READ;
            end
          end
          default: begin
            read_status <= ST_BAD_COMMAND;
            state       <= M_RESPOND;
          end
        endcase
      end

      M_LIST: begin
        scan_pipe      <= {scan_pipe[0], issuing};
        scan_pipe_slot <= {scan_pipe_slot[0], issue_slot[8:0]};
        scan_pipe_more <= {scan_pipe_more[0], issuing && issue_left[9:1] != 9'd0};
        if (issuing) begin
          issue_slot <= issue_slot + 1'b1;
          issue_left <= issue_left - 1'b1;
          issuing    <= issue_left[9:1] != 9'd0;
          tbl_addr   <= tbl_addr + 1'b1;
        end
        if (scan_pipe[1] && !list_stop && row_named) begin
          seg_list_valid <= 1'b1;
          seg_list_entry <= '{slot: 16'(scan_pipe_slot[1]), state: row_state == SLOT_READY ? 8'd1 : 8'd2,
                              zero: 8'd0, generation: row_generation};
          list_count     <= list_count + 1'b1;
          list_last      <= list_count == 7'(LIST_MAX - 2);
          if (list_last) begin
            list_stop <= 1'b1;
            issuing   <= 1'b0;
          end
        end
        if (scan_done) state <= M_RESPOND;
      end

      // RELEASE, and the release part of a READ
      M_RELEASE_ADDR: state <= M_RELEASE_WAIT;
      M_RELEASE_WAIT:  state <= M_RELEASE_FLAGS;
      M_RELEASE_FLAGS: state <= M_RELEASE_MATCH;
      M_RELEASE_MATCH: state <= M_RELEASE_DECIDE;
      M_RELEASE_DECIDE: begin
        if (!flag_match) begin
          if (release_named) release_status <= ST_STALE;
          else               read_status    <= ST_STALE;
        end else if (flag_in_use) begin
          if (release_named) release_status <= ST_IN_USE;
          else               read_status    <= ST_IN_USE;
        end else begin
          tbl_we      <= 1'b1;
          write_kind  <= W_STATE;
          write_state <= SLOT_FREE;
          if (flag_hit) lease_valid[flag_hit_index] <= 1'b0;
          alloc_retry <= 1'b1;
        end
        state <= release_named ? M_READ : M_RESPOND;
      end

      // Read part of a READ
      M_READ: begin
        op_slot       <= cmd.name.slot[8:0];
        op_generation <= cmd.name.generation;
        if (name_in_range) begin
          tbl_addr <= cmd.name.slot[8:0];
          state    <= M_READ_ADDR;
        end else begin
          read_status <= ST_STALE;
          state       <= M_RESPOND;
        end
      end
      M_READ_ADDR: begin
        base_slot  <= cmd.name.slot[8:0];
        base_start <= 1'b1;
        state      <= M_READ_WAIT;
      end
      M_READ_WAIT: state <= M_READ_FLAGS;
      M_READ_FLAGS: state <= M_READ_MATCH;
      M_READ_MATCH: state <= M_READ_DECIDE;
      M_READ_DECIDE: begin
        read_accept <= 1'b0;
        read_lease  <= flag_hit ? flag_hit_index : flag_free_index;
        read_shared <= flag_hit;
        if (!flag_match) begin
          read_status <= ST_STALE;
        end else if (flag_range_bad) begin
          read_status <= ST_RANGE;
        end else if (flag_busy) begin
          read_status <= ST_BUSY;
        end else if (!flag_hit && !flag_free) begin
          read_status <= ST_NO_LEASE;
        end else begin
          read_accept <= 1'b1;
        end
        state <= M_READ_BASE;
      end
      M_READ_BASE: if (!base_busy) state <= M_READ_ACT;

      // Accepted: lease taken or shared, burst queued
      M_READ_ACT: begin
        if (read_accept) begin
          if (!read_shared) begin
            lease_valid[read_lease]      <= 1'b1;
            lease_slot[read_lease]       <= cmd.name.slot[8:0];
            lease_generation[read_lease] <= cmd.name.generation;
            tbl_we      <= 1'b1;
            write_kind  <= W_STATE;
            write_state <= SLOT_LEASED;
          end
          lease_restart[read_lease] <= 1'b1;
          q_lease[q_wr_ptr]      <= read_lease;
          q_valid[q_wr_ptr]      <= 1'b1;
          q_push[q_wr_ptr]       <= 1'b1;
          q_slot[q_wr_ptr]       <= cmd.name.slot[8:0];
          q_generation[q_wr_ptr] <= cmd.name.generation;
          q_offset[q_wr_ptr]     <= cmd.offset;
          q_length[q_wr_ptr]     <= cmd.length;
          q_sequence[q_wr_ptr]   <= cmd.seq_low;
          q_host[q_wr_ptr]       <= cmd.host;
          q_base[q_wr_ptr]       <= op_base;
          q_wr_ptr               <= !q_wr_ptr;
        end
        state <= M_RESPOND;
      end

      // Lease timeout, checked again when granted
      M_TIMEOUT_ADDR: state <= M_TIMEOUT_WAIT;
      M_TIMEOUT_WAIT:  state <= M_TIMEOUT_FLAGS;
      M_TIMEOUT_FLAGS: state <= M_TIMEOUT_MATCH;
      M_TIMEOUT_MATCH: state <= M_TIMEOUT_DECIDE;
      M_TIMEOUT_DECIDE: begin
        if (flag_lease_expired) begin
          if (flag_expired) begin
            tbl_we      <= 1'b1;
            write_kind  <= W_STATE;
            write_state <= SLOT_READY;
          end
          lease_valid[op_lease] <= 1'b0;
          timeout_event <= 1'b1;
          alloc_retry   <= 1'b1;
        end
        state <= M_IDLE;
      end

      M_RESPOND: begin
        seg_rsp_valid          <= 1'b1;
        seg_rsp_status         <= read_status;
        seg_rsp_release_status <= release_status;
        seg_rsp_next_slot      <= cmd.op == SEG_LIST ? list_next : 16'd0;
        seg_rsp_count          <= cmd.op == SEG_LIST ? 16'(list_count) : 16'd0;
        list_next              <= 16'hFFFF;
        state                  <= M_IDLE;
      end

      default: state <= M_IDLE;
    endcase

    // The slot after the last entry of a LIST that stops with slots left
    if (scan_pipe_more[1] && row_named && list_last)
      list_next <= 16'(scan_pipe_slot[1]) + 1'b1;

    // A change of OVERWRITE can make a slot available
    overwrite_seen <= overwrite;
    if (overwrite != overwrite_seen) alloc_retry <= 1'b1;

    // An Ethernet reset drops every queued burst, and the pops above take them out
    end_pending <= eth_reset ? 2'd0 : end_next;
    if (eth_reset) flushing <= 1'b1;

    if (rst) begin
      state            <= M_INIT;
      sweep            <= '0;
      sweep_end        <= 1'b0;
      issuing          <= 1'b0;
      tbl_we           <= 1'b0;
      tbl_addr         <= '0;
      scan_pipe_more   <= '0;
      list_last        <= 1'b0;
      list_next        <= 16'hFFFF;
      clear_pending    <= 1'b0;
      new_slot_count   <= 10'd512;
      new_stride       <= 8'd132;
      stride           <= 8'd132;
      slots_used       <= 10'd248;
      alloc_valid      <= 1'b0;
      alloc_deferred   <= 1'b0;
      alloc_retry      <= 1'b1;
      alloc_failed     <= 1'b0;
      overwrite_seen   <= 1'b0;
      alloc_slot       <= '0;
      alloc_generation <= '0;
      alloc_base       <= '0;
      lease_valid      <= '0;
      q_valid          <= '0;
      q_wr_ptr         <= 1'b0;
      q_rd_ptr         <= 1'b0;
      end_pending      <= '0;
      flushing         <= 1'b0;
      segment_count    <= '0;
      seg_list_valid   <= 1'b0;
      seg_rsp_valid    <= 1'b0;
      complete_ack     <= 1'b0;
    end
  end

endmodule
