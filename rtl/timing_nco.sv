// Timing accumulator
module timing_nco
  import vychegda_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // read window of the sample history
  input  logic                       win_valid,
  input  logic                       win_lost,
  input  logic [WORD_INDEX_BITS-1:0] win_word,
  input  logic [12*16-1:0]           win_data,
  output logic                       win_advance,
  output logic                       win_restart,
  output logic [WORD_INDEX_BITS-1:0] win_restart_word,
  input  logic [INDEX_BITS-1:0]      write_pointer,
  input  logic [11:0]                lag_min,

  // frames from frame_ctrl
  input  logic                       frame_go,
  input  logic                       frame_restart,
  input  logic [POS_BITS-1:0]        frame_pos,
  input  logic [15:0]                frame_symbols,
  input  logic [7:0]                 frame_pls,
  input  logic                       frame_pilots,
  output logic                       frame_done,
  input  logic                       dwell_end_valid,
  input  logic [INDEX_BITS-1:0]      dwell_end_index,
  input  logic                       pilot_valid,
  input  logic [15:0]                pilot_symbol,
  input  logic [POS_BITS-1:0]        pilot_pos,
  input  logic                       pilot_enable,
  input  logic [3:0]                 pilot_shift,

  // loop filter
  input  logic [PERIOD_BITS-1:0]     period,
  input  logic                       corr_valid,
  input  logic [PERIOD_BITS-1:0]     corr,

  // symbols to the interpolators
  output logic [1:0]                 sym_valid,
  output logic [1:0][63:0]           sym_samples,
  output logic [1:0][MU_BITS-1:0]    sym_mu,
  output logic [1:0][TAG_BITS-1:0]   sym_tag,
  output logic [7:0]                 sym_pls,
  output logic [INDEX_BITS-1:0]      read_index
);

  // Cycles from the emit decision to the loop filter's correction: output
  // register 1, interpolator 5, slicer 12, detector 5, loop filter 2.
  localparam int LOOP_DELAY = 1 + 5 + 12 + 5 + 2;

  localparam int SLOT_SYMBOLS = 90;
  localparam int PILOT_SYMBOLS = 36;
  localparam int PILOT_EVERY = 16;

  typedef enum logic [1:0] {
    KIND_HEADER,
    KIND_DATA,
    KIND_PILOT
  } kind_t;

  typedef struct packed {
    kind_t       kind;
    logic [6:0]  place;
    logic [3:0]  slots;
    logic [15:0] index;
    logic [15:0] left;
  } symbol_state_t;

  // step the frame bookkeeping past one symbol
  function automatic symbol_state_t advance(symbol_state_t state, logic pilots);
    symbol_state_t next;
    logic          segment_end;

    next = state;
    next.index = state.index + 16'd1;
    next.left = state.left - 16'd1;
    if (state.kind == KIND_PILOT) begin
      segment_end = state.place == 7'(PILOT_SYMBOLS - 1);
    end else begin
      segment_end = state.place == 7'(SLOT_SYMBOLS - 1);
    end
    if (!segment_end) begin
      next.place = state.place + 7'd1;
    end else begin
      next.place = '0;
      next.kind = KIND_DATA;
      if (state.kind == KIND_HEADER) begin
        next.slots = '0;
      end else if (state.kind == KIND_DATA) begin
        next.slots = state.slots + 4'd1;
        if (state.slots == 4'(PILOT_EVERY - 1) && pilots && state.left > 16'd1) begin
          next.kind = KIND_PILOT;
        end
      end
    end
    return next;
  endfunction

  function automatic logic [TAG_BITS-1:0] symbol_tag(symbol_state_t state, logic dwell);
    logic [TAG_BITS-1:0] tag;

    tag = '0;
    tag[TAG_HEADER] = state.kind == KIND_HEADER;
    tag[TAG_SLOT] = state.place == '0 && state.kind != KIND_PILOT;
    tag[TAG_PILOT] = state.kind == KIND_PILOT;
    tag[TAG_FIRST] = state.index == '0;
    tag[TAG_DWELL] = state.index == '0 && dwell;
    return tag;
  endfunction

  // clamp a signed sample distance to the window's reach, -1 meaning none
  function automatic logic [4:0] room(logic [INDEX_BITS-1:0] distance);
    if (distance[INDEX_BITS-1]) begin
      return 5'h1f;
    end else if (distance > 16'd15) begin
      return 5'h0f;
    end else begin
      return distance[4:0];
    end
  endfunction

  // Positions are held relative to the window, as E = P - (4 win_word + 1),
  // so that every check of a symbol is a four-bit comparison.
  logic [POS_BITS-1:0]    relative;
  logic [POS_BITS-1:0]    relative_next;
  logic [POS_BITS-1:0]    relative_far;
  logic                   advance_held;
  logic                   reach_lost;

  // frame state
  symbol_state_t state;
  logic          dwell_frame;
  logic          pilots_on;
  logic [7:0]    pls;
  logic          frame_active;
  logic          left_many;
  logic          checks_ready;

  assign frame_active = !frame_done;
  assign left_many = state.left > 16'd1;

  // rooms for n - 4w - 1 up to the lag and dwell limits
  logic [INDEX_BITS-1:0] lag_limit;
  logic                  end_pending;
  logic [INDEX_BITS-1:0] end_limit;
  logic [4:0]            lag_room;
  logic [4:0]            end_room;

  // check the two symbols at hand
  logic [1:0][INDEX_BITS-1:0] offset_full;
  logic [1:0]                 fits;
  logic [1:0]                 lag_ok;
  logic [1:0]                 dwell_ok;

  assign offset_full[0] = relative[POS_BITS-1:FRAC_BITS];
  assign offset_full[1] = relative_next[POS_BITS-1:FRAC_BITS];

  for (genvar lane = 0; lane < 2; lane++) begin : gen_check
    assign fits[lane] = offset_full[lane][INDEX_BITS-1:4] == '0 && offset_full[lane][3:0] <= 4'd8;
    assign lag_ok[lane] = !lag_room[4] && offset_full[lane][3:0] <= lag_room[3:0];
    assign dwell_ok[lane] = !end_room[4] && offset_full[lane][3:0] <= end_room[3:0];
  end

  // decide how many symbols leave this cycle
  logic emit0;
  logic emit1;
  logic dwell_reached;
  logic window_lost;
  logic frame_last;
  logic start;
  logic restart;
  logic rewind;

  assign start = frame_go & frame_done;
  assign restart = start & frame_restart;
  assign emit0 = checks_ready & frame_active & win_valid & fits[0] & lag_ok[0] & dwell_ok[0];
  assign emit1 = emit0 & left_many & fits[1] & lag_ok[1] & dwell_ok[1];
  assign dwell_reached = checks_ready & frame_active & fits[0] & !dwell_ok[0];

  // A lost window stays invalid until the next restart, so the frame ends at
  // once instead of waiting for symbols that cannot come.
  assign window_lost = checks_ready & frame_active & win_lost;

  assign frame_last = emit1 ? (state.left == 16'd2) : (emit0 & (state.left == 16'd1));
  assign rewind = checks_ready & frame_active & reach_lost;

  // restart the window at a new dwell, or move it when P left its reach
  logic [INDEX_BITS-1:0]      restart_sample;
  logic [INDEX_BITS-1:0]      move;
  logic                       advance_now;

  assign restart_sample = frame_pos[POS_BITS-1:FRAC_BITS] - 16'd1;

  // The history ignores an advance while its window is invalid, during the
  // refill after a restart or a stall. Hold the advance until the window is
  // valid, or P would move four samples against the window.
  assign advance_now = advance_held & win_valid & !rewind;
  assign win_restart = restart | rewind;
  assign win_advance = advance_now & !restart;

  always_comb begin
    if (rewind) begin
      move = {offset_full[0][INDEX_BITS-1:2], 2'b00};
    end else if (advance_now) begin
      move = 16'd4;
    end else begin
      move = '0;
    end
  end

  assign win_restart_word = restart ? restart_sample[INDEX_BITS-1:2] : win_word + move[INDEX_BITS-1:2];

  // The limits are kept relative to the window of the next cycle. Each way
  // the window can move gets its own difference, and the move only selects
  // one, so no adder waits for the restart or the rewind.
  typedef enum logic [1:0] {
    MOVE_STAY,
    MOVE_ADVANCE,
    MOVE_REWIND,
    MOVE_RESTART
  } move_t;

  move_t move_kind;

  always_comb begin
    if (restart) begin
      move_kind = MOVE_RESTART;
    end else if (rewind) begin
      move_kind = MOVE_REWIND;
    end else if (advance_now) begin
      move_kind = MOVE_ADVANCE;
    end else begin
      move_kind = MOVE_STAY;
    end
  end

  // limit less the first sample of the next window, 4 w + 1
  function automatic logic [3:0][INDEX_BITS-1:0] window_distance(
      logic [INDEX_BITS-1:0] limit,
      logic [WORD_INDEX_BITS-1:0] word,
      logic [INDEX_BITS-1:0] offset,
      logic [INDEX_BITS-1:0] restart_at);
    logic [3:0][INDEX_BITS-1:0] distance;

    distance[MOVE_STAY] = limit - {word, 2'b00} - 16'd1;
    distance[MOVE_ADVANCE] = limit - {word, 2'b00} - 16'd5;
    distance[MOVE_REWIND] = limit - {word, 2'b00} - {offset[INDEX_BITS-1:2], 2'b00} - 16'd1;
    distance[MOVE_RESTART] = limit - {restart_at[INDEX_BITS-1:2], 2'b00} - 16'd1;
    return distance;
  endfunction

  // drop corrections from symbols of the previous dwell
  logic [4:0]             blank_count;
  logic                   blank_open;
  logic [POS_BITS-1:0]    pilot_adjust;
  logic                   pilot_adjust_valid;
  logic [PERIOD_BITS-1:0] loop_held;
  logic [POS_BITS-1:0]    loop_term;
  logic [POS_BITS-1:0]    pilot_term;
  logic [POS_BITS-1:0]    window_term;

  // Register the loop correction before it joins the update, which keeps the
  // far loop filter out of the accumulator's one-cycle loop.
  always_ff @(posedge clk) begin
    if (!rst_n || restart || !corr_valid || !blank_open) begin
      loop_held <= '0;
    end else begin
      loop_held <= corr;
    end
  end

  assign loop_term = POS_BITS'($signed(loop_held));
  assign pilot_term = (pilot_adjust_valid && blank_open) ? pilot_adjust : '0;
  assign window_term = {{14{advance_now}}, 26'd0};

  // carry-save sum of three terms
  function automatic logic [1:0][POS_BITS-1:0] compress(logic [POS_BITS-1:0] a,
                                                        logic [POS_BITS-1:0] b,
                                                        logic [POS_BITS-1:0] c);
    logic [1:0][POS_BITS-1:0] result;

    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // The three updates are summed in carry-save form, each with one carry
  // propagation at the end, so the loop holds no chain of adders.
  logic [1:0][POS_BITS-1:0] common;
  logic [2:0][POS_BITS-1:0] base;
  logic [2:0][1:0][POS_BITS-1:0] partial;
  logic [2:0][1:0][POS_BITS-1:0] partial_next;
  logic [2:0][1:0][POS_BITS-1:0] partial_far;
  logic [2:0][POS_BITS-1:0] candidate;
  logic [2:0][POS_BITS-1:0] candidate_next;
  logic [2:0][POS_BITS-1:0] candidate_far;
  logic [2:0]               candidate_advance;
  logic [2:0]               candidate_lost;

  // a rewind keeps the two low bits of the offset, as the window moves by
  // whole words
  assign base[0] = rewind ? {14'd0, relative[FRAC_BITS+1:0]} : relative;
  assign base[1] = relative_next;
  assign base[2] = relative_far;
  assign common = compress(loop_term, pilot_term, window_term);

  for (genvar k = 0; k < 3; k++) begin : gen_candidate
    logic [INDEX_BITS-1:0] offset;

    assign partial[k] = compress(base[k], common[0], common[1]);
    assign partial_next[k] = compress(partial[k][0], partial[k][1], POS_BITS'(period));
    assign partial_far[k] = compress(partial[k][0], partial[k][1], POS_BITS'({period, 1'b0}));
    assign candidate[k] = partial[k][0] + partial[k][1];
    assign candidate_next[k] = partial_next[k][0] + partial_next[k][1];
    assign candidate_far[k] = partial_far[k][0] + partial_far[k][1];
    assign offset = candidate[k][POS_BITS-1:FRAC_BITS];
    assign candidate_advance[k] = offset[INDEX_BITS-1:4] == '0 && offset[3:2] != 2'b00;
    assign candidate_lost[k] = offset[INDEX_BITS-1:4] != '0;
  end

  // update the accumulator
  logic [1:0] steps;

  assign steps = {emit1, emit0 & !emit1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relative <= '0;
      relative_next <= '0;
      relative_far <= '0;
      checks_ready <= 1'b0;
      advance_held <= 1'b0;
      reach_lost <= 1'b0;
    end else begin
      checks_ready <= !restart;
      if (restart) begin
        relative <= {14'd0, restart_sample[1:0], frame_pos[FRAC_BITS-1:0]};
        relative_next <= {14'd0, restart_sample[1:0], frame_pos[FRAC_BITS-1:0]};
        relative_far <= {14'd0, restart_sample[1:0], frame_pos[FRAC_BITS-1:0]};
        advance_held <= 1'b0;
        reach_lost <= 1'b0;
      end else begin
        relative <= candidate[steps];
        relative_next <= candidate_next[steps];
        relative_far <= candidate_far[steps];
        advance_held <= candidate_advance[steps];
        reach_lost <= candidate_lost[steps];
      end
    end
  end

  // limits, two cycles behind their inputs
  logic [3:0][INDEX_BITS-1:0] lag_distance;
  logic [3:0][INDEX_BITS-1:0] end_distance;

  assign lag_distance = window_distance(lag_limit, win_word, offset_full[0], restart_sample);
  assign end_distance = window_distance(end_limit, win_word, offset_full[0], restart_sample);

  always_ff @(posedge clk) begin
    lag_limit <= write_pointer - INDEX_BITS'(lag_min) - 16'd2;
    lag_room <= room(lag_distance[move_kind]);
    if (end_pending) begin
      end_room <= room(end_distance[move_kind]);
    end else begin
      end_room <= 5'h0f;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      end_pending <= 1'b0;
    end else if (dwell_end_valid) begin
      end_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (dwell_end_valid) begin
      end_limit <= dwell_end_index - 16'd3;
    end
  end

  // blank_open is blank_count == 0, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blank_count <= '0;
      blank_open <= 1'b1;
    end else if (restart) begin
      blank_count <= 5'(LOOP_DELAY - 1);
      blank_open <= 1'b0;
    end else begin
      if (blank_count != '0) begin
        blank_count <= blank_count - 5'd1;
      end
      blank_open <= blank_count <= 5'd1;
    end
  end

  // frame bookkeeping
  symbol_state_t state_one;
  symbol_state_t state_two;

  assign state_one = advance(state, pilots_on);
  assign state_two = advance(state_one, pilots_on);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b1;
      state <= '0;
      dwell_frame <= 1'b0;
      pilots_on <= 1'b0;
      pls <= '0;
    end else if (start) begin
      frame_done <= frame_symbols == '0;
      state.kind <= KIND_HEADER;
      state.place <= '0;
      state.slots <= '0;
      state.index <= '0;
      state.left <= frame_symbols;
      dwell_frame <= frame_restart;
      pilots_on <= frame_pilots;
      pls <= frame_pls;
    end else begin
      if (frame_last | dwell_reached | window_lost) begin
        frame_done <= 1'b1;
      end
      if (emit1) begin
        state <= state_two;
      end else if (emit0) begin
        state <= state_one;
      end
    end
  end

  // pilot correction: position difference, then the shift, then P
  logic                  pilot_pending;
  logic [15:0]           pilot_index;
  logic [POS_BITS-1:0]   pilot_measured;
  logic [POS_BITS-1:0]   pilot_relative;
  logic [1:0]            pilot_hit;
  logic                  pilot_difference_valid;
  logic [POS_BITS-1:0]   pilot_difference;

  assign pilot_hit[0] = pilot_pending & emit0 & (state.index == pilot_index);
  assign pilot_hit[1] = pilot_pending & emit1 & (state_one.index == pilot_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_pending <= 1'b0;
    end else if (pilot_valid) begin
      pilot_pending <= 1'b1;
    end else if ((|pilot_hit) | frame_last | dwell_reached | window_lost) begin
      pilot_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_valid) begin
      pilot_index <= pilot_symbol;
      pilot_measured <= pilot_pos;
    end
  end

  // keep the measured position relative to the window of the next cycle
  logic [3:0][INDEX_BITS-1:0] pilot_distance;

  assign pilot_distance = window_distance(pilot_measured[POS_BITS-1:FRAC_BITS], win_word,
                                          offset_full[0], restart_sample);

  always_ff @(posedge clk) begin
    pilot_relative <= {pilot_distance[move_kind], pilot_measured[FRAC_BITS-1:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_difference_valid <= 1'b0;
      pilot_adjust_valid <= 1'b0;
    end else begin
      pilot_difference_valid <= (|pilot_hit) & pilot_enable;
      pilot_adjust_valid <= pilot_difference_valid;
    end
  end

  logic [POS_BITS-1:0] pilot_from_first;
  logic [POS_BITS-1:0] pilot_from_second;

  assign pilot_from_first = pilot_relative - relative;
  assign pilot_from_second = pilot_relative - relative_next;

  always_ff @(posedge clk) begin
    if (pilot_hit[1]) begin
      pilot_difference <= pilot_from_second;
    end else begin
      pilot_difference <= pilot_from_first;
    end
    pilot_adjust <= $signed(pilot_difference) >>> pilot_shift;
  end

  // symbol output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= '0;
    end else begin
      sym_valid <= {emit1, emit0};
    end
  end

  always_ff @(posedge clk) begin
    sym_samples[0] <= win_data[16*offset_full[0][3:0] +: 64];
    sym_samples[1] <= win_data[16*offset_full[1][3:0] +: 64];
    sym_mu[0] <= relative[FRAC_BITS-1 -: MU_BITS];
    sym_mu[1] <= relative_next[FRAC_BITS-1 -: MU_BITS];
    sym_tag[0] <= symbol_tag(state, dwell_frame);
    sym_tag[1] <= symbol_tag(state_one, dwell_frame);
    sym_pls <= pls;
  end

  assign read_index = offset_full[0] + {win_word, 2'b00} + 16'd1;

endmodule
