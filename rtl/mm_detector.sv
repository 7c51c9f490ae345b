// Mueller-Muller timing error detector
module mm_detector
  import vychegda_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               in_valid,
  input  logic [1:0][SYM_BITS-1:0] in_y_i,
  input  logic [1:0][SYM_BITS-1:0] in_y_q,
  input  logic [1:0][SYM_BITS-1:0] in_d_i,
  input  logic [1:0][SYM_BITS-1:0] in_d_q,
  input  logic [1:0]               in_dwell_first,
  input  logic [1:0]               in_header,
  output logic                     err_valid,
  output logic [ERR_BITS-1:0]      err,
  output logic                     err_header
);

  localparam int STAGES = 5;
  localparam int LOW_BITS = 6;
  localparam int DIFF_BITS = SYM_BITS + 1;
  localparam int HALF_BITS = DIFF_BITS + LOW_BITS;
  localparam int PRODUCT_BITS = DIFF_BITS + SYM_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + 2;

  // last symbol of the previous cycle with symbols
  logic                have_last;
  logic [SYM_BITS-1:0] last_y_i;
  logic [SYM_BITS-1:0] last_y_q;
  logic [SYM_BITS-1:0] last_d_i;
  logic [SYM_BITS-1:0] last_d_q;
  logic                last_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_last <= 1'b0;
    end else if (in_valid[0]) begin
      have_last <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid[1]) begin
      last_y_i <= in_y_i[1];
      last_y_q <= in_y_q[1];
      last_d_i <= in_d_i[1];
      last_d_q <= in_d_q[1];
      last_header <= in_header[1];
    end else if (in_valid[0]) begin
      last_y_i <= in_y_i[0];
      last_y_q <= in_y_q[0];
      last_d_i <= in_d_i[0];
      last_d_q <= in_d_q[0];
      last_header <= in_header[0];
    end
  end

  // pair A is (last, lane 0), pair B is (lane 0, lane 1)
  logic pair_a;
  logic pair_b;

  assign pair_a = in_valid[0] & have_last & ~in_dwell_first[0];
  assign pair_b = in_valid[0] & in_valid[1] & ~in_dwell_first[1];

  logic [STAGES:1] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-1:1], pair_a | pair_b};
    end
  end

  // mark a sum that any header symbol enters
  logic            pair_header;
  logic [STAGES:1] header_pipe;

  assign pair_header = (pair_a & (last_header | in_header[0])) | (pair_b & (in_header[0] | in_header[1]));

  always_ff @(posedge clk) begin
    header_pipe <= {header_pipe[STAGES-1:1], pair_header};
  end

  // Both pairs share lane 0, so their sum needs only four products:
  // e_a + e_b = yI0 (dIL - dI1) + yQ0 (dQL - dQ1) + dI0 (yI1 - yIL) + dQ0 (yQ1 - yQL).
  // A missing pair leaves its symbol out of the differences.
  logic signed [SYM_BITS-1:0]  last_gate [4];
  logic signed [SYM_BITS-1:0]  next_gate [4];
  logic signed [SYM_BITS-1:0]  factor [4];
  logic signed [DIFF_BITS-1:0] difference [4];

  assign last_gate[0] = pair_a ? last_d_i : '0;
  assign last_gate[1] = pair_a ? last_d_q : '0;
  assign last_gate[2] = pair_a ? last_y_i : '0;
  assign last_gate[3] = pair_a ? last_y_q : '0;
  assign next_gate[0] = pair_b ? in_d_i[1] : '0;
  assign next_gate[1] = pair_b ? in_d_q[1] : '0;
  assign next_gate[2] = pair_b ? in_y_i[1] : '0;
  assign next_gate[3] = pair_b ? in_y_q[1] : '0;

  // stage 1: differences and the lane 0 factors
  always_ff @(posedge clk) begin
    difference[0] <= DIFF_BITS'(last_gate[0]) - DIFF_BITS'(next_gate[0]);
    difference[1] <= DIFF_BITS'(last_gate[1]) - DIFF_BITS'(next_gate[1]);
    difference[2] <= DIFF_BITS'(next_gate[2]) - DIFF_BITS'(last_gate[2]);
    difference[3] <= DIFF_BITS'(next_gate[3]) - DIFF_BITS'(last_gate[3]);
    factor[0] <= in_y_i[0];
    factor[1] <= in_y_q[0];
    factor[2] <= in_d_i[0];
    factor[3] <= in_d_q[0];
  end

  // stage 2: each product in two halves of the lane 0 factor
  logic signed [HALF_BITS-1:0] product_low [4];
  logic signed [HALF_BITS-1:0] product_high [4];

  for (genvar term = 0; term < 4; term++) begin : gen_half
    always_ff @(posedge clk) begin
      product_low[term] <= difference[term] * $signed({1'b0, factor[term][LOW_BITS-1:0]});
      product_high[term] <= difference[term] * $signed(factor[term][SYM_BITS-1:LOW_BITS]);
    end
  end

  // stage 3: whole products
  logic signed [PRODUCT_BITS-1:0] product [4];

  for (genvar term = 0; term < 4; term++) begin : gen_product
    always_ff @(posedge clk) begin
      product[term] <= (PRODUCT_BITS'(product_high[term]) <<< LOW_BITS) + PRODUCT_BITS'(product_low[term]);
    end
  end

  // stage 4: two partial sums
  logic signed [SUM_BITS-2:0] partial [2];

  always_ff @(posedge clk) begin
    partial[0] <= (SUM_BITS-1)'(product[0]) + (SUM_BITS-1)'(product[1]);
    partial[1] <= (SUM_BITS-1)'(product[2]) + (SUM_BITS-1)'(product[3]);
  end

  // stage 5: sum, scale and saturate
  logic signed [SUM_BITS-1:0]  error_sum;
  logic signed [SUM_BITS-11:0] error_scaled;

  assign error_sum = SUM_BITS'(partial[0]) + SUM_BITS'(partial[1]);
  assign error_scaled = (SUM_BITS-10)'(error_sum >>> 10);

  always_ff @(posedge clk) begin
    if (error_scaled > (SUM_BITS-10)'(32767)) begin
      err <= 16'h7fff;
    end else if (error_scaled < -(SUM_BITS-10)'(32768)) begin
      err <= 16'h8000;
    end else begin
      err <= error_scaled[ERR_BITS-1:0];
    end
  end

  assign err_valid = valid_pipe[STAGES];
  assign err_header = header_pipe[STAGES];

endmodule
