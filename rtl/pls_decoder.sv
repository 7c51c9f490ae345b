// PLS code decoder
module pls_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic             in_valid,
  input  logic [6:0]       in_index,
  input  logic [1:0][15:0] in_symbol,
  output logic             done,
  output logic [7:0]       code
);

  localparam logic [25:0] SOF_BITS = 26'h18D2E82;
  localparam logic [63:0] PLS_SCRAMBLE = 64'h719D83C953422DFA;

  // SOF bits of each pair of symbols, the even symbol's in bit 0
  function automatic logic [15:0][1:0] sof_pairs();
    logic [15:0][1:0] pairs;
    pairs = '0;
    for (int pair = 0; pair < 13; pair++) begin
      pairs[pair] = {SOF_BITS[24-2*pair], SOF_BITS[25-2*pair]};
    end
    return pairs;
  endfunction

  localparam logic [15:0][1:0] SOF_PAIRS = sof_pairs();

  // Register the input pairs next to the decoder. They come from the centre
  // branch, and the phase reference would otherwise sum them at the end of a
  // long path.
  logic              symbol_valid;
  logic [6:0]        symbol_index;
  logic              sof_now;
  logic [1:0]        sof_bit;
  logic signed [7:0] symbol [2][2];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      symbol_valid <= 1'b0;
      sof_now <= 1'b0;
    end else begin
      symbol_valid <= in_valid;
      sof_now <= in_valid && in_index < 7'd26;
    end
    symbol_index <= in_index;
    sof_bit <= SOF_PAIRS[in_index[4:1]];
    for (int slot = 0; slot < 2; slot++) begin
      symbol[slot][0] <= in_symbol[slot][7:0];
      symbol[slot][1] <= in_symbol[slot][15:8];
    end
  end

  // Phase reference R over the SOF: z (1 - j) for even symbols, z (-1 - j) for
  // odd ones. Each pair adds four signed parts to each component. A part that
  // is subtracted enters inverted, and its carry is added once for all four,
  // so the update is a single multi-operand sum.
  logic signed [13:0] reference_i;
  logic signed [13:0] reference_q;
  logic [3:0]         negate_i;
  logic [3:0]         negate_q;

  // parts in the order I0, Q0, I1, Q1
  assign negate_i = {sof_bit[1], ~sof_bit[1], sof_bit[0], sof_bit[0]};
  assign negate_q = {~sof_bit[1], ~sof_bit[1], sof_bit[0], ~sof_bit[0]};

  always_ff @(posedge clk) begin
    if (start) begin
      reference_i <= '0;
      reference_q <= '0;
    end else if (sof_now) begin
      logic [3:0][13:0] part_i;
      logic [3:0][13:0] part_q;
      for (int part = 0; part < 4; part++) begin
        part_i[part] = 14'(symbol[part / 2][part % 2]) ^ {14{negate_i[part]}};
        part_q[part] = 14'(symbol[part / 2][part % 2]) ^ {14{negate_q[part]}};
      end
      reference_i <= reference_i + part_i[0] + part_i[1] + part_i[2] + part_i[3]
                     + 14'($countones(negate_i));
      reference_q <= reference_q + part_q[0] + part_q[1] + part_q[2] + part_q[3]
                     + 14'($countones(negate_q));
    end
  end

  // scale R by the leading one of max + min / 2, so that it lies between 8 and 16
  logic [12:0] size_i;
  logic [12:0] size_q;
  logic [13:0] size;
  logic [3:0]  top;
  logic [3:0]  reference_shift;

  assign size_i = 13'(reference_i < 0 ? -reference_i : reference_i);
  assign size_q = 13'(reference_q < 0 ? -reference_q : reference_q);
  assign size = (size_i > size_q) ? 14'(size_i) + 14'(size_q >> 1) : 14'(size_q) + 14'(size_i >> 1);

  always_comb begin
    top = '0;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (size[bit_index]) begin
        top = 4'(bit_index);
      end
    end
  end

  assign reference_shift = (top > 4'd3) ? top - 4'd3 : 4'd0;

  // Weight W = (1 + j) R, registered once per cycle. The products take the
  // six-bit sample z >>> 2, so u is shifted by three less than R.
  logic signed [5:0] weight_i;
  logic signed [5:0] weight_q;
  logic [3:0]        value_shift;

  always_ff @(posedge clk) begin
    logic signed [13:0] scaled_i;
    logic signed [13:0] scaled_q;
    scaled_i = reference_i >>> reference_shift;
    scaled_q = reference_q >>> reference_shift;
    weight_i <= 6'(scaled_i - scaled_q);
    weight_q <= 6'(scaled_i + scaled_q);
    value_shift <= (reference_shift > 4'd3) ? reference_shift - 4'd3 : 4'd0;
  end

  // PLS symbols wait one cycle for the weight of the complete SOF
  logic              wait_valid;
  logic [5:0]        wait_index;
  logic signed [5:0] wait_symbol [2][2];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= symbol_valid && symbol_index >= 7'd26 && symbol_index < 7'd90;
    end
  end

  always_ff @(posedge clk) begin
    wait_index <= 6'(symbol_index - 7'd26);
    for (int slot = 0; slot < 2; slot++) begin
      for (int part = 0; part < 2; part++) begin
        wait_symbol[slot][part] <= symbol[slot][part][7:2];
      end
    end
  end

  // u = Re(z conj(W)) for even symbols and Im(z conj(W)) for odd ones
  logic               product_valid;
  logic [5:0]         product_index;
  logic signed [12:0] product [2];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_index <= wait_index;
    product[0] <= 13'(wait_symbol[0][0]) * 13'(weight_i) + 13'(wait_symbol[0][1]) * 13'(weight_q);
    product[1] <= 13'(wait_symbol[1][1]) * 13'(weight_i) - 13'(wait_symbol[1][0]) * 13'(weight_q);
  end

  // shift, saturate to s6 and descramble on the way into the store
  logic [5:0] value [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic signed [12:0] shifted;
      logic signed [5:0]  limited;
      shifted = product[slot] >>> value_shift;
      if (shifted > 13'sd31) begin
        limited = 6'sd31;
      end else if (shifted < -13'sd31) begin
        limited = -6'sd31;
      end else begin
        limited = 6'(shifted);
      end
      value[slot] = PLS_SCRAMBLE[63 - (int'(product_index) + slot)] ? -limited : limited;
    end
  end

  // store: ring r holds u_n for n mod 4 = r, oldest at the head
  logic [1:0]      store_load;
  logic            rotate;
  logic [1:0]      store_enable;
  logic [1:0]      store_clk;
  logic [3:0][5:0] head;

  assign store_load[0] = product_valid && !product_index[1];
  assign store_load[1] = product_valid && product_index[1];
  assign store_enable = store_load | {2{rotate}};

  for (genvar half = 0; half < 2; half++) begin : gen_store
    logic [1:0][15:0][5:0] ring;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store_enable[half]),
      .test_enable (scan_en),
      .gclk        (store_clk[half])
    );

    for (genvar member = 0; member < 2; member++) begin : gen_ring
      always_ff @(posedge store_clk[half]) begin
        ring[member] <= {rotate ? ring[member][0] : value[member], ring[member][15:1]};
      end

      assign head[2*half+member] = ring[member][0];
    end
  end

  // transform schedule: four variants of 16 steps, then the pipeline drains
  localparam int STEPS = 64;
  localparam int LAST = STEPS + 18;

  logic       busy;
  logic [6:0] step;
  logic       transform_clk;

  assign rotate = busy && step < 7'(STEPS);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      busy <= 1'b0;
      step <= '0;
    end else if (!busy) begin
      if (product_valid && product_index == 6'd62) begin
        busy <= 1'b1;
        step <= '0;
      end
    end else if (step == 7'(LAST)) begin
      busy <= 1'b0;
    end else begin
      step <= step + 7'd1;
    end
  end

  clock_gate u_transform_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (transform_clk)
  );

  // a_i = (-1)^(p0 q(i)) (u_2i + (-1)^p1 u_2i+1), then the butterfly over i0
  logic [1:0]        variant;
  logic [3:0]        pair;
  logic              flip;
  logic signed [6:0] pair_even;
  logic signed [6:0] pair_odd;
  logic signed [7:0] lane_in [2];

  // Register the signs of the next step, to keep the step counter's decode off
  // the adders.
  logic [6:0] step_next;
  logic       subtract;

  always_comb begin
    step_next = step;
    if (!busy) begin
      if (product_valid && product_index == 6'd62) begin
        step_next = '0;
      end
    end else if (step != 7'(LAST)) begin
      step_next = step + 7'd1;
    end
  end

  assign variant = step_next[5:4];
  assign pair = step_next[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      flip <= 1'b0;
      subtract <= 1'b0;
    end else begin
      flip <= variant[0] && ((pair[3] & pair[2]) ^ (pair[1] & pair[0]));
      subtract <= variant[1];
    end
  end

  assign pair_even = subtract ? 7'($signed(head[0])) - 7'($signed(head[1]))
                              : 7'($signed(head[0])) + 7'($signed(head[1]));
  assign pair_odd = subtract ? 7'($signed(head[2])) - 7'($signed(head[3]))
                             : 7'($signed(head[2])) + 7'($signed(head[3]));

  always_ff @(posedge transform_clk) begin
    lane_in[0] <= flip ? -(8'(pair_even) + 8'(pair_odd)) : 8'(pair_even) + 8'(pair_odd);
    lane_in[1] <= flip ? -(8'(pair_even) - 8'(pair_odd)) : 8'(pair_even) - 8'(pair_odd);
  end

  // Delay-feedback butterflies over i4 to i1, each on its own element count.
  // Element e of stage k enters when step = e + STAGE_START[k].
  logic signed [8:0]  delay1 [2][8];
  logic signed [9:0]  delay2 [2][4];
  logic signed [10:0] delay3 [2][2];
  logic signed [11:0] delay4 [2];
  logic signed [9:0]  middle [2];
  logic signed [11:0] result [2];

  logic [6:0] element1;
  logic [6:0] element2;
  logic [6:0] element3;
  logic [6:0] element4;
  logic [6:0] element_out;

  assign element1 = step - 7'd1;
  assign element2 = step - 7'd9;
  assign element3 = step - 7'd14;
  assign element4 = step - 7'd16;
  assign element_out = step - 7'd18;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic signed [8:0]  out1;
    logic signed [9:0]  out2;
    logic signed [10:0] out3;
    logic signed [11:0] out4;

    // stage 1, delay 8
    always_comb begin
      out1 = element1[3] ? delay1[lane][0] + 9'(lane_in[lane]) : delay1[lane][0];
    end

    always_ff @(posedge transform_clk) begin
      for (int index = 0; index < 7; index++) begin
        delay1[lane][index] <= delay1[lane][index+1];
      end
      delay1[lane][7] <= element1[3] ? delay1[lane][0] - 9'(lane_in[lane]) : 9'(lane_in[lane]);
    end

    // stage 2, delay 4, registered
    always_comb begin
      out2 = element2[2] ? delay2[lane][0] + 10'(out1) : delay2[lane][0];
    end

    always_ff @(posedge transform_clk) begin
      for (int index = 0; index < 3; index++) begin
        delay2[lane][index] <= delay2[lane][index+1];
      end
      delay2[lane][3] <= element2[2] ? delay2[lane][0] - 10'(out1) : 10'(out1);
      middle[lane] <= out2;
    end

    // stage 3, delay 2
    always_comb begin
      out3 = element3[1] ? delay3[lane][0] + 11'(middle[lane]) : delay3[lane][0];
    end

    always_ff @(posedge transform_clk) begin
      delay3[lane][0] <= delay3[lane][1];
      delay3[lane][1] <= element3[1] ? delay3[lane][0] - 11'(middle[lane]) : 11'(middle[lane]);
    end

    // stage 4, delay 1, registered
    always_comb begin
      out4 = element4[0] ? delay4[lane] + 12'(out3) : delay4[lane];
    end

    always_ff @(posedge transform_clk) begin
      delay4[lane] <= element4[0] ? delay4[lane] - 12'(out3) : 12'(out3);
      result[lane] <= out4;
    end
  end

  // Output element e carries bits 6 to 2 of the code as {e[3:0], lane},
  // bits 1 and 0 as e[5:4], and bit 7 as the sign of the metric.
  typedef struct packed {
    logic [11:0] metric;
    logic [7:0]  code;
  } choice_t;

  function automatic choice_t better(input choice_t first, input choice_t second);
    if (second.metric > first.metric || (second.metric == first.metric && second.code < first.code)) begin
      return second;
    end
    return first;
  endfunction

  logic    result_valid;
  choice_t lane_best;
  logic    lane_best_valid;
  choice_t best;

  assign result_valid = busy && step >= 7'(18) && step < 7'(18 + STEPS);

  always_ff @(posedge clk) begin
    choice_t choice [2];
    for (int lane = 0; lane < 2; lane++) begin
      choice[lane].metric = 12'(result[lane] < 0 ? -result[lane] : result[lane]);
      choice[lane].code = {result[lane] < 0, element_out[3:0], 1'(lane), element_out[5:4]};
    end
    lane_best <= better(choice[0], choice[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      lane_best_valid <= 1'b0;
      done <= 1'b0;
      best <= '0;
    end else begin
      lane_best_valid <= result_valid;
      done <= busy && step == 7'(LAST);
      if (lane_best_valid) begin
        best <= (step == 7'(19)) ? lane_best : better(best, lane_best);
      end
    end
  end

  assign code = best.code;

endmodule
