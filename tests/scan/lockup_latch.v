// Lockup latch model
`timescale 1ns / 1ps

// The Liberty model opens the latch in the same step as the falling clock edge,
// so a falling-edge flip-flop behind it would take the new bit. The output
// follows 10 ps late, as in the cell, and that flip-flop keeps the old one.
module DLLx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  output reg Q
);

  always @(CLK or D) begin
    if (!CLK) begin
      Q <= #0.01 D;
    end
  end

endmodule
