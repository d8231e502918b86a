package srch_pkg;

  // lane count, supported values 8 and 16
  localparam int LANES = 8;
  localparam int OFFSETS = LANES / 2;
  localparam int POINTS = LANES / 4;
  localparam int HYP_CYCLES = 256 / LANES;
  localparam int JOB_CHIPS = LANES / 4;

  localparam int SLICES = 4;
  localparam int USERS = 128;
  localparam int FINGERS = 128;
  localparam int CANDIDATES = 4;
  localparam int TRACK_SETS = 4;

  // system time
  localparam int CHIP_BITS = 17;
  localparam int PERIOD_CHIPS = 98304;
  localparam int PN_BITS = 15;
  localparam int PN_PERIOD = 32768;
  localparam int LC_BITS = 42;
  localparam int RING_DEPTH = 2048;
  localparam int BLOCK_CHIPS = 256;

  // code generators, Fibonacci form, bit 0 is the next output
  localparam logic [14:0] PNI_START = 15'h5c95;
  localparam logic [14:0] PNQ_START = 15'h5d79;
  localparam logic [14:0] PNI_TAPS = 15'h23a1;
  localparam logic [14:0] PNQ_TAPS = 15'h1c79;
  localparam logic [41:0] LC_TAPS = 42'h00a_8e6f_04ef;
  localparam logic [14:0] PNI_SLEW = 15'h51d0;
  localparam logic [14:0] PNQ_SLEW = 15'h4e3c;
  localparam logic [41:0] LC_SLEW = 42'h205_4737_8277;

  // broadcast start states, valid with bc_first
  typedef struct packed {
    logic [1:0] pass_id;
    logic [14:0] pn_count;
    logic [14:0] pnq_state;
    logic [14:0] pni_state;
    logic [41:0] lc_state;
  } code_state_t;

  // job descriptor, top to slice
  typedef struct packed {
    logic [12:0] tag;
    logic [31:0] threshold;
    logic [1:0] nsym;
    logic [1:0] pass_id;
    logic [8:0] skip;
    logic [10:0] delay;
    logic [41:0] mask;
  } job_t;

  // peak word, slice to top
  typedef struct packed {
    logic [12:0] tag;
    logic last;
    logic empty;
    logic [2:0] offset;
    logic antenna;
    logic [5:0] walsh;
    logic [27:0] energy;
  } peak_t;

  // user table entry
  typedef struct packed {
    logic [1:0] spare;
    logic [1:0] thr_sel;
    logic [1:0] nsym;
    logic [5:0] jobs;
    logic [9:0] start;
    logic [41:0] mask;
  } user_t;

  // finger table entry
  typedef struct packed {
    logic [22:0] spare;
    logic [15:0] energy;
    logic [1:0] misses;
    logic [13:0] position;
    logic antenna;
    logic carrier;
    logic [6:0] user;
  } finger_t;

  // report word types
  localparam logic [3:0] RPT_PEAK = 4'd1;
  localparam logic [3:0] RPT_ASSIGN = 4'd2;
  localparam logic [3:0] RPT_POSITION = 4'd3;
  localparam logic [3:0] RPT_LOST = 4'd4;

endpackage
