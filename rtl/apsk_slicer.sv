// Polar APSK slicer
module apsk_slicer
  import vychegda_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [SYM_BITS-1:0]   in_i,
  input  logic [SYM_BITS-1:0]   in_q,
  input  logic                  in_header,
  input  logic                  in_first,
  input  logic                  in_dwell_first,
  input  logic                  in_frame_header,
  input  logic [PHASE_BITS-1:0] phase,
  input  logic [PARAM_BITS-1:0] params,
  input  logic [9:0]            header_radius,
  output logic                  params_swap,
  output logic                  out_valid,
  output logic [SYM_BITS-1:0]   out_y_i,
  output logic [SYM_BITS-1:0]   out_y_q,
  output logic [SYM_BITS-1:0]   out_d_i,
  output logic [SYM_BITS-1:0]   out_d_q,
  output logic                  out_dwell_first,
  output logic                  out_frame_header
);

  localparam int STAGES = 12;
  localparam int CORDIC_STAGES = 5;
  localparam int RING_STAGE = 6;
  localparam int MAX_RINGS = 8;

  localparam logic [15:0] ATAN [10] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651,
    16'd326, 16'd163, 16'd81, 16'd41, 16'd20
  };

  // symbol, flags and tags along the pipeline
  logic [STAGES:1]                valid_pipe;
  logic [STAGES:1][SYM_BITS-1:0]  y_i_pipe;
  logic [STAGES:1][SYM_BITS-1:0]  y_q_pipe;
  logic [STAGES:1]                dwell_pipe;
  logic [STAGES:1]                frame_header_pipe;
  logic [RING_STAGE:1]            header_pipe;
  logic [CORDIC_STAGES:1]         first_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    y_i_pipe <= {y_i_pipe[STAGES-1:1], in_i};
    y_q_pipe <= {y_q_pipe[STAGES-1:1], in_q};
    dwell_pipe <= {dwell_pipe[STAGES-1:1], in_dwell_first};
    frame_header_pipe <= {frame_header_pipe[STAGES-1:1], in_frame_header};
    header_pipe <= {header_pipe[RING_STAGE-1:1], in_header};
    first_pipe <= {first_pipe[CORDIC_STAGES-1:1], in_first};
  end

  // The parameter table switches sets at the edge that this is high. The
  // frame's first symbol is then at ring selection, and the symbol ahead of it
  // has read its ring fields from the old set. The first symbol is a header
  // symbol, which uses neither set.
  assign params_swap = valid_pipe[RING_STAGE-1] & first_pipe[RING_STAGE-1];

  // stages 1 to 5: vectoring CORDIC, two iterations a cycle
  logic signed [14:0] cordic_x [1:CORDIC_STAGES];
  logic signed [14:0] cordic_z [1:CORDIC_STAGES];
  logic [15:0]        cordic_angle [1:CORDIC_STAGES];

  // The half-turn rotation of the left half plane and iteration 0 give one
  // of the sums S = I + Q and D = I - Q or their negatives, so the first stage
  // picks one of four sums instead of negating before it adds.
  logic signed [14:0] sum_plus;
  logic signed [14:0] sum_minus;
  logic signed [14:0] sum_plus_negated;
  logic signed [14:0] sum_minus_negated;
  logic               left_half;
  logic               q_positive;
  logic               q_negative;
  logic signed [14:0] first_x;
  logic signed [14:0] first_z;
  logic [15:0]        first_angle;

  assign sum_plus = 15'($signed(in_i)) + 15'($signed(in_q));
  assign sum_minus = 15'($signed(in_i)) - 15'($signed(in_q));
  assign sum_plus_negated = -15'($signed(in_i)) - 15'($signed(in_q));
  assign sum_minus_negated = 15'($signed(in_q)) - 15'($signed(in_i));
  assign left_half = in_i[SYM_BITS-1];
  assign q_negative = in_q[SYM_BITS-1];
  assign q_positive = !q_negative && in_q != '0;

  always_comb begin
    if (!left_half && !q_negative) begin
      first_x = sum_plus;
      first_z = sum_minus_negated;
      first_angle = ATAN[0];
    end else if (!left_half) begin
      first_x = sum_minus;
      first_z = sum_plus;
      first_angle = -ATAN[0];
    end else if (!q_positive) begin
      first_x = sum_plus_negated;
      first_z = sum_minus;
      first_angle = 16'h8000 + ATAN[0];
    end else begin
      first_x = sum_minus_negated;
      first_z = sum_plus_negated;
      first_angle = 16'h8000 - ATAN[0];
    end
  end

  for (genvar stage = 1; stage <= CORDIC_STAGES; stage++) begin : gen_cordic
    localparam int FIRST = 2 * (stage - 1);

    logic signed [14:0] mid_x;
    logic signed [14:0] mid_z;
    logic [15:0]        mid_angle;
    logic signed [14:0] next_x;
    logic signed [14:0] next_z;
    logic [15:0]        next_angle;

    // first iteration of the stage, iteration 0 from the sums
    if (stage == 1) begin : gen_sums
      assign mid_x = first_x;
      assign mid_z = first_z;
      assign mid_angle = first_angle;
    end else begin : gen_iteration
      always_comb begin
        if (!cordic_z[stage-1][14]) begin
          mid_x = cordic_x[stage-1] + (cordic_z[stage-1] >>> FIRST);
          mid_z = cordic_z[stage-1] - (cordic_x[stage-1] >>> FIRST);
          mid_angle = cordic_angle[stage-1] + ATAN[FIRST];
        end else begin
          mid_x = cordic_x[stage-1] - (cordic_z[stage-1] >>> FIRST);
          mid_z = cordic_z[stage-1] + (cordic_x[stage-1] >>> FIRST);
          mid_angle = cordic_angle[stage-1] - ATAN[FIRST];
        end
      end
    end

    // second iteration of the stage
    always_comb begin
      if (!mid_z[14]) begin
        next_x = mid_x + (mid_z >>> (FIRST + 1));
        next_z = mid_z - (mid_x >>> (FIRST + 1));
        next_angle = mid_angle + ATAN[FIRST+1];
      end else begin
        next_x = mid_x - (mid_z >>> (FIRST + 1));
        next_z = mid_z + (mid_x >>> (FIRST + 1));
        next_angle = mid_angle - ATAN[FIRST+1];
      end
    end

    always_ff @(posedge clk) begin
      cordic_x[stage] <= next_x;
      cordic_z[stage] <= next_z;
      cordic_angle[stage] <= next_angle;
    end
  end

  // stage 6: phase removal and ring selection
  logic [9:0]  magnitude;
  logic [2:0]  rings_less_one;
  logic [MAX_RINGS-1:0][RING_BITS-1:0] ring_field;
  logic [2:0]  ring;
  logic [15:0] theta;
  logic [9:0]  ring_radius;
  logic [5:0]  ring_points_less_one;
  logic [1:0]  ring_offset;

  assign magnitude = (cordic_x[CORDIC_STAGES] > 15'sd2047) ? 10'd1023 : cordic_x[CORDIC_STAGES][10:1];
  assign rings_less_one = params[114:112];

  for (genvar r = 0; r < MAX_RINGS; r++) begin : gen_ring_field
    if (r < 4) begin : gen_table0
      assign ring_field[r] = params[r*RING_BITS +: RING_BITS];
    end else begin : gen_table1
      assign ring_field[r] = params[TABLE_BITS + (r-4)*RING_BITS +: RING_BITS];
    end
  end

  // pick the innermost ring whose bound covers the magnitude
  always_comb begin
    ring = rings_less_one;
    for (int r = MAX_RINGS - 2; r >= 0; r--) begin
      if (3'(r) < rings_less_one && magnitude <= ring_field[r][19:10]) begin
        ring = 3'(r);
      end
    end
  end

  logic [2:0] ring_chosen;
  logic       ring_header;

  always_ff @(posedge clk) begin
    theta <= cordic_angle[CORDIC_STAGES] - {phase, 4'b0000};
    ring_chosen <= ring;
    ring_header <= header_pipe[CORDIC_STAGES];
  end

  // stage 7: fields of the chosen ring
  logic [15:0] theta_ring;

  always_ff @(posedge clk) begin
    theta_ring <= theta;
    if (ring_header) begin
      ring_radius <= header_radius;
      ring_points_less_one <= 6'd3;
      ring_offset <= 2'd2;
    end else begin
      ring_radius <= ring_field[ring_chosen][9:0];
      ring_points_less_one <= ring_field[ring_chosen][25:20];
      ring_offset <= ring_field[ring_chosen][27:26];
    end
  end

  // the symbol's phase is needed again to rotate the decision back
  logic [PHASE_BITS-1:0] phase_stage6;
  logic [PHASE_BITS-1:0] phase_stage7;
  logic [PHASE_BITS-1:0] phase_stage8;
  logic [PHASE_BITS-1:0] phase_stage9;

  always_ff @(posedge clk) begin
    phase_stage6 <= phase;
    phase_stage7 <= phase_stage6;
    phase_stage8 <= phase_stage7;
    phase_stage9 <= phase_stage8;
  end

  // stage 8: nearest point index
  logic [6:0]  points;
  logic [22:0] theta_times_points;
  logic [24:0] point_sum;
  logic [6:0]  quotient;
  logic [5:0]  point;
  logic [16:0] spacing;
  logic [16:0] point_spacing;
  logic [1:0]  point_offset;
  logic [9:0]  point_radius;

  assign points = {1'b0, ring_points_less_one} + 7'd1;
  assign theta_times_points = theta_ring * points;
  assign point_sum = {2'b00, theta_times_points} + 25'd32768 - {9'd0, ring_offset, 14'd0};
  assign quotient = point_sum[22:16];

  recip_rom u_recip (
    .points_less_one (ring_points_less_one),
    .value           (spacing)
  );

  // wrap the index into 0 .. N-1
  always_ff @(posedge clk) begin
    if (point_sum[24]) begin
      point <= ring_points_less_one;
    end else if (quotient == points) begin
      point <= 6'd0;
    end else begin
      point <= quotient[5:0];
    end
    point_spacing <= spacing;
    point_offset <= ring_offset;
    point_radius <= ring_radius;
  end

  // stage 9: decision angle
  logic [24:0] angle_product;
  logic [15:0] theta_decision;
  logic [9:0]  decision_radius;

  assign angle_product = {point, point_offset} * point_spacing;

  always_ff @(posedge clk) begin
    theta_decision <= angle_product[17:2];
    decision_radius <= point_radius;
  end

  // stage 10: back to the interpolator frame, table indices
  logic [15:0] theta_sum;
  logic [1:0]  quadrant;
  logic [8:0]  near_index;
  logic [8:0]  far_index;
  logic [10:0] radius_plus;
  logic [10:0] radius_minus;

  assign theta_sum = theta_decision + {phase_stage9, 4'b0000};

  always_ff @(posedge clk) begin
    quadrant <= theta_sum[15:14];
    near_index <= {1'b0, theta_sum[13:6]};
    far_index <= 9'd256 - {1'b0, theta_sum[13:6]};
    radius_plus <= {1'b0, decision_radius};
    radius_minus <= -{1'b0, decision_radius};
  end

  // stage 11: cosine and sine
  logic [10:0] near_value;
  logic [10:0] far_value;
  logic [10:0] cosine_size;
  logic [10:0] sine_size;
  logic signed [10:0] cosine_radius;
  logic signed [10:0] sine_radius;

  quarter_cos_rom u_near (
    .index (near_index),
    .value (near_value)
  );

  quarter_cos_rom u_far (
    .index (far_index),
    .value (far_value)
  );

  // Fold the quarter-wave table into all four quadrants. A negative cosine
  // or sine negates the radius instead, which was formed a stage earlier, so
  // no negation follows the table.
  always_ff @(posedge clk) begin
    cosine_size <= quadrant[0] ? far_value : near_value;
    sine_size <= quadrant[0] ? near_value : far_value;
    cosine_radius <= (quadrant == 2'd1 || quadrant == 2'd2) ? radius_minus : radius_plus;
    sine_radius <= quadrant[1] ? radius_minus : radius_plus;
  end

  // stage 12: radius product
  logic signed [22:0] product_i;
  logic signed [22:0] product_q;

  assign product_i = cosine_radius * $signed({1'b0, cosine_size}) + 23'sd1024;
  assign product_q = sine_radius * $signed({1'b0, sine_size}) + 23'sd1024;

  always_ff @(posedge clk) begin
    out_d_i <= SYM_BITS'(product_i >>> 11);
    out_d_q <= SYM_BITS'(product_q >>> 11);
  end

  assign out_valid = valid_pipe[STAGES];
  assign out_y_i = y_i_pipe[STAGES];
  assign out_y_q = y_q_pipe[STAGES];
  assign out_dwell_first = dwell_pipe[STAGES];
  assign out_frame_header = frame_header_pipe[STAGES];

endmodule
