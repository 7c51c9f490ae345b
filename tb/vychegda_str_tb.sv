// vychegda-str top-level testbench
`timescale 1ns/1ps

module vychegda_str_tb;
  import vychegda_pkg::*;

  // signal scale and limits
  localparam real PI = 3.14159265358979323846;
  localparam real UNIT = 64.0;
  localparam real OUT_UNIT = 4.0 * UNIT;
  localparam real PULSE_SPAN = 8.0;
  localparam int LEAD_BEFORE = 10;
  localparam int SETTLE_SYMBOLS = 180;
  localparam real ENTRY_MARGIN = 24.0;
  localparam real DECODE_SPAN = 229.0;
  localparam real DECODE_MARGIN = 48.0;
  localparam real FRAME_READY = 515.0;
  localparam real REACH_MARGIN = 160.0;
  localparam real ERROR_LIMIT = 0.2;
  localparam real RMS_LIMIT = 0.08;
  localparam int ERROR_STOP = 20;
  localparam int SCRAMBLE_CODE = 1234;
  localparam logic [25:0] SOF_FIELD = 26'h18D2E82;
  localparam int LFSR_PERIOD = 262143;
  localparam int NEIGHBOR_AGE = 32;
  localparam real NEIGHBOR_DRIFT_ERROR = 1.02;
  localparam real STEADY_WINDOW_US = 10.0;
  localparam real PILOT_END_MARGIN = 160.0;
  localparam int PILOT_TO_UPDATE = 3;
  localparam real DISPLACEMENT = 1.0;

  // The reference model's loop holds the mean timing error within 3
  // milli-symbol and peaks at 6.5. The estimator adds its own spread, because
  // the 3% error vector of the interpolation moves a 128-symbol mean by about
  // 2 milli-symbol, 6 at three sigma. The limits are 6 for the mean of a
  // dwell and 15 for any 128-symbol window, which also covers the loop's
  // settling after the first checked symbol.
  localparam int TIMING_WINDOW = 128;
  localparam real TIMING_MEAN_LIMIT = 0.006;
  localparam real TIMING_WINDOW_LIMIT = 0.015;

  // loop response
  localparam int ACCUMULATOR_TO_CAPTURE = 8;
  localparam int PHASE_TO_INTERPOLATOR = 4;
  localparam int LOOP_LATENCY_LIMIT = 24;

  // register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_PERIOD_NOMINAL = 8'h02;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h03;
  localparam logic [7:0] ADDR_SOF_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_PILOT_THRESHOLD = 8'h05;
  localparam logic [7:0] ADDR_SCRAMBLE_X = 8'h06;
  localparam logic [7:0] ADDR_SCRAMBLE_XS = 8'h07;
  localparam logic [7:0] ADDR_SCRAMBLE_YS = 8'h08;
  localparam logic [7:0] ADDR_HEADER_RADIUS = 8'h09;
  localparam logic [7:0] ADDR_LAG_MIN = 8'h0A;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_PLS_CODE = 8'h11;
  localparam logic [7:0] ADDR_PERIOD_ESTIMATE = 8'h12;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h13;
  localparam logic [7:0] ADDR_SYMBOL_COUNT = 8'h14;
  localparam logic [7:0] ADDR_PILOT_COUNT = 8'h15;
  localparam logic [7:0] ADDR_TABLE_DATA0 = 8'h20;
  localparam logic [7:0] ADDR_TABLE_WRITE = 8'h24;
  localparam logic [7:0] ADDR_TABLE_READ = 8'h25;

  // register reset values
  localparam logic [31:0] RESET_ID = 32'h56535452;
  localparam logic [31:0] RESET_CONTROL = 32'h0000000E;
  localparam logic [31:0] RESET_PERIOD_NOMINAL = 32'h020CCCCD;
  localparam logic [31:0] RESET_LOOP_GAIN = 32'h00040C04;
  localparam logic [31:0] RESET_SOF_THRESHOLD = 32'h00005024;
  localparam logic [31:0] RESET_PILOT_THRESHOLD = 32'h00000780;
  localparam logic [31:0] RESET_SCRAMBLE_XS = 32'h00001008;
  localparam logic [31:0] RESET_SCRAMBLE_YS = 32'h0002FAA8;
  localparam logic [31:0] RESET_HEADER_RADIUS = 32'h00000100;
  localparam logic [31:0] RESET_LAG_MIN = 32'h00000260;

  // STATUS fields
  localparam logic [31:0] STATUS_STATE = 32'h00000003;
  localparam logic [31:0] STATUS_LOCKED = 32'h00000004;
  localparam logic [31:0] STATE_TRACK = 32'h00000002;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h000000F0;
  localparam logic [31:0] STATUS_LANE_ERROR = 32'h00000100;
  localparam logic [31:0] STATUS_HEADER_MISS = 32'h00000400;
  localparam logic [31:0] STATUS_STICKY = 32'h000007F0;

  // PLS codes of the runs
  localparam int CODE_QPSK = 8'h14;
  localparam int CODE_QPSK_SHORT = 8'h15;
  localparam int CODE_8PSK = 8'h4A;
  localparam int CODE_8PSK_SHORT = 8'h4B;
  localparam int CODE_16APSK = 8'h9C;
  localparam int CODE_16APSK_LONG = 8'h9D;
  localparam int CODE_32APSK = 8'hD3;
  localparam int CODE_SPARE = 8'hEE;
  localparam int CODE_HEADER_ONLY = 8'h61;
  localparam int CODE_QPSK_16 = 8'h16;

  // decision sets
  localparam int SET_HEADER = 0;
  localparam int SET_QPSK = 1;
  localparam int SET_8PSK = 2;
  localparam int SET_16APSK = 3;
  localparam int SET_32APSK = 4;
  localparam int SET_128APSK = 5;
  localparam int SET_256APSK = 6;
  localparam int SETS = 7;
  localparam int RINGS = 8;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic fe_clk [4];
  logic [7:0] lane_i [4];
  logic [7:0] lane_q [4];
  logic lane_frame [4];
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_fe_n [4];
  logic [9:0] cr_sym0_i;
  logic [9:0] cr_sym0_q;
  logic [9:0] cr_sym1_i;
  logic [9:0] cr_sym1_q;
  logic [1:0] cr_valid;
  logic [1:0] cr_slot;
  logic [1:0] cr_pilot;
  logic [7:0] cr_pls_code;
  logic [11:0] cr_phase = 12'd0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  vychegda_str dut (
    .fe_clk0(fe_clk[0]),
    .fe_clk1(fe_clk[1]),
    .fe_clk2(fe_clk[2]),
    .fe_clk3(fe_clk[3]),
    .fe_lane0_i(lane_i[0]),
    .fe_lane0_q(lane_q[0]),
    .fe_lane0_frame(lane_frame[0]),
    .fe_lane1_i(lane_i[1]),
    .fe_lane1_q(lane_q[1]),
    .fe_lane1_frame(lane_frame[1]),
    .fe_lane2_i(lane_i[2]),
    .fe_lane2_q(lane_q[2]),
    .fe_lane2_frame(lane_frame[2]),
    .fe_lane3_i(lane_i[3]),
    .fe_lane3_q(lane_q[3]),
    .fe_lane3_frame(lane_frame[3]),
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .rst_core_n(rst_core_n),
    .rst_fe0_n(rst_fe_n[0]),
    .rst_fe1_n(rst_fe_n[1]),
    .rst_fe2_n(rst_fe_n[2]),
    .rst_fe3_n(rst_fe_n[3]),
    .rst_cfg_n(rst_cfg_n),
    .cr_sym0_i(cr_sym0_i),
    .cr_sym0_q(cr_sym0_q),
    .cr_sym1_i(cr_sym1_i),
    .cr_sym1_q(cr_sym1_q),
    .cr_valid(cr_valid),
    .cr_slot(cr_slot),
    .cr_pilot(cr_pilot),
    .cr_pls_code(cr_pls_code),
    .cr_phase(cr_phase),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // run state and error reporting
  // ------------------------------------------------------------------

  string test_name = "workload";
  real period_ns = 0.8889;
  longint core_fs = 888900;
  longint fe_fs = 2666700;
  longint cfg_fs = 10000000;
  longint lane_phase_fs [4];
  bit lane_running [4];
  longint first_cycle = 64'd1 << 40;
  longint core_cycle = 0;
  int error_count = 0;
  bit finished = 1'b0;

  // Copy $realtime first, as Verilator scales it in whole units inside an expression.
  function automatic longint now_ps();
    real now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_ps(longint target);
    longint now = now_ps();
    if (target > now) begin
      #((target - now) / 1000.0);
    end
  endtask

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("[%0.3f ns] ERROR: %s", $realtime, text);
    if (error_count >= ERROR_STOP) begin
      finish_run();
    end
  endfunction

  // ------------------------------------------------------------------
  // pseudo-random numbers, independent of the simulator's seeding
  // ------------------------------------------------------------------

  localparam longint unsigned RANDOM_SEED = 64'h9E3779B97F4A7C15;

  longint unsigned random_state = RANDOM_SEED;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  // ------------------------------------------------------------------
  // constellations, PLS codes and scrambling
  // ------------------------------------------------------------------

  int ring_count [SETS];
  real ring_radius [SETS][RINGS];
  int ring_points [SETS][RINGS];
  int ring_offset [SETS][RINGS];
  int point_count [SETS];
  real point_re [SETS][256];
  real point_im [SETS][256];
  bit set_dense [SETS];

  int code_set [256];
  int code_slots [256];
  bit code_pilots [256];

  bit x_sequence [];
  bit y_sequence [];

  function automatic void define_set(int set, int rings, real ratio1, real ratio2,
                                     int points0, int points1, int points2,
                                     int offset0, int offset1, int offset2);
    real energy;
    real inner;
    int total;
    ring_count[set] = rings;
    ring_points[set][0] = points0;
    ring_points[set][1] = points1;
    ring_points[set][2] = points2;
    ring_offset[set][0] = offset0;
    ring_offset[set][1] = offset1;
    ring_offset[set][2] = offset2;

    // normalize to unit mean energy
    total = points0 + (rings > 1 ? points1 : 0) + (rings > 2 ? points2 : 0);
    energy = points0;
    if (rings > 1) begin
      energy += points1 * ratio1 * ratio1;
    end
    if (rings > 2) begin
      energy += points2 * ratio2 * ratio2;
    end
    inner = $sqrt(total / energy);
    ring_radius[set][0] = inner;
    ring_radius[set][1] = inner * ratio1;
    ring_radius[set][2] = inner * ratio2;

    // list the points
    point_count[set] = 0;
    for (int ring = 0; ring < rings; ring++) begin
      for (int k = 0; k < ring_points[set][ring]; k++) begin
        real angle = 2.0 * PI * (k + ring_offset[set][ring] / 4.0) / ring_points[set][ring];
        point_re[set][point_count[set]] = ring_radius[set][ring] * $cos(angle);
        point_im[set][point_count[set]] = ring_radius[set][ring] * $sin(angle);
        point_count[set]++;
      end
    end
  endfunction

  // Rings of the reference model's 128APSK and 256APSK, at unit mean energy.
  // Their points lie closer together than the interpolation error, so the
  // checker does not decide their symbols.
  function automatic void define_rings(int set, int rings, int points [RINGS], int offsets [RINGS],
                                       real radii [RINGS]);
    real energy = 0.0;
    int total = 0;
    ring_count[set] = rings;
    set_dense[set] = 1'b1;
    for (int ring = 0; ring < rings; ring++) begin
      total += points[ring];
      energy += points[ring] * radii[ring] * radii[ring];
    end
    point_count[set] = 0;
    for (int ring = 0; ring < rings; ring++) begin
      ring_points[set][ring] = points[ring];
      ring_offset[set][ring] = offsets[ring];
      ring_radius[set][ring] = radii[ring] * $sqrt(total / energy);
      for (int k = 0; k < points[ring]; k++) begin
        real angle = 2.0 * PI * (k + offsets[ring] / 4.0) / points[ring];
        point_re[set][point_count[set]] = ring_radius[set][ring] * $cos(angle);
        point_im[set][point_count[set]] = ring_radius[set][ring] * $sin(angle);
        point_count[set]++;
      end
    end
  endfunction

  function automatic void define_code(int code, int set, int slots, bit pilots);
    code_set[code] = set;
    code_slots[code] = slots;
    code_pilots[code] = pilots;
  endfunction

  function automatic void define_signals();
    define_set(SET_HEADER, 1, 1.0, 1.0, 4, 0, 0, 2, 0, 0);
    define_set(SET_QPSK, 1, 1.0, 1.0, 4, 0, 0, 2, 0, 0);
    define_set(SET_8PSK, 1, 1.0, 1.0, 8, 0, 0, 0, 0, 0);
    define_set(SET_16APSK, 2, 2.57, 1.0, 4, 12, 0, 2, 2, 0);
    define_set(SET_32APSK, 3, 2.53, 4.30, 4, 12, 16, 2, 2, 0);
    define_rings(SET_128APSK, 6, '{16, 16, 16, 16, 16, 48, 0, 0}, '{0, 2, 0, 2, 0, 2, 0, 0},
                 '{1.0, 1.7, 2.3, 2.9, 3.5, 4.3, 0.0, 0.0});
    define_rings(SET_256APSK, 8, '{32, 32, 32, 32, 32, 32, 32, 32}, '{0, 2, 0, 2, 0, 2, 0, 2},
                 '{1.0, 1.6, 2.2, 2.8, 3.4, 4.0, 4.6, 5.2});

    define_code(CODE_QPSK, SET_QPSK, 17, 1'b1);
    define_code(CODE_QPSK_SHORT, SET_QPSK, 9, 1'b0);
    define_code(CODE_8PSK, SET_8PSK, 33, 1'b1);
    define_code(CODE_8PSK_SHORT, SET_8PSK, 9, 1'b0);
    define_code(CODE_16APSK, SET_16APSK, 17, 1'b1);
    define_code(CODE_16APSK_LONG, SET_16APSK, 33, 1'b1);
    define_code(CODE_32APSK, SET_32APSK, 17, 1'b1);
    define_code(CODE_SPARE, SET_8PSK, 9, 1'b0);
    define_code(CODE_HEADER_ONLY, SET_QPSK, 0, 1'b1);
    define_code(CODE_QPSK_16, SET_QPSK, 16, 1'b1);

    // DVB-S2 Gold sequences, x(0) = 1 and y(0..17) = 1
    x_sequence = new[LFSR_PERIOD];
    y_sequence = new[LFSR_PERIOD];
    for (int i = 0; i < 18; i++) begin
      x_sequence[i] = (i == 0);
      y_sequence[i] = 1'b1;
    end
    for (int i = 0; i < LFSR_PERIOD - 18; i++) begin
      x_sequence[i + 18] = x_sequence[i + 7] ^ x_sequence[i];
      y_sequence[i + 18] = y_sequence[i + 10] ^ y_sequence[i + 7] ^ y_sequence[i + 5] ^ y_sequence[i];
    end
  endfunction

  function automatic logic [31:0] scramble_state(bit use_y, int start);
    logic [31:0] state = '0;
    for (int i = 0; i < 18; i++) begin
      state[i] = use_y ? y_sequence[(start + i) % LFSR_PERIOD] : x_sequence[(start + i) % LFSR_PERIOD];
    end
    return state;
  endfunction

  function automatic int scramble_phase(int number, int index);
    bit z_now;
    bit z_far;
    z_now = x_sequence[(index + number) % LFSR_PERIOD] ^ y_sequence[index % LFSR_PERIOD];
    z_far = x_sequence[(index + 131072 + number) % LFSR_PERIOD] ^ y_sequence[(index + 131072) % LFSR_PERIOD];
    return 2 * z_far + z_now;
  endfunction

  function automatic logic [63:0] pls_bits(int code);
    logic [63:0] bits;
    logic [7:0] p;
    logic [63:0] pattern_bits;
    p = code[7:0];
    pattern_bits = 64'h719D83C953422DFA;
    for (int i = 0; i < 32; i++) begin
      logic [4:0] n;
      logic y;
      logic g;
      n = i[4:0];
      y = p[7] ^ (p[6] & n[4]) ^ (p[5] & n[3]) ^ (p[4] & n[2]) ^ (p[3] & n[1]) ^ (p[2] & n[0]);
      g = p[0] & ((n[4] & n[3]) ^ (n[2] & n[1]));
      bits[63 - 2 * i] = y ^ g ^ pattern_bits[63 - 2 * i];
      bits[63 - (2 * i + 1)] = y ^ g ^ p[1] ^ pattern_bits[63 - (2 * i + 1)];
    end
    return bits;
  endfunction

  // header bits, SOF then PLS field, bit 89 - m is header symbol m
  function automatic logic [89:0] header_bits(int code, bit corrupt);
    logic [25:0] sof;
    sof = SOF_FIELD;

    // Flip SOF bits 2, 3, 6, 7 and so on, which reverses 12 of the 25
    // differential products, so the SOF correlation nearly cancels.
    if (corrupt) begin
      for (int m = 0; m < 26; m++) begin
        if (((m >> 1) & 1) == 1) begin
          sof[25 - m] = ~sof[25 - m];
        end
      end
    end
    return {sof, pls_bits(code)};
  endfunction

  function automatic logic [27:0] ring_field(int set, int ring);
    logic [27:0] field;
    int radius = int'(ring_radius[set][ring] * OUT_UNIT);
    int bound = 1023;
    if (ring < ring_count[set] - 1) begin
      bound = int'((ring_radius[set][ring] + ring_radius[set][ring + 1]) / 2.0 * OUT_UNIT * 0.82338);
    end
    field[9:0] = radius[9:0];
    field[19:10] = bound[9:0];
    field[25:20] = 6'(ring_points[set][ring] - 1);
    field[27:26] = 2'(ring_offset[set][ring]);
    return field;
  endfunction

  function automatic logic [127:0] table_entry(int code);
    logic [127:0] entry = '0;
    int set = code_set[code];
    for (int ring = 0; ring < ring_count[set] && ring < 4; ring++) begin
      entry[ring * 28 +: 28] = ring_field(set, ring);
    end
    entry[114:112] = 3'(ring_count[set] - 1);
    entry[124:115] = 10'(code_slots[code]);
    entry[125] = code_pilots[code];
    return entry;
  endfunction

  // rings 4 to 7, in table 1
  function automatic logic [127:0] table_entry_outer(int code);
    logic [127:0] entry = '0;
    int set = code_set[code];
    for (int ring = 4; ring < ring_count[set]; ring++) begin
      entry[(ring - 4) * 28 +: 28] = ring_field(set, ring);
    end
    return entry;
  endfunction

  // ------------------------------------------------------------------
  // transmitter: dwells, frames and symbols
  // ------------------------------------------------------------------

  typedef struct {
    real re;
    real im;
    real position;
    real phase;
    int set;
    int code;
    int frame;
    bit slot;
    bit pilot;
    bit first;
    bit last;
    bit displaced;
    bit restart;
  } symbol_t;

  typedef struct {
    int start;
    int stop;
    bit quiet;
    bit must;
    bit cut;
    real beta;
    real step;
    real base;
    real phase;
    real drift;
    int symbol_first;
    int symbol_count;
    int out_first;
    int out_required;
    int out_count;
    int header_end;
    int first_code;
    int pilot_required;
    int pilot_optional;
    bit open_loop;
    int lag_min;
    int sof_header;
    int sof_candidate;
    bit timed;
    bit looped;
    bit pulled;
  } dwell_t;

  symbol_t symbols [$];
  dwell_t dwells [$];
  int expected [$];
  int plan_codes [$];
  bit plan_corrupt [$];
  int plan_displaced [$];
  int frame_total = 0;
  bit pilot_counted [int];
  logic [7:0] sample_i [];
  logic [7:0] sample_q [];
  bit group_flag [];
  int total_groups = 0;
  int saturated = 0;

  // Settings and checks of the run. add_dwell gives each dwell the values
  // that are set while it is built, and a run that changes them between
  // dwells writes the registers in the gap.
  real run_sps = 2.05;
  int run_kp_shift = 4;
  int run_lag_min = RESET_LAG_MIN;
  int run_sof_header = 80;
  int run_sof_candidate = 36;
  bit timing_checked = 1'b0;
  bit loop_checked = 1'b0;
  bit pull_in_checked = 1'b0;

  function automatic void plan_frame(int code, bit corrupt, int displaced = 0);
    plan_codes.push_back(code);
    plan_corrupt.push_back(corrupt);
    plan_displaced.push_back(displaced);
  endfunction

  function automatic void push_symbol(ref dwell_t dwell, input real re, input real im, input int set,
                                      input int code, input int frame, input bit slot,
                                      input bit pilot, input bit first, input bit last);
    symbol_t symbol;
    symbol.re = re;
    symbol.im = im;
    symbol.position = dwell.base + dwell.symbol_count * dwell.step;
    symbol.phase = dwell.phase + dwell.drift * (symbol.position - dwell.start * 8);
    symbol.set = set;
    symbol.code = code;
    symbol.frame = frame;
    symbol.slot = slot;
    symbol.pilot = pilot;
    symbol.first = first;
    symbol.last = last;
    symbol.displaced = 1'b0;
    symbol.restart = 1'b0;
    symbols.push_back(symbol);
    dwell.symbol_count++;
  endfunction

  function automatic void push_filler(ref dwell_t dwell);
    int pick = next_random() % 4;
    push_symbol(dwell, point_re[SET_QPSK][pick], point_im[SET_QPSK][pick], SET_QPSK, 0, -1, 0, 0, 0, 0);
  endfunction

  function automatic void push_frame(ref dwell_t dwell, input int code, input bit corrupt,
                                     input int displaced);
    logic [89:0] bits = header_bits(code, corrupt);
    int frame = corrupt ? -1 : frame_total;
    int slots = code_slots[code];
    int set = code_set[code];
    int length = 90 + 90 * slots + (code_pilots[code] ? 36 * ((slots - 1) / 16) : 0);
    int index = 0;
    real scale = 1.0 / $sqrt(2.0);
    if (!corrupt) begin
      frame_total++;
    end

    // header, pi/2-BPSK
    for (int m = 0; m < 90; m++) begin
      real sign = bits[89 - m] ? -1.0 : 1.0;
      real re = (m % 2 == 0) ? sign * scale : -sign * scale;
      real im = sign * scale;

      // Move each even PLS symbol across a straight axis, at right angles to
      // its own modulation axis, towards 1 - j or -1 + j as displaced says.
      // The PLS value of a symbol is its part along that axis, so the code
      // must decode as sent, while a decoder that takes the real or the
      // imaginary part from the odd neighbor reads most even bits inverted.
      if (displaced != 0 && m >= 26 && m % 2 == 0) begin
        re += displaced * sign * DISPLACEMENT;
        im -= displaced * sign * DISPLACEMENT;
      end
      push_symbol(dwell, re, im, SET_HEADER, code, frame, m == 0, 0, m == 0, slots == 0 && m == 89);
      symbols[symbols.size() - 1].displaced = displaced != 0 && m >= 26;
    end

    // data slots and pilot blocks, scrambled
    for (int slot = 0; slot < slots; slot++) begin
      for (int m = 0; m < 90; m++) begin
        int pick = next_random() % point_count[set];
        push_scrambled(dwell, point_re[set][pick], point_im[set][pick], set, code, frame,
                       m == 0, 0, index, index == length - 91);
        index++;
      end
      if (code_pilots[code] && slot % 16 == 15 && slot < slots - 1) begin
        for (int m = 0; m < 36; m++) begin
          push_scrambled(dwell, scale, scale, SET_HEADER, code, frame, 0, 1, index, 0);
          index++;
        end
      end
    end
  endfunction

  function automatic void push_scrambled(ref dwell_t dwell, input real re, input real im,
                                         input int set, input int code, input int frame,
                                         input bit slot, input bit pilot, input int index,
                                         input bit last);
    real out_re = re;
    real out_im = im;
    case (scramble_phase(SCRAMBLE_CODE, index))
      1: begin
        out_re = -im;
        out_im = re;
      end
      2: begin
        out_re = -re;
        out_im = -im;
      end
      3: begin
        out_re = im;
        out_im = -re;
      end
      default: ;
    endcase
    push_symbol(dwell, out_re, out_im, set, code, frame, slot, pilot, 0, last);
  endfunction

  // Add a dwell of the planned frames. With groups = 0 the dwell ends just
  // after its last frame, else after that many eight-sample groups.
  function automatic void add_dwell(int groups, real sps, real beta, real offset, real ppm,
                                    real phase, real drift, int lead, bit must);
    dwell_t dwell;
    real limit;
    real header_last;
    real reach;
    real released;
    bit frame_optional;
    bit output_optional [int];
    int last;
    dwell.start = dwells.size() > 0 ? dwells[dwells.size() - 1].stop : 0;
    dwell.quiet = 1'b0;
    dwell.must = must;
    dwell.cut = 1'b0;
    dwell.beta = beta;
    dwell.step = sps / (1.0 + ppm * 1.0e-6);
    dwell.base = dwell.start * 8 + offset - LEAD_BEFORE * dwell.step;
    dwell.phase = phase;
    dwell.drift = drift;
    dwell.symbol_first = symbols.size();
    dwell.symbol_count = 0;
    dwell.first_code = -1;
    dwell.open_loop = 1'b0;
    dwell.lag_min = run_lag_min;
    dwell.sof_header = run_sof_header;
    dwell.sof_candidate = run_sof_candidate;
    dwell.timed = timing_checked;
    dwell.looped = loop_checked;
    dwell.pulled = pull_in_checked;

    // lead-in, frames
    for (int i = 0; i < LEAD_BEFORE + lead; i++) begin
      push_filler(dwell);
    end
    for (int f = 0; f < plan_codes.size(); f++) begin
      int first = symbols.size();
      if (!plan_corrupt[f] && dwell.first_code < 0) begin
        dwell.first_code = plan_codes[f];
      end
      push_frame(dwell, plan_codes[f], plan_corrupt[f], plan_displaced[f]);

      // mark a frame that the search must find again behind a missed header
      if (f > 0 && plan_corrupt[f - 1] && !plan_corrupt[f]) begin
        symbols[first].restart = 1'b1;
      end
    end
    plan_codes.delete();
    plan_corrupt.delete();
    plan_displaced.delete();

    // end of the dwell, then lead-out symbols to fill the pulse tails
    last = dwell.symbol_first + dwell.symbol_count - 1;
    if (groups == 0) begin
      dwell.stop = int'($floor((symbols[last].position + 4.0) / 8.0)) + 1;
    end else begin
      dwell.stop = dwell.start + groups;
    end
    while (dwell.base + dwell.symbol_count * dwell.step < dwell.stop * 8 + PULSE_SPAN * dwell.step + 4.0) begin
      push_filler(dwell);
    end

    // symbols to be output, the last ones optional near the dwell end
    limit = dwell.stop * 8;
    dwell.out_first = expected.size();
    dwell.out_required = 0;
    dwell.out_count = 0;
    dwell.header_end = 0;
    frame_optional = 1'b0;
    for (int s = dwell.symbol_first; s < dwell.symbol_first + dwell.symbol_count; s++) begin
      if (symbols[s].frame < 0) begin
        continue;
      end

      // A header that the dwell end cuts short is never confirmed, so the
      // stream ends with the frame before it. The correlator needs samples n
      // and n + 1 of the header's last symbol on branches up to a symbol
      // apart, so a header that ends that close to the dwell end may go
      // either way.
      if (symbols[s].first) begin
        header_last = symbols[s + 89].position;
        if (header_last >= limit - 1.0) begin
          break;
        end
        if (header_last >= limit - 2.5 - dwell.step) begin
          frame_optional = 1'b1;
        end

        // Every frame decoded before the dwell end reaches frame_ctrl is
        // output up to the dwell end, queued or not. The decode ends
        // DECODE_SPAN samples after the header's last symbol, and later by
        // up to DECODE_MARGIN for the correlator's own pipeline.
        if (dwell.out_count > 0) begin
          if (header_last + DECODE_SPAN >= limit) begin
            break;
          end
          if (header_last + DECODE_SPAN >= limit - DECODE_MARGIN) begin
            frame_optional = 1'b1;
          end
        end

        // A restart behind a missed header is released once the accumulator,
        // about LAG_MIN samples behind the lanes, has finished the frame
        // before it. A restart that still waits at the dwell end is dropped
        // with the frames behind it.
        if (dwell.out_count > 0 && symbols[s].restart) begin
          released = symbols[expected[expected.size() - 1]].position + run_lag_min;
          if (released >= limit + ENTRY_MARGIN) begin
            break;
          end
          if (released >= limit - ENTRY_MARGIN) begin
            frame_optional = 1'b1;
          end
        end

        // The rewind reaches the first header once it is decoded and the
        // previous dwell is finished. A dwell that ends before then loses its
        // pending header to the next one.
        if (dwell.out_count == 0) begin
          reach = symbols[s].position + FRAME_READY;
          if (reach < dwell.start * 8 + run_lag_min) begin
            reach = dwell.start * 8 + run_lag_min;
          end
          if (limit < reach + REACH_MARGIN) begin
            frame_optional = 1'b1;
          end
        end
      end
      if (symbols[s].position >= limit - 1.5) begin
        break;
      end
      if (dwell.out_count == 0) begin
        dwell.header_end = int'($ceil(symbols[s].position + 90 * dwell.step + 3.0));
      end
      expected.push_back(s);
      dwell.out_count++;
      if (!frame_optional && symbols[s].position < limit - 2.5) begin
        dwell.out_required++;
      end
      if (symbols[s].first) begin
        output_optional[symbols[s].frame] = frame_optional;
      end
    end

    // Pilot blocks of the frames output. A block is matched on the live
    // stream about 25 cycles after its last symbol, so one that ends within
    // PILOT_END_MARGIN samples of the dwell end may be lost to the dwell start.
    dwell.pilot_required = 0;
    dwell.pilot_optional = 0;
    for (int s = dwell.symbol_first + 1; s < dwell.symbol_first + dwell.symbol_count; s++) begin
      if (!symbols[s].pilot || symbols[s - 1].pilot || !output_optional.exists(symbols[s].frame)) begin
        continue;
      end
      if (symbols[s].position >= limit) begin
        continue;
      end
      if (!output_optional[symbols[s].frame] && symbols[s + 35].position < limit - PILOT_END_MARGIN) begin
        dwell.pilot_required++;
        pilot_counted[s] = 1'b1;
      end else begin
        dwell.pilot_optional++;
        pilot_counted[s] = 1'b0;
      end
    end
    dwells.push_back(dwell);
  endfunction

  function automatic void add_quiet(int groups);
    dwell_t dwell;
    dwell.start = dwells.size() > 0 ? dwells[dwells.size() - 1].stop : 0;
    dwell.stop = dwell.start + groups;
    dwell.quiet = 1'b1;
    dwell.must = 1'b0;
    dwell.cut = 1'b0;
    dwell.beta = 0.25;
    dwell.step = 2.0;
    dwell.base = 0.0;
    dwell.phase = 0.0;
    dwell.drift = 0.0;
    dwell.symbol_first = symbols.size();
    dwell.symbol_count = 0;
    dwell.out_first = expected.size();
    dwell.out_required = 0;
    dwell.out_count = 0;
    dwell.header_end = 0;
    dwell.first_code = -1;
    dwell.pilot_required = 0;
    dwell.pilot_optional = 0;
    dwell.open_loop = 1'b0;
    dwell.lag_min = run_lag_min;
    dwell.sof_header = run_sof_header;
    dwell.sof_candidate = run_sof_candidate;
    dwell.timed = 1'b0;
    dwell.looped = 1'b0;
    dwell.pulled = 1'b0;
    dwells.push_back(dwell);
  endfunction

  function automatic real raised_cosine(real t, real beta);
    real x;
    if (t < 0.0) begin
      t = -t;
    end
    if (t < 1.0e-9) begin
      return 1.0;
    end
    x = 2.0 * beta * t;
    if (x > 0.999999 && x < 1.000001) begin
      return PI / 4.0 * $sin(PI / (2.0 * beta)) / (PI / (2.0 * beta));
    end
    return $sin(PI * t) / (PI * t) * $cos(PI * beta * t) / (1.0 - x * x);
  endfunction

  // matched-filter output of a dwell at sample n, unit scale
  function automatic void waveform(int dwell_index, real n, output real re, output real im);
    dwell_t dwell = dwells[dwell_index];
    real center = (n - dwell.base) / dwell.step;
    int low = int'($ceil(center - PULSE_SPAN));
    int high = int'($floor(center + PULSE_SPAN));
    real sum_re = 0.0;
    real sum_im = 0.0;
    real angle;
    if (low < 0) begin
      low = 0;
    end
    if (high > dwell.symbol_count - 1) begin
      high = dwell.symbol_count - 1;
    end
    for (int k = low; k <= high; k++) begin
      symbol_t symbol = symbols[dwell.symbol_first + k];
      real g = raised_cosine((n - symbol.position) / dwell.step, dwell.beta);
      sum_re += symbol.re * g;
      sum_im += symbol.im * g;
    end
    angle = 2.0 * PI * (dwell.phase + dwell.drift * (n - dwell.start * 8));
    re = sum_re * $cos(angle) - sum_im * $sin(angle);
    im = sum_re * $sin(angle) + sum_im * $cos(angle);
  endfunction

  function automatic logic [7:0] quantize(real value);
    int level = int'(value * UNIT);
    if (level > 127) begin
      level = 127;
      saturated++;
    end
    if (level < -128) begin
      level = -128;
      saturated++;
    end
    return level[7:0];
  endfunction

  function automatic void render();
    total_groups = dwells[dwells.size() - 1].stop;
    sample_i = new[total_groups * 8];
    sample_q = new[total_groups * 8];
    group_flag = new[total_groups];
    for (int d = 0; d < dwells.size(); d++) begin
      group_flag[dwells[d].start] = 1'b1;
      for (int n = dwells[d].start * 8; n < dwells[d].stop * 8; n++) begin
        real re = 0.0;
        real im = 0.0;
        if (!dwells[d].quiet) begin
          waveform(d, n, re, im);
        end
        sample_i[n] = quantize(re);
        sample_q[n] = quantize(im);
      end
    end
    note($sformatf("stimulus: %0d dwells, %0d samples, %0d symbols, %0d expected, %0d saturated",
                   dwells.size(), total_groups * 8, symbols.size(), expected.size(), saturated));
  endfunction

  // ------------------------------------------------------------------
  // clocks and lanes
  // ------------------------------------------------------------------

  function automatic longint fe_edge_ps(int lane, longint cycle, int quarter);
    return (cycle * fe_fs + lane_phase_fs[lane] + quarter * (fe_fs / 4) + 500) / 1000;
  endfunction

  function automatic longint now_group();
    longint now_fs = now_ps() * 1000;
    return (now_fs - lane_phase_fs[0]) / fe_fs - first_cycle;
  endfunction

  function automatic void put_sample(int lane, longint group, bit falling);
    longint n = group * 8 + 2 * lane + falling;
    if (group >= 0 && group < total_groups) begin
      lane_i[lane] = sample_i[n];
      lane_q[lane] = sample_q[n];
      lane_frame[lane] = group_flag[group];
    end else begin
      lane_i[lane] = 8'd0;
      lane_q[lane] = 8'd0;
      lane_frame[lane] = 1'b0;
    end
  endfunction

  // Each lane follows its own fixed phase. The data changes midway between
  // the edges, a quarter of the lane period after each edge.
  task automatic drive_lane(int lane);
    for (longint cycle = 0; ; cycle++) begin
      wait_ps(fe_edge_ps(lane, cycle, 0));
      fe_clk[lane] = lane_running[lane];
      wait_ps(fe_edge_ps(lane, cycle, 1));
      put_sample(lane, cycle - first_cycle, 1'b1);
      wait_ps(fe_edge_ps(lane, cycle, 2));
      fe_clk[lane] = 1'b0;
      wait_ps(fe_edge_ps(lane, cycle, 3));
      put_sample(lane, cycle + 1 - first_cycle, 1'b0);
    end
  endtask

  task automatic drive_core_clock();
    for (longint half = 1; ; half++) begin
      wait_ps((half * core_fs / 2 + 500) / 1000);
      core_clk = ~core_clk;
    end
  endtask

  task automatic drive_cfg_clock();
    for (longint half = 1; ; half++) begin
      wait_ps((half * cfg_fs / 2 + 1300000 + 500) / 1000);
      cfg_clk = ~cfg_clk;
    end
  endtask

  task automatic start_traffic();
    longint now_fs = now_ps() * 1000;
    first_cycle = (now_fs - lane_phase_fs[0]) / fe_fs + 3;
    note($sformatf("traffic starts, %0d groups", total_groups));
  endtask

  task automatic wait_group(longint group);
    wait_ps(((group + first_cycle) * fe_fs + lane_phase_fs[0] + 500) / 1000);
  endtask

  // ------------------------------------------------------------------
  // register port
  // ------------------------------------------------------------------

  int access_count = 0;
  int read_count = 0;
  int read_checked = 0;

  // Set start_now to drive the request at once, in the cycle that is running.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value, input bit start_now = 1'b0);
    int cycles = 0;
    if (!start_now) begin
      @(negedge cfg_clk);
    end
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;

    // wait for the acknowledge
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (!reg_ack && cycles < 4000);
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for address 0x%02h", address));
    end
    value = reg_rdata;

    // close the handshake
    @(negedge cfg_clk);
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (reg_ack && cycles < 4000);
    if (reg_ack) begin
      fail($sformatf("reg_ack stuck high after address 0x%02h", address));
    end
    access_count++;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    reg_access(1'b1, address, data, value);
    if (value !== 32'd0) begin
      fail($sformatf("reg_rdata 0x%08h after a write to 0x%02h", value, address));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, value);
    read_count++;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    logic [31:0] read_value;
    reg_read(address, read_value);
    read_checked++;
    if ((read_value & mask) !== (value & mask)) begin
      fail($sformatf("%s: address 0x%02h read 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, address, read_value, value, mask));
    end
  endtask

  task automatic write_table(int code, int table_index, logic [127:0] entry);
    for (int word = 0; word < 4; word++) begin
      reg_write(ADDR_TABLE_DATA0 + word, entry[word * 32 +: 32]);
    end
    reg_write(ADDR_TABLE_WRITE, {23'd0, 1'(table_index), 8'(code)});
  endtask

  task automatic expect_table(int code, int table_index, logic [127:0] entry, string what);
    reg_write(ADDR_TABLE_READ, {23'd0, 1'(table_index), 8'(code)});
    for (int word = 0; word < 4; word++) begin
      reg_expect(ADDR_TABLE_DATA0 + word, entry[word * 32 +: 32], 32'hFFFFFFFF, what);
    end
  endtask

  // A clean header scores exactly 50 on its SOF and 64 on its PLS pairs. The
  // runs whose headers are all clean require that sum, so that a single wrong
  // pair turn loses the header. The codes run puts the header symbols on the
  // axes of the diagonal set and sps26 near those of the straight set, so that
  // each set has to give the whole pair count once.
  localparam int SOF_HEADER_CLEAN = 114;

  // The twin dwells run at twice the reset proportional gain, so that a phase
  // step of one cycle moves the next symbol by several output steps. KP_SHIFT
  // 3 still holds the loop at the latency limit, while at KP_SHIFT 2 it does
  // not settle.
  localparam int PHASE_KP_SHIFT = 3;

  task automatic program_config();
    logic [31:0] period = longint'(run_sps * 16777216.0 + 0.5);
    reg_write(ADDR_PERIOD_NOMINAL, period);
    reg_write(ADDR_LOOP_GAIN, {12'd0, 4'd4, 3'd0, 5'd12, 3'd0, 5'(run_kp_shift)});

    // SOF candidate at 36 of 50, pilot at 70% of 72 A
    reg_write(ADDR_SOF_THRESHOLD, {16'd0, 8'(run_sof_header), 8'(run_sof_candidate)});
    reg_write(ADDR_PILOT_THRESHOLD, int'(0.7 * 72.0 * UNIT / $sqrt(2.0)));
    reg_write(ADDR_SCRAMBLE_X, scramble_state(1'b0, SCRAMBLE_CODE));
    reg_write(ADDR_SCRAMBLE_XS, scramble_state(1'b0, SCRAMBLE_CODE + 131072));
    reg_write(ADDR_SCRAMBLE_YS, scramble_state(1'b1, 131072));
    reg_write(ADDR_HEADER_RADIUS, int'(OUT_UNIT));
    if (run_lag_min != RESET_LAG_MIN) begin
      reg_write(ADDR_LAG_MIN, run_lag_min);
    end
    reg_write(ADDR_CONTROL, 32'h0000000F);
  endtask

  task automatic program_tables();
    bit done [256];
    for (int i = 0; i < symbols.size(); i++) begin
      int code = symbols[i].code;
      if (symbols[i].first && !done[code]) begin
        done[code] = 1'b1;
        write_table(code, 0, table_entry(code));
        if (ring_count[code_set[code]] > 4) begin
          write_table(code, 1, table_entry_outer(code));
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // output checker
  // ------------------------------------------------------------------

  int current = -1;
  int position = 0;
  int settle_from = 0;
  bit can_continue = 1'b0;
  int reached [$];
  int trace_symbols = 0;
  int checked_values = 0;
  int output_symbols = 0;
  int symbols_since_reset = 0;
  int frames_started = 0;
  int frames_completed = 0;
  real error_energy = 0.0;
  real error_peak = 0.0;
  int frame_open = -1;
  int frame_open_code = 0;
  logic [7:0] frame_port_code = 8'd0;
  bit code_slip = 1'b0;
  logic [7:0] slip_code = 8'd0;
  int lane_starts_checked = 0;
  int code_frames_whole = 0;
  int code_frames_cut = 0;
  longint first_output_cycle = -1;
  longint last_output_cycle = -1;
  int cumulative [$];

  // recovered timing of the loop
  int timing_dwell = -1;
  int timing_position = -1;
  real timing_back_re = 0.0;
  real timing_back_im = 0.0;
  real timing_sent_re = 0.0;
  real timing_sent_im = 0.0;
  real timing_sum = 0.0;
  int timing_count = 0;
  real timing_window_sum = 0.0;
  int timing_window_count = 0;
  real timing_window_peak = 0.0;
  real timing_gain = 1.0;
  int timing_dwells = 0;

  // twin dwells for the loop response
  int twin_reference = -1;
  int twin_probe = -1;
  int twin_i [$];
  int twin_q [$];
  int flip_position = -1;
  bit flip_armed = 1'b0;
  longint flip_sample_cycle = -1;
  int flip_symbol_position = -1;
  longint response_cycle = -1;
  int response_position = -1;
  int response_step = 0;
  int twin_mismatch = 0;

  // twin without the pilot correction
  int twin_pilot = -1;
  longint pilot_update_cycle = -1;
  int pilot_block_position = -1;
  int pilot_moved_position = -1;
  int pilot_early = 0;

  // neighbor model
  real phase_prediction = 0.0;
  logic [11:0] phase_drive = 12'd0;
  logic [11:0] phase_next = 12'd0;
  longint neighbor_cycle [$];
  real neighbor_position [$];
  real neighbor_phase [$];
  int neighbor_dwell [$];

  // ------------------------------------------------------------------
  // position tracker
  // ------------------------------------------------------------------

  // With the loop off, P moves by exactly PERIOD_NOMINAL a symbol, so every
  // output must equal the cubic interpolation of the driven samples at one
  // position. The tracker keeps the intervals of P (2^-24 sample) that agree
  // with every symbol so far, and each new symbol narrows them. A pilot
  // correction moves P once, and the tracker then finds it afresh.
  localparam longint MU_STEP = 64'd1 << 14;
  localparam longint SAMPLE_STEP = 64'd1 << 24;
  localparam real ACQUIRE_RANGE = 2.0;
  localparam real JUMP_RANGE = 0.25;
  localparam int SETTLE_COUNT = 48;

  // The best branch lies within one branch spacing (T/8) of the pilot block,
  // and the linear branch interpolation can favor a neighbor by up to half a
  // spacing more, at 2.05 samples per symbol.
  localparam real PILOT_POSITION_LIMIT = 1.5 * 2.05 / 8.0;

  // The tracker finds the correction to about 1e-4 sample and scales it by
  // 2^PILOT_SHIFT, so a block lies within 0.02 sample of the correlator
  // model. Another branch or header plateau moves it by half a branch
  // spacing or more, 0.26 sample at 2.05 samples per symbol.
  localparam real PILOT_MODEL_LIMIT = 0.02;

  bit track_on = 1'b0;
  bit track_armed = 1'b0;
  bit tracking = 1'b0;
  longint track_from_cycle = 0;
  longint track_period = 0;
  longint candidate_low [$];
  longint candidate_high [$];
  int track_symbols = 0;
  int track_misses = 0;
  int track_starts = 0;
  int dwell_ends_checked = 0;
  int pilot_shift = 4;
  longint jump_cycle = -1;
  int jump_symbol = -1;
  int settle_left = -1;
  real before_estimate = 0.0;
  int pilots_measured = 0;
  real pilot_error_peak = 0.0;
  int pilot_blocks_seen = 0;
  int pilots_modelled = 0;
  longint pilot_predicted [$];

  function automatic int saturate10(int value);
    return value > 511 ? 511 : value < -512 ? -512 : value;
  endfunction

  function automatic void interpolate(longint place, output int value_i, output int value_q);
    longint n = place >>> 24;
    int mu = int'((place >> 14) & 64'd1023);
    if (n < 1 || n + 2 >= sample_i.size()) begin
      value_i = 4096;
      value_q = 4096;
      return;
    end
    value_i = saturate10(farrow($signed(sample_i[n - 1]), $signed(sample_i[n]), $signed(sample_i[n + 1]),
                                $signed(sample_i[n + 2]), mu));
    value_q = saturate10(farrow($signed(sample_q[n - 1]), $signed(sample_q[n]), $signed(sample_q[n + 1]),
                                $signed(sample_q[n + 2]), mu));
  endfunction

  // keep the parts of the intervals whose interpolation gives the symbol
  function automatic void narrow(ref longint low [$], ref longint high [$], input int value_i,
                                 input int value_q);
    longint low_kept [$];
    longint high_kept [$];
    foreach (low[c]) begin
      longint part = low[c];
      while (part <= high[c]) begin
        longint part_end = (part / MU_STEP + 1) * MU_STEP - 1;
        int guess_i;
        int guess_q;
        if (part_end > high[c]) begin
          part_end = high[c];
        end
        interpolate(part, guess_i, guess_q);
        if (guess_i == value_i && guess_q == value_q) begin
          if (high_kept.size() > 0 && high_kept[high_kept.size() - 1] == part - 1) begin
            high_kept[high_kept.size() - 1] = part_end;
          end else begin
            low_kept.push_back(part);
            high_kept.push_back(part_end);
          end
        end
        part = part_end + 1;
      end
    end
    low = low_kept;
    high = high_kept;
  endfunction

  function automatic void advance(ref longint low [$], ref longint high [$]);
    foreach (low[c]) begin
      low[c] += track_period;
      high[c] += track_period;
    end
  endfunction

  function automatic void acquire(ref longint low [$], ref longint high [$], input real center,
                                  input real range, input int value_i, input int value_q);
    low.delete();
    high.delete();
    low.push_back(longint'((center - range) * SAMPLE_STEP));
    high.push_back(longint'((center + range) * SAMPLE_STEP));
    narrow(low, high, value_i, value_q);
  endfunction

  function automatic real estimate(ref longint low [$], ref longint high [$]);
    if (low.size() == 0) begin
      return 0.0;
    end
    return (low[0] + high[high.size() - 1]) / 2.0 / SAMPLE_STEP;
  endfunction

  function automatic void track_symbol(int lane, int value_i, int value_q, int index, bit first);
    if (first) begin
      tracking = 1'b0;
    end

    // first position, once the loop is off
    if (!tracking) begin
      if (track_armed && core_cycle >= track_from_cycle) begin
        track_armed = 1'b0;
        tracking = 1'b1;
        track_starts++;
        jump_cycle = -1;
        settle_left = -1;
        acquire(candidate_low, candidate_high, symbols[index].position, ACQUIRE_RANGE, value_i, value_q);
        pilot_blocks_seen = 0;
        if (first && dwells[current].open_loop) begin
          predict_pilots(current);
        end else begin
          pilot_predicted.delete();
        end
        if (candidate_low.size() == 0) begin
          fail($sformatf("dwell %0d symbol %0d: (%0d, %0d) is no interpolation within %.1f samples of its place",
                         current, position, value_i, value_q, ACQUIRE_RANGE));
          tracking = 1'b0;
        end
      end
      return;
    end

    // next position, found afresh where the pilot correction acts
    track_symbols++;
    advance(candidate_low, candidate_high);
    before_estimate += track_period * 1.0 / SAMPLE_STEP;
    if (jump_cycle >= 0 && core_cycle >= jump_cycle) begin
      jump_cycle = -1;
      before_estimate = estimate(candidate_low, candidate_high);
      settle_left = SETTLE_COUNT;
      acquire(candidate_low, candidate_high, before_estimate, JUMP_RANGE, value_i, value_q);
    end else begin
      narrow(candidate_low, candidate_high, value_i, value_q);
    end
    if (candidate_low.size() == 0) begin
      track_misses++;
      fail($sformatf("dwell %0d symbol %0d on lane %0d: (%0d, %0d) is no cubic interpolation one period after the positions that fit so far",
                     current, position, lane, value_i, value_q));
      acquire(candidate_low, candidate_high, symbols[index].position, ACQUIRE_RANGE, value_i, value_q);
      settle_left = -1;
    end

    // The correction is (P_pilot - P) >>> PILOT_SHIFT, so the step gives the
    // measured block position back to within 2^PILOT_SHIFT units.
    if (settle_left > 0) begin
      settle_left--;
    end else if (settle_left == 0) begin
      real step = estimate(candidate_low, candidate_high) - before_estimate;
      real block_place = before_estimate - (index - jump_symbol) * (track_period * 1.0 / SAMPLE_STEP);
      real error = block_place + step * (1 << pilot_shift) - symbols[jump_symbol].position;
      settle_left = -1;
      pilots_measured++;
      note($sformatf("dwell %0d: pilot correction %.5f samples, block measured %.4f samples from its symbol",
                     current, step, error));
      if ((error < 0.0 ? -error : error) > pilot_error_peak) begin
        pilot_error_peak = error < 0.0 ? -error : error;
      end
      if (error > PILOT_POSITION_LIMIT || error < -PILOT_POSITION_LIMIT) begin
        fail($sformatf("dwell %0d: pilot block measured %.4f samples from its first symbol", current, error));
      end

      // check the block against the correlator model
      if (pilot_blocks_seen < pilot_predicted.size()) begin
        real model_error = block_place + step * (1 << pilot_shift)
                           - pilot_predicted[pilot_blocks_seen] * 1.0 / SAMPLE_STEP;
        pilots_modelled++;
        note($sformatf("dwell %0d: pilot block %0d measured %.5f samples from the correlator model",
                       current, pilot_blocks_seen + 1, model_error));
        if (model_error > PILOT_MODEL_LIMIT || model_error < -PILOT_MODEL_LIMIT) begin
          fail($sformatf("dwell %0d: pilot block %0d at %.5f samples from the position that the correlator model gives",
                         current, pilot_blocks_seen + 1, model_error));
        end
      end
      pilot_blocks_seen++;
    end

    // A matched block moves P in the update two cycles after its first
    // symbol, so the symbols of the third cycle on use the new position.
    if (symbols[index].pilot && !symbols[index - 1].pilot && pilot_counted.exists(index) && pilot_counted[index]) begin
      jump_cycle = core_cycle + PILOT_TO_UPDATE;
      jump_symbol = index;
    end
  endfunction

  // The output of a dwell cut in mid-frame ends with the last symbol whose
  // samples n - 1 to n + 2 all lie before the dwell end.
  function automatic void check_dwell_end();
    longint end_sample;
    longint next_low;
    longint next_high;
    int last_index;
    if (!tracking || current < 0 || position == 0 || candidate_low.size() == 0) begin
      return;
    end
    last_index = expected[dwells[current].out_first + position - 1];
    if (symbols[last_index].last) begin
      return;
    end
    end_sample = dwells[current].stop * 8;
    if ((candidate_high[candidate_high.size() - 1] >>> 24) + 2 >= end_sample) begin
      fail($sformatf("dwell %0d: last symbol uses samples at or past the dwell end %0d", current, end_sample));
    end
    next_low = candidate_low[0] + track_period;
    next_high = candidate_high[candidate_high.size() - 1] + track_period;
    if ((next_low >>> 24) == (next_high >>> 24)) begin
      dwell_ends_checked++;
      if ((next_low >>> 24) + 2 < end_sample) begin
        fail($sformatf("dwell %0d ended after symbol %0d, but the next one at sample %0d fits before the dwell end %0d",
                       current, position, next_low >>> 24, end_sample));
      end
    end
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int signed_value(logic [9:0] value);
    return int'($signed(value));
  endfunction

  function automatic bit header_arrived(int d);
    return now_group() * 8 >= dwells[d].header_end + 8;
  endfunction

  // new dwell for a symbol that does not continue the current one
  function automatic int pick_dwell(int lane, int code, bit slot, bit pilot);
    for (int d = dwells.size() - 1; d > current; d--) begin
      if (dwells[d].out_count > 0 && dwells[d].first_code == code && header_arrived(d)
          && slot && !pilot && lane == 0) begin
        return d;
      end
    end
    return -1;
  endfunction

  function automatic void close_dwell();
    if (current < 0) begin
      return;
    end
    if (position < dwells[current].out_required && !dwells[current].cut) begin
      fail($sformatf("dwell %0d ended after %0d of %0d symbols", current, position,
                     dwells[current].out_required));
    end
    check_dwell_end();
    check_timing();
  endfunction

  function automatic void take_symbol(int lane, int value_i, int value_q, bit slot, bit pilot, int code);
    int d;
    int index;
    symbol_t symbol;
    bit continues = 1'b0;

    // print the first symbols
    if (output_symbols + error_count < trace_symbols) begin
      note($sformatf("symbol on lane %0d: (%0d, %0d) slot %0d pilot %0d code 0x%02h", lane, value_i,
                     value_q, slot, pilot, code));
    end

    // continue the current dwell, or start a new one
    if (current >= 0 && can_continue && position < dwells[current].out_count) begin
      symbol = symbols[expected[dwells[current].out_first + position]];
      if (position < dwells[current].out_required && !dwells[current].cut) begin
        continues = 1'b1;
      end else if (symbol.slot == slot && symbol.pilot == pilot && symbol.code == code) begin
        continues = 1'b1;
      end
    end
    if (!continues) begin
      d = pick_dwell(lane, code, slot, pilot);
      if (d < 0) begin
        fail($sformatf("unexpected symbol on lane %0d (code 0x%02h, slot %0d, pilot %0d), dwell %0d at %0d",
                       lane, code, slot, pilot, current, position));
        can_continue = 1'b0;
        return;
      end
      close_dwell();
      for (int skipped = current + 1; skipped < d; skipped++) begin
        if (dwells[skipped].must) begin
          fail($sformatf("dwell %0d was not output", skipped));
        end
      end
      current = d;
      position = 0;
      settle_from = 0;
      can_continue = 1'b1;
      note($sformatf("dwell %0d: output starts, %0d symbols expected", d, dwells[d].out_count));
    end

    // tags
    index = expected[dwells[current].out_first + position];
    symbol = symbols[index];
    if (symbol.slot != slot || symbol.pilot != pilot) begin
      fail($sformatf("dwell %0d symbol %0d: slot %0d pilot %0d, expected %0d %0d", current, position,
                     slot, pilot, symbol.slot, symbol.pilot));
    end
    if (symbol.code != code) begin
      fail($sformatf("dwell %0d symbol %0d: cr_pls_code 0x%02h, expected 0x%02h", current, position,
                     code, symbol.code));
    end

    // check that every frame starts on lane 0
    if (symbol.first) begin
      lane_starts_checked++;
      if (lane != 0) begin
        fail($sformatf("dwell %0d symbol %0d: frame %0d starts on lane 1", current, position, symbol.frame));
      end
    end

    // check that cr_pls_code holds within the frame, idle cycles included
    if (!symbol.first && symbol.frame == frame_open) begin
      if (code_slip) begin
        fail($sformatf("cr_pls_code was 0x%02h between symbols of frame %0d (code 0x%02h)", slip_code,
                       frame_open, frame_port_code));
      end
      if (code !== frame_port_code) begin
        fail($sformatf("cr_pls_code changed from 0x%02h to 0x%02h within frame %0d", frame_port_code,
                       code, frame_open));
      end
    end
    code_slip = 1'b0;

    // Judge the error vector only with the loop on. In an open loop dwell the
    // timing error of the first header stays and the drift adds to it, so the
    // tracker checks each of its symbols exactly instead.
    // A frame found again behind a missed header starts from the search's
    // plateau, up to T / 8 off with four branches, so it settles as a dwell does.
    if (symbol.restart) begin
      settle_from = position;
    end
    if (position - settle_from >= SETTLE_SYMBOLS && !dwells[current].open_loop) begin
      check_value(symbol, value_i, value_q);
    end
    if (track_on) begin
      track_symbol(lane, value_i, value_q, index, position == 0);
    end
    if (dwells[current].pulled) begin
      pull_in_take(symbol, value_i, value_q);
    end
    if (loop_checked) begin
      loop_take(lane, value_i, value_q, index, position == 0);
    end

    // twin dwells
    if (current == twin_reference) begin
      twin_i.push_back(value_i);
      twin_q.push_back(value_q);
    end
    if (current == twin_probe && position < twin_i.size()) begin
      if (value_i != twin_i[position] || value_q != twin_q[position]) begin
        if (flip_sample_cycle < 0 || position <= flip_symbol_position) begin
          twin_mismatch++;
        end else if (response_cycle < 0) begin
          response_cycle = core_cycle;
          response_position = position;
          response_step = magnitude(value_i - twin_i[position]);
          if (magnitude(value_q - twin_q[position]) > response_step) begin
            response_step = magnitude(value_q - twin_q[position]);
          end
        end
      end
    end

    // The twin without the pilot correction follows the reference up to the
    // update two cycles after the pilot block's first symbol.
    if (current == twin_pilot && position < twin_i.size()) begin
      if (value_i != twin_i[position] || value_q != twin_q[position]) begin
        if (pilot_update_cycle < 0 || core_cycle < pilot_update_cycle) begin
          pilot_early++;
        end else if (pilot_moved_position < 0) begin
          pilot_moved_position = position;
        end
      end
      if (pilot && pilot_block_position < 0) begin
        pilot_block_position = position;
        pilot_update_cycle = core_cycle + PILOT_TO_UPDATE;
      end
    end

    // frame bookkeeping
    if (symbol.first) begin
      if (frame_open >= 0) begin
        code_frames_cut++;
      end
      frames_started++;
      frame_open = symbol.frame;
      frame_open_code = symbol.code;
      frame_port_code = 8'(code);
    end
    if (symbol.last) begin
      if (symbol.frame == frame_open) begin
        code_frames_whole++;
      end
      frames_completed++;
      frame_open = -1;
    end
    position++;
    if (reached[current] < position) begin
      reached[current] = position;
    end
    output_symbols++;
    symbols_since_reset++;
    if (output_symbols % 5000 == 0) begin
      note($sformatf("%0d symbols checked", output_symbols));
    end
  endfunction

  // Late sampling by tau symbols leaks each neighbor into a symbol with the
  // pulse's slope at one symbol, so the mean of
  // Re(conj(a[k-1]) y[k]) - Re(conj(a[k]) y[k-1]) over known symbols a is
  // -timing_gain * tau, with timing_gain = 2 cos(pi beta) / (1 - 4 beta^2).
  function automatic void measure_timing(symbol_t symbol, real back_re, real back_im);
    real error;
    if (timing_dwell != current) begin
      timing_dwell = current;
      timing_sum = 0.0;
      timing_count = 0;
      timing_window_sum = 0.0;
      timing_window_count = 0;
      timing_window_peak = 0.0;
      timing_gain = 2.0 * $cos(PI * dwells[current].beta) / (1.0 - 4.0 * dwells[current].beta ** 2);
    end else if (timing_position == position - 1) begin
      error = timing_sent_re * back_re + timing_sent_im * back_im
              - symbol.re * timing_back_re - symbol.im * timing_back_im;
      timing_sum += error;
      timing_count++;
      timing_window_sum += error;
      timing_window_count++;
      if (timing_window_count == TIMING_WINDOW) begin
        real tau = -timing_window_sum / timing_window_count / timing_gain;
        if ((tau < 0.0 ? -tau : tau) > timing_window_peak) begin
          timing_window_peak = tau < 0.0 ? -tau : tau;
        end
        timing_window_sum = 0.0;
        timing_window_count = 0;
      end
    end
    timing_position = position;
    timing_back_re = back_re;
    timing_back_im = back_im;
    timing_sent_re = symbol.re;
    timing_sent_im = symbol.im;
  endfunction

  // Check the mean and the window means of the recovered timing of a dwell.
  function automatic void check_timing();
    real tau;
    if (!timing_checked || timing_dwell < 0 || timing_count < 4 * TIMING_WINDOW) begin
      return;
    end
    tau = -timing_sum / timing_count / timing_gain;
    timing_dwells++;
    $display("dwell %0d: timing error %.2f milli-symbol mean, %.2f at most over %0d symbols, %0d symbols",
             timing_dwell, 1000.0 * tau, 1000.0 * timing_window_peak, TIMING_WINDOW, timing_count);
    if ((tau < 0.0 ? -tau : tau) > TIMING_MEAN_LIMIT) begin
      fail($sformatf("dwell %0d: mean timing error %.2f milli-symbol over %.1f", timing_dwell, 1000.0 * tau,
                     1000.0 * TIMING_MEAN_LIMIT));
    end
    if (timing_window_peak > TIMING_WINDOW_LIMIT) begin
      fail($sformatf("dwell %0d: timing error %.2f milli-symbol over %0d symbols, limit %.1f", timing_dwell,
                     1000.0 * timing_window_peak, TIMING_WINDOW, 1000.0 * TIMING_WINDOW_LIMIT));
    end
    timing_dwell = -1;
  endfunction

  function automatic void check_value(symbol_t symbol, int value_i, int value_q);
    real re = value_i / OUT_UNIT;
    real im = value_q / OUT_UNIT;
    real angle = -2.0 * PI * symbol.phase;
    real back_re = re * $cos(angle) - im * $sin(angle);
    real back_im = re * $sin(angle) + im * $cos(angle);
    real best = 1.0e9;
    int pick = 0;
    real error;
    if (symbol.displaced) begin
      return;
    end
    for (int p = 0; p < point_count[symbol.set]; p++) begin
      real distance = (back_re - point_re[symbol.set][p]) ** 2 + (back_im - point_im[symbol.set][p]) ** 2;
      if (distance < best) begin
        best = distance;
        pick = p;
      end
    end
    error = $sqrt((back_re - symbol.re) ** 2 + (back_im - symbol.im) ** 2);
    if (dwells[current].timed) begin
      measure_timing(symbol, back_re, back_im);
    end
    if (set_dense[symbol.set]) begin
      // judged by the timing windows and the RMS error alone
    end else if ((point_re[symbol.set][pick] - symbol.re) ** 2 + (point_im[symbol.set][pick] - symbol.im) ** 2 > 1.0e-6) begin
      fail($sformatf("dwell %0d symbol %0d: decision (%.3f, %.3f) for (%.3f, %.3f), received (%0d, %0d)",
                     current, position, point_re[symbol.set][pick], point_im[symbol.set][pick],
                     symbol.re, symbol.im, value_i, value_q));
    end else if (error > ERROR_LIMIT) begin
      fail($sformatf("dwell %0d symbol %0d: error vector %.3f over %.3f", current, position, error,
                     ERROR_LIMIT));
    end
    error_energy += error * error;
    if (error > error_peak) begin
      error_peak = error;
    end
    checked_values++;
  endfunction

  // The neighbor predicts the carrier phase of the symbols captured at this
  // edge from a measurement NEIGHBOR_AGE cycles old and its own frequency
  // estimate, which is two percent off.
  function automatic real predict_phase(symbol_t symbol);
    real prediction = symbol.phase;
    dwell_t dwell = dwells[current];
    for (int i = 0; i < neighbor_cycle.size(); i++) begin
      if (neighbor_cycle[i] <= core_cycle - NEIGHBOR_AGE && neighbor_dwell[i] == current) begin
        prediction = neighbor_phase[i] + dwell.drift * NEIGHBOR_DRIFT_ERROR * (symbol.position - neighbor_position[i]);
      end
    end
    neighbor_cycle.push_back(core_cycle);
    neighbor_position.push_back(symbol.position);
    neighbor_phase.push_back(symbol.phase);
    neighbor_dwell.push_back(current);
    while (neighbor_cycle.size() > 0 && neighbor_cycle[0] < core_cycle - 2 * NEIGHBOR_AGE) begin
      void'(neighbor_cycle.pop_front());
      void'(neighbor_position.pop_front());
      void'(neighbor_phase.pop_front());
      void'(neighbor_dwell.pop_front());
    end
    return prediction;
  endfunction

  bit reset_seen = 1'b0;
  longint core_reset_group = -(64'd1 << 40);
  bit header_miss_allowed = 1'b0;
  logic [1:0] valid_before = 2'b00;
  bit core_reset_before = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    phase_seen[int'(core_cycle % CYCLE_RING)] = int'(cr_phase);
    cycle_count[int'(core_cycle % CYCLE_RING)] = 0;
    cycle_known[int'(core_cycle % CYCLE_RING)] = rst_core_n;

    // outputs in reset
    if (!rst_core_n) begin
      if (core_reset_before && cr_valid !== 2'b00) begin
        fail($sformatf("cr_valid = %b while rst_core_n is low", cr_valid));
      end
      core_reset_before = 1'b1;
      core_reset_group = now_group();
      can_continue = 1'b0;
      if (frame_open >= 0) begin
        code_frames_cut++;
      end
      frame_open = -1;
      code_slip = 1'b0;
      symbols_since_reset = 0;
      frames_started = 0;
      frames_completed = 0;
    end else begin
      core_reset_before = 1'b0;
      monitor_cycle();
    end
    cumulative.push_back(output_symbols);
    if (loop_checked && core_cycle > PHASE_AFTER_CAPTURE) begin
      loop_cycle(core_cycle - PHASE_AFTER_CAPTURE);
    end

    // drive the prediction for the symbols captured one edge ago
    phase_drive = phase_next;
    phase_next = 12'(int'($floor((phase_prediction - $floor(phase_prediction)) * 4096.0 + 0.5)));
    if (flip_armed && cr_valid == 2'b11 && current == twin_probe && position >= flip_position) begin
      phase_next = phase_next + 12'd455;
      flip_armed = 1'b0;
      flip_sample_cycle = core_cycle + 2;
      flip_symbol_position = position - 1;
      note($sformatf("cr_phase moved by 0.111 turn for the symbols captured at cycle %0d", core_cycle));
    end
  end

  always @(negedge core_clk) begin
    cr_phase <= phase_drive;
  end

  function automatic void monitor_cycle();
    int count = 0;
    if (cr_valid === 2'b10) begin
      fail("cr_valid[1] without cr_valid[0]");
    end
    if ($isunknown(cr_valid)) begin
      fail($sformatf("cr_valid unknown (%b)", cr_valid));
      return;
    end

    // symbols of this cycle
    if (cr_valid[0]) begin
      if (first_output_cycle < 0) begin
        first_output_cycle = core_cycle;
      end
      take_symbol(0, signed_value(cr_sym0_i), signed_value(cr_sym0_q), cr_slot[0], cr_pilot[0], cr_pls_code);
      if (current >= 0 && position > 0) begin
        phase_prediction = predict_phase(symbols[expected[dwells[current].out_first + position - 1]]);
      end
      count++;
    end
    if (cr_valid[1]) begin
      take_symbol(1, signed_value(cr_sym1_i), signed_value(cr_sym1_q), cr_slot[1], cr_pilot[1], cr_pls_code);
      count++;
    end
    if (count > 0) begin
      last_output_cycle = core_cycle;
    end
    if (cycle_count[int'(core_cycle % CYCLE_RING)] != count) begin
      cycle_known[int'(core_cycle % CYCLE_RING)] = 1'b0;
    end

    // Keep a code change in an idle cycle until the next symbol shows whether
    // the frame went on, because a dwell end can close a frame at any symbol.
    if (count == 0 && frame_open >= 0 && !code_slip && cr_pls_code !== frame_port_code) begin
      code_slip = 1'b1;
      slip_code = cr_pls_code;
    end

    // idle neighbor between dwells
    if (count == 0 && (current < 0 || position >= dwells[current].out_required)) begin
      phase_prediction = 0.0;
    end
  endfunction

  assert property (@(posedge core_clk) disable iff (!rst_core_n) cr_valid[1] |-> cr_valid[0]);

  // Sample reg_ack at the falling edge, half a cycle after reg_port moves
  // it, and the core reset at the rising edge, so that an acknowledge that
  // rose before a core reset is not taken for one that rose during it. An
  // acknowledge that the core gave before the reset may still rise at the
  // first three cfg_clk edges of the reset (two synchronizer stages and the
  // reg_ack register).
  localparam int ACK_IN_FLIGHT_EDGES = 3;

  logic core_reset_at_edge = 1'b0;
  logic ack_at_negedge = 1'b0;
  int core_reset_edges = 0;

  always @(posedge cfg_clk) begin
    core_reset_at_edge = !rst_core_n;
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
  end

  always @(negedge cfg_clk) begin
    if (reg_ack === 1'b1 && ack_at_negedge !== 1'b1 && core_reset_at_edge
        && core_reset_edges > ACK_IN_FLIGHT_EDGES) begin
      fail($sformatf("reg_ack rose while the core domain is in reset (address 0x%02h)", reg_addr));
    end
    ack_at_negedge = reg_ack;
  end

  logic cfg_reset_before = 1'b0;

  always @(posedge cfg_clk) begin
    if (!rst_cfg_n && cfg_reset_before && reg_ack !== 1'b0) begin
      fail("reg_ack high while rst_cfg_n is low");
    end
    cfg_reset_before = !rst_cfg_n;
  end

  // ------------------------------------------------------------------
  // decision loop model
  // ------------------------------------------------------------------

  // The slicer, the detector and the loop filter see only the symbols that
  // leave east and the cr_phase sampled two edges after their capture, so the
  // bench computes every correction and period estimate of the loop itself.
  // A second tracker then follows P exactly with the loop on. A symbol
  // captured in cycle c moves P at the end of cycle c + 26, and the period
  // estimate that it changes applies to the steps of that cycle.
  localparam int LOOP_DELAY = 26;
  localparam int PHASE_AFTER_CAPTURE = 2;
  localparam int CYCLE_RING = 32;
  localparam int KI_SHIFT_RUN = 12;

  bit loop_following = 1'b0;
  bit loop_widen = 1'b0;
  longint loop_pilot_cycle = -1;
  longint loop_low [$];
  longint loop_high [$];
  int loop_symbols = 0;
  int loop_dwells = 0;
  int loop_errors = 0;
  int loop_stops = 0;

  // position of each dwell's first symbol, carried back from the tracked P
  bit origin_open = 1'b0;
  int origin_dwell = -1;
  longint origin_advance = 0;
  int header_checks = 0;
  int header_skips = 0;

  // symbols of each captured cycle and the phase sampled at each edge
  int cycle_count [CYCLE_RING];
  int cycle_i [CYCLE_RING][2];
  int cycle_q [CYCLE_RING][2];
  int cycle_index [CYCLE_RING][2];
  bit cycle_first [CYCLE_RING];
  int cycle_dwell [CYCLE_RING];
  bit cycle_known [CYCLE_RING];
  int phase_seen [CYCLE_RING];

  // detector and loop filter
  bit have_last = 1'b0;
  int last_y_i;
  int last_y_q;
  int last_d_i;
  int last_d_q;
  bit last_header = 1'b0;
  int loop_kp_shift = 4;
  longint loop_nominal = 0;
  longint integral = 0;
  longint period_estimate = 0;
  longint corr_ring [LOOP_DELAY];
  longint period_ring [LOOP_DELAY];

  function automatic longint clamp(longint value, longint low, longint high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // nearest constellation point, in the interpolator's frame
  function automatic void decide(int y_i, int y_q, int phi, bit header, int code, output int d_i,
                                 output int d_q);
    logic [255:0] entry = {table_entry_outer(code), table_entry(code)};
    logic [27:0] field;
    int x = y_i;
    int z = y_q;
    int angle = 0;
    int size;
    int theta;
    int ring;
    int radius;
    int points;
    int offset;
    longint numerator;
    longint k;
    int theta_d;
    int index;

    // vectoring CORDIC
    if (y_i < 0) begin
      x = -y_i;
      z = -y_q;
      angle = 32768;
    end
    for (int i = 0; i < 10; i++) begin
      int x_old = x;
      int step = int'($atan(2.0 ** (-i)) * 65536.0 / (2.0 * PI));
      if (z >= 0) begin
        x += z >>> i;
        z -= x_old >>> i;
        angle += step;
      end else begin
        x -= z >>> i;
        z += x_old >>> i;
        angle -= step;
      end
    end
    size = (x >>> 1) > 1023 ? 1023 : x >>> 1;
    theta = (angle - 16 * phi) & 65535;

    // ring, the built-in one for header and pilot symbols
    if (header) begin
      radius = int'(OUT_UNIT);
      points = 4;
      offset = 2;
    end else begin
      ring = entry[114:112];
      for (int r = entry[114:112] - 1; r >= 0; r--) begin
        if (size <= entry[(r < 4 ? r * 28 : 128 + (r - 4) * 28) + 10 +: 10]) begin
          ring = r;
        end
      end
      field = entry[(ring < 4 ? ring * 28 : 128 + (ring - 4) * 28) +: 28];
      radius = field[9:0];
      points = field[25:20] + 1;
      offset = field[27:26];
    end

    // point, then back by the phase
    numerator = longint'(theta) * points - offset * 16384 + 32768;
    k = numerator >= 0 ? numerator / 65536 : -((65535 - numerator) / 65536);
    k = ((k % points) + points) % points;
    theta_d = int'((((4 * k + offset) * longint'(int'(65536.0 / points))) >> 2) & 65535);
    index = ((theta_d + 16 * phi) & 65535) >> 6;
    d_i = (radius * int'(2047.0 * $cos(2.0 * PI * index / 1024.0)) + 1024) >>> 11;
    d_q = (radius * int'(2047.0 * $sin(2.0 * PI * index / 1024.0)) + 1024) >>> 11;
  endfunction

  // record the symbols of a captured cycle
  function automatic void loop_take(int lane, int value_i, int value_q, int index, bit first);
    int slot = int'(core_cycle % CYCLE_RING);
    cycle_i[slot][lane] = value_i;
    cycle_q[slot][lane] = value_q;
    cycle_index[slot][lane] = index;
    if (lane == 0) begin
      cycle_first[slot] = first;
      cycle_dwell[slot] = current;
    end
    cycle_count[slot]++;
  endfunction

  // Stop following until the next dwell, before a write that changes the loop.
  function automatic void loop_stop();
    loop_following = 1'b0;
  endfunction

  function automatic void loop_start();
    loop_following = 1'b1;
    loop_dwells++;
    loop_widen = 1'b0;
    loop_pilot_cycle = -1;
    have_last = 1'b0;
    loop_kp_shift = run_kp_shift;
    loop_nominal = longint'(run_sps * 16777216.0 + 0.5);
    integral = 0;
    period_estimate = loop_nominal;
    for (int c = 0; c < LOOP_DELAY; c++) begin
      corr_ring[c] = 0;
      period_ring[c] = loop_nominal;
    end
  endfunction

  // one cycle of the model and of the tracker, two cycles after its capture
  function automatic void loop_cycle(longint cycle);
    int slot = int'(cycle % CYCLE_RING);
    int phi = phase_seen[int'((cycle + PHASE_AFTER_CAPTURE) % CYCLE_RING)];
    int delay_slot = int'(cycle % LOOP_DELAY);
    longint period_used;
    longint corr_used;
    longint error_sum = 0;
    bit error_valid = 1'b0;
    bit error_header = 1'b0;
    longint error_out;
    longint corr = 0;
    int d_i [2];
    int d_q [2];

    if (!cycle_known[slot]) begin
      close_origin();
      loop_following = 1'b0;
      return;
    end
    if (cycle_count[slot] > 0 && cycle_first[slot] && loop_checked) begin
      close_origin();
      if (dwells[cycle_dwell[slot]].open_loop || !dwells[cycle_dwell[slot]].looped) begin
        loop_following = 1'b0;
      end else begin
        loop_start();
      end
    end
    if (!loop_following) begin
      close_origin();
      return;
    end
    period_used = period_ring[delay_slot];
    corr_used = corr_ring[delay_slot];

    // decisions and the timing error of the cycle
    for (int lane = 0; lane < cycle_count[slot]; lane++) begin
      int index = cycle_index[slot][lane];
      int y_i = cycle_i[slot][lane];
      int y_q = cycle_q[slot][lane];
      if (y_i == 511 || y_i == -512 || y_q == 511 || y_q == -512) begin
        note($sformatf("loop model: symbol %0d saturated at the output, dwell no longer followed", index));
        loop_stops++;
        loop_following = 1'b0;
        return;
      end
      decide(y_i, y_q, phi, symbols[index].set == SET_HEADER, symbols[index].code, d_i[lane], d_q[lane]);
      if (have_last && !(lane == 0 && cycle_first[slot])) begin
        error_sum += longint'(last_d_i) * y_i + longint'(last_d_q) * y_q
                     - longint'(d_i[lane]) * last_y_i - longint'(d_q[lane]) * last_y_q;
        error_valid = 1'b1;
        if (last_header || (symbols[index].set == SET_HEADER && !symbols[index].pilot)) begin
          error_header = 1'b1;
        end
      end
      last_header = symbols[index].set == SET_HEADER && !symbols[index].pilot;
      have_last = 1'b1;
      last_y_i = y_i;
      last_y_q = y_q;
      last_d_i = d_i[lane];
      last_d_q = d_q[lane];
    end

    // loop filter
    if (error_valid) begin
      error_out = clamp(error_sum >>> 10, -32768, 32767);
      if (!error_header) begin
        integral = clamp(integral + ((error_out <<< 16) >>> KI_SHIFT_RUN), -(64'd1 << 25), (64'd1 << 25) - 1);
      end
      corr = clamp((error_out <<< 16) >>> loop_kp_shift, -(64'd1 << 25), (64'd1 << 25) - 1);
      period_estimate = clamp(loop_nominal + integral, 0, (64'd1 << 26) - 1);
      loop_errors++;
    end
    corr_ring[delay_slot] = corr;
    period_ring[delay_slot] = period_estimate;

    // positions of the cycle, each symbol one period after the one before
    for (int lane = 0; lane < cycle_count[slot]; lane++) begin
      int index = cycle_index[slot][lane];
      int value_i = cycle_i[slot][lane];
      int value_q = cycle_q[slot][lane];
      if (lane == 0 && cycle_first[slot]) begin
        acquire(loop_low, loop_high, symbols[index].position, ACQUIRE_RANGE, value_i, value_q);
        origin_open = 1'b1;
        origin_dwell = cycle_dwell[slot];
        origin_advance = 0;
      end else if (loop_widen) begin
        close_origin();
        acquire(loop_low, loop_high, estimate(loop_low, loop_high), JUMP_RANGE, value_i, value_q);
        loop_widen = 1'b0;
      end else begin
        narrow(loop_low, loop_high, value_i, value_q);
      end
      if (loop_low.size() == 0) begin
        fail($sformatf("loop model: symbol %0d on lane %0d, (%0d, %0d), is no interpolation at the position that the modelled loop gives",
                       index, lane, value_i, value_q));
        loop_following = 1'b0;
        return;
      end
      if (symbols[index].pilot && !symbols[index - 1].pilot) begin
        loop_pilot_cycle = cycle;
      end
      foreach (loop_low[c]) begin
        loop_low[c] += period_used;
        loop_high[c] += period_used;
      end
      origin_advance += period_used;
      loop_symbols++;
    end
    foreach (loop_low[c]) begin
      loop_low[c] += corr_used;
      loop_high[c] += corr_used;
    end
    origin_advance += corr_used;

    // A pilot correction of unknown size joins the update two cycles after
    // the block's first symbol, so the next symbol is found afresh near P.
    if (loop_pilot_cycle >= 0 && cycle == loop_pilot_cycle + 2) begin
      loop_widen = 1'b1;
    end
  endfunction

  // ------------------------------------------------------------------
  // search model
  // ------------------------------------------------------------------

  // The search from a dwell start is modelled bit for bit: the branch symbols
  // on six-bit samples, the hard decisions, the SOF magnitudes and the
  // plateau of the candidate. The position that it gives for the first
  // header must be one of those that the loop tracker found for the dwell's
  // first symbol.
  localparam int SOF_TERMS = 25;
  localparam int PEAK_MARGIN = 2;

  function automatic int branch_sample(int part, longint n);
    logic [7:0] value;
    if (n < 0 || n >= sample_i.size()) begin
      return 0;
    end
    value = part == 0 ? sample_i[n] : sample_q[n];
    return int'($signed(value[7:2]));
  endfunction

  // z = 4a + (((b - a) m) >>> 4) at a window place of 2^-12 sample
  function automatic int branch_value(int part, longint base, int place);
    int tap = place >> 12;
    int m = (place >> 6) & 63;
    int a = branch_sample(part, base + tap);
    int slope = branch_sample(part, base + tap + 1) - a;
    int sum = 4 * a + ((slope * m) >>> 4);
    return int'($signed(sum[7:0]));
  endfunction

  function automatic int branch_quadrant(int re, int im, bit turned);
    int turned_re = turned ? re - im : re;
    int turned_im = turned ? re + im : im;
    return (turned_im < 0 ? 2 : 0) + (((turned_re < 0) != (turned_im < 0)) ? 1 : 0);
  endfunction

  // within 21.8 degrees of a straight axis, sizes in ones' complement
  function automatic bit branch_near(int re, int im, int diagonal);
    int size_re = re < 0 ? -re - 1 : re;
    int size_im = im < 0 ? -im - 1 : im;
    int larger = (diagonal & 1) == 0 ? size_re : size_im;
    int smaller = (diagonal & 1) == 0 ? size_im : size_re;
    return 5 * smaller < 2 * larger;
  endfunction

  function automatic int sof_turn(int k);
    int earlier = (k - 1) % 2 + 2 * SOF_FIELD[26 - k];
    int later = k % 2 + 2 * SOF_FIELD[25 - k];
    return (later - earlier) & 3;
  endfunction

  // symbol i of a trial grid that starts at anchor, on branch b
  function automatic void branch_symbol(longint anchor, longint period, int i, int b, output int re,
                                        output int im);
    longint place = anchor + longint'(i - i % 2) * period;
    int fraction = int'((place >> 12) & 4095);
    int window_place = fraction + (i % 2) * int'(period >> 12) + b * int'((period / TRIAL_PHASES) >> 12);
    re = branch_value(0, place >>> 24, window_place);
    im = branch_value(1, place >>> 24, window_place);
  endfunction

  // SOF magnitude of the 25 differentials that end on symbol i
  function automatic int sof_magnitude(longint anchor, longint period, int i, int b);
    int straight_last = 0;
    int diagonal_last = 0;
    bit near_last = 1'b0;
    int half = 0;
    int quarter = 0;
    int re;
    int im;
    for (int k = 0; k <= SOF_TERMS; k++) begin
      int straight;
      int diagonal;
      bit near;
      branch_symbol(anchor, period, i - SOF_TERMS + k, b, re, im);
      straight = branch_quadrant(re, im, 1'b0);
      diagonal = branch_quadrant(re, im, 1'b1);
      near = branch_near(re, im, diagonal);
      if (k > 0) begin
        int turn = (near && near_last) ? diagonal - diagonal_last : straight - straight_last;
        int t = (turn - sof_turn(k)) & 3;
        half += t >> 1;
        quarter += (t >> 1) ^ (t & 1);
      end
      straight_last = straight;
      diagonal_last = diagonal;
      near_last = near;
    end
    re = magnitude(SOF_TERMS - half - quarter);
    im = magnitude(quarter - half);
    return re > im ? 2 * re + im : 2 * im + re;
  endfunction

  // largest SOF magnitude of symbol i, with the first and the last branch that reach it
  function automatic int sof_peak(longint anchor, longint period, int i, output int first, output int last);
    int best = -1;
    for (int b = 0; b < TRIAL_PHASES; b++) begin
      int size = sof_magnitude(anchor, period, i, b);
      if (size > best) begin
        best = size;
        first = b;
      end
      if (size == best) begin
        last = b;
      end
    end
    return best;
  endfunction

  // Compare symbols from..to, the first of which opens the candidate, and
  // return the middle of the plateau less 25 periods.
  function automatic longint plateau_header(longint anchor, longint period, int from, int to,
                                            int candidate, output bit reach);
    int peak;
    int first;
    int last;
    int first_symbol = from;
    int last_symbol = from;
    int first_branch;
    int last_branch;
    longint plateau;
    longint span;
    peak = sof_peak(anchor, period, from, first_branch, last_branch);
    reach = peak >= candidate;
    for (int i = from + 1; i <= to; i++) begin
      int size = sof_peak(anchor, period, i, first, last);
      if (size > peak) begin
        peak = size;
        reach = size >= candidate;
        first_branch = first;
        first_symbol = i;
      end
      if (size >= peak) begin
        last_branch = last;
        last_symbol = i;
      end
    end
    plateau = longint'(last_symbol - first_symbol) * period;
    span = plateau + longint'(first_branch + last_branch) * ((period / TRIAL_PHASES) >> 12 << 12);
    return ((anchor + longint'(first_symbol - first_symbol % 2) * period) >> 12 << 12)
           + (span >> 1) + (first_symbol % 2) * period - SOF_TERMS * period;
  endfunction

  // Header position that the search of dwell d finds, or -1 when its first
  // candidate is not the first header.
  function automatic longint search_header(int d, output int found_at, output int peak_at);
    dwell_t dwell = dwells[d];
    longint period = longint'(run_sps * 16777216.0 + 0.5);
    longint start = longint'(dwell.start) * 8 * SAMPLE_STEP;
    int header = expected[dwell.out_first];
    int first;
    int last;
    bit reach;
    found_at = -1;
    peak_at = int'($floor((symbols[header].position - dwell.start * 8) / dwell.step + 0.5)) + SOF_TERMS;
    for (int i = SOF_TERMS; i <= peak_at + PEAK_MARGIN; i++) begin
      if (sof_peak(start, period, i, first, last) >= dwell.sof_candidate) begin
        found_at = i;
        break;
      end
    end
    if (found_at < 0 || found_at < peak_at - PEAK_MARGIN) begin
      return -1;
    end
    return plateau_header(start, period, found_at, found_at + 1, dwell.sof_candidate, reach);
  endfunction

  // Match a pilot block on every branch, with C the sum of z j^-R (1 - j)
  // and the magnitude max + min / 2. A tie goes to the first branch.
  function automatic int pilot_peak(longint anchor, longint period, int block_first, output int best_branch);
    int best = -1;
    for (int b = 0; b < TRIAL_PHASES; b++) begin
      int sum [2] = '{0, 0};
      int size [2];
      int value;
      for (int i = block_first; i < block_first + 36; i++) begin
        int re;
        int im;
        int phase = scramble_phase(SCRAMBLE_CODE, i - 90);
        branch_symbol(anchor, period, i, b, re, im);
        sum[0] += (phase == 0) ? re + im : (phase == 1) ? im - re : (phase == 2) ? -(re + im) : re - im;
        sum[1] += (phase == 0) ? im - re : (phase == 1) ? -(re + im) : (phase == 2) ? re - im : re + im;
      end
      size[0] = magnitude(sum[0]);
      size[1] = magnitude(sum[1]);
      value = size[0] > size[1] ? size[0] + (size[1] >> 1) : size[1] + (size[0] >> 1);
      if (value > best) begin
        best = value;
        best_branch = b;
      end
    end
    return best;
  endfunction

  // Positions of the pilot blocks that the correlator measures in an open
  // loop dwell, where the trial period is PERIOD_NOMINAL throughout. Each
  // header is found in search or predicted in track, the centre branch then
  // sits on it, and each matched block moves the branches onto its best one.
  function automatic void predict_pilots(int d);
    dwell_t dwell = dwells[d];
    longint period = longint'(run_sps * 16777216.0 + 0.5);
    longint branch_offset = (period / TRIAL_PHASES) >> 12 << 12;
    longint centre = (TRIAL_PHASES / 2) * branch_offset;
    int threshold = int'(0.7 * 72.0 * UNIT / $sqrt(2.0));
    int found_at;
    int peak_at;
    longint anchor;
    bit reach;
    pilot_predicted.delete();
    anchor = search_header(d, found_at, peak_at);
    if (anchor < 0) begin
      return;
    end
    anchor -= centre;
    for (int s = dwell.symbol_first; s < dwell.symbol_first + dwell.symbol_count; s++) begin
      int code = symbols[s].code;
      int slots = code_slots[code];
      int blocks = code_pilots[code] ? (slots - 1) / 16 : 0;
      int length = 90 + 90 * slots + 36 * blocks;
      if (!symbols[s].first || symbols[s].frame < 0) begin
        continue;
      end
      for (int j = 1; j <= blocks; j++) begin
        int best_branch;
        int best = pilot_peak(anchor, period, 1476 * j + 54, best_branch);
        if (best < threshold) begin
          return;
        end
        pilot_predicted.push_back(anchor + (1476 * j + 54) * period + best_branch * branch_offset);
        anchor += best_branch * branch_offset - centre;
      end
      anchor = plateau_header(anchor, period, length + 24, length + 26, dwell.sof_candidate, reach);
      if (!reach) begin
        return;
      end
      anchor -= centre;
    end
  endfunction

  // Check the first header of the dwell that the loop tracker has followed.
  function automatic void close_origin();
    longint predicted;
    int found_at;
    int peak_at;
    bit matched = 1'b0;
    longint low;
    longint high;
    if (!origin_open) begin
      return;
    end
    origin_open = 1'b0;
    if (loop_low.size() == 0 || origin_dwell < 0) begin
      return;
    end
    predicted = search_header(origin_dwell, found_at, peak_at);
    if (predicted < 0) begin
      header_skips++;
      note($sformatf("search model: dwell %0d has its first candidate at symbol %0d, not at the header's peak %0d, so its position is not checked",
                     origin_dwell, found_at, peak_at));
      return;
    end
    low = loop_low[0] - origin_advance;
    high = loop_high[loop_high.size() - 1] - origin_advance;
    foreach (loop_low[c]) begin
      if (predicted >= loop_low[c] - origin_advance && predicted <= loop_high[c] - origin_advance) begin
        matched = 1'b1;
      end
    end
    header_checks++;
    note($sformatf("search model: dwell %0d header at %.6f samples, tracked between %.6f and %.6f",
                   origin_dwell, predicted * 1.0 / SAMPLE_STEP, low * 1.0 / SAMPLE_STEP, high * 1.0 / SAMPLE_STEP));
    if (!matched) begin
      fail($sformatf("dwell %0d: first header at %.6f samples, but the search model gives %.6f",
                     origin_dwell, (low + high) / 2.0 / SAMPLE_STEP, predicted * 1.0 / SAMPLE_STEP));
    end
  endfunction

  // ------------------------------------------------------------------
  // events
  // ------------------------------------------------------------------

  // Let every dwell that has started, or starts within margin groups, end
  // early or go unseen.
  function automatic void disrupt(int margin);
    longint group = now_group();
    for (int d = 0; d < dwells.size(); d++) begin
      if (dwells[d].start <= group + margin) begin
        dwells[d].must = 1'b0;
        dwells[d].cut = 1'b1;
      end
    end
  endfunction

  task automatic wait_output(int d, int count);
    while (!(current == d && position >= count) && !(current > d)) begin
      @(posedge core_clk);
    end
    if (current > d) begin
      fail($sformatf("dwell %0d ended before symbol %0d", d, count));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic release_cfg_aligned();
    @(negedge cfg_clk);
    #1;
  endtask

  task automatic check_schedule(int d, string what);
    if (now_group() >= dwells[d].start) begin
      fail($sformatf("%s finished after dwell %0d started (group %0d, start %0d)", what, d,
                     now_group(), dwells[d].start));
    end
  endtask

  task automatic expect_idle_state(string what);
    reg_expect(ADDR_STATUS, 32'd0, STATUS_STATE, what);
  endtask

  // ------------------------------------------------------------------
  // runs
  // ------------------------------------------------------------------

  task automatic build_workload();
    for (int f = 0; f < 6; f++) begin
      plan_frame(CODE_8PSK, 1'b0);
    end
    add_dwell(0, 2.05, 0.25, 0.37, 30.0, 0.03, 0.0, 24, 1'b1);
    add_quiet(64);
  endtask

  task automatic build_sps26();
    plan_frame(CODE_16APSK_LONG, 1'b0);
    plan_frame(CODE_32APSK, 1'b0);
    plan_frame(CODE_16APSK_LONG, 1'b0);
    add_dwell(0, 2.6, 0.35, 0.81, -25.0, 0.11, 0.0, 30, 1'b1);
    add_quiet(64);
  endtask

  task automatic build_hop();
    // first dwell cut in the middle of its second frame
    plan_frame(CODE_QPSK, 1'b0);
    plan_frame(CODE_8PSK_SHORT, 1'b0);
    add_dwell(545, 2.05, 0.25, 0.12, 0.0, 0.0, 0.0, 20, 1'b1);

    // second dwell, then one that ends before its header is whole
    plan_frame(CODE_16APSK, 1'b0);
    add_dwell(300, 2.05, 0.25, 1.64, -15.0, 0.0, 0.0, 28, 1'b1);
    plan_frame(CODE_32APSK, 1'b0);
    add_dwell(30, 2.05, 0.25, 0.5, 0.0, 0.0, 0.0, 40, 1'b0);
    plan_frame(CODE_8PSK_SHORT, 1'b0);
    plan_frame(CODE_QPSK, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.93, 20.0, 0.0, 0.0, 36, 1'b1);
    add_quiet(64);
  endtask

  task automatic build_codes();
    plan_frame(CODE_QPSK, 1'b0);
    plan_frame(CODE_16APSK, 1'b0);
    plan_frame(CODE_8PSK_SHORT, 1'b0);
    plan_frame(CODE_QPSK_16, 1'b0);
    plan_frame(CODE_32APSK, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.55, 10.0, 0.0, 0.0, 26, 1'b1);
    add_quiet(64);
  endtask

  // The headers that must be decoded have their PLS fields displaced, one
  // each way. The twin dwell repeats the first with the same symbols and the
  // same timing against every clock, but turns the QPSK header towards -1 + j
  // as well. The ISI of its header symbol 26 then takes the early branch off
  // the SOF plateau, so the search places that header 1/8 symbol late.
  int corrupt_dwells [$];

  task automatic build_corrupt();
    longint unsigned twin_seed = random_state;
    int turn [2] = '{1, -1};
    for (int twin = 0; twin < 2; twin++) begin
      if (twin > 0) begin
        add_quiet(120 - dwells[0].stop % 30);
        random_state = twin_seed;
      end
      plan_frame(CODE_8PSK, 1'b1);
      plan_frame(CODE_16APSK, 1'b0, -1);
      plan_frame(CODE_8PSK_SHORT, 1'b1);
      plan_frame(CODE_QPSK_SHORT, 1'b0, turn[twin]);
      add_dwell(0, 2.05, 0.25, 1.21, 0.0, 0.0, 0.0, 22, 1'b1);
      corrupt_dwells.push_back(dwells.size() - 1);
    end
    add_quiet(64);
  endtask

  task automatic build_phase();
    int twin_groups;
    int quiet_groups = 120;
    longint unsigned twin_seed;
    plan_frame(CODE_8PSK_SHORT, 1'b0);
    plan_frame(CODE_16APSK, 1'b0);
    plan_frame(CODE_8PSK_SHORT, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.44, 0.0, 0.2, 1.0e-4, 24, 1'b1);

    // twin dwells with the same timing against every clock
    add_quiet(quiet_groups - dwells[0].stop % 30);
    twin_seed = random_state;
    plan_frame(CODE_QPSK, 1'b0);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    twin_groups = 540;
    add_dwell(twin_groups, 2.05, 0.25, 0.71, 0.0, 0.35, 1.0e-4, 20, 1'b1);
    twin_reference = dwells.size() - 1;
    add_quiet(quiet_groups);
    random_state = twin_seed;
    plan_frame(CODE_QPSK, 1'b0);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    add_dwell(twin_groups, 2.05, 0.25, 0.71, 0.0, 0.35, 1.0e-4, 20, 1'b1);
    twin_probe = dwells.size() - 1;

    // third twin, without the pilot correction
    add_quiet(quiet_groups);
    random_state = twin_seed;
    plan_frame(CODE_QPSK, 1'b0);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    add_dwell(twin_groups, 2.05, 0.25, 0.71, 0.0, 0.35, 1.0e-4, 20, 1'b1);
    twin_pilot = dwells.size() - 1;
    add_quiet(64);
  endtask

  // Place the dwell's symbols so that one lies half a sample inside the
  // last sample n that a symbol ending at n + 2 = stop * 8 - miss may use.
  function automatic real end_offset(int groups, real sps, real ppm, int miss);
    real start = dwells.size() > 0 ? dwells[dwells.size() - 1].stop * 8.0 : 0.0;
    real step = sps / (1.0 + ppm * 1.0e-6);
    real span = (start + groups * 8.0 - miss - 1.5) - start;
    return span - $floor(span / step) * step;
  endfunction

  // Dwells tracked exactly once the loop has settled and is turned off, with
  // the pilot correction on. The second starts above sample 32,768 and the
  // third runs across the wrap at 65,536 and ends with a header alone, whose
  // successor is missed. The others are cut in mid-frame, with a symbol just
  // past the end or just inside it. The quiet gaps leave time to turn the
  // loop on again before a header is output.
  task automatic build_exact();
    for (int f = 0; f < 5; f++) begin
      plan_frame(CODE_8PSK, 1'b0);
    end
    plan_frame(CODE_QPSK, 1'b0);
    add_dwell(4200, 2.05, 0.25, end_offset(4200, 2.05, 0.5, 0), 0.5, 0.04, 0.0, 24, 1'b1);
    add_quiet(200);
    for (int f = 0; f < 4; f++) begin
      plan_frame(CODE_8PSK, 1'b0);
    end
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    plan_frame(CODE_QPSK, 1'b0);
    add_dwell(3600, 2.05, 0.25, end_offset(3600, 2.05, -0.5, 1), -0.5, 0.13, 0.0, 20, 1'b1);
    add_quiet(150);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    plan_frame(CODE_8PSK_SHORT, 1'b0);
    plan_frame(CODE_HEADER_ONLY, 1'b0);
    add_dwell(611, 2.05, 0.25, 0.62, 0.3, 0.09, 0.0, 26, 1'b1);
    add_quiet(150);
    plan_frame(CODE_QPSK, 1'b0);
    add_dwell(240, 2.05, 0.25, end_offset(240, 2.05, 0.0, 0), 0.0, 0.21, 0.0, 22, 1'b1);
    add_quiet(150);
    plan_frame(CODE_QPSK, 1'b0);
    add_dwell(240, 2.05, 0.25, end_offset(240, 2.05, 0.0, 1), 0.0, 0.17, 0.0, 22, 1'b1);

    // Open loop dwell. At 40 ppm the headers drift across the branches, so
    // their plateaus take many shapes before the pilot block shows where the
    // correlator stands.
    add_quiet(150);
    for (int f = 0; f < 5; f++) begin
      plan_frame(CODE_QPSK_SHORT, 1'b0);
    end
    plan_frame(CODE_QPSK, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.95, 40.0, 0.07, 0.0, 21, 1'b1);
    dwells[dwells.size() - 1].open_loop = 1'b1;
    add_quiet(64);
  endtask

  task automatic build_rst_core();
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    plan_frame(CODE_16APSK, 1'b0);
    add_dwell(1500, 2.05, 0.25, 0.3, 0.0, 0.0, 0.0, 20, 1'b1);
    plan_frame(CODE_8PSK_SHORT, 1'b0);
    plan_frame(CODE_16APSK, 1'b0);
    add_dwell(420, 2.05, 0.25, 0.47, 0.0, 0.0, 0.0, 21, 1'b1);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.66, 0.0, 0.0, 0.0, 24, 1'b1);
    add_quiet(64);
  endtask

  task automatic build_resets(int count, int groups);
    for (int d = 0; d < count; d++) begin
      plan_frame(d % 2 ? CODE_8PSK_SHORT : CODE_QPSK_SHORT, 1'b0);
      plan_frame(CODE_16APSK, 1'b0);
      add_dwell(groups, 2.05, 0.25, 0.3 + 0.17 * d, 0.0, 0.0, 0.0, 20 + d, 1'b1);
    end
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.66, 0.0, 0.0, 0.0, 24, 1'b1);
    add_quiet(64);
  endtask

  task automatic build_rst_cfg();
    plan_frame(CODE_8PSK_SHORT, 1'b0);
    plan_frame(CODE_16APSK, 1'b0);
    plan_frame(CODE_8PSK_SHORT, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.27, 0.0, 0.05, 0.0, 20, 1'b1);
    add_quiet(64);
  endtask

  task automatic build_regs();
    plan_frame(CODE_8PSK_SHORT, 1'b0);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.48, 0.0, 0.0, 0.0, 20, 1'b1);
    add_quiet(64);
    build_lag_dwell();
  endtask

  // With fe_clk2 stopped, lanes 0, 1 and 3 are full about 33 groups later
  // and drop the words that follow. Three episodes put a dwell start one group
  // apart across that point, each with the next dwell start 16 groups after
  // it. A lane that kept a dropped flag would wait on it and reach the next
  // dwell start too late for the other lanes, so that dwell would be lost. If
  // the fill point moves by a group, the catch moves to a neighbouring
  // episode, and a dwell start that the FIFOs then keep fails another episode
  // on the RTL as well.
  localparam int OVERFLOW_STOP = 40;
  localparam int OVERFLOW_GAP = 16;
  localparam int OVERFLOW_RESTART = 36;

  // The recovery bound is 48 groups after the first dropped word, which comes
  // at most 34 groups after the stop. A dwell start 6 groups after the first
  // dropped word is lost, because lanes 0, 1 and 3 still hold about 30 words
  // ahead of it.
  localparam int OVERFLOW_BOUND = 34 + 48;
  localparam int OVERFLOW_EARLY = 33 + 6;
  localparam int OVERFLOW_KEPT = 30;

  int episode_first [$];
  bit episode_lost [$];

  // Stop fe_clk2 at OVERFLOW_STOP into a quiet dwell, put a dwell start fill
  // groups after the stop and the next dwell, with one frame, follow groups
  // after it.
  function automatic void add_overflow_episode(int fill, int follow, bit lost);
    episode_first.push_back(dwells.size());
    episode_lost.push_back(lost);
    add_quiet(OVERFLOW_STOP + fill);
    add_quiet(follow - fill);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.35, 0.0, 0.0, 0.0, 20, !lost);
  endfunction

  // Take a frame that the block is specified to lose out of the symbols
  // expected from the latest dwell.
  function automatic void lose_frame(int frame);
    int d = dwells.size() - 1;
    int kept [$];
    int removed = 0;
    for (int p = 0; p < dwells[d].out_count; p++) begin
      int index = expected[dwells[d].out_first + p];
      if (symbols[index].frame == frame) begin
        removed++;
      end else begin
        kept.push_back(index);
      end
    end
    while (expected.size() > dwells[d].out_first) begin
      void'(expected.pop_back());
    end
    foreach (kept[k]) begin
      expected.push_back(kept[k]);
    end
    dwells[d].out_count -= removed;
    dwells[d].out_required -= removed;
  endfunction

  // Frames at the shortest length that the block follows and below it. The
  // frame after frame n is followed when n has two data slots or more and
  // frames n - 1 and n span LAG_MIN samples or more.
  localparam int CODE_TWO_SLOTS = 8'h2A;
  localparam int CODE_ONE_SLOT = 8'h2B;
  localparam int SHORT_LAG_BOUND = 1107;
  localparam int SHORT_LAG_BEYOND = 1250;
  localparam int SHORT_GAP = 200;

  int short_first = -1;

  task automatic build_overflow();
    int frame;
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.2, 0.0, 0.0, 0.0, 20, 1'b1);
    add_quiet(300);
    plan_frame(CODE_8PSK_SHORT, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.9, 0.0, 0.0, 0.0, 20, 1'b1);
    add_quiet(300);
    plan_frame(CODE_16APSK, 1'b0);
    add_dwell(260, 2.05, 0.25, 1.3, 0.0, 0.0, 0.0, 20, 1'b0);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.6, 0.0, 0.0, 0.0, 20, 1'b1);

    // dwell starts across the fill point, a dwell start too early, and one
    // at the recovery bound behind a dwell start that the FIFOs kept
    for (int fill = 32; fill <= 34; fill++) begin
      add_overflow_episode(fill, fill + OVERFLOW_GAP, 1'b0);
    end
    add_overflow_episode(33, OVERFLOW_EARLY, 1'b1);
    add_overflow_episode(OVERFLOW_KEPT, OVERFLOW_BOUND, 1'b0);

    // two-slot frames at the LAG_MIN bound
    define_code(CODE_TWO_SLOTS, SET_QPSK, 2, 1'b0);
    define_code(CODE_ONE_SLOT, SET_QPSK, 1, 1'b0);
    add_quiet(SHORT_GAP);
    short_first = dwells.size();
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    plan_frame(CODE_TWO_SLOTS, 1'b0);
    plan_frame(CODE_TWO_SLOTS, 1'b0);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.45, 0.0, 0.0, 0.0, 20, 1'b1);

    // a one-slot frame loses the frame after it
    add_quiet(SHORT_GAP);
    frame = frame_total;
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    plan_frame(CODE_ONE_SLOT, 1'b0);
    plan_frame(CODE_8PSK_SHORT, 1'b0);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.55, 0.0, 0.0, 0.0, 20, 1'b1);
    lose_frame(frame + 2);

    // two-slot frames beyond the LAG_MIN bound lose the frame after them
    add_quiet(SHORT_GAP);
    frame = frame_total;
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    plan_frame(CODE_TWO_SLOTS, 1'b0);
    plan_frame(CODE_TWO_SLOTS, 1'b0);
    plan_frame(CODE_8PSK_SHORT, 1'b0);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.65, 0.0, 0.0, 0.0, 20, 1'b1);
    lose_frame(frame + 3);
    add_quiet(64);
  endtask

  task automatic run_codes();
    int frame_first [$];
    for (int p = 0; p < dwells[0].out_count; p++) begin
      if (symbols[expected[dwells[0].out_first + p]].first) begin
        frame_first.push_back(p);
      end
    end

    // read PLS_CODE in the middle of each frame
    foreach (frame_first[f]) begin
      logic [31:0] value;
      int code_before;
      wait_output(0, frame_first[f] + 400);
      code_before = frame_open_code;
      reg_read(ADDR_PLS_CODE, value);
      read_checked++;
      if (value[8:0] !== {1'b1, 8'(code_before)} && value[8:0] !== {1'b1, 8'(frame_open_code)}) begin
        fail($sformatf("PLS_CODE read 0x%03h during a frame of code 0x%02h", value[8:0], code_before));
      end
    end
  endtask

  task automatic run_corrupt();
    foreach (corrupt_dwells[twin]) begin
      int d = corrupt_dwells[twin];
      int third = 0;

      // find the frame behind the missed header of the third frame
      for (int p = 0; p < dwells[d].out_count; p++) begin
        if (symbols[expected[dwells[d].out_first + p]].first) begin
          third = p;
        end
      end
      wait_output(d, third + 200);
      reg_expect(ADDR_STATUS, STATUS_HEADER_MISS, STATUS_HEADER_MISS, "HEADER_MISS after a lost header");
      reg_write(ADDR_STATUS, STATUS_HEADER_MISS);
      reg_expect(ADDR_STATUS, 32'd0, STATUS_HEADER_MISS, "HEADER_MISS cleared");
    end
  endtask

  task automatic configure_exact();
    reg_write(ADDR_CONTROL, 32'h0000000F);
    reg_write(ADDR_SOF_THRESHOLD, {16'd0, 8'(run_sof_header), 8'(run_sof_candidate)});
    track_period = longint'(run_sps * 16777216.0 + 0.5);
    track_on = 1'b1;
  endtask

  // Turn the loop off in the middle of a dwell and track it from a little
  // later, when no correction is in flight.
  task automatic track_dwell(int d, int from);
    wait_output(d, from);
    loop_stop();
    reg_write(ADDR_CONTROL, 32'h0000000D);
    track_from_cycle = core_cycle + 64;
    track_armed = 1'b1;
    reg_expect(ADDR_PERIOD_ESTIMATE, track_period, 32'hFFFFFFFF, "PERIOD_ESTIMATE with the loop off");
  endtask

  task automatic run_exact();
    int block = -1;
    symbol_t header = symbols[expected[dwells[0].out_first]];
    for (int s = dwells[0].symbol_first; s < dwells[0].symbol_first + dwells[0].symbol_count; s++) begin
      if (symbols[s].pilot) begin
        block = s;
        break;
      end
    end

    // in track, not yet locked, between the first header and the first pilot block
    wait_group(int'($floor((header.position + 1200.0) / 8.0)));
    reg_expect(ADDR_STATUS, STATE_TRACK, STATUS_STATE | STATUS_LOCKED, "track before the first pilot block");
    reg_expect(ADDR_PILOT_COUNT, 32'd0, 32'hFFFFFFFF, "PILOT_COUNT before the first pilot block");

    // locked once the first pilot block is matched
    wait_group(int'($floor((symbols[block + 35].position + PILOT_END_MARGIN) / 8.0)));
    reg_expect(ADDR_STATUS, STATE_TRACK | STATUS_LOCKED, STATUS_STATE | STATUS_LOCKED,
               "track and LOCKED after the first pilot block");
    reg_expect(ADDR_PILOT_COUNT, 32'd1, 32'hFFFFFFFF, "PILOT_COUNT after the first pilot block");

    // each dwell tracked with the loop off, the loop back on in the gap after it
    for (int d = 0; d < 9; d += 2) begin
      track_dwell(d, d < 4 ? 1500 : 300);
      if (d == 4) begin
        reg_expect(ADDR_STATUS, 32'd0, STATUS_HEADER_MISS, "HEADER_MISS before the header alone");
      end
      if (d < 8) begin
        wait_group(dwells[d + 1].start + 100);
        reg_write(ADDR_CONTROL, 32'h0000000F);
        check_schedule(d + 2, "loop on again");
      end
    end

    // track the open loop dwell from its first symbol
    wait_group(dwells[9].start + 100);
    track_from_cycle = core_cycle;
    track_armed = 1'b1;
    check_schedule(10, "tracking armed for the open loop dwell");
  endtask

  task automatic run_phase();
    wait_output(twin_probe, 0);
    flip_position = 700;
    flip_armed = 1'b1;
  endtask

  task automatic run_rst_core();
    logic [31:0] value;
    logic [127:0] entry;
    symbol_t header;

    // reset with a request held over it
    wait_output(0, 700);
    disrupt(0);
    #0.37;
    rst_core_n = 1'b0;
    note("rst_core_n asserted in mid-traffic, request held over the reset");
    fork
      begin
        reg_read(ADDR_ID, value);
        read_checked++;
        if (value !== RESET_ID) begin
          fail($sformatf("ID read over a core reset: 0x%08h", value));
        end
      end
      begin
        #80;
        rst_core_n = 1'b1;
        note("rst_core_n released");
      end
    join
    disrupt(16);

    // request in the first cycle after a second reset
    release_cfg_aligned();
    rst_core_n = 1'b0;
    #43;
    release_cfg_aligned();
    rst_core_n = 1'b1;
    reg_access(1'b0, ADDR_CONTROL, 32'd0, value, 1'b1);
    read_checked++;
    if ((value & 32'hF) !== RESET_CONTROL) begin
      fail($sformatf("CONTROL read in the first cycle after the core reset: 0x%08h", value));
    end
    disrupt(16);

    // registers back at reset values, tables kept
    expect_reset_values("after rst_core_n");
    entry = table_entry(CODE_16APSK);
    expect_table(CODE_16APSK, 0, entry, "table kept over rst_core_n");
    program_config();
    check_schedule(1, "reprogramming after rst_core_n");

    // reset while the search confirms the next dwell's first header on its PLS field
    header = symbols[expected[dwells[1].out_first]];
    wait_group(int'($floor((header.position + 70.0 * dwells[1].step) / 8.0)));
    disrupt(0);
    rst_core_n = 1'b0;
    note("rst_core_n asserted while a header is confirmed");
    #40;
    rst_core_n = 1'b1;
    disrupt(16);
    program_config();
    check_schedule(2, "reprogramming after the reset in a header");
  endtask

  // A core reset that meets a table write in flight. Each trial writes a
  // new entry over a known one, with rst_core_n asserted some cfg cycles
  // after reg_req rises on one of the five accesses, and then reads the
  // entry back. The first trial comes in the middle of a frame, the others
  // in the quiet span behind it.
  localparam int TABLE_RESET_SPAN = 4100;
  localparam int TABLE_RESET_TRIALS = 11;
  localparam int TABLE_RESET_WRITE = 4;

  int table_reset_first = -1;
  int table_reset_last = -1;
  logic [127:0] table_reset_known [2];

  task automatic build_table_reset();
    plan_frame(CODE_8PSK, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.52, 0.0, 0.0, 0.0, 23, 1'b1);
    table_reset_first = dwells.size() - 1;
    add_quiet(TABLE_RESET_SPAN);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.71, 0.0, 0.0, 0.0, 21, 1'b1);
    table_reset_last = dwells.size() - 1;
    add_quiet(64);
  endtask

  // Run one register write and assert rst_core_n for the given number of
  // core cycles, delay cfg cycles after reg_req rises.
  task automatic write_over_reset(logic [7:0] address, logic [31:0] data, int delay, int cycles);
    fork
      reg_write(address, data);
      begin
        @(posedge reg_req);
        #(delay * cfg_fs / 1.0e6 + 0.37);
        if (reg_ack) begin
          note($sformatf("reg_ack already high %0d cfg cycles into the write to 0x%02h", delay, address));
        end
        disrupt(0);
        rst_core_n = 1'b0;
        note($sformatf("rst_core_n asserted %0d cfg cycles into the write to 0x%02h, for %0d core cycles",
                       delay, address, cycles));
        repeat (cycles) @(posedge core_clk);
        #0.29;
        rst_core_n = 1'b1;
        disrupt(16);
      end
    join
  endtask

  // Write a new entry with the reset on access met (TABLE_DATA0 to
  // TABLE_DATA3, or TABLE_RESET_WRITE for TABLE_WRITE) and check that the
  // entry reads back as the old one or the new one.
  task automatic table_reset_trial(int trial, int table_index, int met, int delay, int cycles);
    logic [127:0] old_entry = table_reset_known[table_index];
    logic [127:0] new_entry;
    logic [127:0] read_entry;
    logic [31:0] value;
    logic [31:0] command = {23'd0, 1'(table_index), 8'(CODE_SPARE)};
    new_entry = {next_random(), next_random(), next_random(), next_random()};
    if (new_entry == old_entry) begin
      new_entry = ~old_entry;
    end

    // new entry, one access met by the reset
    for (int word = 0; word < 4; word++) begin
      if (word == met) begin
        write_over_reset(ADDR_TABLE_DATA0 + word, new_entry[word * 32 +: 32], delay, cycles);
      end else begin
        reg_write(ADDR_TABLE_DATA0 + word, new_entry[word * 32 +: 32]);
      end
    end
    if (met == TABLE_RESET_WRITE) begin
      write_over_reset(ADDR_TABLE_WRITE, command, delay, cycles);
    end else begin
      reg_write(ADDR_TABLE_WRITE, command);
    end

    // read the entry back
    reg_write(ADDR_TABLE_READ, command);
    for (int word = 0; word < 4; word++) begin
      reg_read(ADDR_TABLE_DATA0 + word, value);
      read_checked++;
      read_entry[word * 32 +: 32] = value;
    end
    if (read_entry === old_entry) begin
      note($sformatf("table trial %0d: the old entry was kept", trial));
    end else if (read_entry === new_entry) begin
      note($sformatf("table trial %0d: the new entry was written", trial));
    end else begin
      fail($sformatf("table trial %0d (%s met by a %0d-cycle core reset %0d cfg cycles after reg_req): table %0d entry 0x%02h reads 0x%032h, old 0x%032h, new 0x%032h",
                     trial, met == TABLE_RESET_WRITE ? "TABLE_WRITE" : $sformatf("TABLE_DATA%0d", met),
                     cycles, delay, table_index, CODE_SPARE, read_entry, old_entry, new_entry));

      // start the next trial on this table from an entry that was written
      read_entry = {next_random(), next_random(), next_random(), next_random()};
      write_table(CODE_SPARE, table_index, read_entry);
    end
    table_reset_known[table_index] = read_entry;
  endtask

  task automatic run_table_reset();
    int met [TABLE_RESET_TRIALS] = '{4, 4, 4, 4, 4, 4, 4, 1, 2, 3, 0};
    int delay [TABLE_RESET_TRIALS] = '{2, 0, 1, 3, 4, 5, 6, 2, 0, 4, 3};
    int cycles [TABLE_RESET_TRIALS] = '{11, 3, 30, 7, 22, 16, 30, 3, 30, 9, 14};

    // known entries in both tables
    for (int t = 0; t < 2; t++) begin
      table_reset_known[t] = {next_random(), next_random(), next_random(), next_random()};
      write_table(CODE_SPARE, t, table_reset_known[t]);
    end

    // first trial in mid-frame, the others behind it
    wait_output(table_reset_first, 300);
    for (int trial = 0; trial < TABLE_RESET_TRIALS; trial++) begin
      table_reset_trial(trial, trial % 2, met[trial], delay[trial], cycles[trial]);
    end
    program_config();
    check_schedule(table_reset_last, "table writes over core resets");
  endtask

  task automatic run_rst_lane();
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      wait_output(lane, 300);
      disrupt(0);
      if (lane == 2) begin
        lane_running[2] = 1'b0;
        note("fe_clk2 stopped");
      end
      #0.61;
      rst_fe_n[lane] = 1'b0;
      note($sformatf("rst_fe%0d_n asserted in mid-traffic", lane));
      #40;
      release_cfg_aligned();
      rst_fe_n[lane] = 1'b1;
      reg_access(1'b0, ADDR_ID, 32'd0, value, 1'b1);
      read_checked++;
      if (value !== RESET_ID) begin
        fail($sformatf("ID read in the first cycle after rst_fe%0d_n: 0x%08h", lane, value));
      end
      if (lane == 2) begin
        #7.3;
        lane_running[2] = 1'b1;
        note("fe_clk2 running again");
      end
      disrupt(16);
      expect_idle_state($sformatf("state after rst_fe%0d_n", lane));
      check_schedule(lane + 1, $sformatf("accesses after rst_fe%0d_n", lane));
    end
  endtask

  task automatic run_rst_cfg();
    logic [31:0] value;
    logic [31:0] old_value;
    int cycles;

    // reset while idle
    wait_output(0, 600);
    reg_read(ADDR_TABLE_DATA0 + 1, old_value);
    release_cfg_aligned();
    rst_cfg_n = 1'b0;
    note("rst_cfg_n asserted while the port is idle");
    #37;
    release_cfg_aligned();
    rst_cfg_n = 1'b1;
    reg_access(1'b0, ADDR_ID, 32'd0, value, 1'b1);
    read_checked++;
    if (value !== RESET_ID) begin
      fail($sformatf("ID read in the first cycle after rst_cfg_n: 0x%08h", value));
    end

    // reset in the middle of a write
    @(negedge cfg_clk);
    reg_addr = ADDR_TABLE_DATA0 + 1;
    reg_we = 1'b1;
    reg_wdata = ~old_value;
    reg_req = 1'b1;
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    #2.1;
    rst_cfg_n = 1'b0;
    note("rst_cfg_n asserted during a write");
    @(negedge cfg_clk);
    reg_req = 1'b0;
    access_count++;
    #52;
    release_cfg_aligned();
    rst_cfg_n = 1'b1;
    reg_access(1'b0, ADDR_TABLE_DATA0 + 1, 32'd0, value, 1'b1);
    read_checked++;
    if (value !== old_value && value !== ~old_value) begin
      fail($sformatf("TABLE_DATA1 after a write cut by rst_cfg_n: 0x%08h, neither 0x%08h nor 0x%08h",
                     value, old_value, ~old_value));
    end
    note($sformatf("the write cut by rst_cfg_n %s", value === old_value ? "was dropped" : "completed"));
    reg_expect(ADDR_ID, RESET_ID, 32'hFFFFFFFF, "ID after rst_cfg_n");

    // The reset is asserted asynchronously, so a pulse that holds no cfg_clk
    // edge must still return the port to idle at the next edge.
    @(negedge cfg_clk);
    reg_addr = ADDR_ID;
    reg_we = 1'b0;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (!reg_ack && cycles < 4000);
    @(negedge cfg_clk);
    #1.5;
    rst_cfg_n = 1'b0;
    note("rst_cfg_n pulsed for 3 ns while reg_ack is high");
    #3;
    rst_cfg_n = 1'b1;
    @(negedge cfg_clk);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack still high one cfg_clk edge after a short rst_cfg_n pulse");
    end
    reg_req = 1'b0;
    access_count++;
    @(posedge cfg_clk);
    reg_expect(ADDR_ID, RESET_ID, 32'hFFFFFFFF, "ID after a short rst_cfg_n pulse");
  endtask

  task automatic expect_reset_values(string what);
    reg_expect(ADDR_ID, RESET_ID, 32'hFFFFFFFF, {what, ": ID"});
    reg_expect(ADDR_CONTROL, RESET_CONTROL, 32'hFFFFFFFF, {what, ": CONTROL"});
    reg_expect(ADDR_PERIOD_NOMINAL, RESET_PERIOD_NOMINAL, 32'hFFFFFFFF, {what, ": PERIOD_NOMINAL"});
    reg_expect(ADDR_LOOP_GAIN, RESET_LOOP_GAIN, 32'hFFFFFFFF, {what, ": LOOP_GAIN"});
    reg_expect(ADDR_SOF_THRESHOLD, RESET_SOF_THRESHOLD, 32'hFFFFFFFF, {what, ": SOF_THRESHOLD"});
    reg_expect(ADDR_PILOT_THRESHOLD, RESET_PILOT_THRESHOLD, 32'hFFFFFFFF, {what, ": PILOT_THRESHOLD"});
    reg_expect(ADDR_SCRAMBLE_X, scramble_state(1'b0, 0), 32'hFFFFFFFF, {what, ": SCRAMBLE_X"});
    reg_expect(ADDR_SCRAMBLE_XS, RESET_SCRAMBLE_XS, 32'hFFFFFFFF, {what, ": SCRAMBLE_XS"});
    reg_expect(ADDR_SCRAMBLE_YS, RESET_SCRAMBLE_YS, 32'hFFFFFFFF, {what, ": SCRAMBLE_YS"});
    reg_expect(ADDR_HEADER_RADIUS, RESET_HEADER_RADIUS, 32'hFFFFFFFF, {what, ": HEADER_RADIUS"});
    reg_expect(ADDR_LAG_MIN, RESET_LAG_MIN, 32'hFFFFFFFF, {what, ": LAG_MIN"});
    reg_expect(ADDR_STATUS, 32'd0, 32'hFFFFFFFB, {what, ": STATUS"});
    reg_expect(ADDR_PLS_CODE, 32'd0, 32'hFFFFFFFF, {what, ": PLS_CODE"});
    reg_expect(ADDR_FRAME_COUNT, 32'd0, 32'hFFFFFFFF, {what, ": FRAME_COUNT"});
    reg_expect(ADDR_SYMBOL_COUNT, 32'd0, 32'hFFFFFFFF, {what, ": SYMBOL_COUNT"});
    reg_expect(ADDR_PILOT_COUNT, 32'd0, 32'hFFFFFFFF, {what, ": PILOT_COUNT"});
    reg_expect(ADDR_PERIOD_ESTIMATE, RESET_PERIOD_NOMINAL, 32'hFFFFFFFF, {what, ": PERIOD_ESTIMATE"});
  endtask

  task automatic run_regs_before();
    logic [31:0] value;
    logic [31:0] pattern [2];
    logic [7:0] address [12];
    logic [31:0] mask [12];
    logic [7:0] unmapped [7];
    logic [127:0] entry;
    longint unsigned saved_state;
    pattern[0] = 32'hFFFFFFFF;
    pattern[1] = 32'hA5A5A5A5;

    // reset values, TABLE_DATA having none
    expect_reset_values("reset value");

    // read and write
    address = '{ADDR_CONTROL, ADDR_PERIOD_NOMINAL, ADDR_LOOP_GAIN, ADDR_SOF_THRESHOLD,
                ADDR_PILOT_THRESHOLD, ADDR_SCRAMBLE_X, ADDR_SCRAMBLE_XS, ADDR_SCRAMBLE_YS,
                ADDR_HEADER_RADIUS, ADDR_LAG_MIN, ADDR_TABLE_DATA0, ADDR_TABLE_DATA0 + 3};
    mask = '{32'h0000000F, 32'h03FFFFFF, 32'h000F1F1F, 32'h0000FFFF, 32'h0000FFFF, 32'h0003FFFF,
             32'h0003FFFF, 32'h0003FFFF, 32'h000003FF, 32'h00000FFF, 32'hFFFFFFFF, 32'hFFFFFFFF};
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 12; r++) begin
        value = pattern[p] & mask[r];
        if (address[r] == ADDR_LAG_MIN && value > 32'h00000F80) begin
          value = 32'h00000F80;
        end
        reg_write(address[r], pattern[p]);
        reg_expect(address[r], value, 32'hFFFFFFFF, $sformatf("read back of 0x%02h", address[r]));
      end
    end
    reg_write(ADDR_LAG_MIN, RESET_LAG_MIN);
    reg_write(ADDR_LOOP_GAIN, RESET_LOOP_GAIN);

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, RESET_ID, 32'hFFFFFFFF, "ID after a write");
    reg_write(ADDR_SYMBOL_COUNT, 32'h12345678);
    reg_expect(ADDR_SYMBOL_COUNT, 32'd0, 32'hFFFFFFFF, "SYMBOL_COUNT after a write");
    reg_write(ADDR_FRAME_COUNT, 32'h12345678);
    reg_expect(ADDR_FRAME_COUNT, 32'd0, 32'hFFFFFFFF, "FRAME_COUNT after a write");
    reg_write(ADDR_PILOT_COUNT, 32'h12345678);
    reg_expect(ADDR_PILOT_COUNT, 32'd0, 32'hFFFFFFFF, "PILOT_COUNT after a write");
    reg_write(ADDR_PLS_CODE, 32'h1FF);
    reg_expect(ADDR_PLS_CODE, 32'd0, 32'h1FF, "PLS_CODE after a write");
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    reg_expect(ADDR_STATUS, 32'd0, 32'h000007F7, "STATUS after writing ones");

    // unmapped addresses
    unmapped = '{8'h0B, 8'h0F, 8'h16, 8'h1F, 8'h26, 8'h81, 8'hFF};
    foreach (unmapped[u]) begin
      reg_write(unmapped[u], 32'hFFFFFFFF);
      reg_expect(unmapped[u], 32'd0, 32'hFFFFFFFF, $sformatf("unmapped 0x%02h", unmapped[u]));
    end
    reg_expect(ADDR_CONTROL, 32'h00000005, 32'hFFFFFFFF, "CONTROL after unmapped writes");
    reg_expect(ADDR_PERIOD_NOMINAL, 32'h01A5A5A5, 32'hFFFFFFFF, "PERIOD_NOMINAL after unmapped writes");

    // table entries in both tables
    saved_state = random_state;
    for (int t = 0; t < 2; t++) begin
      for (int c = 0; c < 3; c++) begin
        int code = (c == 0) ? 0 : (c == 1) ? 8'h7F : 8'hFF;
        entry = {4{next_random()}} ^ {96'd0, 24'(code), 8'(t)};
        write_table(code, t, entry);
      end
    end
    random_state = saved_state;
    for (int t = 0; t < 2; t++) begin
      for (int c = 0; c < 3; c++) begin
        int code = (c == 0) ? 0 : (c == 1) ? 8'h7F : 8'hFF;
        entry = {4{next_random()}} ^ {96'd0, 24'(code), 8'(t)};
        expect_table(code, t, entry, $sformatf("table %0d entry 0x%02h", t, code));
      end
    end
  endtask

  task automatic run_regs_traffic();
    logic [31:0] value;
    int second;
    logic [127:0] spare;
    logic [127:0] garbage;

    // table writes around the second frame's header decode
    second = 0;
    for (int p = dwells[0].out_count - 1; p > 0; p--) begin
      if (symbols[expected[dwells[0].out_first + p]].first) begin
        second = p;
      end
    end
    spare = table_entry(CODE_SPARE);
    wait_group(int'($floor(symbols[expected[dwells[0].out_first + second]].position / 8.0)) + 20);
    note("table writes while the tables are read at a header");
    for (int i = 0; i < 12; i++) begin
      spare[15:0] = 16'(i);
      write_table(CODE_SPARE, 0, spare);
    end
    expect_table(CODE_SPARE, 0, spare, "spare entry written over a header");

    // a write to the entry of the frame being output
    wait_output(0, 200);
    garbage = '1;
    write_table(CODE_8PSK_SHORT, 0, garbage);
    note("entry of the frame being output overwritten");
    wait_output(0, second);
    write_table(CODE_8PSK_SHORT, 0, table_entry(CODE_8PSK_SHORT));
  endtask

  // LAG_MIN at 0 lets the interpolators run up to the write pointer, where
  // the read window takes its newest words from the history's write buffer.
  // The second dwell of the regs run is output that way. The accumulator
  // reaches each header before its frame is released and waits there, so
  // every frame starts some 550 samples behind the lanes and then catches
  // up. The last symbol of every frame must leave within LAG_NEAR samples of
  // the lane input, which leaves room for the lane FIFO and the interpolator
  // pipeline (about 60 samples). The gap lets the register traffic of the
  // first dwell finish before the second starts.
  localparam int LAG_GAP = 2200;
  localparam real LAG_NEAR = 96.0;

  int lag_dwell = -1;
  int lag_taken = 0;
  int lag_frames = 0;
  real lag_last_farthest = 0.0;

  task automatic build_lag_dwell();
    add_quiet(LAG_GAP);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    plan_frame(CODE_8PSK_SHORT, 1'b0);
    plan_frame(CODE_QPSK_SHORT, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.81, 0.0, 0.0, 0.0, 22, 1'b1);
    lag_dwell = dwells.size() - 1;
    add_quiet(64);
  endtask

  // clear LAG_MIN once the first dwell has been output
  task automatic run_regs_lag();
    wait_output(0, dwells[0].out_count - 1);
    reg_write(ADDR_LAG_MIN, 32'd0);
    reg_expect(ADDR_LAG_MIN, 32'd0, 32'hFFFFFFFF, "LAG_MIN cleared");
    note("LAG_MIN cleared, the next dwell is output at the write pointer");
    check_schedule(lag_dwell, "LAG_MIN cleared");
  endtask

  // samples between the lane input and each frame's last symbol as it leaves
  always @(negedge core_clk) begin
    symbol_t symbol;
    real behind;
    if (lag_dwell >= 0 && current == lag_dwell && last_output_cycle == core_cycle) begin
      for (int p = lag_taken; p < position; p++) begin
        symbol = symbols[expected[dwells[current].out_first + p]];
        if (symbol.last) begin
          behind = now_group() * 8.0 - symbol.position;
          lag_frames++;
          if (behind > lag_last_farthest) begin
            lag_last_farthest = behind;
          end
          if (behind > LAG_NEAR) begin
            fail($sformatf("LAG_MIN 0: frame %0d ended %.1f samples behind the lane input, over %.1f",
                           symbol.frame, behind, LAG_NEAR));
          end
        end
      end
      lag_taken = position;
    end
  end

  task automatic report_lag();
    $display("LAG_MIN 0: %0d frames ended at most %.1f samples behind the lane input", lag_frames,
             lag_last_farthest);
    if (lag_frames < 3) begin
      fail($sformatf("LAG_MIN 0: %0d frames ended in the dwell, 3 expected", lag_frames));
    end
  endtask

  // LAG_MIN near the top of its field, then back at reset. The block serves
  // a lag of LAG_MIN_LARGEST at most, and a larger value written to LAG_MIN
  // is stored as that value. Dwells of 36-slot frames, the shortest of the
  // standards, must be followed at every value that the register takes, at
  // the lag that it reads back.
  localparam int CODE_SHORTEST = 8'h5E;
  localparam int CODE_SHORTEST_8PSK = 8'h5F;
  localparam int LAG_MIN_LARGEST = 12'hF80;
  localparam int LAG_TOP_NEAR = 4080;
  localparam int LAG_TOP_FIELD = 4095;
  localparam int LAG_TOP_SETUP = 160;
  localparam int LAG_TOP_GAP = 300;
  localparam int LAG_HISTORY_GROUPS = 4096 / 8;

  // An overrun inside a frame is forced with the loop off and a period of
  // 0.25 sample, at which two symbols a cycle fall behind the writer by 2.2
  // samples a cycle. From a lag of 2,048 the history runs out some 950
  // cycles later, about 2,300 symbols into the frame. The next dwell start
  // must then recover the block.
  localparam int LAG_OVERRUN = 2048;
  localparam logic [31:0] PERIOD_OVERRUN = 32'h00400000;
  localparam int OVERRUN_DWELL_GROUPS = 1100;
  localparam int OVERRUN_WAIT_GROUPS = 480;

  int lag_top_first = -1;
  int lag_expect [int];
  real lag_least [int];
  real lag_most [int];
  int lag_count [int];
  int lag_top_dwell = -1;
  int lag_top_taken = 0;

  task automatic build_lag_top();
    define_code(CODE_SHORTEST, SET_32APSK, 36, 1'b0);
    define_code(CODE_SHORTEST_8PSK, SET_8PSK, 36, 1'b0);
    add_quiet(LAG_TOP_SETUP);

    // two frames at the top LAG_MIN, one after ENABLE low and LAG_MIN at reset
    lag_top_first = dwells.size();
    plan_frame(CODE_SHORTEST, 1'b0);
    plan_frame(CODE_SHORTEST, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.58, 0.0, 0.07, 0.0, 22, 1'b1);
    add_quiet(LAG_HISTORY_GROUPS + LAG_TOP_GAP);
    plan_frame(CODE_SHORTEST, 1'b0);
    add_dwell(0, 2.05, 0.25, 1.13, 0.0, 0.19, 0.0, 24, 1'b1);
    add_quiet(LAG_TOP_GAP);

    // One frame with 4,095 written, and the next dwell right behind it, whose
    // first header must still be in the history when the last frame ends.
    plan_frame(CODE_SHORTEST, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.36, 0.0, 0.11, 0.0, 21, 1'b1);
    plan_frame(CODE_SHORTEST, 1'b0);
    add_dwell(0, 2.05, 0.25, 1.52, 0.0, 0.23, 0.0, 19, 1'b1);
    add_quiet(LAG_HISTORY_GROUPS + LAG_TOP_GAP);

    // A frame that overruns the history, then the next dwell. Their codes
    // differ, so that the checker cannot take the next frame for the rest of
    // the one cut short.
    plan_frame(CODE_SHORTEST_8PSK, 1'b0);
    add_dwell(OVERRUN_DWELL_GROUPS, 2.05, 0.25, 0.84, 0.0, 0.02, 0.0, 23, 1'b0);
    dwells[dwells.size() - 1].cut = 1'b1;
    dwells[dwells.size() - 1].open_loop = 1'b1;
    plan_frame(CODE_SHORTEST, 1'b0);
    add_dwell(0, 2.05, 0.25, 0.27, 0.0, 0.15, 0.0, 20, 1'b1);
    add_quiet(LAG_OVERRUN / 8 + LAG_TOP_GAP);
  endtask

  // Write LAG_MIN, check the value stored and measure the lag of dwell d
  // against it.
  task automatic set_lag_top(int lag, int d);
    logic [31:0] value;
    int stored = lag > LAG_MIN_LARGEST ? LAG_MIN_LARGEST : lag;
    reg_write(ADDR_LAG_MIN, lag);
    reg_read(ADDR_LAG_MIN, value);
    read_checked++;
    note($sformatf("LAG_MIN %0d written, %0d read back", lag, value));
    if (value !== stored) begin
      fail($sformatf("LAG_MIN %0d written, read %0d, expected %0d", lag, value, stored));
    end
    watch_lag(d, value);
  endtask

  function automatic void watch_lag(int d, int lag);
    lag_expect[d] = lag;
    lag_least[d] = 1.0e9;
    lag_most[d] = 0.0;
    lag_count[d] = 0;
  endfunction

  task automatic expect_whole(int d, string what);
    if (reached[d] < dwells[d].out_required) begin
      fail($sformatf("%s: dwell %0d output %0d of %0d symbols", what, d, reached[d], dwells[d].out_required));
    end
  endtask

  // Read STATUS and check that the state is one of those allowed (bit per
  // state) and that none of the sticky bits in flags is set.
  task automatic expect_status(int states, logic [31:0] flags, string what);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    read_checked++;
    note($sformatf("%s: STATUS 0x%03h", what, value));
    if (!states[value[1:0]] || (value & flags) != 0) begin
      fail($sformatf("%s: STATUS 0x%03h", what, value));
    end
  endtask

  task automatic run_lag_top();
    int first = lag_top_first;
    logic [31:0] period = longint'(run_sps * 16777216.0 + 0.5);

    // top LAG_MIN before two shortest frames
    wait_group(dwells[lag_dwell].stop + 24);
    set_lag_top(LAG_TOP_NEAR, first);
    reg_write(ADDR_STATUS, STATUS_STICKY);
    check_schedule(first, "LAG_MIN near the top");

    // after their output, ENABLE low, LAG_MIN at reset, ENABLE high
    wait_group(dwells[first].stop + LAG_HISTORY_GROUPS + 24);
    expect_whole(first, "LAG_MIN near the top");
    expect_status(4'b0011, STATUS_HEADER_MISS | STATUS_LANE_ERROR, "after frames at LAG_MIN near the top");
    reg_write(ADDR_CONTROL, 32'h0000000E);
    set_lag_top(RESET_LAG_MIN, first + 2);
    reg_write(ADDR_CONTROL, 32'h0000000F);
    expect_status(4'b0001, 32'd0, "ENABLE low and high again");
    reg_write(ADDR_STATUS, STATUS_STICKY);
    check_schedule(first + 2, "ENABLE low and high again");

    // the next dwell output whole, STATUS clean
    wait_group(dwells[first + 2].stop + RESET_LAG_MIN / 8 + 24);
    expect_whole(first + 2, "dwell after ENABLE low and high");
    expect_status(4'b0110, STATUS_STICKY, "after the dwell at LAG_MIN 0x260");

    // 4,095 written, two dwells back to back
    set_lag_top(LAG_TOP_FIELD, first + 4);
    watch_lag(first + 5, lag_expect[first + 4]);
    reg_write(ADDR_STATUS, STATUS_STICKY);
    check_schedule(first + 4, "LAG_MIN 4095");
    wait_group(dwells[first + 5].stop + LAG_HISTORY_GROUPS + 24);
    expect_whole(first + 4, "LAG_MIN 4095");
    expect_whole(first + 5, "LAG_MIN 4095, dwell start behind a frame");
    expect_status(4'b0111, STATUS_HEADER_MISS | STATUS_LANE_ERROR, "after the frames with LAG_MIN 4095 written");

    // overrun inside a frame
    set_lag_top(LAG_OVERRUN, first + 8);
    reg_write(ADDR_STATUS, STATUS_STICKY);
    check_schedule(first + 7, "LAG_MIN for the overrun");
    wait_output(first + 7, 200);
    reg_write(ADDR_CONTROL, 32'h0000000D);
    reg_write(ADDR_PERIOD_NOMINAL, PERIOD_OVERRUN);
    note("loop off and a period of 0.25 sample in mid-frame");
    wait_group(now_group() + OVERRUN_WAIT_GROUPS);
    reg_expect(ADDR_STATUS, 32'h00000200, 32'h00000200, "HISTORY_OVERRUN inside a frame");
    note($sformatf("dwell %0d: %0d of %0d symbols output by the overrun", first + 7, reached[first + 7],
                   dwells[first + 7].out_count));
    if (reached[first + 7] >= dwells[first + 7].out_count) begin
      fail($sformatf("dwell %0d: the frame ended before the history overran", first + 7));
    end
    reg_write(ADDR_PERIOD_NOMINAL, period);
    reg_write(ADDR_CONTROL, 32'h0000000F);
    reg_write(ADDR_STATUS, STATUS_STICKY);
    check_schedule(first + 8, "period restored after the overrun");
    wait_group(dwells[first + 8].stop + LAG_OVERRUN / 8 + 24);
    expect_whole(first + 8, "dwell after an overrun inside a frame");
    expect_status(4'b0110, STATUS_STICKY, "after the dwell that follows the overrun");
  endtask

  // lag behind the lane input of every symbol, and of each frame's last symbol
  always @(negedge core_clk) begin
    symbol_t symbol;
    real behind;
    if (current != lag_top_dwell) begin
      lag_top_dwell = current;
      lag_top_taken = 0;
    end
    if (current >= 0 && lag_expect.exists(current) && last_output_cycle == core_cycle) begin
      for (int p = lag_top_taken; p < position; p++) begin
        symbol = symbols[expected[dwells[current].out_first + p]];
        behind = now_group() * 8.0 - symbol.position;
        if (behind < lag_expect[current] && lag_least[current] >= lag_expect[current]) begin
          fail($sformatf("dwell %0d symbol %0d left %.1f samples behind the lane input, under LAG_MIN %0d",
                         current, p, behind, lag_expect[current]));
        end
        if (behind < lag_least[current]) begin
          lag_least[current] = behind;
        end
        if (symbol.last && behind > lag_most[current]) begin
          lag_most[current] = behind;
        end
        lag_count[current]++;
      end
      lag_top_taken = position;
    end
  end

  task automatic report_lag_top();
    foreach (lag_expect[d]) begin
      $display("LAG_MIN %0d: dwell %0d, %0d symbols at least %.1f samples behind the lane input, frame ends at most %.1f",
               lag_expect[d], d, lag_count[d], lag_least[d], lag_most[d]);
      if (lag_count[d] == 0) begin
        fail($sformatf("LAG_MIN %0d: no symbol of dwell %0d was output", lag_expect[d], d));
      end else if (lag_most[d] > lag_expect[d] + LAG_NEAR) begin
        fail($sformatf("LAG_MIN %0d: dwell %0d ended a frame %.1f samples behind the lane input, over %.1f",
                       lag_expect[d], d, lag_most[d], lag_expect[d] + LAG_NEAR));
      end
    end
  endtask

  task automatic run_overflow();
    logic [31:0] value;

    // one lane stopped until the others overflow
    wait_group(dwells[1].start + 40);
    disrupt(0);
    lane_running[2] = 1'b0;
    note("fe_clk2 stopped for 48 cycles");
    wait_group(dwells[1].start + 88);
    lane_running[2] = 1'b1;
    wait_group(dwells[1].start + 120);
    disrupt(16);
    reg_expect(ADDR_STATUS, 32'h000001B0, 32'h000001F0, "overflow on lanes 0, 1 and 3");
    reg_write(ADDR_STATUS, 32'd0);
    reg_expect(ADDR_STATUS, 32'h000001B0, 32'h000001F0, "STATUS after writing zeros");
    reg_write(ADDR_STATUS, STATUS_STICKY);
    reg_expect(ADDR_STATUS, 32'd0, STATUS_OVERFLOW | STATUS_LANE_ERROR, "STATUS cleared");
    check_schedule(2, "status accesses after the overflow");

    // one lane word lost
    wait_group(dwells[3].start + 100);
    lane_running[1] = 1'b0;
    wait_group(dwells[3].start + 101);
    lane_running[1] = 1'b1;
    note("one fe_clk1 cycle dropped");
    wait_group(dwells[4].start + 40);
    disrupt(0);
    reg_expect(ADDR_STATUS, STATUS_LANE_ERROR, STATUS_OVERFLOW | STATUS_LANE_ERROR, "lost lane word");
    reg_write(ADDR_STATUS, STATUS_STICKY);
    reg_expect(ADDR_STATUS, 32'd0, STATUS_OVERFLOW | STATUS_LANE_ERROR, "STATUS cleared");
    check_schedule(5, "status accesses after the lost word");

    // overflow episodes
    foreach (episode_first[e]) begin
      int first = episode_first[e];
      int lost = first + 2;
      longint stop = dwells[first].start + OVERFLOW_STOP;
      wait_group(stop);
      lane_running[2] = 1'b0;
      note($sformatf("fe_clk2 stopped, dwell start %0d groups on, next one %0d groups on",
                     dwells[first + 1].start - stop, dwells[lost].start - stop));
      wait_group(stop + OVERFLOW_RESTART);
      lane_running[2] = 1'b1;
      wait_group(dwells[lost].start + 40);
      if (episode_lost[e]) begin
        reg_expect(ADDR_STATUS, 32'h000001B0, 32'h000001F3, "idle after a dwell start too close to an overflow");
      end else begin
        reg_expect(ADDR_STATUS, 32'h000001B0, 32'h000001F0, "overflow over a dwell start");
      end
      reg_write(ADDR_STATUS, STATUS_STICKY);
      check_schedule(lost + 1, "status accesses after the overflow");
    end
    foreach (episode_first[e]) begin
      if (episode_lost[e] && reached[episode_first[e] + 2] != 0) begin
        fail($sformatf("dwell %0d, which starts too close to an overflow, was output", episode_first[e] + 2));
      end
    end

    // shortest frames
    wait_group(dwells[short_first - 1].start + 20);
    reg_write(ADDR_LAG_MIN, SHORT_LAG_BOUND);
    reg_write(ADDR_STATUS, STATUS_STICKY);
    check_schedule(short_first, "LAG_MIN at the bound");
    wait_group(dwells[short_first + 1].start + 20);
    reg_expect(ADDR_STATUS, 32'd0, STATUS_HEADER_MISS, "two-slot frames at the LAG_MIN bound");
    reg_write(ADDR_LAG_MIN, RESET_LAG_MIN);
    check_schedule(short_first + 2, "LAG_MIN at reset");
    wait_group(dwells[short_first + 3].start + 20);
    reg_expect(ADDR_STATUS, STATUS_HEADER_MISS, STATUS_HEADER_MISS, "frame after a one-slot frame");
    reg_write(ADDR_STATUS, STATUS_HEADER_MISS);
    reg_write(ADDR_LAG_MIN, SHORT_LAG_BEYOND);
    check_schedule(short_first + 4, "LAG_MIN beyond the bound");
    wait_group(dwells[short_first + 5].start + 20);
    reg_expect(ADDR_STATUS, STATUS_HEADER_MISS, STATUS_HEADER_MISS, "two-slot frames beyond the LAG_MIN bound");
  endtask


  // ------------------------------------------------------------------
  // second parts of the hop, codes and rst_cfg runs
  // ------------------------------------------------------------------

  // A part adds its dwells behind the host run's, with its own checks. It
  // starts from the reset settings and the first random state, so that its
  // symbols are those that it would have in a run of its own. The host's
  // settings are then restored for program_config, and the run keeps every
  // check that either of them needs. The registers that the part changes are
  // written in the gap in front of it, once the host's output has ended.
  localparam int PART_GAP = 200;

  typedef struct {
    longint unsigned random_state;
    int lag_min;
    int sof_header;
    int sof_candidate;
    bit timed;
    bit looped;
    bit pulled;
  } settings_t;

  settings_t host_settings;
  int part_first = -1;

  function automatic void begin_part();
    host_settings = '{random_state, run_lag_min, run_sof_header, run_sof_candidate, timing_checked,
                      loop_checked, pull_in_checked};
    add_quiet(PART_GAP);
    part_first = dwells.size();
    random_state = RANDOM_SEED;
    run_lag_min = RESET_LAG_MIN;
    run_sof_header = RESET_SOF_THRESHOLD[15:8];
    run_sof_candidate = RESET_SOF_THRESHOLD[7:0];
    timing_checked = 1'b0;
    loop_checked = 1'b0;
    pull_in_checked = 1'b0;
  endfunction

  function automatic void end_part();
    random_state = host_settings.random_state;
    run_lag_min = host_settings.lag_min;
    run_sof_header = host_settings.sof_header;
    run_sof_candidate = host_settings.sof_candidate;
    timing_checked |= host_settings.timed;
    loop_checked |= host_settings.looped;
    pull_in_checked |= host_settings.pulled;
  endfunction

  task automatic start_part();
    int host = part_first - 1;
    dwell_t part = dwells[part_first];
    while (dwells[host].quiet) begin
      host--;
    end

    // wait for the host's last symbols, then set the part's registers
    wait_group(dwells[host].stop + dwells[host].lag_min / 8 + 24);
    reg_write(ADDR_LAG_MIN, part.lag_min);
    reg_write(ADDR_SOF_THRESHOLD, {16'd0, 8'(part.sof_header), 8'(part.sof_candidate)});
    note($sformatf("second part from dwell %0d: LAG_MIN %0d, SOF_THRESHOLD %0d and %0d", part_first,
                   part.lag_min, part.sof_header, part.sof_candidate));
    check_schedule(part_first, "settings of the second part");
  endtask

  // ------------------------------------------------------------------
  // pull-in from the search, restarts and ring sets
  // ------------------------------------------------------------------

  // One 256APSK or 128APSK frame a dwell, 111 ppm fast, each header placed
  // where the search model puts the found header farthest from it, late and
  // early in turn. Every 128-symbol window after PULL_IN_SYMBOLS must show a
  // timing error within PULL_IN_LIMIT, the worst error of the lower orders.
  localparam int CODE_256APSK = 8'hC0;
  localparam int CODE_128APSK = 8'hA0;
  localparam int PULL_IN_SLOTS = 20;
  localparam real PULL_IN_PPM = 111.0;
  localparam int PULL_IN_GAP = 100;
  localparam int PULL_IN_SYMBOLS = 512;
  localparam real PULL_IN_LIMIT = 0.03;
  localparam int PLACE_STEPS = 24;

  int pull_in_dwell = -1;
  int pull_in_last = -1;
  real pull_in_sum = 0.0;
  int pull_in_count = 0;
  real pull_in_gain = 1.0;
  real pull_in_back_re = 0.0;
  real pull_in_back_im = 0.0;
  real pull_in_sent_re = 0.0;
  real pull_in_sent_im = 0.0;
  int pull_in_windows = 0;
  real pull_in_worst = 0.0;
  real pull_in_first [int];
  real pull_in_placed [int];
  bit pull_in_lost [int];

  // render the samples that the search of dwell d sees up to sample last
  function automatic void render_start(int d, real last);
    int stop = int'($ceil(last)) + 8;
    int kept = saturated;
    real re;
    real im;
    if (sample_i.size() < stop) begin
      sample_i = new[stop](sample_i);
      sample_q = new[stop](sample_q);
    end
    for (int n = dwells[d].start * 8; n < stop; n++) begin
      waveform(d, n, re, im);
      sample_i[n] = quantize(re);
      sample_q[n] = quantize(im);
    end
    saturated = kept;
  endfunction

  // Add a dwell of one frame whose header the search model places nearest
  // 1/8 symbol late (late = 1) or early, over offsets one branch apart.
  function automatic void add_placed_dwell(int code, real beta, real phase, int lead, bit late);
    longint unsigned seed = random_state;
    int symbol_size = symbols.size();
    int expected_size = expected.size();
    int frames = frame_total;
    real step = run_sps / (1.0 + PULL_IN_PPM * 1.0e-6);
    real best_offset = 0.3;
    real best_error = 0.0;
    for (int c = 0; c < PLACE_STEPS; c++) begin
      real offset = 0.3 + c * step / TRIAL_PHASES / PLACE_STEPS;
      int d;
      int header;
      int found_at;
      int peak_at;
      longint found;
      real error;
      random_state = seed;
      plan_frame(code, 1'b0);
      add_dwell(0, run_sps, beta, offset, PULL_IN_PPM, phase, 0.0, lead, 1'b1);
      d = dwells.size() - 1;
      header = expected[dwells[d].out_first];
      render_start(d, symbols[header].position + (SOF_TERMS + PEAK_MARGIN + 4) * step);
      found = search_header(d, found_at, peak_at);
      error = found < 0 ? 0.0 : (found * 1.0 / SAMPLE_STEP - symbols[header].position) / step;
      if (found >= 0 && (late ? error > best_error : error < best_error)) begin
        best_error = error;
        best_offset = offset;
      end

      // take the trial dwell out again
      void'(dwells.pop_back());
      while (symbols.size() > symbol_size) begin
        void'(symbols.pop_back());
      end
      while (expected.size() > expected_size) begin
        void'(expected.pop_back());
      end
      frame_total = frames;
    end
    random_state = seed;
    plan_frame(code, 1'b0);
    add_dwell(0, run_sps, beta, best_offset, PULL_IN_PPM, phase, 0.0, lead, 1'b1);
    pull_in_placed[dwells.size() - 1] = best_error;
    note($sformatf("dwell %0d: code 0x%02h, roll-off %.2f, offset %.4f sample, search model places the header %.4f symbol %s",
                   dwells.size() - 1, code, beta, best_offset, best_error, late ? "late" : "early"));
  endfunction

  // Pull-in from 1/8 symbol depends on the data, so the run draws its
  // symbols from a state of its own, whose streams are among the harder ones.
  localparam longint unsigned PULL_IN_STATE = 64'h18EF8FFD664B1621;

  task automatic build_pull_in();
    define_code(CODE_256APSK, SET_256APSK, PULL_IN_SLOTS, 1'b0);
    define_code(CODE_128APSK, SET_128APSK, PULL_IN_SLOTS, 1'b0);
    begin_part();
    pull_in_checked = 1'b1;
    run_sof_candidate = 38;
    random_state = PULL_IN_STATE;
    add_placed_dwell(CODE_256APSK, 0.2, 0.07, 20, 1'b1);
    add_quiet(PULL_IN_GAP);
    add_placed_dwell(CODE_256APSK, 0.35, 0.19, 22, 1'b0);
    add_quiet(PULL_IN_GAP);
    add_placed_dwell(CODE_256APSK, 0.2, 0.41, 24, 1'b0);
    add_quiet(PULL_IN_GAP);
    add_placed_dwell(CODE_256APSK, 0.35, 0.83, 21, 1'b1);
    add_quiet(PULL_IN_GAP);
    add_placed_dwell(CODE_128APSK, 0.2, 0.28, 23, 1'b1);
    add_quiet(64);
    end_part();
  endtask

  // Late sampling gives a negative mean of the error that measure_timing
  // forms from the symbols sent, window by window from the dwell's first symbol.
  function automatic void pull_in_take(symbol_t symbol, int value_i, int value_q);
    real re = value_i / OUT_UNIT;
    real im = value_q / OUT_UNIT;
    real angle = -2.0 * PI * symbol.phase;
    real back_re = re * $cos(angle) - im * $sin(angle);
    real back_im = re * $sin(angle) + im * $cos(angle);
    if (pull_in_dwell != current) begin
      pull_in_dwell = current;
      pull_in_sum = 0.0;
      pull_in_count = 0;
      pull_in_gain = 2.0 * $cos(PI * dwells[current].beta) / (1.0 - 4.0 * dwells[current].beta ** 2);
    end else if (pull_in_last == position - 1) begin
      pull_in_sum += pull_in_sent_re * back_re + pull_in_sent_im * back_im
                     - symbol.re * pull_in_back_re - symbol.im * pull_in_back_im;
      pull_in_count++;
    end
    pull_in_last = position;
    pull_in_back_re = back_re;
    pull_in_back_im = back_im;
    pull_in_sent_re = symbol.re;
    pull_in_sent_im = symbol.im;

    // judge each whole window
    if (pull_in_count == TIMING_WINDOW) begin
      real tau = -pull_in_sum / pull_in_count / pull_in_gain;
      real size = tau < 0.0 ? -tau : tau;
      pull_in_sum = 0.0;
      pull_in_count = 0;
      if (!pull_in_first.exists(current)) begin
        pull_in_first[current] = tau;
      end
      note($sformatf("dwell %0d: timing error %.1f milli-symbol over symbols %0d to %0d", current, 1000.0 * tau,
                     position - TIMING_WINDOW, position));
      if (position - TIMING_WINDOW >= PULL_IN_SYMBOLS) begin
        pull_in_windows++;
        if (size > pull_in_worst) begin
          pull_in_worst = size;
        end
        if (size > PULL_IN_LIMIT && !pull_in_lost.exists(current)) begin
          pull_in_lost[current] = 1'b1;
          fail($sformatf("dwell %0d: timing error %.1f milli-symbol over symbols %0d to %0d, limit %.1f after symbol %0d",
                         current, 1000.0 * tau, position - TIMING_WINDOW, position, 1000.0 * PULL_IN_LIMIT,
                         PULL_IN_SYMBOLS));
        end
      end
    end
  endfunction

  task automatic report_pull_in();
    foreach (pull_in_placed[d]) begin
      $display("dwell %0d: header placed %.1f milli-symbol off by the search model, first window %.1f milli-symbol",
               d, 1000.0 * pull_in_placed[d], pull_in_first.exists(d) ? 1000.0 * pull_in_first[d] : 0.0);
      if (!pull_in_first.exists(d)) begin
        fail($sformatf("dwell %0d: no timing window was measured", d));
      end
    end
    $display("pull-in: %0d windows after symbol %0d, timing error at most %.1f milli-symbol, %0d dwells over the limit",
             pull_in_windows, PULL_IN_SYMBOLS, 1000.0 * pull_in_worst, pull_in_lost.num());
    if (pull_in_windows == 0) begin
      fail("pull-in: no window after the pull-in was measured");
    end
  endtask

  // At LAG_MIN 2,500 each dwell's last frame is still output when the next
  // dwell's first frame, of two data slots, is decoded and queued. That frame
  // is released right after the old frame's last symbol and leaves about 200
  // cycles later. A long frame behind it, of the same ring set, is cut by the
  // next dwell start. PERIOD_ESTIMATE is read in that gap, after the old
  // frame's errors have reached the loop filter.
  localparam int RESTART_LAG = 2500;
  localparam int RESTART_LEAD = 250;
  localparam real RESTART_CUT = 2750.0;
  localparam int RESTART_READ_DELAY = 30;
  localparam int CODE_QPSK_LONG = 8'h31;
  localparam int CODE_8PSK_LONG = 8'h51;
  localparam int CODE_16APSK_LONG_RESTART = 8'h91;
  localparam int CODE_32APSK_LONG = 8'hB1;
  localparam int CODE_8PSK_TWO = 8'h52;
  localparam int CODE_16APSK_TWO = 8'h92;
  localparam int CODE_32APSK_TWO = 8'hB2;

  int restart_dwells [$];
  int restart_reads = 0;

  // groups from the dwell start to RESTART_CUT after the header of its last frame
  function automatic int restart_groups(real offset, int lead, int earlier);
    return int'($ceil((offset + (lead + earlier) * run_sps + RESTART_CUT) / 8.0));
  endfunction

  task automatic build_restart();
    int two [3] = '{CODE_8PSK_TWO, CODE_16APSK_TWO, CODE_32APSK_TWO};
    int long_codes [3] = '{CODE_8PSK_LONG, CODE_16APSK_LONG_RESTART, CODE_32APSK_LONG};
    int sets [3] = '{SET_8PSK, SET_16APSK, SET_32APSK};
    begin_part();
    loop_checked = 1'b1;
    run_lag_min = RESTART_LAG;
    define_code(CODE_QPSK_LONG, SET_QPSK, 16, 1'b0);
    foreach (two[k]) begin
      define_code(two[k], sets[k], 2, 1'b0);
      define_code(long_codes[k], sets[k], 16, 1'b0);
    end

    // a long QPSK frame, then for each set a frame of two slots and a long one
    plan_frame(CODE_QPSK_LONG, 1'b0);
    add_dwell(restart_groups(0.4, 20, 0), run_sps, 0.25, 0.4, 0.0, 0.1, 0.0, 20, 1'b1);
    restart_dwells.push_back(dwells.size() - 1);
    foreach (two[k]) begin
      real offset = 0.9 + 0.3 * k;
      plan_frame(two[k], 1'b0);
      plan_frame(long_codes[k], 1'b0);
      add_dwell(restart_groups(offset, RESTART_LEAD, 270), run_sps, 0.25, offset, 0.0, 0.2 + 0.1 * k, 0.0,
                RESTART_LEAD, 1'b1);
      restart_dwells.push_back(dwells.size() - 1);
    end
    add_quiet(64);
    end_part();
  endtask

  task automatic run_restart();
    logic [31:0] nominal = longint'(run_sps * 16777216.0 + 0.5);
    for (int k = 0; k + 1 < restart_dwells.size(); k++) begin
      int d = restart_dwells[k];
      logic [31:0] value;
      wait_output(d, dwells[d].out_required);
      wait_cycles(RESTART_READ_DELAY);
      reg_read(ADDR_PERIOD_ESTIMATE, value);
      read_checked++;
      if (current != d) begin
        fail($sformatf("dwell %0d started before PERIOD_ESTIMATE was read after dwell %0d", current, d));
      end else if (value !== nominal) begin
        fail($sformatf("PERIOD_ESTIMATE 0x%08h after the last symbol of dwell %0d, before the first of dwell %0d, expected PERIOD_NOMINAL 0x%08h",
                       value, d, restart_dwells[k + 1], nominal));
      end else begin
        restart_reads++;
        note($sformatf("PERIOD_ESTIMATE at PERIOD_NOMINAL between dwells %0d and %0d", d, restart_dwells[k + 1]));
      end
    end
  endtask

  // Ten frames of four data slots, QPSK and 16APSK in turn, at LAG_MIN 1,460:
  // each frame is decoded before the accumulator reaches the frame before it.
  // The dwell ends RINGS_CUT samples into a long frame behind them, so that no
  // decoded frame waits behind the accumulator's frame at the dwell end.
  localparam int RINGS_LAG = 1460;
  localparam real RINGS_CUT = 1700.0;
  localparam int CODE_QPSK_FOUR = 8'h33;
  localparam int CODE_16APSK_FOUR = 8'h93;

  task automatic build_rings();
    real offset = 0.58;
    int lead = 22;
    begin_part();
    loop_checked = 1'b1;
    run_lag_min = RINGS_LAG;
    define_code(CODE_QPSK_FOUR, SET_QPSK, 4, 1'b0);
    define_code(CODE_16APSK_FOUR, SET_16APSK, 4, 1'b0);
    define_code(CODE_QPSK_LONG, SET_QPSK, 16, 1'b0);
    for (int f = 0; f < 10; f++) begin
      plan_frame(f % 2 == 0 ? CODE_QPSK_FOUR : CODE_16APSK_FOUR, 1'b0);
    end
    plan_frame(CODE_QPSK_LONG, 1'b0);
    add_dwell(int'($ceil((offset + (lead + 10 * 450) * run_sps + RINGS_CUT) / 8.0)), run_sps, 0.25, offset, 0.0,
              0.05, 0.0, lead, 1'b1);
    add_quiet(64);
    end_part();
  endtask

  // ------------------------------------------------------------------
  // summary
  // ------------------------------------------------------------------

  task automatic final_checks();
    logic [31:0] value;
    real rms;
    int pilot_least;
    int pilot_most;

    // every dwell that had to be output, output whole
    close_dwell();
    if (timing_checked && timing_dwells == 0) begin
      fail("the timing error was measured in no dwell");
    end
    for (int d = 0; d < dwells.size(); d++) begin
      if (dwells[d].must && reached[d] < dwells[d].out_required) begin
        fail($sformatf("dwell %0d: %0d of %0d symbols output", d, reached[d], dwells[d].out_required));
      end
    end

    // counters
    reg_expect(ADDR_SYMBOL_COUNT, symbols_since_reset, 32'hFFFFFFFF, "SYMBOL_COUNT");
    reg_read(ADDR_FRAME_COUNT, value);
    read_checked++;
    if (value != frames_started && value != frames_completed) begin
      fail($sformatf("FRAME_COUNT %0d, %0d frames started and %0d completed", value, frames_started,
                     frames_completed));
    end
    reg_read(ADDR_STATUS, value);
    note($sformatf("STATUS 0x%08h at the end", value));
    if (!header_miss_allowed && (value & STATUS_HEADER_MISS) != 0) begin
      fail("HEADER_MISS set in a run whose headers are all whole");
    end

    // pilot blocks since the last core reset, a dwell cut short counting as optional
    pilot_least = 0;
    pilot_most = 0;
    for (int d = 0; d < dwells.size(); d++) begin
      if (dwells[d].start <= core_reset_group) begin
        continue;
      end
      if (!dwells[d].cut) begin
        pilot_least += dwells[d].pilot_required;
      end
      pilot_most += dwells[d].pilot_required + dwells[d].pilot_optional;
    end
    reg_read(ADDR_PILOT_COUNT, value);
    read_checked++;
    $display("PILOT_COUNT %0d, %0d to %0d pilot blocks expected", value, pilot_least, pilot_most);
    if (value < pilot_least || value > pilot_most) begin
      fail($sformatf("PILOT_COUNT %0d outside %0d to %0d", value, pilot_least, pilot_most));
    end

    // report the frame boundary checks
    if (frame_open >= 0) begin
      code_frames_cut++;
    end
    $display("frame starts on lane 0: %0d frames checked", lane_starts_checked);
    $display("cr_pls_code held within a frame: %0d whole frames and %0d cut short checked",
             code_frames_whole, code_frames_cut);
    if (lane_starts_checked == 0 || code_frames_whole == 0) begin
      fail("the frame boundary checks saw no whole frame");
    end

    // error vector
    rms = checked_values > 0 ? $sqrt(error_energy / checked_values) : 0.0;
    if (checked_values == 0) begin
      fail("no symbol value was checked");
    end else if (rms > RMS_LIMIT) begin
      fail($sformatf("RMS error vector %.4f over %.4f", rms, RMS_LIMIT));
    end
    $display("symbols %0d, values checked %0d, RMS error %.4f, peak %.4f (unit symbol energy)",
             output_symbols, checked_values, rms, error_peak);
    $display("register accesses %0d, reads %0d, checked %0d", access_count, read_count, read_checked);
    $display("FIGURE symbols %0d", output_symbols);
    $display("FIGURE evm_rms_pct %.2f", 100.0 * rms);
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  task automatic report_rate(bit figure, real window_least);
    longint start = first_output_cycle + 500;
    longint stop = last_output_cycle - 200;
    real window_us = (stop - start) * period_ns / 1000.0;
    real rate;
    if (first_output_cycle < 0 || window_us < window_least) begin
      fail($sformatf("steady window of %.2f us is shorter than %.1f us", window_us, window_least));
      return;
    end
    rate = (cumulative[stop - 1] - cumulative[start - 1]) / window_us;
    $display("output rate %.1f MBaud over %.2f us (cycles %0d to %0d)", rate, window_us, start, stop);
    if (figure) begin
      $display("FIGURE out_mbaud %.1f", rate);
      $display("FIGURE steady_start_ns %.1f", start * period_ns);
      $display("FIGURE steady_end_ns %.1f", stop * period_ns);
    end
  endtask

  task automatic report_tracking();
    $display("tracker: %0d symbols in %0d stretches, %0d misses, %0d dwell ends checked",
             track_symbols, track_starts, track_misses, dwell_ends_checked);
    $display("tracker: %0d pilot corrections measured, block position error at most %.4f samples",
             pilots_measured, pilot_error_peak);
    $display("tracker: %0d pilot blocks compared with the correlator model", pilots_modelled);
    if (track_symbols == 0 || dwell_ends_checked == 0 || pilots_measured == 0 || pilots_modelled == 0) begin
      fail("the tracker saw no symbol, no dwell end, no pilot correction or no modelled pilot block");
    end
  endtask

  task automatic report_loop_model();
    $display("loop model: %0d symbols followed in %0d dwells, %0d timing errors, %0d dwells left at a saturated symbol",
             loop_symbols, loop_dwells, loop_errors, loop_stops);
    if (loop_symbols == 0) begin
      fail("loop model: no symbol was followed");
    end
    close_origin();
    $display("search model: %0d first headers checked, %0d left out", header_checks, header_skips);
    if (header_checks == 0) begin
      fail("search model: no first header was checked");
    end
  endtask

  task automatic report_loop();
    int latency;
    if (flip_sample_cycle < 0) begin
      fail("loop response: cr_phase was never moved");
      return;
    end
    if (twin_mismatch > 0) begin
      fail($sformatf("loop response: the twin dwells differ in %0d symbols before the phase step",
                     twin_mismatch));
      return;
    end
    if (response_cycle < 0) begin
      fail("loop response: no output symbol moved after the phase step");
      return;
    end

    // Derive the loop latency L from the response R. A symbol leaves the
    // interpolator output register at edge e and the block samples its
    // cr_phase at edge e + 4, so the stepped phase sampled at edge s acts on
    // the accumulator at edge s - 4 + L. The forward path from that update is
    // fixed: the accumulator output register, five interpolator stages, the
    // east output register and the neighbor's capture, eight edges in all.
    // The first moved symbol is therefore captured at s + L + 4, and L = R - 4.
    // An idle cycle after the update, or a moved symbol that rounds to the
    // same output, shows the response later, so L can only be overstated.
    latency = int'(response_cycle - flip_sample_cycle) - ACCUMULATOR_TO_CAPTURE + PHASE_TO_INTERPOLATOR;
    $display("loop response: phase sampled at cycle %0d, first moved symbol %0d captured at cycle %0d, moved by %0d",
             flip_sample_cycle, response_position, response_cycle, response_step);
    $display("FIGURE loop_response_cycles %0d", response_cycle - flip_sample_cycle);
    $display("FIGURE loop_latency_cycles %0d", latency);
    if (latency < 1) begin
      fail($sformatf("loop response: symbol %0d moved before the phase step could reach the accumulator",
                     response_position));
    end else if (latency > LOOP_LATENCY_LIMIT) begin
      fail($sformatf("loop latency %0d cycles over the limit of %0d", latency, LOOP_LATENCY_LIMIT));
    end

    // pilot correction against its twin
    $display("pilot correction: block at symbol %0d, first symbol that differs %0d", pilot_block_position,
             pilot_moved_position);
    if (pilot_early > 0) begin
      fail($sformatf("pilot correction: %0d symbols differ from the reference before it could act", pilot_early));
    end
    if (pilot_block_position < 0 || pilot_moved_position < 0) begin
      fail("pilot correction: no symbol moved, the dwell without it matches the reference");
    end else if (pilot_moved_position > pilot_block_position + 36) begin
      fail($sformatf("pilot correction: first moved symbol %0d is past the pilot block", pilot_moved_position));
    end
  endtask

  // ------------------------------------------------------------------
  // self-test of the transmitter
  // ------------------------------------------------------------------

  function automatic int farrow(int a, int b, int c, int d, int m);
    int v3 = -a + 3 * b - 3 * c + d;
    int v2 = 3 * a - 6 * b + 3 * c;
    int v1 = -2 * a - 3 * b + 6 * c - d;
    int v0 = 6 * b;
    int h3 = (v3 * m) >>> 10;
    int h2 = ((h3 + v2) * m) >>> 10;
    int h1 = ((h2 + v1) * m) >>> 10;
    int y = ((h1 + v0) * 1365 + 1024) >>> 11;
    return y > 2047 ? 2047 : y < -2048 ? -2048 : y;
  endfunction

  task automatic self_test();
    int codes [4];
    real sps [2];
    int distance_min = 64;
    int phases_1234 [20];
    int phases_0 [8];
    codes = '{CODE_QPSK, CODE_8PSK_SHORT, CODE_16APSK, CODE_32APSK};
    sps = '{2.05, 2.6};

    // PLS code distance
    for (int a = 0; a < 256; a++) begin
      for (int b = a + 1; b < 256; b++) begin
        int distance = $countones(pls_bits(a) ^ pls_bits(b));
        if (distance < distance_min) begin
          distance_min = distance;
        end
      end
    end
    $display("self-test: PLS minimum distance %0d", distance_min);
    if (distance_min < 16) begin
      fail("PLS code distance below 16");
    end

    // symbols at the symbol instants, exact and through the Farrow model
    for (int r = 0; r < 2; r++) begin
      dwells.delete();
      symbols.delete();
      expected.delete();
      saturated = 0;
      foreach (codes[c]) begin
        plan_frame(codes[c], 1'b0);
      end
      add_dwell(0, sps[r], r == 0 ? 0.25 : 0.35, 0.37, 0.0, 0.07, 0.0, 20, 1'b1);
      add_quiet(8);
      render();
      foreach (codes[c]) begin
        real exact_peak = 0.0;
        real energy = 0.0;
        real peak = 0.0;
        int count = 0;
        for (int p = 0; p < dwells[0].out_count; p++) begin
          symbol_t symbol = symbols[expected[p]];
          real re;
          real im;
          real angle = 2.0 * PI * symbol.phase;
          real want_re = symbol.re * $cos(angle) - symbol.im * $sin(angle);
          real want_im = symbol.re * $sin(angle) + symbol.im * $cos(angle);
          int n;
          int m;
          real error;
          if (symbol.code != codes[c] || symbol.set == SET_HEADER) begin
            continue;
          end
          waveform(0, symbol.position, re, im);
          error = $sqrt((re - want_re) ** 2 + (im - want_im) ** 2);
          if (error > exact_peak) begin
            exact_peak = error;
          end
          n = int'($floor(symbol.position));
          m = int'($floor((symbol.position - n) * 1024.0));
          re = farrow($signed(sample_i[n - 1]), $signed(sample_i[n]), $signed(sample_i[n + 1]),
                       $signed(sample_i[n + 2]), m) / OUT_UNIT;
          im = farrow($signed(sample_q[n - 1]), $signed(sample_q[n]), $signed(sample_q[n + 1]),
                      $signed(sample_q[n + 2]), m) / OUT_UNIT;
          error = $sqrt((re - want_re) ** 2 + (im - want_im) ** 2);
          energy += error * error;
          if (error > peak) begin
            peak = error;
          end
          count++;
        end
        $display("self-test: %.2f samples per symbol, code 0x%02h: exact peak %.5f, Farrow RMS %.4f peak %.4f over %0d",
                 sps[r], codes[c], exact_peak, $sqrt(energy / count), peak, count);
        if (exact_peak > 0.01) begin
          fail("transmitter waveform misses its symbols");
        end
      end
      if (saturated > 0) begin
        fail($sformatf("%0d samples saturated", saturated));
      end
    end
    // scrambling phases of code numbers 1234 and 0, as the reference model gives them
    phases_1234 = '{1, 3, 1, 2, 2, 2, 0, 3, 1, 1, 0, 1, 2, 0, 2, 1, 1, 0, 0, 0};
    phases_0 = '{0, 1, 1, 1, 1, 3, 1, 3};
    foreach (phases_1234[i]) begin
      if (scramble_phase(1234, i) != phases_1234[i]) begin
        fail($sformatf("scrambling phase %0d of code number 1234", i));
      end
    end
    foreach (phases_0[i]) begin
      if (scramble_phase(0, i) != phases_0[i]) begin
        fail($sformatf("scrambling phase %0d of code number 0", i));
      end
    end
    if (scramble_state(1'b0, 131072) != RESET_SCRAMBLE_XS || scramble_state(1'b1, 131072) != RESET_SCRAMBLE_YS) begin
      fail("scrambling states of code number 0 differ from the reset values");
    end
    $display("self-test: SCRAMBLE_X 0x%05h XS 0x%05h YS 0x%05h for code %0d",
             scramble_state(1'b0, SCRAMBLE_CODE), scramble_state(1'b0, SCRAMBLE_CODE + 131072),
             scramble_state(1'b1, 131072), SCRAMBLE_CODE);
  endtask

  // ------------------------------------------------------------------
  // main sequence
  // ------------------------------------------------------------------

  initial begin
    longint deadline;
    for (int lane = 0; lane < 4; lane++) begin
      fe_clk[lane] = 1'b0;
      lane_i[lane] = 8'd0;
      lane_q[lane] = 8'd0;
      lane_frame[lane] = 1'b0;
      rst_fe_n[lane] = 1'b0;
      lane_running[lane] = 1'b1;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace=%d", trace_symbols));
    core_fs = longint'(period_ns * 1.0e6 + 0.5);
    fe_fs = 3 * core_fs;
    lane_phase_fs = '{210000, 930000, 1640000, 2370000};
    define_signals();
    note($sformatf("run %s, core period %.4f ns", test_name, period_ns));

    // Wait after a self-test or an unknown run, because $finish takes effect
    // only at the end of the time step and the stimulus would still be built.
    if ($test$plusargs("selftest")) begin
      self_test();
      finish_run();
      #1;
    end

    // stimulus
    case (test_name)
      "workload": begin
        timing_checked = 1'b1;
        loop_checked = 1'b1;
        build_workload();
      end
      "sps26": begin
        run_sps = 2.6;
        run_sof_header = SOF_HEADER_CLEAN;
        timing_checked = 1'b1;
        build_sps26();
      end
      "hop": begin
        build_hop();
        build_restart();
      end
      "codes": begin
        run_sof_header = SOF_HEADER_CLEAN;
        timing_checked = 1'b1;
        build_codes();
        build_rings();
      end
      "corrupt": begin
        header_miss_allowed = 1'b1;
        build_corrupt();
      end
      "phase": begin
        loop_checked = 1'b1;
        build_phase();
      end
      "rst_core": begin
        header_miss_allowed = 1'b1;
        build_rst_core();
        build_table_reset();
      end
      "rst_lane": begin
        header_miss_allowed = 1'b1;
        build_resets(4, 400);
      end
      "rst_cfg": begin
        build_rst_cfg();
        build_pull_in();
      end
      "regs": begin
        build_regs();
        build_lag_top();
      end
      "overflow": begin
        header_miss_allowed = 1'b1;
        build_overflow();
      end
      "exact": begin
        header_miss_allowed = 1'b1;
        loop_checked = 1'b1;

        // Both thresholds at their largest value accept only a header without
        // a single wrong differential, which every header of this run is.
        run_sof_header = SOF_HEADER_CLEAN;
        run_sof_candidate = 50;
        build_exact();
      end
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
        #1;
      end
    endcase
    render();
    for (int d = 0; d < dwells.size(); d++) begin
      reached.push_back(0);
    end

    // clocks, lanes and the watchdog
    fork
      drive_core_clock();
      drive_cfg_clock();
      drive_lane(0);
      drive_lane(1);
      drive_lane(2);
      drive_lane(3);
    join_none
    deadline = longint'((total_groups * 3.0 * period_ns + 30000.0) * 1000.0);
    fork
      begin
        wait_ps(deadline);
        fail($sformatf("watchdog: run still going at %0d ns, dwell %0d at symbol %0d, last output at cycle %0d",
                       deadline / 1000, current, position, last_output_cycle));
        finish_run();
      end
    join_none

    // resets
    #40;
    rst_cfg_n = 1'b1;
    #3.3;
    for (int lane = 0; lane < 4; lane++) begin
      rst_fe_n[lane] = 1'b1;
    end
    #5.1;
    rst_core_n = 1'b1;
    #20;

    // configuration
    if (test_name == "regs") begin
      run_regs_before();
    end
    program_config();
    program_tables();
    if (test_name == "exact") begin
      configure_exact();
    end
    note($sformatf("registers programmed, %0d accesses", access_count));
    start_traffic();

    // run events
    case (test_name)
      "hop": begin
        start_part();
        run_restart();
      end
      "codes": begin
        run_codes();
        start_part();
      end
      "corrupt": run_corrupt();
      "phase": begin
        wait_group(dwells[twin_reference].start - 90);
        run_kp_shift = PHASE_KP_SHIFT;
        loop_stop();
        reg_write(ADDR_LOOP_GAIN, {12'd0, 4'd4, 3'd0, 5'd12, 3'd0, 5'(run_kp_shift)});
        check_schedule(twin_reference, "loop gain change");
        run_phase();
        wait_group(dwells[twin_probe].stop + 60);
        reg_write(ADDR_CONTROL, 32'h0000000B);
        check_schedule(twin_pilot, "pilot correction off");
      end
      "rst_core": begin
        run_rst_core();
        run_table_reset();
      end
      "rst_lane": run_rst_lane();
      "rst_cfg": begin
        run_rst_cfg();
        start_part();
      end
      "regs": begin
        run_regs_traffic();
        run_regs_lag();
        run_lag_top();
      end
      "overflow": run_overflow();
      "exact": run_exact();
      default: ;
    endcase

    // drain
    wait_group(total_groups + 200);
    wait_cycles(1500);
    if (last_output_cycle > core_cycle - 1000) begin
      fail("output still running after the last dwell");
    end
    final_checks();
    if (test_name == "workload") begin
      report_rate(1'b1, STEADY_WINDOW_US);
    end
    if (test_name == "sps26") begin
      report_rate(1'b0, 4.0);
    end
    if (test_name == "phase") begin
      report_loop();
    end
    if (test_name == "regs") begin
      report_lag();
      report_lag_top();
    end
    if (pull_in_checked) begin
      report_pull_in();
    end
    if (restart_dwells.size() > 0) begin
      $display("restart: PERIOD_ESTIMATE read at PERIOD_NOMINAL in %0d of %0d gaps", restart_reads,
               restart_dwells.size() - 1);
    end
    if (track_on) begin
      report_tracking();
    end
    if (loop_checked) begin
      report_loop_model();
    end
    finish_run();
  end

endmodule
