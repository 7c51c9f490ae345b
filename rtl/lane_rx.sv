// Lane capture
module lane_rx
  import vychegda_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [7:0]                pin_i,
  input  logic [7:0]                pin_q,
  input  logic                      pin_frame,
  output logic                      wr_en,
  output logic [LANE_WORD_BITS-1:0] wr_word
);

  // pin registers, one per edge
  logic [7:0] rise_i;
  logic [7:0] rise_q;
  logic       rise_frame;
  logic [7:0] fall_i;
  logic [7:0] fall_q;
  logic       fall_frame;

  always_ff @(posedge clk) begin
    rise_i <= pin_i;
    rise_q <= pin_q;
    rise_frame <= pin_frame;
  end

  always_ff @(negedge clk) begin
    fall_i <= pin_i;
    fall_q <= pin_q;
    fall_frame <= pin_frame;
  end

  // The rising-edge sample of the first cycle after release was taken in
  // reset, so the first word is written one cycle later.
  logic        started;
  logic [11:0] word_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // pack and write one word per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      word_count <= '0;
    end else begin
      wr_en <= started;
      if (started) begin
        word_count <= word_count + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_word <= {fall_frame, rise_frame, word_count, fall_q, fall_i, rise_q, rise_i};
  end

endmodule
