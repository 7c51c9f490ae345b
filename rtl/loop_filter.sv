// Proportional-integral loop filter
module loop_filter
  import vychegda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   err_valid,
  input  logic [ERR_BITS-1:0]    err,
  input  logic                   err_header,
  input  logic                   loop_enable,
  input  logic [4:0]             kp_shift,
  input  logic [4:0]             ki_shift,
  input  logic [PERIOD_BITS-1:0] period_nominal,
  input  logic                   clear,
  output logic [PERIOD_BITS-1:0] period,
  output logic                   corr_valid,
  output logic [PERIOD_BITS-1:0] corr
);

  localparam int WIDE_BITS = ERR_BITS + 16;
  localparam logic signed [WIDE_BITS:0] LARGEST = (WIDE_BITS+1)'(2 ** (PERIOD_BITS - 1) - 1);
  localparam logic signed [WIDE_BITS:0] SMALLEST = -(WIDE_BITS+1)'(2 ** (PERIOD_BITS - 1));

  // The shift amounts come from the register bank across the block, so a
  // local copy drives the shifters. A new gain takes effect one cycle later.
  logic [4:0] kp_held;
  logic [4:0] ki_held;

  always_ff @(posedge clk) begin
    kp_held <= kp_shift;
    ki_held <= ki_shift;
  end

  // shift the error into position fractions
  logic signed [WIDE_BITS-1:0] error_wide;
  logic signed [WIDE_BITS-1:0] integral_step;
  logic signed [WIDE_BITS-1:0] proportional;

  assign error_wide = {err, 16'd0};
  assign integral_step = error_wide >>> ki_held;
  assign proportional = error_wide >>> kp_held;

  // Errors of symbols emitted before a restart reach the filter up to 21
  // cycles after the clear, and the restarted frame's first error 25 cycles
  // after it at the earliest. Hold the integrator for the 22 cycles after the
  // clear, the errors whose corrections the accumulator drops.
  localparam int CLEAR_HOLD = 22;

  logic [4:0] hold_count;
  logic       hold_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      hold_open <= 1'b1;
    end else if (clear) begin
      hold_count <= 5'(CLEAR_HOLD);
      hold_open <= 1'b0;
    end else begin
      if (hold_count != '0) begin
        hold_count <= hold_count - 5'd1;
      end
      hold_open <= hold_count <= 5'd1;
    end
  end

  // stage 1: integrator and proportional term, both saturated to s26
  logic signed [PERIOD_BITS-1:0] integral;
  logic signed [WIDE_BITS:0]     integral_sum;
  logic signed [PERIOD_BITS-1:0] proportional_held;
  logic                          proportional_valid;
  logic                          take_error;
  logic                          integrate;

  assign take_error = err_valid & loop_enable & ~clear;
  assign integrate = err_valid & ~err_header & hold_open;
  assign integral_sum = (WIDE_BITS+1)'(integral) + (WIDE_BITS+1)'(integral_step);

  // keep header errors out of the integrator
  always_ff @(posedge clk) begin
    if (!rst_n || clear || !loop_enable) begin
      integral <= '0;
    end else if (integrate) begin
      if (integral_sum > LARGEST) begin
        integral <= LARGEST[PERIOD_BITS-1:0];
      end else if (integral_sum < SMALLEST) begin
        integral <= SMALLEST[PERIOD_BITS-1:0];
      end else begin
        integral <= integral_sum[PERIOD_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proportional_valid <= 1'b0;
    end else begin
      proportional_valid <= take_error;
    end
  end

  always_ff @(posedge clk) begin
    if (proportional > LARGEST) begin
      proportional_held <= LARGEST[PERIOD_BITS-1:0];
    end else if (proportional < SMALLEST) begin
      proportional_held <= SMALLEST[PERIOD_BITS-1:0];
    end else begin
      proportional_held <= proportional[PERIOD_BITS-1:0];
    end
  end

  // take the nominal period of the same cycle as the error
  logic [PERIOD_BITS-1:0] nominal_held;

  always_ff @(posedge clk) begin
    nominal_held <= period_nominal;
  end

  // stage 2: correction and period estimate
  logic signed [PERIOD_BITS+1:0] period_sum;

  assign period_sum = $signed({2'b00, nominal_held}) + (PERIOD_BITS+2)'(integral);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      period <= '0;
    end else begin
      corr_valid <= proportional_valid;
      if (period_sum < 0) begin
        period <= '0;
      end else if (period_sum[PERIOD_BITS]) begin
        period <= '1;
      end else begin
        period <= period_sum[PERIOD_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    corr <= proportional_held;
  end

endmodule
