// vychegda-str package
package vychegda_pkg;

  // sizing
  parameter int TRIAL_PHASES = 4;
  parameter int LANES = 4;
  parameter int SCAN_CHAINS = 13;

  // sample and word formats
  parameter int SAMPLE_BITS = 8;
  parameter int LANE_WORD_BITS = 46;
  parameter int FIFO_WORDS = 32;
  parameter int INDEX_BITS = 16;
  parameter int WORD_INDEX_BITS = 14;
  parameter int HISTORY_SAMPLES = 4096;

  // timing accumulator
  parameter int FRAC_BITS = 24;
  parameter int POS_BITS = INDEX_BITS + FRAC_BITS;
  parameter int PERIOD_BITS = 26;
  parameter int MU_BITS = 10;

  // symbols, phase and errors
  parameter int SYM_BITS = 12;
  parameter int OUT_BITS = 10;
  parameter int PHASE_BITS = 12;
  parameter int ANGLE_BITS = 16;
  parameter int ERR_BITS = 16;

  // per-symbol tag: {dwell_first, frame_first, pilot, slot, header}
  parameter int TAG_BITS = 5;
  parameter int TAG_HEADER = 0;
  parameter int TAG_SLOT = 1;
  parameter int TAG_PILOT = 2;
  parameter int TAG_FIRST = 3;
  parameter int TAG_DWELL = 4;

  // parameter table
  parameter int TABLE_BITS = 128;
  parameter int PARAM_BITS = 2 * TABLE_BITS;
  parameter int RING_BITS = 28;

  // frame_ctrl states as seen in STATUS
  parameter logic [1:0] STATE_IDLE = 2'd0;
  parameter logic [1:0] STATE_SEARCH = 2'd1;
  parameter logic [1:0] STATE_TRACK = 2'd2;
  parameter logic [1:0] STATE_MISS = 2'd3;

  // register port configuration, core domain
  typedef struct packed {
    logic enable;
    logic loop_enable;
    logic pilot_correct;
    logic branch_gating;
    logic [PERIOD_BITS-1:0] period_nominal;
    logic [4:0] kp_shift;
    logic [4:0] ki_shift;
    logic [3:0] pilot_shift;
    logic [15:0] sof_threshold;
    logic [15:0] pilot_threshold;
    logic [17:0] scramble_x;
    logic [17:0] scramble_xs;
    logic [17:0] scramble_ys;
    logic [9:0] header_radius;
    logic [11:0] lag_min;
  } config_t;

endpackage
