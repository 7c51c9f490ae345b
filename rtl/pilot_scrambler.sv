// Pilot scrambling phase
module pilot_scrambler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic             advance,
  input  logic [17:0]      scramble_x,
  input  logic [17:0]      scramble_xs,
  input  logic [17:0]      scramble_ys,
  output logic [1:0][1:0]  phase
);

  localparam logic [17:0] Y_START = 18'h3FFFF;

  // each register holds the next 18 bits of its sequence, bit 0 first
  logic [17:0] x_state;
  logic [17:0] xs_state;
  logic [17:0] y_state;
  logic [17:0] ys_state;

  function automatic logic [17:0] step_x(input logic [17:0] state);
    return {state[0] ^ state[7], state[17:1]};
  endfunction

  function automatic logic [17:0] step_y(input logic [17:0] state);
    return {state[0] ^ state[5] ^ state[7] ^ state[10], state[17:1]};
  endfunction

  // load the code's starting states, or move on two symbols
  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      x_state <= scramble_x;
      xs_state <= scramble_xs;
      y_state <= Y_START;
      ys_state <= scramble_ys;
    end else if (advance) begin
      x_state <= step_x(step_x(x_state));
      xs_state <= step_x(step_x(xs_state));
      y_state <= step_y(step_y(y_state));
      ys_state <= step_y(step_y(ys_state));
    end
  end

  // R(i) = 2 z(i + 131072) + z(i) for the two symbols at hand
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    assign phase[slot] = {xs_state[slot] ^ ys_state[slot], x_state[slot] ^ y_state[slot]};
  end

endmodule
