// pilot_scrambler unit test
`timescale 1ns / 1ps

module pilot_scrambler_tb;

  localparam realtime CLOCK_HALF = 0.4445;
  localparam int SHIFT = 131072;
  localparam int CHECKED = 4000;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            load = 1'b0;
  logic            advance = 1'b0;
  logic [17:0]     scramble_x = '0;
  logic [17:0]     scramble_xs = '0;
  logic [17:0]     scramble_ys = '0;
  logic [1:0][1:0] phase;

  pilot_scrambler dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (load),
    .advance     (advance),
    .scramble_x  (scramble_x),
    .scramble_xs (scramble_xs),
    .scramble_ys (scramble_ys),
    .phase       (phase)
  );

  always #(CLOCK_HALF) clk = ~clk;

  // the DVB-S2 sequences, written out from their recurrences
  bit x_sequence [];
  bit y_sequence [];
  int errors = 0;

  function automatic logic [17:0] window(ref bit source [], input int start);
    logic [17:0] state;
    for (int k = 0; k < 18; k++) begin
      state[k] = source[start + k];
    end
    return state;
  endfunction

  task automatic check_code(input int code_number);
    int length;
    length = SHIFT + code_number + CHECKED + 20;
    x_sequence = new[length];
    y_sequence = new[length];
    x_sequence[0] = 1'b1;
    for (int i = 1; i < 18; i++) x_sequence[i] = 1'b0;
    for (int i = 0; i < 18; i++) y_sequence[i] = 1'b1;
    for (int i = 0; i + 18 < length; i++) begin
      x_sequence[i+18] = x_sequence[i+7] ^ x_sequence[i];
      y_sequence[i+18] = y_sequence[i+10] ^ y_sequence[i+7] ^ y_sequence[i+5] ^ y_sequence[i];
    end

    scramble_x = window(x_sequence, code_number);
    scramble_xs = window(x_sequence, code_number + SHIFT);
    scramble_ys = window(y_sequence, SHIFT);
    $display("pilot_scrambler_tb: code number %0d, states %05h %05h %05h",
             code_number, scramble_x, scramble_xs, scramble_ys);

    @(posedge clk);
    load <= 1'b1;
    @(posedge clk);
    load <= 1'b0;
    for (int i = 0; i < CHECKED; i += 2) begin
      @(negedge clk);
      for (int slot = 0; slot < 2; slot++) begin
        logic [1:0] expected;
        expected[0] = x_sequence[i + slot + code_number] ^ y_sequence[i + slot];
        expected[1] = x_sequence[i + slot + code_number + SHIFT] ^ y_sequence[i + slot + SHIFT];
        if (phase[slot] !== expected) begin
          if (errors < 10) begin
            $display("pilot_scrambler_tb: R(%0d) is %0d, expected %0d", i + slot, phase[slot], expected);
          end
          errors++;
        end
      end
      // hold for a cycle now and then, as the trial position does
      @(posedge clk);
      advance <= 1'b1;
      @(posedge clk);
      advance <= 1'b0;
      if (i % 6 == 0) @(posedge clk);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    check_code(0);
    check_code(1);
    check_code(1000);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("pilot_scrambler_tb: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("pilot_scrambler_tb: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
