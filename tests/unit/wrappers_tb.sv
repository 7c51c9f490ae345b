// Synchronizer, reset and clock gate unit test
`timescale 1ns / 1ps

module wrappers_tb;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("  error at %0t: %s", $time, message);
  endtask

  // reset synchronizer
  logic rst_in_n = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_out_n;

  reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_out_n)
  );

  // synchronizer
  logic       sync_rst_n = 1'b0;
  logic [2:0] d = '0;
  logic [2:0] q;

  sync_bit #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (d),
    .q     (q)
  );

  // clock gate
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    gated_edges++;
  end

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #0.1;
  endtask

  // watchdog
  initial begin
    #1us;
    $display("wrappers: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    $display("wrappers: reset synchronizer");
    cycles(3);
    if (rst_out_n !== 1'b0) begin
      fail("reset released while asserted");
    end
    #0.2;
    rst_in_n = 1'b1;
    cycles(1);
    if (rst_out_n !== 1'b0) begin
      fail("reset released after one edge");
    end
    cycles(1);
    if (rst_out_n !== 1'b1) begin
      fail("reset not released after two edges");
    end

    // assert between edges, with no clock edge needed
    #0.2;
    rst_in_n = 1'b0;
    #0.01;
    if (rst_out_n !== 1'b0) begin
      fail("reset not asserted at once");
    end
    #0.2;
    rst_in_n = 1'b1;
    cycles(2);

    // test mode passes the pin straight through
    scan_mode = 1'b1;
    rst_in_n = 1'b0;
    #0.01;
    if (rst_out_n !== 1'b0) begin
      fail("scan_mode does not pass the reset low");
    end
    rst_in_n = 1'b1;
    #0.01;
    if (rst_out_n !== 1'b1) begin
      fail("scan_mode does not pass the reset high");
    end
    scan_mode = 1'b0;

    $display("wrappers: synchronizer");
    d = 3'b101;
    cycles(2);
    if (q !== 3'b000) begin
      fail("synchronizer passes data in reset");
    end
    sync_rst_n = 1'b1;
    cycles(1);
    if (q !== 3'b000) begin
      fail("synchronizer passes data after one edge");
    end
    cycles(1);
    if (q !== 3'b101) begin
      fail("synchronizer does not pass data after two edges");
    end
    sync_rst_n = 1'b0;
    cycles(1);
    if (q !== 3'b000) begin
      fail("synchronizer not cleared by its reset");
    end

    $display("wrappers: clock gate");
    cycles(1);
    gated_edges = 0;
    cycles(5);
    if (gated_edges != 0) begin
      fail("gated clock runs while disabled");
    end
    #0.3;
    enable = 1'b1;
    cycles(5);
    if (gated_edges != 5) begin
      fail($sformatf("%0d gated edges in five cycles", gated_edges));
    end
    #0.3;
    enable = 1'b0;
    gated_edges = 0;
    cycles(3);
    #0.3;
    test_enable = 1'b1;
    cycles(4);
    if (gated_edges != 4) begin
      fail("test_enable does not open the gate");
    end

    // an enable that changes while the clock is high must not cut the pulse
    test_enable = 1'b0;
    enable = 1'b1;
    @(posedge clk);
    #0.2;
    enable = 1'b0;
    #0.1;
    if (gclk !== 1'b1) begin
      fail("gated clock pulse cut short");
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("wrappers: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
