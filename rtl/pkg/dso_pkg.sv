// Shared constants, record types and setting identifiers of the acquisition image
package dso_pkg;

  // Chain geometry
  localparam int NUM_CHANNELS    = 4;
  localparam int SAMPLES_PER_BLK = 8;
  localparam int MAX_EDGES       = 3;
  localparam int MAX_BITS        = 3;

  // Fixed latencies of the trigger domain, in trigger clocks (blocks of 8 samples).
  // A data block that enters the chain in clock g is decided by the qualifier in
  // clock g + DECISION_LATENCY, whatever the mode.
  localparam int DECISION_LATENCY = 30;
  localparam int RELEASE_LATENCY  = 256;   // L, in samples
  localparam int LOOP_DELAY       = 3;     // E(b - LOOP_DELAY) is used in the update after block b

  // Latency of each chain unit, from the clock in which a block is presented at
  // its input to the clock in which the unit's registered output for that block
  // is presented. The chain pads the rest up to DECISION_LATENCY.
  localparam int LAT_CORR_FILTER = 5;
  localparam int LAT_EDGE        = 9;
  localparam int LAT_LOOP        = 5;
  localparam int LAT_SYMBOL      = 5;
  localparam int LAT_QUALIFIER   = 4;
  localparam int LAT_CHAIN_INPUT = 1;
  localparam int LAT_CHAIN_PAD   = DECISION_LATENCY - LAT_CHAIN_INPUT - LAT_CORR_FILTER - LAT_EDGE
                                   - LAT_LOOP - LAT_SYMBOL - LAT_QUALIFIER;

  // Ring
  localparam int RING_WORDS   = 8192;
  localparam int RING_SAMPLES = RING_WORDS * SAMPLES_PER_BLK;

  // Time formats
  //   sample index      64 bits, never wraps
  //   short time        32 bits {index[23:0], fraction[7:0]}, modular
  //   fine time         loop arithmetic in 2^-14 sample, held relative to the block start
  localparam int FRAC_BITS      = 8;
  localparam int FINE_FRAC_BITS = 14;
  localparam int FINE_SHIFT     = FINE_FRAC_BITS - FRAC_BITS;
  localparam int FINE_DROP      = 20 - FINE_FRAC_BITS;   // PERIOD register bits below fine time

  typedef logic [63:0] sample_index_t;
  typedef logic [31:0] short_time_t;

  // Filter and detector formats
  typedef logic signed [8:0]  offset_code_t;   // x - offset
  typedef logic signed [17:0] tap_eff_t;       // s4.14, gain folded in
  typedef logic signed [15:0] filt_t;          // s12.4

  // Tag that travels with every block through the chain
  typedef struct packed {
    logic        valid;      // block holds valid samples
    logic        first;      // first valid block of a run
    logic        apply;      // the applied settings take effect at this block
    logic [20:0] blk;        // block index bits [20:0], sample index bits [23:3]
  } blk_tag_t;

  // Trigger modes
  typedef enum logic [2:0] {
    MODE_OFF        = 3'd0,
    MODE_PATTERN    = 3'd1,
    MODE_CODE_ERR   = 3'd2,
    MODE_DISP_ERR   = 3'd3,
    MODE_ANY_ERR    = 3'd4,
    MODE_EDGE       = 3'd5,
    MODE_LEVEL      = 3'd6,
    MODE_SEQUENCE   = 3'd7
  } trig_mode_e;

  // Setting identifiers, as carried in the event list
  typedef enum logic [7:0] {
    SET_OFFSET      = 8'h01,
    SET_GAIN        = 8'h02,
    SET_TAP0        = 8'h03,
    SET_TAP1        = 8'h04,
    SET_THRESHOLD   = 8'h05,
    SET_HYSTERESIS  = 8'h06,
    SET_CORR_BANK   = 8'h07,
    SET_PERIOD      = 8'h08,
    SET_KP          = 8'h09,
    SET_KI          = 8'h0A,
    SET_INVERT      = 8'h0B,
    SET_LOCK_COUNT  = 8'h0C,
    SET_MODE        = 8'h0D,
    SET_EDGE_POL    = 8'h0E,
    SET_LEVEL_TIME  = 8'h0F,
    SET_LEVEL_POL   = 8'h10,
    SET_HOLDOFF     = 8'h11,
    SET_PAT_LENGTH  = 8'h12,
    SET_SEQ_A_LENGTH   = 8'h13,
    SET_SEQ_B_LENGTH   = 8'h14,
    SET_SEQ_LIMIT_KIND = 8'h15,
    SET_SEQ_LIMIT      = 8'h16,
    SET_PAT_VALUE   = 8'h20,   // + entry 0..15
    SET_PAT_MASK    = 8'h30,   // + entry 0..15
    SET_PRE         = 8'h40,   // system, channel 4
    SET_LENGTH      = 8'h41,
    SET_SOURCES     = 8'h42
  } setting_id_e;

  // Event list kinds
  typedef enum logic [4:0] {
    EV_SET      = 5'd1,
    EV_INVALID  = 5'd2,
    EV_VALID    = 5'd3,
    EV_ARM      = 5'd4,
    EV_FORCE    = 5'd5,
    EV_TRIGGER  = 5'd6,
    EV_RETRAIN  = 5'd7,
    EV_DROP     = 5'd8,
    EV_SEQUENCE = 5'd9
  } event_kind_e;

  typedef struct packed {
    sample_index_t index;
    logic [2:0]    channel;
    event_kind_e   kind;
    logic [7:0]    field;
    logic [31:0]   value;
  } event_rec_t;

  // Per-channel settings as applied in the trigger domain
  typedef struct packed {
    logic [7:0]        offset;
    tap_eff_t          tap0_eff;
    tap_eff_t          tap1_eff;
    filt_t             threshold;
    logic [15:0]       hysteresis;
    logic              corr_bank;
    logic [31:0]       period;       // nominal bit period, 2^-20 sample
    logic [3:0]        kp;
    logic [4:0]        ki;
    logic              invert;
    logic [3:0]        lock_count;
    trig_mode_e        mode;
    logic [1:0]        edge_pol;     // bit 0 rising, bit 1 falling
    logic [19:0]       level_time;   // samples
    logic              level_pol;
    logic [23:0]       holdoff;      // samples
    logic [4:0]        pat_length;   // 1..16
    logic [15:0][8:0]  pat_value;    // {K, data}
    logic [15:0][8:0]  pat_mask;
    logic [3:0]        seq_a_length;      // PA, 1..8
    logic [3:0]        seq_b_length;      // PB, 1..8
    logic              seq_limit_kind;    // 0 time, 1 count
    logic [27:0]       seq_limit;         // samples or symbols
    // The apply of these settings carries a SET of a sequence setting (mode, PA,
    // PB, limit kind or limit), and of the mode, PA or PB
    logic              seq_written;
    logic              seq_shape_written;
  } chan_settings_t;

  // Register values after reset
  localparam logic [7:0]  RESET_OFFSET      = 8'd0;
  localparam logic [15:0] RESET_GAIN        = 16'h4000;
  localparam logic [15:0] RESET_TAP0        = 16'h4000;
  localparam logic [15:0] RESET_TAP1        = 16'h0000;
  localparam logic [15:0] RESET_THRESHOLD   = 16'h0000;
  localparam logic [15:0] RESET_HYSTERESIS  = 16'h0000;
  localparam logic [31:0] RESET_PERIOD      = 32'h0040_0000;   // 4 samples, 125 Mb/s
  localparam logic [3:0]  RESET_KP          = 4'd3;
  localparam logic [4:0]  RESET_KI          = 5'd10;
  localparam logic [3:0]  RESET_LOCK_COUNT  = 4'd2;
  localparam logic [1:0]  RESET_EDGE_POL    = 2'b11;
  localparam logic [19:0] RESET_LEVEL_TIME  = 20'd64;
  localparam logic        RESET_LEVEL_POL   = 1'b1;
  localparam logic [4:0]  RESET_PAT_LENGTH  = 5'd1;
  localparam logic [8:0]  RESET_PAT_VALUE   = 9'h1BC;          // K28.5
  localparam logic [8:0]  RESET_PAT_MASK    = 9'h1FF;
  localparam logic [3:0]  RESET_SEQ_A_LENGTH = 4'd1;
  localparam logic [3:0]  RESET_SEQ_B_LENGTH = 4'd1;
  localparam logic [27:0] RESET_SEQ_LIMIT    = 28'd1024;
  localparam logic [16:0] RESET_PRE         = 17'd32768;
  localparam logic [16:0] RESET_LENGTH      = 17'd65536;
  localparam logic [3:0]  RESET_SOURCES     = 4'hF;

  // Edge detector output, one slot of up to MAX_EDGES per block
  typedef struct packed {
    logic        valid;
    logic        rising;
    logic [2:0]  pos;        // sample n within the block, crossing lies between n-1 and n
    logic [7:0]  raw;        // interpolated distance back from n, 1/256 sample
    logic [7:0]  corr;       // after the correction table
    short_time_t stamp;      // edge time, short format
  } edge_rec_t;

  // Slicer output, one slot of up to MAX_BITS per block
  typedef struct packed {
    logic        valid;
    logic        value;
    short_time_t start;
    short_time_t stop;
  } bit_rec_t;

  // Decoder output, at most one per block
  typedef struct packed {
    logic        valid;
    logic [9:0]  code;       // code[9] = a, transmitted first
    logic        k;
    logic [7:0]  data;
    logic        code_err;
    logic        disp_err;
    short_time_t start;
    short_time_t stop;
  } symbol_rec_t;

  // Qualifier decision, at most one per block
  typedef struct packed {
    logic          valid;
    trig_mode_e    mode;
    sample_index_t index;
    logic [7:0]    frac;
  } trig_event_t;

  // Register bus, after section 6.3 of the reference dissertation, with an error response.
  // The master mux sets master (0 bridge, 1 debug), whatever a master drives there.
  typedef struct packed {
    logic        master;
    logic        en;
    logic        read;
    logic [15:0] addr;
    logic [31:0] wdata;
  } bus_req_t;

  typedef struct packed {
    logic        ack;
    logic        err;
    logic [31:0] rdata;
  } bus_rsp_t;

endpackage
