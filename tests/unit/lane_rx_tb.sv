// Lane capture unit test
`timescale 1ns / 1ps

module lane_rx_tb;
  import vychegda_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1.3333 clk = ~clk;

  logic [7:0]                pin_i = '0;
  logic [7:0]                pin_q = '0;
  logic                      pin_frame = 1'b0;
  logic                      wr_en;
  logic [LANE_WORD_BITS-1:0] wr_word;

  lane_rx dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pin_i     (pin_i),
    .pin_q     (pin_q),
    .pin_frame (pin_frame),
    .wr_en     (wr_en),
    .wr_word   (wr_word)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at %0t: %s", $time, message);
    end
  endtask

  // one sample per edge, changed half-way between the edges
  logic [7:0] sample_number = '0;
  bit         in_reset [256];

  function automatic logic [7:0] q_of(input logic [7:0] number);
    return number ^ 8'ha5;
  endfunction

  function automatic logic frame_of(input logic [7:0] number);
    return number % 7 == 0;
  endfunction

  always @(posedge clk or negedge clk) begin
    in_reset[sample_number] = !rst_n;
    #0.6667;
    sample_number++;
    pin_i = sample_number;
    pin_q = q_of(sample_number);
    pin_frame = frame_of(sample_number);
  end

  // checker: consecutive sample pairs, counts from 0 after each reset
  int          words = 0;
  bit          first_word = 1'b1;
  logic [7:0]  last_rise;
  logic [11:0] expected_count = '0;

  always @(posedge clk) begin
    if (wr_en) begin
      logic [7:0] rise;
      rise = wr_word[7:0];
      if (wr_word[15:8] != q_of(rise) || wr_word[23:16] != rise + 8'd1
          || wr_word[31:24] != q_of(rise + 8'd1)) begin
        fail($sformatf("word %h does not hold samples %0d and %0d", wr_word, rise, rise + 8'd1));
      end
      if (wr_word[44] != frame_of(rise) || wr_word[45] != frame_of(rise + 8'd1)) begin
        fail($sformatf("frame flags %b for samples %0d and %0d", wr_word[45:44], rise, rise + 8'd1));
      end
      if (rise[0] != 1'b0) begin
        fail($sformatf("rising-edge sample %0d is odd", rise));
      end
      if (wr_word[43:32] != expected_count) begin
        fail($sformatf("word count %0d, expected %0d", wr_word[43:32], expected_count));
      end
      if (first_word && in_reset[rise]) begin
        fail($sformatf("sample %0d captured in reset was written", rise));
      end
      if (!first_word && rise != last_rise + 8'd2) begin
        fail($sformatf("samples %0d after %0d", rise, last_rise));
      end
      first_word = 1'b0;
      last_rise = rise;
      expected_count++;
      words++;
    end
  end

  // watchdog
  initial begin
    #50us;
    $display("lane_rx: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  task automatic lane_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  initial begin
    // release the reset as the synchronizer does, just after a rising edge
    lane_cycles(3);
    #0.1;
    rst_n = 1'b1;
    $display("lane_rx: capture after reset");
    lane_cycles(300);
    $display("  %0d words", words);
    if (words < 297) begin
      fail("a word is not written every cycle");
    end

    // reset in mid-traffic
    $display("lane_rx: reset in mid-traffic");
    #0.1;
    rst_n = 1'b0;
    lane_cycles(1);
    #0.1;
    if (wr_en) begin
      fail("write during reset");
    end
    lane_cycles(4);
    first_word = 1'b1;
    expected_count = '0;
    words = 0;
    #0.1;
    rst_n = 1'b1;
    lane_cycles(1);
    #0.1;
    if (wr_en) begin
      fail("the sample taken in reset is written");
    end
    lane_cycles(5000);
    $display("  %0d words, count wrapped", words);
    if (words < 4998) begin
      fail("a word is not written every cycle after the reset");
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("lane_rx: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
