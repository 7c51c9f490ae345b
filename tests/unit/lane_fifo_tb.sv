// Lane FIFO unit test
`timescale 1ns / 1ps

module lane_fifo_tb;
  import vychegda_pkg::*;

  // lane clock slightly off three core cycles, so the phase drifts
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  bit   wr_clk_on = 1'b1;

  always #0.4445 rd_clk = ~rd_clk;

  always begin
    #1.3321;
    if (wr_clk_on) begin
      wr_clk = ~wr_clk;
    end
  end

  // raw resets, synchronized per domain as in the top level
  logic rst_lane_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic wr_rst_n;
  logic rd_rst_n;

  reset_sync u_wr_reset (
    .clk       (wr_clk),
    .rst_in_n  (rst_lane_n & rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (wr_rst_n)
  );

  reset_sync u_rd_reset (
    .clk       (rd_clk),
    .rst_in_n  (rst_lane_n & rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (rd_rst_n)
  );

  logic                      wr_en = 1'b0;
  logic [LANE_WORD_BITS-1:0] wr_word = '0;
  logic                      rd_pop = 1'b0;
  logic                      rd_valid;
  logic [LANE_WORD_BITS-1:0] rd_word;
  logic                      lane_up;
  logic                      overflow;

  lane_fifo dut (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (wr_en),
    .wr_word  (wr_word),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_pop   (rd_pop),
    .rd_valid (rd_valid),
    .rd_word  (rd_word),
    .lane_up  (lane_up),
    .overflow (overflow)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at %0t: %s", $time, message);
    end
  endtask

  // writer: a word every lane cycle out of reset, numbered within an epoch
  bit          writer_on = 1'b1;
  realtime     first_write_time = -1;
  logic [13:0] epoch = '0;
  logic [31:0] sequence_number = '0;
  int          written = 0;

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      sequence_number <= '0;
      wr_en <= 1'b0;
    end else begin
      wr_en <= writer_on;
      wr_word <= {epoch, sequence_number};
      if (wr_en && first_write_time < 0) begin
        first_write_time = $realtime;
      end
      if (writer_on) begin
        sequence_number <= sequence_number + 1;
        written++;
      end
    end
  end

  // reader: pops at random, checks order and counts the words dropped
  int          pop_percent = 100;
  logic [31:0] expected_number = '0;
  logic [13:0] expected_epoch = '0;
  int          popped = 0;
  int          dropped = 0;
  int          overflows = 0;
  int          first_pop_delay = -1;
  bit          check_on = 1'b1;

  always @(posedge rd_clk) begin
    if (rd_valid && !lane_up) begin
      fail("head valid while the lane is down");
    end
    if (overflow) begin
      overflows++;
    end

    // a pop in a cycle that the read side spends in reset is ignored
    if (rd_pop && rd_rst_n) begin
      if (!rd_valid) begin
        fail("pop without a head word");
      end else if (check_on) begin
        if (rd_word[45:32] != expected_epoch) begin
          fail($sformatf("word of epoch %0d after the reset to epoch %0d", rd_word[45:32], expected_epoch));
        end else if (rd_word[31:0] < expected_number) begin
          fail($sformatf("word %0d after word %0d", rd_word[31:0], expected_number - 1));
        end else begin
          dropped += int'(rd_word[31:0] - expected_number);
        end
        expected_number = rd_word[31:0] + 1;
      end
      if (first_pop_delay < 0) begin
        first_pop_delay = int'(($realtime - first_write_time) / 0.8889);
      end
      popped++;
    end
  end

  always @(negedge rd_clk) begin
    rd_pop = rd_valid && ($urandom_range(99) < pop_percent);
  end

  // watchdog
  initial begin
    #100us;
    $display("lane_fifo: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  // stimulus changes at the falling edge, away from the checks
  task automatic core_cycles(input int count);
    repeat (count) begin
      @(negedge rd_clk);
    end
  endtask

  // start a new epoch: the reader expects word 0 of it next
  task automatic new_epoch();
    epoch++;
    expected_epoch = epoch;
    expected_number = '0;
    first_pop_delay = -1;
    first_write_time = -1;
  endtask

  task automatic expect_equal(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      fail($sformatf("%s: %0d, expected %0d", what, seen, wanted));
    end
  endtask

  int popped_start;
  int written_start;
  real rate;

  initial begin
    core_cycles(4);
    rst_core_n = 1'b1;
    rst_lane_n = 1'b1;

    // stream at the lane rate
    $display("lane_fifo: streaming");
    core_cycles(40);
    popped_start = popped;
    written_start = written;
    core_cycles(3000);
    rate = real'(popped - popped_start) / real'(written - written_start);
    $display("  %0d words written, %0d popped, ratio %.3f", written - written_start,
             popped - popped_start, rate);
    if (rate < 0.99 || rate > 1.01) begin
      fail("the reader does not keep up with the lane");
    end
    expect_equal("dropped words", dropped, 0);
    expect_equal("overflow pulses", overflows, 0);

    // stall the reader until words are dropped
    $display("lane_fifo: overflow");
    pop_percent = 0;
    core_cycles(300);
    pop_percent = 100;
    core_cycles(200);
    $display("  %0d words dropped, %0d overflow pulses", dropped, overflows);
    if (dropped == 0) begin
      fail("a full FIFO dropped nothing");
    end
    expect_equal("overflow pulses", overflows, dropped);

    // slow reader: dropped words are all reported
    pop_percent = 25;
    core_cycles(2000);
    pop_percent = 100;
    core_cycles(200);
    expect_equal("overflow pulses", overflows, dropped);

    // lane reset alone in mid-traffic
    $display("lane_fifo: lane reset in mid-traffic");
    pop_percent = 60;
    core_cycles(51);
    rst_lane_n = 1'b0;
    new_epoch();
    core_cycles(3);
    if (rd_valid) begin
      fail("head valid during the lane reset");
    end
    core_cycles(20);
    if (lane_up) begin
      fail("lane up during the lane reset");
    end
    rst_lane_n = 1'b1;
    pop_percent = 100;
    core_cycles(200);
    $display("  first word popped %0d core cycles after it was written", first_pop_delay);
    if (first_pop_delay < 0 || first_pop_delay > 6) begin
      fail("no prompt pop after the lane reset");
    end
    expect_equal("overflow pulses", overflows, dropped);

    // core reset alone in mid-traffic
    $display("lane_fifo: core reset in mid-traffic");
    pop_percent = 60;
    core_cycles(77);
    rst_core_n = 1'b0;
    new_epoch();
    core_cycles(30);
    rst_core_n = 1'b1;
    pop_percent = 100;
    core_cycles(200);
    $display("  first word popped %0d core cycles after it was written", first_pop_delay);
    if (first_pop_delay < 0 || first_pop_delay > 6) begin
      fail("no prompt pop after the core reset");
    end

    // short reset pulse
    $display("lane_fifo: short lane reset pulse");
    core_cycles(33);
    rst_lane_n = 1'b0;
    new_epoch();
    #0.3;
    rst_lane_n = 1'b1;
    core_cycles(200);
    if (first_pop_delay < 0) begin
      fail("no word after a short reset");
    end

    // Lane clock stopped during its reset, with the write pointer ahead of
    // the read pointer: the core side must not see the old pointer.
    $display("lane_fifo: lane clock stopped during its reset");
    pop_percent = 0;
    core_cycles(60);
    while (!dut.overflow_toggle) begin
      core_cycles(1);
    end
    @(negedge wr_clk);
    wr_clk_on = 1'b0;
    rst_lane_n = 1'b0;
    new_epoch();
    overflows = 0;
    dropped = 0;
    core_cycles(10);
    rst_lane_n = 1'b1;
    pop_percent = 100;
    core_cycles(500);
    if (lane_up) begin
      fail("lane up while its clock is stopped");
    end
    if (first_pop_delay >= 0) begin
      fail("words read while the lane clock is stopped");
    end
    expect_equal("overflow pulses while stopped", overflows, 0);
    wr_clk_on = 1'b1;
    core_cycles(300);
    if (!lane_up) begin
      fail("lane not up after its clock restarted");
    end
    if (first_pop_delay < 0) begin
      fail("no word after the clock restarted");
    end
    expect_equal("overflow pulses after the restart", overflows, 0);
    expect_equal("dropped words after the restart", dropped, 0);

    // core reset while the lane clock is stopped
    $display("lane_fifo: core reset while the lane clock is stopped");
    @(negedge wr_clk);
    wr_clk_on = 1'b0;
    rst_core_n = 1'b0;
    new_epoch();
    core_cycles(10);
    rst_core_n = 1'b1;
    core_cycles(100);
    if (lane_up || rd_valid) begin
      fail("lane up after a core reset with its clock stopped");
    end
    wr_clk_on = 1'b1;
    core_cycles(300);
    if (first_pop_delay < 0) begin
      fail("no word after the clock restarted");
    end
    expect_equal("overflow pulses", overflows, 0);
    expect_equal("dropped words", dropped, 0);

    $display("lane_fifo: %0d words popped in total", popped);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("lane_fifo: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
