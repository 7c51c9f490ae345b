// Trial correlator branch
module trial_branch
  import vychegda_pkg::*;
(
  input  logic                   clk,
  input  logic [9:0][11:0]       window,
  input  logic [FRAC_BITS-1:0]   fraction,
  input  logic [PERIOD_BITS-1:0] offset,
  input  logic [PERIOD_BITS-1:0] period,
  input  logic                   symbol_valid,
  input  logic                   product_valid,
  input  logic                   pilot_clear,
  input  logic [1:0]             pilot_enable,
  input  logic [1:0][1:0]        pilot_phase,
  output logic [1:0][15:0]       symbol,
  output logic [1:0][15:0]       sof_magnitude,
  output logic [1:0][14:0]       pilot_sum
);

  localparam logic [25:0] SOF_BITS = 26'h18D2E82;
  localparam int SOF_TERMS = 25;

  // SOF differential taps: term k (1 to 25) is negated where this bit is set
  function automatic logic [SOF_TERMS:1] sof_negate();
    logic [SOF_TERMS:1] negate;
    for (int k = 1; k <= SOF_TERMS; k++) begin
      negate[k] = SOF_BITS[25-k] ^ SOF_BITS[26-k] ^ ~k[0];
    end
    return negate;
  endfunction

  localparam logic [SOF_TERMS:1] NEGATE = sof_negate();

  function automatic int count_negated();
    int count = 0;
    for (int k = 1; k <= SOF_TERMS; k++) begin
      count += int'(NEGATE[k]);
    end
    return count;
  endfunction

  localparam int NEGATED = count_negated();

  logic [1:0][1:0][7:0] z;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    // stage 1: tap choice and Farrow coefficients
    logic [26:0] position;
    logic [2:0]  first_tap;
    logic [5:0]  mu_next;
    logic [5:0]  mu1;
    logic [5:0]  mu2;
    logic [5:0]  mu3;

    if (slot == 0) begin : gen_first
      assign position = 27'(fraction) + 27'(offset);
    end else begin : gen_second
      assign position = 27'(fraction) + 27'(offset) + 27'(period);
    end

    assign first_tap = position[26:24];
    assign mu_next = position[23:18];

    always_ff @(posedge clk) begin
      mu1 <= mu_next;
      mu2 <= mu1;
      mu3 <= mu2;
    end

    for (genvar part = 0; part < 2; part++) begin : gen_part
      logic signed [5:0] tap_a;
      logic signed [5:0] tap_b;
      logic signed [5:0] tap_c;
      logic signed [5:0] tap_d;

      always_comb begin
        tap_a = '0;
        tap_b = '0;
        tap_c = '0;
        tap_d = '0;
        for (int index = 0; index < 7; index++) begin
          if (first_tap == 3'(index)) begin
            tap_a = window[index][part*6 +: 6];
            tap_b = window[index+1][part*6 +: 6];
            tap_c = window[index+2][part*6 +: 6];
            tap_d = window[index+3][part*6 +: 6];
          end
        end
      end

      logic signed [9:0] v3;
      logic signed [9:0] v2;
      logic signed [9:0] v1;
      logic signed [8:0] v0;
      logic signed [9:0] v1_stage2;
      logic signed [8:0] v0_stage2;
      logic signed [8:0] v0_stage3;

      always_ff @(posedge clk) begin
        v3 <= 10'(-tap_a + 3 * tap_b - 3 * tap_c + tap_d);
        v2 <= 10'(3 * tap_a - 6 * tap_b + 3 * tap_c);
        v1 <= 10'(-2 * tap_a - 3 * tap_b + 6 * tap_c - tap_d);
        v0 <= 9'(6 * tap_b);
      end

      // stages 2 to 4: Horner steps on a six-bit fraction
      logic signed [16:0] product3;
      logic signed [17:0] product2;
      logic signed [17:0] product1;
      logic signed [10:0] sum2;
      logic signed [10:0] sum1;
      logic signed [11:0] sum0;

      assign product3 = v3 * $signed({1'b0, mu1});
      assign product2 = sum2 * $signed({1'b0, mu2});
      assign product1 = sum1 * $signed({1'b0, mu3});

      always_ff @(posedge clk) begin
        sum2 <= 11'((product3 >>> 6) + v2);
        v1_stage2 <= v1;
        v0_stage2 <= v0;
        sum1 <= 11'((product2 >>> 6) + v1_stage2);
        v0_stage3 <= v0_stage2;
        sum0 <= 12'((product1 >>> 6) + v0_stage3);
      end

      // stage 5: back to the input scale, saturated to s8
      logic signed [23:0] scaled;
      logic signed [12:0] rounded;

      assign scaled = sum0 * 24'sd1365 + 24'sd1024;
      assign rounded = 13'(scaled >>> 11);

      always_ff @(posedge clk) begin
        if (rounded > 13'sd127) begin
          z[slot][part] <= 8'sd127;
        end else if (rounded < -13'sd128) begin
          z[slot][part] <= -8'sd128;
        end else begin
          z[slot][part] <= rounded[7:0];
        end
      end
    end

    assign symbol[slot] = {z[slot][1], z[slot][0]};
  end

  // stage 6: differential products, rounded to s11
  logic [1:0][7:0] z_previous;

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      z_previous <= z[1];
    end
  end

  logic [1:0][1:0][10:0] product;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_product
    logic signed [7:0] now_i;
    logic signed [7:0] now_q;
    logic signed [7:0] before_i;
    logic signed [7:0] before_q;
    logic signed [17:0] real_part;
    logic signed [17:0] imag_part;

    assign now_i = z[slot][0];
    assign now_q = z[slot][1];
    assign before_i = (slot == 0) ? z_previous[0] : z[0][0];
    assign before_q = (slot == 0) ? z_previous[1] : z[0][1];

    assign real_part = now_i * before_i + now_q * before_q + 18'sd32;
    assign imag_part = now_q * before_i - now_i * before_q + 18'sd32;

    always_ff @(posedge clk) begin
      product[slot][0] <= 11'(real_part >>> 6);
      product[slot][1] <= 11'(imag_part >>> 6);
    end
  end

  // stage 7: SOF correlation over the last 25 products
  logic [SOF_TERMS-2:0][1:0][10:0] history;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      history <= {history[SOF_TERMS-4:0], product[0], product[1]};
    end
  end

  // Negated taps are summed as inverted words plus one correction constant.
  function automatic logic signed [15:0] tree_sum(input logic [SOF_TERMS:1][10:0] terms);
    logic signed [15:0] level [32];
    for (int k = 0; k < 32; k++) begin
      level[k] = '0;
    end
    for (int k = 1; k <= SOF_TERMS; k++) begin
      level[k-1] = 16'($signed(NEGATE[k] ? ~terms[k] : terms[k]));
    end
    level[SOF_TERMS] = 16'(NEGATED);
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        level[k] = level[2*k] + level[2*k+1];
      end
    end
    return level[0];
  endfunction

  logic [1:0][1:0][15:0] sof_sum;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_sof
    for (genvar part = 0; part < 2; part++) begin : gen_part
      logic [SOF_TERMS:1][10:0] terms;

      always_comb begin
        if (slot == 0) begin
          terms[SOF_TERMS] = product[0][part];
          for (int k = 1; k < SOF_TERMS; k++) begin
            terms[k] = history[SOF_TERMS-1-k][part];
          end
        end else begin
          terms[SOF_TERMS] = product[1][part];
          terms[SOF_TERMS-1] = product[0][part];
          for (int k = 1; k < SOF_TERMS - 1; k++) begin
            terms[k] = history[SOF_TERMS-2-k][part];
          end
        end
      end

      always_ff @(posedge clk) begin
        sof_sum[slot][part] <= tree_sum(terms);
      end
    end

    // stage 8: magnitude, scaled to the correlation C and saturated to u16
    logic signed [15:0] sum_i;
    logic signed [15:0] sum_q;
    logic [14:0]        size_i;
    logic [14:0]        size_q;
    logic [15:0]        larger;
    logic [14:0]        smaller;
    logic [18:0]        magnitude;

    assign sum_i = sof_sum[slot][0];
    assign sum_q = sof_sum[slot][1];
    assign size_i = 15'(sum_i < 0 ? -sum_i : sum_i);
    assign size_q = 15'(sum_q < 0 ? -sum_q : sum_q);
    assign larger = 16'((size_i > size_q) ? size_i : size_q);
    assign smaller = (size_i > size_q) ? size_q : size_i;
    assign magnitude = 19'(larger + 16'(smaller >> 1)) << 3;

    always_ff @(posedge clk) begin
      sof_magnitude[slot] <= (magnitude > 19'd65535) ? 16'hFFFF : magnitude[15:0];
    end
  end

  // stage 6 in parallel: pilot match, descrambled and turned by 1 - j
  logic [1:0][1:0][9:0] pilot_term;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_pilot
    logic signed [8:0] turned_i;
    logic signed [8:0] turned_q;
    logic signed [8:0] sample_i;
    logic signed [8:0] sample_q;

    assign sample_i = 9'($signed(z[slot][0]));
    assign sample_q = 9'($signed(z[slot][1]));

    always_comb begin
      case (pilot_phase[slot])
        2'd0: begin
          turned_i = sample_i;
          turned_q = sample_q;
        end
        2'd1: begin
          turned_i = sample_q;
          turned_q = -sample_i;
        end
        2'd2: begin
          turned_i = -sample_i;
          turned_q = -sample_q;
        end
        default: begin
          turned_i = -sample_q;
          turned_q = sample_i;
        end
      endcase
    end

    assign pilot_term[slot][0] = pilot_enable[slot] ? 10'(turned_i + turned_q) : '0;
    assign pilot_term[slot][1] = pilot_enable[slot] ? 10'(turned_q - turned_i) : '0;
  end

  for (genvar part = 0; part < 2; part++) begin : gen_pilot_sum
    logic signed [14:0] start;

    assign start = pilot_clear ? '0 : $signed(pilot_sum[part]);

    always_ff @(posedge clk) begin
      if (pilot_enable != 2'b00) begin
        pilot_sum[part] <= start + 15'($signed(pilot_term[0][part])) + 15'($signed(pilot_term[1][part]));
      end
    end
  end

endmodule
