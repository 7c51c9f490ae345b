// Trial correlator
module trial_correlator
  import vychegda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // live stream
  input  logic                   live_valid,
  input  logic [INDEX_BITS-1:0]  live_index,
  input  logic [8*16-1:0]        live_data,

  // settings
  input  logic [PERIOD_BITS-1:0] period,
  input  logic [15:0]            sof_threshold,
  input  logic [15:0]            pilot_threshold,
  input  logic [17:0]            scramble_x,
  input  logic [17:0]            scramble_xs,
  input  logic [17:0]            scramble_ys,
  input  logic                   branch_gating,

  // commands from frame control
  input  logic                   stop,
  input  logic                   search,
  input  logic                   jump,
  input  logic [INDEX_BITS-1:0]  jump_index,
  input  logic                   format_load,
  input  logic [15:0]            format_symbols,
  input  logic [5:0]             format_pilot_blocks,

  // measurements
  output logic                   header_found,
  output logic                   header_predicted,
  output logic [POS_BITS-1:0]    header_pos,
  output logic                   header_missed,
  output logic                   lost,
  output logic                   pilot_found,
  output logic                   pilot_missed,
  output logic [15:0]            pilot_symbol,
  output logic [POS_BITS-1:0]    pilot_pos,

  // header symbols of the best branch, to the decoder
  output logic                   decode_start,
  output logic                   decode_valid,
  output logic [6:0]             decode_index,
  output logic [1:0][15:0]       decode_symbol
);

  localparam int BRANCHES = TRIAL_PHASES;
  localparam int CENTRE = TRIAL_PHASES / 2;
  localparam int BRANCH_BITS = $clog2(TRIAL_PHASES);
  localparam int GROUPS = 20;
  localparam int GROUP_BITS = INDEX_BITS - 3;
  localparam int SYMBOL_BITS = 17;
  localparam int DEPTH = 8;
  localparam int QUADS = (TRIAL_PHASES + 3) / 4;

  localparam logic [1:0] MODE_STOP = 2'd0;
  localparam logic [1:0] MODE_SEARCH = 2'd1;
  localparam logic [1:0] MODE_TRACK = 2'd2;

  localparam logic [SYMBOL_BITS-1:0] SYMBOL_LIMIT = '1;
  localparam logic [63:0] PLS_SCRAMBLE = 64'h719D83C953422DFA;

  // scrambling of PLS pair i turns its second symbol by a half turn where this bit is set
  function automatic logic [31:0] pair_flips();
    logic [31:0] flips;
    for (int pair = 0; pair < 32; pair++) begin
      flips[pair] = PLS_SCRAMBLE[63-2*pair] ^ PLS_SCRAMBLE[62-2*pair];
    end
    return flips;
  endfunction

  localparam logic [31:0] PAIR_FLIPS = pair_flips();

  // quadrant of a branch symbol {Q, I}, of z or, in the diagonal set, of z (1 + j)
  function automatic logic [1:0] symbol_quadrant(logic [15:0] value, logic diagonal);
    logic signed [8:0] turned_real;
    logic signed [8:0] turned_imag;
    turned_real = diagonal ? 9'($signed(value[7:0])) - 9'($signed(value[15:8])) : 9'($signed(value[7:0]));
    turned_imag = diagonal ? 9'($signed(value[7:0])) + 9'($signed(value[15:8])) : 9'($signed(value[15:8]));
    return {turned_imag[8], turned_real[8] ^ turned_imag[8]};
  endfunction

  // the two SOF thresholds
  logic [7:0] sof_candidate;
  logic [7:0] sof_header;

  assign sof_candidate = sof_threshold[7:0];
  assign sof_header = sof_threshold[15:8];
  localparam logic [SYMBOL_BITS-1:0] FIRST_PILOT = 17'd1530;
  localparam logic [SYMBOL_BITS-1:0] PILOT_PITCH = 17'd1476;

  // period and branch offsets
  logic [PERIOD_BITS-1:0] step_period;
  logic [PERIOD_BITS-1:0] span_period;
  logic [PERIOD_BITS+4:0] span_partial;
  logic [PERIOD_BITS+4:0] header_span;

  // form 25 T in two steps, 24 T and then T
  always_ff @(posedge clk) begin
    step_period <= period;
    span_period <= step_period;
    span_partial <= {1'b0, step_period, 4'd0} + {2'b00, step_period, 3'd0};
    header_span <= span_partial + (PERIOD_BITS+5)'(span_period);
  end

  // divide the period by the branch count, one quotient bit a cycle
  logic [4:0]             divide_count;
  logic [PERIOD_BITS-1:0] divide_dividend;
  logic [PERIOD_BITS-1:0] divide_quotient;
  logic [3:0]             divide_remainder;
  logic [4:0]             divide_trial;
  logic [PERIOD_BITS-1:0] branch_step;

  assign divide_trial = {divide_remainder, divide_dividend[PERIOD_BITS-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_count <= '0;
      branch_step <= '0;
    end else if (divide_count == '0) begin
      divide_count <= 5'(PERIOD_BITS);
      divide_dividend <= step_period;
      divide_remainder <= '0;
    end else begin
      divide_count <= divide_count - 5'd1;
      divide_dividend <= divide_dividend << 1;
      if (divide_trial >= 5'(BRANCHES)) begin
        divide_remainder <= 4'(divide_trial - 5'(BRANCHES));
        divide_quotient <= {divide_quotient[PERIOD_BITS-2:0], 1'b1};
      end else begin
        divide_remainder <= divide_trial[3:0];
        divide_quotient <= {divide_quotient[PERIOD_BITS-2:0], 1'b0};
      end
      if (divide_count == 5'd1) begin
        branch_step <= (divide_trial >= 5'(BRANCHES)) ? {divide_quotient[PERIOD_BITS-2:0], 1'b1}
                                                       : {divide_quotient[PERIOD_BITS-2:0], 1'b0};
      end
    end
  end

  // branch offsets on a grid of 2^-12 sample, which the branches interpolate at
  logic [BRANCHES-1:0][13:0] offset;

  always_ff @(posedge clk) begin
    offset[0] <= '0;
    for (int branch = 1; branch < BRANCHES; branch++) begin
      offset[branch] <= offset[branch-1] + branch_step[PERIOD_BITS-1:12];
    end
  end

  // live buffer: the last 20 groups of eight samples at six bits, newest first
  logic                         live_clk;
  logic [GROUPS-1:0][7:0][11:0] live;
  logic [GROUP_BITS-1:0]        newest_group;
  logic [4:0]                   fill;
  logic [7:0][11:0]             reduced;
  logic [GROUP_BITS-1:0]        arriving_group;

  for (genvar sample = 0; sample < 8; sample++) begin : gen_reduce
    assign reduced[sample] = {live_data[16*sample+15 -: 6], live_data[16*sample+7 -: 6]};
  end

  assign arriving_group = live_index[INDEX_BITS-1:3];

  clock_gate u_live_gate (
    .clk         (clk),
    .enable      (live_valid),
    .test_enable (scan_en),
    .gclk        (live_clk)
  );

  always_ff @(posedge live_clk) begin
    live <= {live[GROUPS-2:0], reduced};
  end

  // count the groups that follow on without a gap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_group <= '0;
      fill <= '0;
    end else if (live_valid) begin
      newest_group <= arriving_group;
      if (arriving_group != newest_group + GROUP_BITS'(1)) begin
        fill <= 5'd1;
      end else if (fill != 5'(GROUPS)) begin
        fill <= fill + 5'd1;
      end
    end
  end

  // window hold: three consecutive groups from the buffer
  logic [1:0]             mode;
  logic [POS_BITS-1:0]    position;
  logic [SYMBOL_BITS-1:0] symbol;

  logic [2:0][7:0][11:0]  hold;
  logic [2:0]             hold_valid;
  logic [GROUP_BITS-1:0]  hold_group;

  logic                   reload;
  logic                   reload_frame;
  logic [POS_BITS-1:0]    reload_position;

  // oldest empty hold entry and the age of the group that belongs there
  logic [1:0]             fetch_entry;
  logic [GROUP_BITS-1:0]  fetch_age;
  logic                   fetch_ready;
  logic                   fetch_lost;
  logic [7:0][11:0]       fetched;

  always_comb begin
    fetch_entry = 2'd3;
    for (int entry = 2; entry >= 0; entry--) begin
      if (!hold_valid[entry]) begin
        fetch_entry = 2'(entry);
      end
    end
  end

  assign fetch_age = newest_group - hold_group - GROUP_BITS'(fetch_entry);
  assign fetch_ready = (fetch_entry != 2'd3) && (fetch_age < GROUP_BITS'(fill));
  assign fetch_lost = (fetch_entry != 2'd3) && !reload && !fetch_age[GROUP_BITS-1]
                      && (fetch_age >= GROUP_BITS'(fill)) && (mode != MODE_STOP);

  // read the buffer through a one-hot AND-OR mux, which maps far smaller than a binary tree
  always_comb begin
    fetched = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (fetch_age[4:0] == 5'(group)) begin
        fetched = fetched | live[group];
      end
    end
  end

  // window of eight samples from sample floor(position)
  logic [INDEX_BITS-1:0]  base;
  logic [2:0]             base_offset;
  logic                   window_ready;
  logic [15:0][11:0]      joined;
  logic [7:0][11:0]       window_next;

  assign base = position[POS_BITS-1:FRAC_BITS];
  assign base_offset = base[2:0];
  assign window_ready = hold_valid[0] && (base_offset == 3'd0 || hold_valid[1]);
  assign joined = {hold[1], hold[0]};

  always_comb begin
    window_next = '0;
    for (int shift = 0; shift < 8; shift++) begin
      if (base_offset == 3'(shift)) begin
        window_next = window_next | joined[shift +: 8];
      end
    end
  end

  // detection results that steer the position
  logic                   rewind;
  logic [POS_BITS-1:0]    rewind_position;
  logic                   recentre;
  logic [POS_BITS-1:0]    recentre_amount;
  logic                   missed_now;
  logic                   dropped;

  // emission of two trial symbols
  logic                   emit;
  logic [POS_BITS-1:0]    position_next;
  logic [INDEX_BITS-1:0]  base_next;
  logic                   shift_hold;
  assign emit = (mode != MODE_STOP) && window_ready && !reload && !recentre;
  assign position_next = position + POS_BITS'({step_period, 1'b0});
  assign base_next = position_next[POS_BITS-1:FRAC_BITS];
  assign shift_hold = emit && (base_next[INDEX_BITS-1:3] != hold_group);

  // Track-mode frame format and prediction. The window bounds are registers,
  // so that each test is one comparison with the symbol count. Symbol counts
  // are always even, so the count of slot 1 is the count with its low bit set.
  logic                   format_valid;
  logic [SYMBOL_BITS-1:0] header_open;
  logic [SYMBOL_BITS-1:0] header_decide;
  logic [SYMBOL_BITS-1:0] header_late;
  logic [SYMBOL_BITS-1:0] header_close;
  logic [5:0]             pilots_left;
  logic [SYMBOL_BITS-1:0] next_pilot;
  logic [SYMBOL_BITS-1:0] pilot_open;
  logic [SYMBOL_BITS-1:0] pilot_end;
  logic [SYMBOL_BITS-1:0] pilot_close;
  logic [SYMBOL_BITS-1:0] symbol_odd;
  logic                   pilot_now;
  logic                   pilot_first;
  logic [1:0]             pilot_slots;
  logic                   pilot_last;

  assign symbol_odd = {symbol[SYMBOL_BITS-1:1], 1'b1};

  assign pilot_now = (mode == MODE_TRACK) && format_valid && (pilots_left != '0)
                     && (symbol_odd >= next_pilot) && (symbol <= pilot_end);
  assign pilot_first = pilot_now && (symbol == next_pilot);
  assign pilot_last = pilot_now && (symbol_odd >= pilot_end);
  assign pilot_slots[0] = pilot_now && (symbol >= next_pilot);
  assign pilot_slots[1] = pilot_now && (symbol_odd <= pilot_end);

  // scrambling phase of the two symbols, counted from the end of the header
  logic [1:0][1:0] scramble_phase;

  pilot_scrambler u_scrambler (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (reload && reload_frame),
    .advance     (emit && (mode == MODE_TRACK) && (symbol >= SYMBOL_BITS'(90))),
    .scramble_x  (scramble_x),
    .scramble_xs (scramble_xs),
    .scramble_ys (scramble_ys),
    .phase       (scramble_phase)
  );

  // position, mode and symbol count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_STOP;
      position <= '0;
      symbol <= '0;
      reload <= 1'b0;
      reload_frame <= 1'b0;
      format_valid <= 1'b0;
      pilots_left <= '0;
      next_pilot <= FIRST_PILOT;
      pilot_open <= FIRST_PILOT - SYMBOL_BITS'(4);
      pilot_end <= FIRST_PILOT + SYMBOL_BITS'(35);
      pilot_close <= FIRST_PILOT + SYMBOL_BITS'(38);
    end else begin
      reload <= 1'b0;
      reload_frame <= 1'b0;

      if (stop) begin
        mode <= MODE_STOP;
        format_valid <= 1'b0;
      end else if (jump || fetch_lost) begin
        mode <= MODE_SEARCH;
        symbol <= '0;
        reload <= 1'b1;
        reload_position <= jump ? {jump_index, FRAC_BITS'(0)} : {newest_group, 3'd0, FRAC_BITS'(0)};
        format_valid <= 1'b0;
      end else if (rewind) begin
        mode <= MODE_TRACK;
        symbol <= '0;
        reload <= 1'b1;
        reload_frame <= 1'b1;
        reload_position <= rewind_position;
        format_valid <= 1'b0;
        pilots_left <= '0;
        next_pilot <= FIRST_PILOT;
        pilot_open <= FIRST_PILOT - SYMBOL_BITS'(4);
        pilot_end <= FIRST_PILOT + SYMBOL_BITS'(35);
        pilot_close <= FIRST_PILOT + SYMBOL_BITS'(38);
      end else if (search || missed_now || dropped) begin
        mode <= MODE_SEARCH;
        symbol <= '0;
        format_valid <= 1'b0;
      end else begin
        // a matched pilot block moves the window by the best branch offset
        if (recentre) begin
          reload <= 1'b1;
          reload_position <= position + recentre_amount;
        end
        if (format_load && mode == MODE_TRACK) begin
          format_valid <= 1'b1;
          header_open <= (format_symbols < 16'd4) ? '0 : SYMBOL_BITS'(format_symbols) - SYMBOL_BITS'(4);
          header_decide <= SYMBOL_BITS'(format_symbols) + SYMBOL_BITS'(24);
          header_late <= SYMBOL_BITS'(format_symbols) + SYMBOL_BITS'(26);
          header_close <= SYMBOL_BITS'(format_symbols) + SYMBOL_BITS'(28);
          pilots_left <= format_pilot_blocks;
        end
        if (emit) begin
          if (mode == MODE_TRACK || symbol < SYMBOL_LIMIT - SYMBOL_BITS'(2)) begin
            symbol <= symbol + SYMBOL_BITS'(2);
          end
          if (pilot_last) begin
            next_pilot <= next_pilot + PILOT_PITCH;
            pilot_open <= pilot_open + PILOT_PITCH;
            pilot_end <= pilot_end + PILOT_PITCH;
            pilot_close <= pilot_close + PILOT_PITCH;
            pilots_left <= pilots_left - 6'd1;
          end
        end
      end

      if (reload) begin
        position <= reload_position;
      end else if (emit) begin
        position <= position_next;
      end
    end
  end

  // hold entries follow the position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold_group <= '0;
    end else if (reload) begin
      hold_valid <= '0;
      hold_group <= reload_position[POS_BITS-1:FRAC_BITS+3];
    end else begin
      if (shift_hold) begin
        hold_valid <= {1'b0, hold_valid[2:1]};
        hold_group <= hold_group + GROUP_BITS'(1);
        if (fetch_ready) begin
          hold_valid[fetch_entry - 2'd1] <= 1'b1;
        end
      end else if (fetch_ready) begin
        hold_valid[fetch_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_hold) begin
      hold <= {hold[2], hold[2:1]};
      if (fetch_ready) begin
        hold[fetch_entry - 2'd1] <= fetched;
      end
    end else if (fetch_ready) begin
      hold[fetch_entry] <= fetched;
    end
  end

  // stage 0: window and tags
  logic                   emit_clk;
  logic [7:0][11:0]       window;
  logic [6:0][13:0]       slope;
  logic [11:0]            fraction;
  logic [14:0]            second;

  typedef struct packed {
    logic                   track;
    logic [SYMBOL_BITS-1:0] symbol;
    logic [POS_BITS-1:12]   position;
  } tag_t;

  typedef struct packed {
    logic            first;
    logic            last;
    logic [1:0]      slots;
    logic [1:0][1:0] phase;
  } pilot_tag_t;

  tag_t       tag [DEPTH+1];
  logic       tag_valid [DEPTH+1];
  logic       tag_live [DEPTH+1];
  pilot_tag_t pilot_tag [4];

  clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    window <= window_next;
    fraction <= position[FRAC_BITS-1:12];
    second <= 15'(position[FRAC_BITS-1:12]) + 15'(step_period[PERIOD_BITS-1:12]);
  end

  // slopes between neighbouring samples, shared by every branch
  for (genvar sample = 0; sample < 7; sample++) begin : gen_slope
    for (genvar part = 0; part < 2; part++) begin : gen_part
      assign slope[sample][part*7 +: 7] = 7'($signed(window[sample+1][part*6 +: 6]))
                                          - 7'($signed(window[sample][part*6 +: 6]));
    end
  end

  // A jump, a lost window or a rewind discards the symbols in flight. A live
  // symbol is one emitted since the last of them.
  logic flush;

  assign flush = !stop && (jump || fetch_lost || rewind);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= DEPTH; stage++) begin
        tag_valid[stage] <= 1'b0;
        tag_live[stage] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= emit;
      tag_live[0] <= emit && !flush;
      for (int stage = 1; stage <= DEPTH; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
        tag_live[stage] <= tag_live[stage-1] && !flush;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= '{track: (mode == MODE_TRACK), symbol: symbol, position: position[POS_BITS-1:12]};
    for (int stage = 1; stage <= DEPTH; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        pilot_tag[stage] <= '0;
      end
    end else begin
      pilot_tag[0].first <= emit && pilot_first;
      pilot_tag[0].last <= emit && pilot_last;
      pilot_tag[0].slots <= emit ? pilot_slots : 2'b00;
      pilot_tag[0].phase <= scramble_phase;
      for (int stage = 1; stage < 4; stage++) begin
        pilot_tag[stage] <= pilot_tag[stage-1];
      end
    end
  end

  // position of the pilot block's first symbol, as emitted
  logic [POS_BITS-1:0] pilot_base;
  logic [15:0]         pilot_base_symbol;

  always_ff @(posedge clk) begin
    if (emit && pilot_first) begin
      pilot_base <= position;
      pilot_base_symbol <= 16'(next_pilot);
    end
  end

  // branch clocks run only around predicted headers and pilot blocks in track
  logic       gate_wanted;
  logic [3:0] gate_hold;
  logic       gate_enable;

  assign gate_wanted = !branch_gating || (mode != MODE_TRACK) || !format_valid
                       || (symbol < SYMBOL_BITS'(92))
                       || ((symbol >= header_open) && (symbol <= header_close))
                       || ((pilots_left != '0) && (symbol >= pilot_open) && (symbol <= pilot_close));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_hold <= '0;
      gate_enable <= 1'b1;
    end else begin
      if (gate_wanted) begin
        gate_hold <= 4'(DEPTH);
      end else if (gate_hold != '0) begin
        gate_hold <= gate_hold - 4'd1;
      end
      gate_enable <= gate_wanted || (gate_hold != '0);
    end
  end

  // branches
  logic [BRANCHES-1:0][1:0][15:0] branch_symbol;
  logic [BRANCHES-1:0][1:0][5:0]  branch_magnitude;
  logic [BRANCHES-1:0][1:0][14:0] branch_pilot;
  logic                           pilot_current;

  assign pilot_current = (pilot_tag[2].slots != 2'b00) && tag_live[2];

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : gen_branch
    logic branch_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gclk        (branch_clk)
    );

    trial_branch u_branch (
      .clk           (branch_clk),
      .window        (window[6:0]),
      .slope         (slope),
      .fraction      (fraction),
      .second        (second),
      .offset        (offset[branch]),
      .symbol_valid  (tag_valid[2]),
      .pilot_clear   (pilot_tag[2].first),
      .pilot_enable  (pilot_current ? pilot_tag[2].slots : 2'b00),
      .pilot_phase   (pilot_tag[2].phase),
      .symbol        (branch_symbol[branch]),
      .sof_magnitude (branch_magnitude[branch]),
      .pilot_sum     (branch_pilot[branch])
    );
  end

  // header symbols of the centre branch, which sits on the found header
  assign decode_valid = tag_live[2] && tag[2].track
                        && (tag[2].symbol < SYMBOL_BITS'(90));
  assign decode_index = tag[2].symbol[6:0];
  assign decode_symbol = branch_symbol[CENTRE];

  // stages 7 and 8: largest M of each symbol and the first and last branch that
  // reach it, because hard decisions give a plateau of equal M around the best phase
  typedef struct packed {
    logic [5:0]             magnitude;
    logic [BRANCH_BITS-1:0] first;
    logic [BRANCH_BITS-1:0] last;
  } peak_t;

  function automatic peak_t merge(input peak_t lower, input peak_t upper);
    peak_t merged;
    merged = lower;
    if (upper.magnitude > lower.magnitude) begin
      merged = upper;
    end else if (upper.magnitude == lower.magnitude) begin
      merged.last = upper.last;
    end
    return merged;
  endfunction

  peak_t      quad_peak [QUADS][2];
  peak_t      best_peak [2];
  logic [1:0] best_reach;

  function automatic peak_t single(input int branch, input int slot);
    return '{branch_magnitude[branch][slot], BRANCH_BITS'(branch), BRANCH_BITS'(branch)};
  endfunction

  // merge each quad as a tree of two pairs
  always_ff @(posedge clk) begin
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int slot = 0; slot < 2; slot++) begin
        peak_t lower;
        peak_t upper;
        lower = single(4 * quad, slot);
        if (4 * quad + 1 < BRANCHES) begin
          lower = merge(lower, single(4 * quad + 1, slot));
        end
        if (4 * quad + 2 < BRANCHES) begin
          upper = single(4 * quad + 2, slot);
          if (4 * quad + 3 < BRANCHES) begin
            upper = merge(upper, single(4 * quad + 3, slot));
          end
          lower = merge(lower, upper);
        end
        quad_peak[quad][slot] <= lower;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      peak_t peak;
      peak = quad_peak[0][slot];
      for (int quad = 1; quad < QUADS; quad++) begin
        peak = merge(peak, quad_peak[quad][slot]);
      end
      best_peak[slot] <= peak;
      best_reach[slot] <= 8'(peak.magnitude) >= sof_candidate;
    end
  end

  // header decision over the symbol that passed the threshold and the next,
  // or over the three symbols around a predicted header
  typedef struct packed {
    logic                   open;
    logic [1:0]             remaining;
    logic [5:0]             magnitude;
    logic [BRANCH_BITS-1:0] first_branch;
    logic                   first_slot;
    logic [2:0]             first_symbol;
    logic [POS_BITS-1:12]   first_position;
    logic [BRANCH_BITS-1:0] last_branch;
    logic [2:0]             last_symbol;
  } candidate_t;

  candidate_t candidate;
  candidate_t candidate_next;
  logic       decided;
  logic       decided_found;
  logic       window_done;
  logic       window_done_next;
  logic       current;
  logic       late;

  assign current = tag_live[DEPTH] && (mode != MODE_STOP);

  // Every comparison of magnitudes is made on registers, in parallel. The
  // magnitude held after slot 0 is either the candidate's or slot 0's, and
  // the decision picks the matching result.
  logic [1:0] above_candidate;
  logic [1:0] level_candidate;
  logic       above_first;
  logic       level_first;
  logic       candidate_reach;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_against
    assign above_candidate[slot] = best_peak[slot].magnitude > candidate.magnitude;
    assign level_candidate[slot] = best_peak[slot].magnitude >= candidate.magnitude;
  end

  assign above_first = best_peak[1].magnitude > best_peak[0].magnitude;
  assign level_first = best_peak[1].magnitude >= best_peak[0].magnitude;
  assign candidate_reach = 8'(candidate.magnitude) >= sof_candidate;

  logic [SYMBOL_BITS-1:0] at;
  logic                   start;
  logic                   searching;
  logic                   tracking;
  logic                   held_first;
  logic                   held_reach;
  logic                   above;
  logic                   level;

  always_comb begin
    candidate_next = candidate;
    decided = 1'b0;
    decided_found = 1'b0;
    window_done_next = window_done;
    late = 1'b0;
    at = '0;
    start = 1'b0;
    searching = !tag[DEPTH].track && (mode == MODE_SEARCH);
    tracking = tag[DEPTH].track && (mode == MODE_TRACK);
    held_first = 1'b0;
    held_reach = candidate_reach;
    above = 1'b0;
    level = 1'b0;
    if (current) begin
      for (int slot = 0; slot < 2; slot++) begin
        at = {tag[DEPTH].symbol[SYMBOL_BITS-1:1], slot[0]};
        above = held_first ? above_first : above_candidate[slot];
        level = held_first ? level_first : level_candidate[slot];
        start = !candidate_next.open && !decided
                && ((searching && at >= SYMBOL_BITS'(25) && best_reach[slot])
                    || (tracking && format_valid && !window_done_next && at == header_decide));
        if (start || (candidate_next.open && !decided && above)) begin
          held_first = 1'b1;
          held_reach = best_reach[slot];
          candidate_next.magnitude = best_peak[slot].magnitude;
          candidate_next.first_branch = best_peak[slot].first;
          candidate_next.first_slot = slot[0];
          candidate_next.first_symbol = at[2:0];
          candidate_next.first_position = tag[DEPTH].position;
        end
        if (start || (candidate_next.open && !decided && level)) begin
          candidate_next.last_branch = best_peak[slot].last;
          candidate_next.last_symbol = at[2:0];
        end
        if (start) begin
          candidate_next.open = 1'b1;
          candidate_next.remaining = searching ? 2'd1 : 2'd2;
          window_done_next = 1'b1;
        end else if (candidate_next.open && !decided) begin
          candidate_next.remaining = candidate_next.remaining - 2'd1;
          if (candidate_next.remaining == 2'd0) begin
            decided = 1'b1;
            decided_found = held_reach;
            candidate_next.open = 1'b0;
          end
        end
        if (tracking && !window_done_next
            && (!format_valid ? (at == SYMBOL_LIMIT) : (at > header_late))) begin
          late = 1'b1;
          window_done_next = 1'b1;
        end
      end
    end
  end

  logic found_pending;
  logic predicted;

  always_ff @(posedge clk) begin
    if (!rst_n || stop || jump || rewind || search || missed_now || fetch_lost) begin
      candidate.open <= 1'b0;
      window_done <= 1'b0;
      found_pending <= 1'b0;
    end else begin
      candidate <= candidate_next;
      window_done <= window_done_next;
      found_pending <= decided && decided_found;
    end
  end

  always_ff @(posedge clk) begin
    if (decided) begin
      predicted <= (mode == MODE_TRACK);
    end
  end

  // Header position: the middle of the plateau, less 25 symbols. The plateau
  // spans at most two symbols, so it is formed relative to its first symbol and
  // only the last step is as wide as a position.
  localparam int SPAN_BITS = PERIOD_BITS + 3;
  localparam int DELTA_BITS = PERIOD_BITS + 6;

  logic [2:0]                   plateau_symbols;
  logic [PERIOD_BITS:0]         plateau_steps;
  logic [SPAN_BITS-1:0]         span;
  logic signed [DELTA_BITS-1:0] span_adjust;
  logic signed [DELTA_BITS-1:0] delta;
  logic [POS_BITS-1:12]         base_position;
  logic                         span_valid;
  logic                         delta_valid;
  logic                         found_ready;

  assign plateau_symbols = candidate.last_symbol - candidate.first_symbol;
  assign plateau_steps = plateau_symbols[1] ? {step_period, 1'b0}
                       : plateau_symbols[0] ? (PERIOD_BITS+1)'(step_period) : '0;

  always_ff @(posedge clk) begin
    if (found_pending) begin
      span <= SPAN_BITS'(plateau_steps) + SPAN_BITS'({offset[candidate.first_branch], 12'd0})
              + SPAN_BITS'({offset[candidate.last_branch], 12'd0});
      span_adjust <= (candidate.first_slot ? DELTA_BITS'(step_period) : '0) - DELTA_BITS'(header_span);
      base_position <= candidate.first_position;
    end
    if (span_valid) begin
      delta <= DELTA_BITS'(span >> 1) + span_adjust;
    end
    if (delta_valid) begin
      header_pos <= {base_position, 12'd0} + POS_BITS'(delta);
    end
    if (found_ready) begin
      rewind_position <= header_pos - POS_BITS'({offset[CENTRE], 12'd0});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop || jump || search || fetch_lost) begin
      span_valid <= 1'b0;
      delta_valid <= 1'b0;
      found_ready <= 1'b0;
      rewind <= 1'b0;
    end else begin
      span_valid <= found_pending;
      delta_valid <= span_valid;
      found_ready <= delta_valid;
      rewind <= found_ready;
    end
  end

  // confirmation over the 32 PLS pairs of the centre branch, in both decision sets
  logic            confirming;
  logic [5:0]      confirm_sof;
  logic [1:0][5:0] pair_half;
  logic [1:0][5:0] pair_quarter;
  logic            pair_now;
  logic            pair_done;
  logic            pair_ready;
  logic [4:0]      pair_index;
  logic [1:0][1:0] pair_turn;
  logic            count_now;
  logic            count_last;
  logic [1:0][1:0] count_turn;
  logic            confirm_pass;
  logic            confirm_fail;

  assign pair_now = confirming && tag_live[2] && tag[2].track
                    && (tag[2].symbol >= SYMBOL_BITS'(26)) && (tag[2].symbol < SYMBOL_BITS'(90));
  assign pair_index = 5'((tag[2].symbol - SYMBOL_BITS'(26)) >> 1);

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      logic [1:0] quadrant0;
      logic [1:0] quadrant1;
      quadrant0 = symbol_quadrant(branch_symbol[CENTRE][0], set[0]);
      quadrant1 = symbol_quadrant(branch_symbol[CENTRE][1], set[0]);
      pair_turn[set] = quadrant1 - quadrant0 - {PAIR_FLIPS[pair_index], 1'b1};
    end
  end

  // the turns of a pair are registered before they are counted
  always_ff @(posedge clk) begin
    count_turn <= pair_turn;
    count_last <= (tag[2].symbol == SYMBOL_BITS'(88));
    if (!rst_n || stop || jump || search || fetch_lost) begin
      confirming <= 1'b0;
      count_now <= 1'b0;
      pair_done <= 1'b0;
      pair_ready <= 1'b0;
    end else if (rewind) begin
      confirming <= 1'b1;
      count_now <= 1'b0;
      pair_done <= 1'b0;
      pair_ready <= 1'b0;
      pair_half <= '0;
      pair_quarter <= '0;
    end else begin
      count_now <= pair_now;
      pair_done <= 1'b0;
      pair_ready <= pair_done;
      if (pair_now && tag[2].symbol == SYMBOL_BITS'(88)) begin
        confirming <= 1'b0;
      end
      if (count_now) begin
        for (int set = 0; set < 2; set++) begin
          pair_half[set] <= pair_half[set] + 6'(count_turn[set][1]);
          pair_quarter[set] <= pair_quarter[set] + 6'(count_turn[set][1] ^ count_turn[set][0]);
        end
        pair_done <= count_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found_pending) begin
      confirm_sof <= candidate.magnitude;
    end
  end

  // M_P = 2 max + min of Re C_P = 32 - A - B and Im C_P = B - A, the larger of the two sets
  logic [1:0][6:0] set_pair_magnitude;
  logic [1:0][6:0] set_magnitude;
  logic [6:0]      pair_magnitude;
  logic [7:0]      header_total;

  for (genvar set = 0; set < 2; set++) begin : gen_pair_set
    logic signed [7:0] pair_real;
    logic signed [7:0] pair_imag;
    logic [5:0]        pair_size_real;
    logic [5:0]        pair_size_imag;

    assign pair_real = 8'sd32 - 8'(pair_half[set]) - 8'(pair_quarter[set]);
    assign pair_imag = 8'(pair_quarter[set]) - 8'(pair_half[set]);
    assign pair_size_real = 6'(pair_real < 0 ? -pair_real : pair_real);
    assign pair_size_imag = 6'(pair_imag < 0 ? -pair_imag : pair_imag);
    assign set_pair_magnitude[set] = (pair_size_real > pair_size_imag)
                                     ? {pair_size_real, 1'b0} + 7'(pair_size_imag)
                                     : {pair_size_imag, 1'b0} + 7'(pair_size_real);
  end

  always_ff @(posedge clk) begin
    if (pair_done) begin
      set_magnitude <= set_pair_magnitude;
    end
  end

  assign pair_magnitude = (set_magnitude[1] > set_magnitude[0]) ? set_magnitude[1] : set_magnitude[0];

  assign header_total = 8'(confirm_sof) + 8'(pair_magnitude);

  always_ff @(posedge clk) begin
    if (!rst_n || stop || jump || search || fetch_lost) begin
      confirm_pass <= 1'b0;
      confirm_fail <= 1'b0;
    end else begin
      confirm_pass <= pair_ready && (header_total >= sof_header);
      confirm_fail <= pair_ready && (header_total < sof_header);
    end
  end

  // a candidate that fails in search is dropped and the search goes on
  assign dropped = confirm_fail && !predicted;
  assign missed_now = (decided && !decided_found && mode == MODE_TRACK) || late || (confirm_fail && predicted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_found <= 1'b0;
      header_missed <= 1'b0;
      lost <= 1'b0;
      decode_start <= 1'b0;
    end else begin
      header_found <= confirm_pass && !stop && !jump && !search && !fetch_lost;
      header_missed <= missed_now && !stop && !jump && !rewind && !fetch_lost;
      lost <= fetch_lost && !stop && !jump;
      decode_start <= rewind;
    end
  end

  assign header_predicted = predicted;

  // Pilot block: scan the branches for the largest match once the block ends.
  // The scan is a pipeline of three steps, one branch a cycle: the branch's
  // sums are selected and their sizes taken, the magnitude is formed, and it
  // is compared with the best so far.
  typedef struct packed {
    logic        first;
    logic        last;
    logic [13:0] offset;
  } scan_tag_t;

  logic                   scan_active;
  logic [BRANCH_BITS:0]   scan_branch;
  logic                   scan_start;
  logic                   scan_clear;
  logic                   size_valid;
  scan_tag_t              size_tag;
  logic [1:0][13:0]       scan_size;
  logic                   magnitude_valid;
  scan_tag_t              magnitude_tag;
  logic [15:0]            scan_magnitude;
  logic [15:0]            scan_best;
  logic [13:0]            scan_best_offset;
  logic                   scan_done;

  assign scan_start = pilot_tag[2].last && tag_live[2];
  assign scan_clear = !rst_n || stop || jump || rewind || search || missed_now || fetch_lost;

  always_ff @(posedge clk) begin
    if (scan_clear) begin
      scan_active <= 1'b0;
    end else if (scan_start) begin
      scan_active <= 1'b1;
      scan_branch <= '0;
    end else if (scan_active) begin
      if (scan_branch == (BRANCH_BITS+1)'(BRANCHES - 1)) begin
        scan_active <= 1'b0;
      end else begin
        scan_branch <= scan_branch + (BRANCH_BITS+1)'(1);
      end
    end
  end

  // select the branch and take the sizes of its two sums
  always_ff @(posedge clk) begin
    if (scan_clear) begin
      size_valid <= 1'b0;
    end else begin
      size_valid <= scan_active && !scan_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      logic signed [14:0] sum;
      sum = branch_pilot[scan_branch[BRANCH_BITS-1:0]][part];
      scan_size[part] <= 14'(sum < 0 ? -sum : sum);
    end
    size_tag <= '{first: (scan_branch == '0), last: (scan_branch == (BRANCH_BITS+1)'(BRANCHES - 1)),
                  offset: offset[scan_branch[BRANCH_BITS-1:0]]};
  end

  // magnitude max + min / 2
  always_ff @(posedge clk) begin
    if (scan_clear) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= size_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_size[0] > scan_size[1]) begin
      scan_magnitude <= 16'(scan_size[0]) + 16'(scan_size[1] >> 1);
    end else begin
      scan_magnitude <= 16'(scan_size[1]) + 16'(scan_size[0] >> 1);
    end
    magnitude_tag <= size_tag;
  end

  // keep the largest, the first branch on a tie
  always_ff @(posedge clk) begin
    if (scan_clear) begin
      scan_done <= 1'b0;
    end else begin
      scan_done <= magnitude_valid && magnitude_tag.last;
    end
    if (magnitude_valid && (magnitude_tag.first || scan_magnitude > scan_best)) begin
      scan_best <= scan_magnitude;
      scan_best_offset <= magnitude_tag.offset;
    end
  end

  // matched pilot: report its position and centre the branches on it
  logic pilot_match;

  assign pilot_match = scan_done && (scan_best >= pilot_threshold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_found <= 1'b0;
      pilot_missed <= 1'b0;
      recentre <= 1'b0;
    end else begin
      pilot_found <= pilot_match;
      pilot_missed <= scan_done && !pilot_match;
      recentre <= pilot_match && (mode == MODE_TRACK) && !reload && !stop && !jump && !rewind && !search;
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_match) begin
      pilot_pos <= pilot_base + POS_BITS'({scan_best_offset, 12'd0});
      pilot_symbol <= pilot_base_symbol;
      recentre_amount <= POS_BITS'({scan_best_offset, 12'd0}) - POS_BITS'({offset[CENTRE], 12'd0});
    end
  end

endmodule
