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
  int total;
  int sent_at [$];
  logic [63:0] vector_samples [$];
  logic [9:0]  vector_mu [$];
  logic [11:0] vector_i [$];
  logic [11:0] vector_q [$];

  // collect the vectors of this bench, then the model's
  task automatic load_vectors();
    int file;
    int fields;
    string line;
    logic [7:0] part [8];
    logic [9:0] mu;
    logic [11:0] y_i;
    logic [11:0] y_q;

    for (int index = 0; index < FARROW_COUNT; index++) begin
      vector_samples.push_back(FARROW_SAMPLES[index]);
      vector_mu.push_back(FARROW_MU[index]);
      vector_i.push_back(FARROW_I[index]);
      vector_q.push_back(FARROW_Q[index]);
    end
    file = $fopen("tests/cases/farrow_interp.txt", "r");
    if (file == 0) begin
      $display("farrow_interp_tb: cannot read tests/cases/farrow_interp.txt");
      errors++;
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h", part[0], part[1], part[2], part[3],
                       part[4], part[5], part[6], part[7], mu, y_i, y_q);
      if (fields != 11) begin
        continue;
      end
      vector_samples.push_back({part[7], part[3], part[6], part[2], part[5], part[1], part[4], part[0]});
      vector_mu.push_back(mu);
      vector_i.push_back(y_i);
      vector_q.push_back(y_q);
    end
    $fclose(file);
    $display("farrow_interp_tb: %0d vectors, %0d from the model", vector_mu.size(), vector_mu.size() - FARROW_COUNT);
  endtask

  // drive every vector, with a gap now and then
  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    load_vectors();
    total = vector_mu.size();
    while (sent < total) begin
      if (sent % 7 == 3 && in_valid) begin
        in_valid <= 1'b0;
      end else begin
        in_valid <= 1'b1;
        in_samples <= vector_samples[sent];
        in_mu <= vector_mu[sent];
        in_tag <= 16'(sent);
        sent_at.push_back(cycle);
        sent++;
      end
      @(negedge clk);
    end
    in_valid <= 1'b0;
    repeat (LATENCY + 3) @(posedge clk);
    if (checked != total || total <= FARROW_COUNT) begin
      $display("farrow_interp_tb: %0d of %0d results seen", checked, total);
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
      if (out_i != vector_i[checked] || out_q != vector_q[checked]) begin
        $display("farrow_interp_tb: vector %0d mu %0d gives %0d %0d, expected %0d %0d",
                 checked, vector_mu[checked], $signed(out_i), $signed(out_q),
                 $signed(vector_i[checked]), $signed(vector_q[checked]));
        errors++;
      end
      checked++;
      if (checked % 500 == 0) begin
        $display("farrow_interp_tb: %0d results checked", checked);
      end
    end
  end

  initial begin
    #20000;
    $display("farrow_interp_tb: timeout");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
