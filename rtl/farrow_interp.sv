// Cubic Farrow interpolator
module farrow_interp
  import vychegda_pkg::*;
#(
  parameter int TAG_WIDTH = TAG_BITS
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [63:0]          in_samples,
  input  logic [MU_BITS-1:0]   in_mu,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [SYM_BITS-1:0]  out_i,
  output logic [SYM_BITS-1:0]  out_q,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int STAGES = 5;

  // valid and tag pipeline
  logic [STAGES-1:0]                valid_pipe;
  logic [STAGES-1:0][TAG_WIDTH-1:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[STAGES-2:0], in_tag};
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_tag = tag_pipe[STAGES-1];

  // I and Q run through identical pipelines
  logic [1:0][SYM_BITS-1:0] result;

  for (genvar part = 0; part < 2; part++) begin : gen_part
    logic signed [7:0] sample_a;
    logic signed [7:0] sample_b;
    logic signed [7:0] sample_c;
    logic signed [7:0] sample_d;

    assign sample_a = in_samples[part*8 +: 8];
    assign sample_b = in_samples[16 + part*8 +: 8];
    assign sample_c = in_samples[32 + part*8 +: 8];
    assign sample_d = in_samples[48 + part*8 +: 8];

    // stage 1: Farrow coefficients
    logic signed [10:0] v3;
    logic signed [11:0] v2;
    logic signed [11:0] v1;
    logic signed [10:0] v0;
    logic signed [11:0] v1_next;
    logic signed [10:0] v0_next;

    // Each multiplier gets its own copy of mu, so that no single register
    // drives the whole lane. Keep them apart from synthesis merging.
    (* keep = "true" *) logic [MU_BITS-1:0] mu_stage1;
    (* keep = "true" *) logic [MU_BITS-1:0] mu_stage2;
    (* keep = "true" *) logic [MU_BITS-1:0] mu_stage3;

    always_ff @(posedge clk) begin
      v3 <= 11'(-sample_a + 3 * sample_b - 3 * sample_c + sample_d);
      v2 <= 12'(3 * sample_a - 6 * sample_b + 3 * sample_c);
      v1 <= 12'(-2 * sample_a - 3 * sample_b + 6 * sample_c - sample_d);
      v0 <= 11'(6 * sample_b);
      mu_stage1 <= in_mu;
    end

    // Each Horner step adds its coefficient shifted up by ten bits before the
    // shift, which gives the same floor and lets the addend join the
    // multiplier's partial products.

    // stage 2: h3 plus V2
    logic signed [22:0] product3;
    logic signed [12:0] sum2;

    assign product3 = v3 * $signed({1'b0, mu_stage1}) + (23'(v2) <<< MU_BITS);

    always_ff @(posedge clk) begin
      sum2 <= 13'(product3 >>> MU_BITS);
      v1_next <= v1;
      v0_next <= v0;
      mu_stage2 <= mu_stage1;
    end

    // stage 3: h2 plus V1
    logic signed [23:0] product2;
    logic signed [12:0] sum1;
    logic signed [10:0] v0_late;

    assign product2 = sum2 * $signed({1'b0, mu_stage2}) + (24'(v1_next) <<< MU_BITS);

    always_ff @(posedge clk) begin
      sum1 <= 13'(product2 >>> MU_BITS);
      v0_late <= v0_next;
      mu_stage3 <= mu_stage2;
    end

    // stage 4: h1 plus V0
    logic signed [24:0] product1;
    logic signed [13:0] sum0;

    assign product1 = sum1 * $signed({1'b0, mu_stage3}) + (25'(v0_late) <<< MU_BITS);

    always_ff @(posedge clk) begin
      sum0 <= 14'(product1 >>> MU_BITS);
    end

    // stage 5: scale by 4/6 and saturate
    logic signed [25:0] scaled;
    logic signed [14:0] rounded;
    logic [SYM_BITS-1:0] saturated;

    assign scaled = 26'(sum0 * 26'sd1365 + 26'sd1024);
    assign rounded = 15'(scaled >>> 11);

    always_comb begin
      if (rounded > 15'sd2047) begin
        saturated = 12'h7ff;
      end else if (rounded < -15'sd2048) begin
        saturated = 12'h800;
      end else begin
        saturated = rounded[SYM_BITS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      result[part] <= saturated;
    end
  end

  assign out_i = result[0];
  assign out_q = result[1];

endmodule
