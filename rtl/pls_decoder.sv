// PLS code decoder
module pls_decoder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            in_valid,
  input  logic [6:0]      in_index,
  input  logic [1:0][15:0] in_symbol,
  output logic            done,
  output logic [7:0]      code
);

  localparam logic [25:0] SOF_BITS = 26'h18D2E82;
  localparam logic [63:0] PLS_SCRAMBLE = 64'h719D83C953422DFA;

  // stage 1: header symbols, turned by the conjugate of their modulation
  logic                   symbol_valid;
  logic [6:0]             symbol_index;
  logic [1:0][1:0][9:0]   turned;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    symbol_index <= in_index;
    for (int slot = 0; slot < 2; slot++) begin
      logic signed [9:0] sample_i;
      logic signed [9:0] sample_q;
      sample_i = 10'($signed(in_symbol[slot][7:0]));
      sample_q = 10'($signed(in_symbol[slot][15:8]));
      // even symbols carry (1 + j), odd symbols (-1 + j)
      if (slot == 0) begin
        turned[slot][0] <= sample_i + sample_q;
        turned[slot][1] <= sample_q - sample_i;
      end else begin
        turned[slot][0] <= sample_q - sample_i;
        turned[slot][1] <= -sample_i - sample_q;
      end
    end
  end

  // phase reference over the SOF
  logic signed [13:0] reference_i;
  logic signed [13:0] reference_q;

  always_ff @(posedge clk) begin
    if (start) begin
      reference_i <= '0;
      reference_q <= '0;
    end else if (symbol_valid && symbol_index < 7'd26) begin
      logic signed [13:0] sum_i;
      logic signed [13:0] sum_q;
      sum_i = reference_i;
      sum_q = reference_q;
      for (int slot = 0; slot < 2; slot++) begin
        if (SOF_BITS[25 - (int'(symbol_index) + slot)]) begin
          sum_i = sum_i - 14'($signed(turned[slot][0]));
          sum_q = sum_q - 14'($signed(turned[slot][1]));
        end else begin
          sum_i = sum_i + 14'($signed(turned[slot][0]));
          sum_q = sum_q + 14'($signed(turned[slot][1]));
        end
      end
      reference_i <= sum_i;
      reference_q <= sum_q;
    end
  end

  // reference scaled to s8, and the shift that brings u to s8
  logic [12:0]       reference_size;
  logic [3:0]        reference_top;
  logic [3:0]        reference_shift;
  logic signed [7:0] scaled_i;
  logic signed [7:0] scaled_q;
  logic [3:0]        product_shift;

  assign reference_size = 13'((reference_i < 0 ? -reference_i : reference_i)
                              | (reference_q < 0 ? -reference_q : reference_q));

  always_comb begin
    reference_top = '0;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      if (reference_size[bit_index]) begin
        reference_top = 4'(bit_index);
      end
    end
  end

  assign reference_shift = (reference_top > 4'd6) ? reference_top - 4'd6 : 4'd0;

  always_ff @(posedge clk) begin
    scaled_i <= 8'(reference_i >>> reference_shift);
    scaled_q <= 8'(reference_q >>> reference_shift);
    product_shift <= reference_shift + 4'd3;
  end

  // stage 2: bit_metric PLS bits, descrambled, saturated to s8
  logic                   bit_valid;
  logic [5:0]             metric_index;
  logic [1:0][7:0]        bit_metric;
  logic [63:0][7:0]       bit_metrics;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      bit_valid <= 1'b0;
    end else begin
      bit_valid <= symbol_valid && (symbol_index >= 7'd26) && (symbol_index < 7'd90);
    end
  end

  always_ff @(posedge clk) begin
    metric_index <= 6'(symbol_index - 7'd26);
    for (int slot = 0; slot < 2; slot++) begin
      logic signed [18:0] product;
      logic signed [18:0] shifted;
      logic signed [8:0]  limited;
      product = 19'($signed(turned[slot][0]) * scaled_i) + 19'($signed(turned[slot][1]) * scaled_q);
      shifted = product >>> product_shift;
      if (shifted > 19'sd127) begin
        limited = 9'sd127;
      end else if (shifted < -19'sd127) begin
        limited = -9'sd127;
      end else begin
        limited = 9'(shifted);
      end
      if (PLS_SCRAMBLE[63 - (int'(6'(symbol_index - 7'd26)) + slot)]) begin
        limited = -limited;
      end
      bit_metric[slot] <= limited[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (bit_valid) begin
      bit_metrics[metric_index] <= bit_metric[0];
      bit_metrics[metric_index + 6'd1] <= bit_metric[1];
    end
  end

  // transform: for each of p1 and p0, a 32-point Hadamard transform gives
  // the metric of all 64 values of bits 7 to 2
  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    LOAD,
    BUTTERFLY,
    SCAN,
    DRAIN
  } phase_t;

  phase_t           phase;
  logic [1:0]       variant;
  logic [2:0]       count;
  logic [31:0][14:0] spectrum;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      phase <= start ? COLLECT : IDLE;
      variant <= '0;
      count <= '0;
    end else begin
      case (phase)
        COLLECT: begin
          if (bit_valid && metric_index == 6'd62) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          phase <= BUTTERFLY;
          count <= '0;
        end
        BUTTERFLY: begin
          if (count == 3'd4) begin
            phase <= SCAN;
            count <= '0;
          end else begin
            count <= count + 3'd1;
          end
        end
        SCAN: begin
          if (count == 3'd3) begin
            count <= '0;
            if (variant == 2'd3) begin
              phase <= DRAIN;
            end else begin
              variant <= variant + 2'd1;
              phase <= LOAD;
            end
          end else begin
            count <= count + 3'd1;
          end
        end
        DRAIN: begin
          if (count == 3'd1) begin
            phase <= IDLE;
          end else begin
            count <= count + 3'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // load a'_i = (-1)^(p0 q(i)) (u_2i + (-1)^p1 u_2i+1), with q(i) = i4 i3 ^ i2 i1
  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      for (int index = 0; index < 32; index++) begin
        logic signed [14:0] pair;
        logic [4:0]         bits;
        bits = 5'(index);
        if (variant[1]) begin
          pair = 15'($signed(bit_metrics[2*index])) - 15'($signed(bit_metrics[2*index+1]));
        end else begin
          pair = 15'($signed(bit_metrics[2*index])) + 15'($signed(bit_metrics[2*index+1]));
        end
        if (variant[0] && ((bits[4] & bits[3]) ^ (bits[2] & bits[1]))) begin
          pair = -pair;
        end
        spectrum[index] <= pair;
      end
    end else if (phase == BUTTERFLY) begin
      for (int index = 0; index < 16; index++) begin
        spectrum[index] <= spectrum[2*index] + spectrum[2*index+1];
        spectrum[index+16] <= spectrum[2*index] - spectrum[2*index+1];
      end
    end
  end

  // scan eight metrics a cycle; a tie goes to the lower code
  typedef struct packed {
    logic [14:0] metric;
    logic [7:0]  code;
  } choice_t;

  function automatic choice_t better(input choice_t first, input choice_t second);
    if (second.metric > first.metric || (second.metric == first.metric && second.code < first.code)) begin
      return second;
    end
    return first;
  endfunction

  choice_t    pair_best [4];
  logic       pair_valid;
  choice_t    best;
  logic       best_valid;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      choice_t choice [2];
      for (int member = 0; member < 2; member++) begin
        logic signed [14:0] value;
        logic [4:0]         mask;
        value = $signed(spectrum[8*int'(count[1:0]) + 2*pair + member]);
        mask = 5'(8 * int'(count[1:0]) + 2 * pair + member);
        choice[member].metric = 15'(value < 0 ? -value : value);
        choice[member].code = {value < 0, mask, variant};
      end
      pair_best[pair] <= better(choice[0], choice[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pair_valid <= 1'b0;
      best_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      pair_valid <= (phase == SCAN);
      done <= (phase == DRAIN) && (count == 3'd1);
      if (pair_valid) begin
        best_valid <= 1'b1;
      end else if (phase == COLLECT) begin
        best_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      choice_t group_best;
      group_best = better(better(pair_best[0], pair_best[1]), better(pair_best[2], pair_best[3]));
      best <= best_valid ? better(best, group_best) : group_best;
    end
  end

  assign code = best.code;

endmodule
