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
  output logic                     err_valid,
  output logic [ERR_BITS-1:0]      err
);

  localparam int PRODUCT_BITS = 2 * SYM_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + 2;

  // last symbol of the previous cycle with symbols
  logic                have_last;
  logic [SYM_BITS-1:0] last_y_i;
  logic [SYM_BITS-1:0] last_y_q;
  logic [SYM_BITS-1:0] last_d_i;
  logic [SYM_BITS-1:0] last_d_q;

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
    end else if (in_valid[0]) begin
      last_y_i <= in_y_i[0];
      last_y_q <= in_y_q[0];
      last_d_i <= in_d_i[0];
      last_d_q <= in_d_q[0];
    end
  end

  // pair A is (last, lane 0), pair B is (lane 0, lane 1)
  logic pair_a;
  logic pair_b;

  assign pair_a = in_valid[0] & have_last & ~in_dwell_first[0];
  assign pair_b = in_valid[0] & in_valid[1] & ~in_dwell_first[1];

  logic [1:0][SYM_BITS-1:0] early_y_i;
  logic [1:0][SYM_BITS-1:0] early_y_q;
  logic [1:0][SYM_BITS-1:0] early_d_i;
  logic [1:0][SYM_BITS-1:0] early_d_q;

  assign early_y_i = {in_y_i[0], last_y_i};
  assign early_y_q = {in_y_q[0], last_y_q};
  assign early_d_i = {in_d_i[0], last_d_i};
  assign early_d_q = {in_d_q[0], last_d_q};

  // stage 1: products
  logic [1:0] product_valid;
  logic signed [PRODUCT_BITS-1:0] product [2][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= '0;
    end else begin
      product_valid <= {pair_b, pair_a};
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    always_ff @(posedge clk) begin
      product[pair][0] <= $signed(early_d_i[pair]) * $signed(in_y_i[pair]);
      product[pair][1] <= $signed(early_d_q[pair]) * $signed(in_y_q[pair]);
      product[pair][2] <= $signed(in_d_i[pair]) * $signed(early_y_i[pair]);
      product[pair][3] <= $signed(in_d_q[pair]) * $signed(early_y_q[pair]);
    end
  end

  // stage 2: error of each pair, zero for a missing pair
  logic signed [SUM_BITS-1:0] pair_error [2];
  logic                       pair_any;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (product_valid[pair]) begin
        pair_error[pair] <= SUM_BITS'(product[pair][0]) + SUM_BITS'(product[pair][1])
                          - SUM_BITS'(product[pair][2]) - SUM_BITS'(product[pair][3]);
      end else begin
        pair_error[pair] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_any <= 1'b0;
    end else begin
      pair_any <= |product_valid;
    end
  end

  // stage 3: sum, scale and saturate
  logic signed [SUM_BITS:0]   error_sum;
  logic signed [SUM_BITS-10:0] error_scaled;

  assign error_sum = (SUM_BITS+1)'(pair_error[0]) + (SUM_BITS+1)'(pair_error[1]);
  assign error_scaled = (SUM_BITS-9)'(error_sum >>> 10);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= pair_any;
    end
  end

  always_ff @(posedge clk) begin
    if (error_scaled > (SUM_BITS-9)'(32767)) begin
      err <= 16'h7fff;
    end else if (error_scaled < -(SUM_BITS-9)'(32768)) begin
      err <= 16'h8000;
    end else begin
      err <= error_scaled[ERR_BITS-1:0];
    end
  end

endmodule
