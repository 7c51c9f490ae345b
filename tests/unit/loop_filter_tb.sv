// Loop filter unit test
`timescale 1ns / 1ps

module loop_filter_tb;
  import vychegda_pkg::*;

  localparam logic [PERIOD_BITS-1:0] NOMINAL = 26'h20ccccd;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   err_valid = 1'b0;
  logic [ERR_BITS-1:0]    err = '0;
  logic                   err_header = 1'b0;
  logic                   loop_enable = 1'b1;
  logic [4:0]             kp_shift = 5'd5;
  logic [4:0]             ki_shift = 5'd12;
  logic                   clear = 1'b0;
  logic [PERIOD_BITS-1:0] period_nominal = NOMINAL;
  logic [PERIOD_BITS-1:0] period;
  logic                   corr_valid;
  logic [PERIOD_BITS-1:0] corr;

  loop_filter dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .err_valid      (err_valid),
    .err            (err),
    .err_header     (err_header),
    .loop_enable    (loop_enable),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .period_nominal (period_nominal),
    .clear          (clear),
    .period         (period),
    .corr_valid     (corr_valid),
    .corr           (corr)
  );

  always #0.4445 clk = ~clk;

  int errors = 0;

  // one error in, then check the correction and period two cycles later
  task automatic apply(input int value, input bit expect_corr, input int expected_corr,
                       input int expected_period);
    @(negedge clk);
    err_valid = 1'b1;
    err = 16'(value);
    @(negedge clk);
    err_valid = 1'b0;
    @(negedge clk);
    if (corr_valid !== expect_corr) begin
      $display("loop_filter_tb: error %0d gives corr_valid %0b", value, corr_valid);
      errors++;
    end else if (expect_corr && $signed(corr) != expected_corr) begin
      $display("loop_filter_tb: error %0d gives correction %0d, expected %0d", value, $signed(corr), expected_corr);
      errors++;
    end
    if (period != PERIOD_BITS'(expected_period)) begin
      $display("loop_filter_tb: error %0d gives period 0x%0h, expected 0x%0h", value, period, expected_period);
      errors++;
    end
    @(negedge clk);
    if (corr_valid) begin
      $display("loop_filter_tb: correction repeated");
      errors++;
    end
  endtask

  // the model's cycle-by-cycle vectors from reset, outputs two cycles later
  task automatic run_model_vectors();
    int file;
    int count;
    string line;
    logic valid_in, header_in, enable_in, clear_in, valid_out;
    logic [15:0] err_in;
    logic [4:0] kp_in, ki_in;
    logic [25:0] nominal_in, corr_out, period_out;
    logic take_valid [$];
    logic [15:0] take_err [$];
    logic take_header [$];
    logic take_enable [$];
    logic take_clear [$];
    logic [4:0] take_kp [$];
    logic [4:0] take_ki [$];
    logic [25:0] take_nominal [$];
    logic [25:0] want_corr [$];
    logic [25:0] want_period [$];
    logic        want_valid [$];

    file = $fopen("tests/cases/loop_filter.txt", "r");
    if (file == 0) begin
      $display("loop_filter_tb: cannot read tests/cases/loop_filter.txt");
      errors++;
      return;
    end
    @(negedge clk);
    rst_n = 1'b0;
    err_valid = 1'b0;
    err_header = 1'b0;
    clear = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h", valid_in, err_in, header_in, enable_in,
                  clear_in, kp_in, ki_in, nominal_in, valid_out, corr_out, period_out) != 11) begin
        continue;
      end
      take_valid.push_back(valid_in);
      take_err.push_back(err_in);
      take_header.push_back(header_in);
      take_enable.push_back(enable_in);
      take_clear.push_back(clear_in);
      take_kp.push_back(kp_in);
      take_ki.push_back(ki_in);
      take_nominal.push_back(nominal_in);
      want_valid.push_back(valid_out);
      want_corr.push_back(corr_out);
      want_period.push_back(period_out);
      count++;
    end

    // The filter registers the shift amounts, so each line's shifts are
    // presented one cycle ahead of its error.
    kp_shift = take_kp[0];
    ki_shift = take_ki[0];
    @(negedge clk);
    for (int index = 0; index < count; index++) begin
      err_valid = take_valid[index];
      err = take_err[index];
      err_header = take_header[index];
      loop_enable = take_enable[index];
      clear = take_clear[index];
      period_nominal = take_nominal[index];
      if (index + 1 < count) begin
        kp_shift = take_kp[index+1];
        ki_shift = take_ki[index+1];
      end
      @(negedge clk);
      if (index >= 1) begin
        if (corr_valid !== want_valid[index-1] || (corr_valid && corr !== want_corr[index-1])
            || period !== want_period[index-1]) begin
          $display("loop_filter_tb: model line %0d gives %0b %h %h, expected %0b %h %h", index - 1,
                   corr_valid, corr, period, want_valid[index-1], want_corr[index-1], want_period[index-1]);
          errors++;
        end
      end
    end
    $fclose(file);
    $display("loop_filter_tb: %0d cycles of model vectors", count);
    if (count == 0) begin
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    $display("loop_filter_tb: positive error, KP_SHIFT 5, KI_SHIFT 12");
    apply(100, 1, 100 * 65536 / 32, NOMINAL + 1600);

    $display("loop_filter_tb: negative error cancels the integrator");
    apply(-100, 1, -204800, NOMINAL);

    $display("loop_filter_tb: shifts round towards minus infinity");
    kp_shift <= 5'd20;
    ki_shift <= 5'd20;
    apply(-1, 1, -1, NOMINAL - 1);

    $display("loop_filter_tb: correction saturates to s26");
    kp_shift <= 5'd0;
    ki_shift <= 5'd31;
    apply(32767, 1, 33554431, NOMINAL - 1);
    apply(-32768, 1, -33554432, NOMINAL - 2);

    $display("loop_filter_tb: integrator and period saturate");
    ki_shift <= 5'd0;
    apply(32767, 1, 33554431, 67108863);
    ki_shift <= 5'd1;
    apply(-32768, 1, -33554432, NOMINAL - 33554432);
    apply(-32768, 1, -33554432, NOMINAL - 33554432);

    $display("loop_filter_tb: clear empties the integrator");
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    @(negedge clk);
    if (period != NOMINAL) begin
      $display("loop_filter_tb: period 0x%0h after clear", period);
      errors++;
    end
    repeat (22) @(negedge clk);

    $display("loop_filter_tb: errors are ignored with the loop off");
    loop_enable <= 1'b0;
    kp_shift <= 5'd5;
    ki_shift <= 5'd12;
    apply(1000, 0, 0, NOMINAL);
    loop_enable <= 1'b1;
    apply(1000, 1, 2048000, NOMINAL + 16000);

    $display("loop_filter_tb: a header error moves P but not the integrator");
    err_header = 1'b1;
    apply(-1000, 1, -2048000, NOMINAL + 16000);
    err_header = 1'b0;
    apply(-1000, 1, -2048000, NOMINAL);

    $display("loop_filter_tb: the integrator holds for 22 cycles after a clear");
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    for (int cycle = 1; cycle <= 22; cycle++) begin
      err_valid = 1'b1;
      err = 16'd1000;
      @(negedge clk);
    end
    err_valid = 1'b0;
    repeat (2) @(negedge clk);
    if (period != NOMINAL) begin
      $display("loop_filter_tb: period 0x%0h after errors in the hold", period);
      errors++;
    end
    apply(1000, 1, 2048000, NOMINAL + 16000);

    run_model_vectors();

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #10000;
    $display("loop_filter_tb: timeout");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
