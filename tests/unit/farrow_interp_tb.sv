// Interpolator unit test
`timescale 1ns / 1ps

module farrow_interp_tb;
  import vychegda_pkg::*;

  `include "tests/unit/farrow_interp_vectors.svh"

  localparam int LATENCY = 5;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [63:0]          in_samples = '0;
  logic [MU_BITS-1:0]   in_mu = '0;
  logic [15:0]          in_tag = '0;
  logic                 out_valid;
  logic [SYM_BITS-1:0]  out_i;
  logic [SYM_BITS-1:0]  out_q;
  logic [15:0]          out_tag;

  farrow_interp #(
    .TAG_WIDTH (16)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_samples (in_samples),
    .in_mu      (in_mu),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_tag    (out_tag)
  );

  always #0.444 clk = ~clk;

  int errors = 0;
  int checked = 0;
  int sent = 0;
  int cycle = 0;
  int sent_at [FARROW_COUNT];

  // drive every vector, with a gap now and then
  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    $display("farrow_interp_tb: sending %0d vectors", FARROW_COUNT);
    while (sent < FARROW_COUNT) begin
      if (sent % 7 == 3 && in_valid) begin
        in_valid <= 1'b0;
      end else begin
        in_valid <= 1'b1;
        in_samples <= FARROW_SAMPLES[sent];
        in_mu <= FARROW_MU[sent];
        in_tag <= 16'(sent);
        sent_at[sent] = cycle;
        sent++;
      end
      @(negedge clk);
    end
    in_valid <= 1'b0;
    repeat (LATENCY + 3) @(posedge clk);
    if (checked != FARROW_COUNT) begin
      $display("farrow_interp_tb: only %0d of %0d results seen", checked, FARROW_COUNT);
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // check results, order and latency
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      if (out_tag != 16'(checked)) begin
        $display("farrow_interp_tb: result %0d carries tag %0d", checked, out_tag);
        errors++;
      end else if (cycle - sent_at[checked] != LATENCY) begin
        $display("farrow_interp_tb: result %0d after %0d cycles", checked, cycle - sent_at[checked]);
        errors++;
      end
      if (out_i != FARROW_I[checked] || out_q != FARROW_Q[checked]) begin
        $display("farrow_interp_tb: vector %0d mu %0d gives %0d %0d, expected %0d %0d",
                 checked, FARROW_MU[checked], $signed(out_i), $signed(out_q),
                 $signed(FARROW_I[checked]), $signed(FARROW_Q[checked]));
        errors++;
      end
      checked++;
      if (checked % 100 == 0) begin
        $display("farrow_interp_tb: %0d results checked", checked);
      end
    end
  end

  initial begin
    #10000;
    $display("farrow_interp_tb: timeout");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
