// Trial correlator branch
module trial_branch (
  input  logic                 clk,
  input  logic [6:0][11:0]     window,
  input  logic [6:0][13:0]     slope,
  input  logic [11:0]          fraction,
  input  logic [14:0]          second,
  input  logic [13:0]          offset,
  input  logic                 symbol_valid,
  input  logic                 pilot_clear,
  input  logic [1:0]           pilot_enable,
  input  logic [1:0][1:0]      pilot_phase,
  output logic [1:0][15:0]     symbol,
  output logic [1:0][5:0]      sof_magnitude,
  output logic [1:0][14:0]     pilot_sum
);

  localparam logic [25:0] SOF_BITS = 26'h18D2E82;
  localparam int TERMS = 25;

  // SOF differential of term k (1 to 25), in quarter turns
  function automatic logic [1:0] sof_step(input int k);
    logic [1:0] earlier;
    logic [1:0] later;
    earlier = 2'((k - 1) % 2) + {SOF_BITS[26-k], 1'b0};
    later = 2'(k % 2) + {SOF_BITS[25-k], 1'b0};
    return later - earlier;
  endfunction

  logic [1:0][1:0][7:0] z;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    // stage 1: tap choice, first sample, slope and fraction
    logic [14:0] position;
    logic [2:0]  tap;
    logic [5:0]  mu;

    if (slot == 0) begin : gen_first
      assign position = 15'(fraction) + 15'(offset);
    end else begin : gen_second
      assign position = second + 15'(offset);
    end

    assign tap = position[14:12];

    always_ff @(posedge clk) begin
      mu <= position[11:6];
    end

    for (genvar part = 0; part < 2; part++) begin : gen_part
      logic signed [5:0] tap_sample;
      logic signed [6:0] tap_slope;
      logic signed [5:0] first;
      logic signed [6:0] difference;

      // slot 0 starts at tap 3 at most, slot 1 at tap 6
      always_comb begin
        tap_sample = '0;
        tap_slope = '0;
        for (int index = 0; index < (slot == 0 ? 4 : 7); index++) begin
          if (tap == 3'(index)) begin
            tap_sample = window[index][part*6 +: 6];
            tap_slope = slope[index][part*7 +: 7];
          end
        end
      end

      always_ff @(posedge clk) begin
        first <= tap_sample;
        difference <= tap_slope;
      end

      // stage 2: z = 4a + (((b - a) m) >>> 4), which always fits s8
      logic signed [12:0] product;
      logic signed [9:0]  sum;

      assign product = difference * $signed({1'b0, mu});
      assign sum = 10'({first, 2'b00}) + 10'(product >>> 4);

      always_ff @(posedge clk) begin
        z[slot][part] <= sum[7:0];
      end
    end

    assign symbol[slot] = {z[slot][1], z[slot][0]};
  end

  // Stage 3: quadrant differentials, newest first. A differential whose two
  // symbols both lie within 21.8 degrees of a straight axis is taken in the
  // diagonal set, z (1 + j), so that the header is never decided close to
  // the axes, whatever the carrier phase.
  function automatic logic [1:0] quadrant(logic signed [7:0] real_part, logic signed [7:0] imag_part,
                                          logic turned);
    logic signed [8:0] turned_real;
    logic signed [8:0] turned_imag;
    turned_real = turned ? 9'(real_part) - 9'(imag_part) : 9'(real_part);
    turned_imag = turned ? 9'(real_part) + 9'(imag_part) : 9'(imag_part);
    return {turned_imag[8], turned_real[8] ^ turned_imag[8]};
  endfunction

  // Re - Im and Re + Im have equal signs when |Re| >= |Im|. The sizes are
  // taken in ones' complement, which saves the negation and moves the bound
  // by one LSB at most.
  function automatic logic near_axis(logic signed [7:0] real_part, logic signed [7:0] imag_part,
                                     logic [1:0] diagonal_quadrant);
    logic       real_larger;
    logic [6:0] size_real;
    logic [6:0] size_imag;
    logic [6:0] larger;
    logic [6:0] smaller;
    real_larger = !diagonal_quadrant[0];
    size_real = real_part[6:0] ^ {7{real_part[7]}};
    size_imag = imag_part[6:0] ^ {7{imag_part[7]}};
    larger = real_larger ? size_real : size_imag;
    smaller = real_larger ? size_imag : size_real;
    return {2'b00, smaller, 2'b00} + 11'(smaller) < {3'b000, larger, 1'b0};
  endfunction

  logic [1:0][1:0]     quadrant_straight;
  logic [1:0][1:0]     quadrant_diagonal;
  logic [1:0]          near;
  logic [1:0][1:0]     quadrant_last;
  logic                near_last;
  logic [1:0][1:0]     step_new;
  logic [TERMS:0][1:0] step;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_quadrant
    assign quadrant_straight[slot] = quadrant(z[slot][0], z[slot][1], 1'b0);
    assign quadrant_diagonal[slot] = quadrant(z[slot][0], z[slot][1], 1'b1);
    assign near[slot] = near_axis(z[slot][0], z[slot][1], quadrant_diagonal[slot]);
  end

  assign step_new[0] = (near[0] && near_last) ? quadrant_diagonal[0] - quadrant_last[1]
                                              : quadrant_straight[0] - quadrant_last[0];
  assign step_new[1] = (near[1] && near[0]) ? quadrant_diagonal[1] - quadrant_diagonal[0]
                                            : quadrant_straight[1] - quadrant_straight[0];

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      quadrant_last <= {quadrant_diagonal[1], quadrant_straight[1]};
      near_last <= near[1];
      step <= {step[TERMS-2:0], step_new[0], step_new[1]};
    end
  end

  // stage 4: each term j^t counted as t[1] and t[1] ^ t[0], in groups of up to seven
  localparam int GROUPS = 4;

  logic [1:0][1:0][GROUPS-1:0][2:0] partial;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_count
    logic [TERMS:1] half;
    logic [TERMS:1] quarter;

    always_comb begin
      for (int k = 1; k <= TERMS; k++) begin
        logic [1:0] t;
        t = step[TERMS - k + 1 - slot] - sof_step(k);
        half[k] = t[1];
        quarter[k] = t[1] ^ t[0];
      end
    end

    always_ff @(posedge clk) begin
      for (int group = 0; group < GROUPS; group++) begin
        logic [2:0] count_half;
        logic [2:0] count_quarter;
        count_half = '0;
        count_quarter = '0;
        for (int k = 1 + 7 * group; k <= 7 + 7 * group && k <= TERMS; k++) begin
          count_half += 3'(half[k]);
          count_quarter += 3'(quarter[k]);
        end
        partial[slot][0][group] <= count_half;
        partial[slot][1][group] <= count_quarter;
      end
    end
  end

  // stage 5: Re C = 25 - A - B and Im C = B - A; stage 6: 2 max + min
  for (genvar slot = 0; slot < 2; slot++) begin : gen_magnitude
    logic [4:0]        count_half;
    logic [4:0]        count_quarter;
    logic signed [6:0] real_part;
    logic signed [6:0] imag_part;
    logic [4:0]        size_real;
    logic [4:0]        size_imag;

    always_comb begin
      count_half = '0;
      count_quarter = '0;
      for (int group = 0; group < GROUPS; group++) begin
        count_half += 5'(partial[slot][0][group]);
        count_quarter += 5'(partial[slot][1][group]);
      end
    end

    always_ff @(posedge clk) begin
      real_part <= 7'sd25 - 7'(count_half) - 7'(count_quarter);
      imag_part <= 7'(count_quarter) - 7'(count_half);
    end

    assign size_real = 5'(real_part < 0 ? -real_part : real_part);
    assign size_imag = 5'(imag_part < 0 ? -imag_part : imag_part);

    always_ff @(posedge clk) begin
      if (size_real > size_imag) begin
        sof_magnitude[slot] <= {size_real, 1'b0} + 6'(size_imag);
      end else begin
        sof_magnitude[slot] <= {size_imag, 1'b0} + 6'(size_real);
      end
    end
  end

  // stage 3 in parallel: pilot match, z (1 - j) turned back by the scrambling phase
  logic [1:0][1:0][8:0] pilot_term;
  logic [1:0][1:0]      pilot_negate;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_pilot
    logic signed [8:0] sum;
    logic signed [8:0] difference;

    assign sum = 9'($signed(z[slot][0])) + 9'($signed(z[slot][1]));
    assign difference = 9'($signed(z[slot][1])) - 9'($signed(z[slot][0]));

    always_comb begin
      case (pilot_phase[slot])
        2'd0: begin
          pilot_term[slot][0] = sum;
          pilot_term[slot][1] = difference;
          pilot_negate[slot] = 2'b00;
        end
        2'd1: begin
          pilot_term[slot][0] = difference;
          pilot_term[slot][1] = sum;
          pilot_negate[slot] = 2'b10;
        end
        2'd2: begin
          pilot_term[slot][0] = sum;
          pilot_term[slot][1] = difference;
          pilot_negate[slot] = 2'b11;
        end
        default: begin
          pilot_term[slot][0] = difference;
          pilot_term[slot][1] = sum;
          pilot_negate[slot] = 2'b01;
        end
      endcase
      if (!pilot_enable[slot]) begin
        pilot_term[slot] = '0;
        pilot_negate[slot] = 2'b00;
      end
    end
  end

  // Negated terms enter as inverted words with a carry of one each. The sum of
  // 36 terms of at most 256 fits s15. A slot that is not enabled adds zero.
  for (genvar part = 0; part < 2; part++) begin : gen_pilot_sum
    logic signed [14:0] start;
    logic signed [14:0] term0;
    logic signed [14:0] term1;

    assign start = pilot_clear ? '0 : $signed(pilot_sum[part]);
    assign term0 = 15'($signed(pilot_term[0][part] ^ {9{pilot_negate[0][part]}}));
    assign term1 = 15'($signed(pilot_term[1][part] ^ {9{pilot_negate[1][part]}}));

    always_ff @(posedge clk) begin
      pilot_sum[part] <= start + term0 + term1 + 15'(pilot_negate[0][part]) + 15'(pilot_negate[1][part]);
    end
  end

endmodule
