// Lane alignment
module lane_align
  import vychegda_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [LANES-1:0]                    lane_valid,
  input  logic [LANES-1:0][LANE_WORD_BITS-1:0] lane_word,
  input  logic [LANES-1:0]                    lane_up,
  input  logic [LANES-1:0]                    lane_overflow,
  output logic [LANES-1:0]                    lane_pop,
  input  logic                                history_ready,
  output logic                                live_valid,
  output logic [INDEX_BITS-1:0]               live_index,
  output logic [8*16-1:0]                     live_data,
  output logic                                live_dwell,
  output logic                                lane_error
);

  localparam int WAIT_BITS = 5;

  // head word fields
  logic [LANES-1:0]       head_flagged;
  logic [2*LANES-1:0]     head_flags;
  logic [LANES-1:0][11:0] head_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_head
    assign head_flags[2*lane +: 2] = lane_word[lane][45:44];
    assign head_flagged[lane] = &lane_word[lane][45:44];
    assign head_count[lane] = lane_word[lane][43:32];
    assign live_data[32*lane +: 32] = lane_word[lane][31:0];
  end

  // flush: discard up to a dwell start on every lane
  logic                 aligned;
  logic                 group_ready;
  logic                 start;
  logic [LANES-1:0]     waiting;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 wait_expired;
  logic [LANES-1:0]     discard;

  assign group_ready = (&lane_valid) & history_ready;
  assign waiting = lane_valid & head_flagged;
  assign start = ~aligned & group_ready & (&head_flagged) & ~wait_expired;
  assign wait_expired = &wait_count;
  assign discard = {LANES{~aligned}} & lane_valid & (~head_flagged | {LANES{wait_expired}});

  // A lane that holds a dwell start waits a bounded time for the others,
  // then drops it. This keeps a lane that is down, or one that missed the
  // flag, from filling the other FIFOs.
  always_ff @(posedge clk) begin
    if (!rst_n || aligned || !(|waiting) || wait_expired) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 1'b1;
    end
  end

  assign live_valid = (aligned & group_ready) | start;
  assign lane_pop = discard | {LANES{live_valid}};

  // continuity of the lane word counts
  logic [LANES-1:0][11:0] expected_count;
  logic                   count_error;
  logic                   flag_error;
  logic                   error;

  always_comb begin
    count_error = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_count[lane] != expected_count[lane]) begin
        count_error = 1'b1;
      end
    end
  end

  assign flag_error = (|head_flags) & ~(&head_flags);
  assign error = aligned & ((live_valid & (count_error | flag_error)) | (|lane_overflow) | ~(&lane_up));

  always_ff @(posedge clk) begin
    if (live_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        expected_count[lane] <= head_count[lane] + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      lane_error <= 1'b0;
    end else begin
      lane_error <= error;
      if (error) begin
        aligned <= 1'b0;
      end else if (start) begin
        aligned <= 1'b1;
      end
    end
  end

  // group index and dwell start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_index <= '0;
    end else if (live_valid) begin
      live_index <= live_index + INDEX_BITS'(8);
    end
  end

  assign live_dwell = live_valid & (&head_flags);

endmodule
