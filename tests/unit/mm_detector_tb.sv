// Timing error detector unit test
`timescale 1ns / 1ps

module mm_detector_tb;
  import vychegda_pkg::*;

  localparam int LATENCY = 5;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic [1:0]               in_valid = '0;
  logic [1:0][SYM_BITS-1:0] in_y_i = '0;
  logic [1:0][SYM_BITS-1:0] in_y_q = '0;
  logic [1:0][SYM_BITS-1:0] in_d_i = '0;
  logic [1:0][SYM_BITS-1:0] in_d_q = '0;
  logic [1:0]               in_dwell_first = '0;
  logic [1:0]               in_header = '0;
  logic                     err_valid;
  logic [ERR_BITS-1:0]      err;
  logic                     err_header;

  mm_detector dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_y_i         (in_y_i),
    .in_y_q         (in_y_q),
    .in_d_i         (in_d_i),
    .in_d_q         (in_d_q),
    .in_dwell_first (in_dwell_first),
    .in_header      (in_header),
    .err_valid      (err_valid),
    .err            (err),
    .err_header     (err_header)
  );

  always #0.4445 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int expected_cycle [$];
  int expected_value [$];
  bit expected_header [$];

  // header tags of the next send and the flag that its error must carry
  logic [1:0] header_next = '0;
  bit         header_expect = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // present one cycle of symbols; an error is expected when expect_error is set
  task automatic send(input logic [1:0] valid, input logic [1:0] dwell,
                      input int y0_i, input int y0_q, input int d0_i, input int d0_q,
                      input int y1_i, input int y1_q, input int d1_i, input int d1_q,
                      input bit expect_error, input int value);
    in_valid <= valid;
    in_dwell_first <= dwell;
    in_header <= header_next;
    in_y_i <= {12'(y1_i), 12'(y0_i)};
    in_y_q <= {12'(y1_q), 12'(y0_q)};
    in_d_i <= {12'(d1_i), 12'(d0_i)};
    in_d_q <= {12'(d1_q), 12'(d0_q)};
    if (expect_error) begin
      expected_cycle.push_back(cycle + LATENCY);
      expected_value.push_back(value);
      expected_header.push_back(header_expect);
    end
    @(negedge clk);
    in_valid <= '0;
    in_header <= '0;
    in_dwell_first <= '0;
  endtask

  always @(posedge clk) begin
    if (rst_n && err_valid) begin
      if (expected_cycle.size() == 0 || expected_cycle[0] != cycle) begin
        $display("mm_detector_tb: unexpected error %0d in cycle %0d", $signed(err), cycle);
        errors++;
      end else begin
        if ($signed(err) != expected_value[0]) begin
          $display("mm_detector_tb: error %0d in cycle %0d, expected %0d", $signed(err), cycle, expected_value[0]);
          errors++;
        end else if (err_header !== expected_header[0]) begin
          $display("mm_detector_tb: header flag %0b in cycle %0d, expected %0b", err_header, cycle, expected_header[0]);
          errors++;
        end else begin
          $display("mm_detector_tb: error %0d in cycle %0d as expected", $signed(err), cycle);
        end
        void'(expected_cycle.pop_front());
        void'(expected_value.pop_front());
        void'(expected_header.pop_front());
      end
    end else if (rst_n && expected_cycle.size() != 0 && expected_cycle[0] == cycle) begin
      $display("mm_detector_tb: missing error in cycle %0d", cycle);
      errors++;
      void'(expected_cycle.pop_front());
      void'(expected_value.pop_front());
      void'(expected_header.pop_front());
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    $display("mm_detector_tb: a dwell's first symbol has no predecessor");
    send(2'b01, 2'b01, 1000, 0, 1000, 0, 0, 0, 0, 0, 0, 0);

    $display("mm_detector_tb: pair with the previous cycle, 1e6 / 1024");
    send(2'b01, 2'b00, 2000, 0, 1000, 0, 0, 0, 0, 0, 1, 976);

    $display("mm_detector_tb: pairs span idle cycles, both lanes summed and floored");
    repeat (2) @(negedge clk);
    send(2'b11, 2'b00, 1000, 0, 1000, 0, -700, 1500, -1000, 1000, 1, -684);

    $display("mm_detector_tb: quadrature parts");
    send(2'b01, 2'b00, 300, -1200, -500, 500, 0, 0, 0, 0, 1, -2540);

    $display("mm_detector_tb: a new dwell drops the pair across its start");
    send(2'b11, 2'b01, 1500, 0, 1000, 0, 500, 0, 1000, 0, 1, -977);

    $display("mm_detector_tb: extreme products");
    send(2'b11, 2'b00, 2047, 2047, 2047, 2047, 2047, 2047, -2048, -2048, 1, 17371);

    $display("mm_detector_tb: an error with a header symbol in any pair is marked");
    header_next = 2'b01;
    header_expect = 1'b1;
    send(2'b01, 2'b00, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0);
    header_next = 2'b00;
    send(2'b01, 2'b00, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0);
    header_expect = 1'b0;
    send(2'b11, 2'b00, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0);
    header_next = 2'b10;
    header_expect = 1'b1;
    send(2'b11, 2'b00, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0);
    header_next = 2'b00;
    send(2'b11, 2'b00, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0);
    header_expect = 1'b0;
    send(2'b01, 2'b00, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0);
    header_next = 2'b10;
    send(2'b11, 2'b10, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0);

    repeat (LATENCY + 3) @(posedge clk);
    if (expected_cycle.size() != 0) begin
      $display("mm_detector_tb: %0d errors never came", expected_cycle.size());
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1000;
    $display("mm_detector_tb: timeout");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
