// Slicer unit test
`timescale 1ns / 1ps

module apsk_slicer_tb;
  import vychegda_pkg::*;

  `include "tests/unit/apsk_slicer_vectors.svh"

  localparam int LATENCY = 12;
  localparam int PHASE_DELAY = 5;
  localparam int SWAP_DELAY = 5;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  in_valid = 1'b0;
  logic [SYM_BITS-1:0]   in_i = '0;
  logic [SYM_BITS-1:0]   in_q = '0;
  logic                  in_header = 1'b0;
  logic                  in_first = 1'b0;
  logic                  in_dwell_first = 1'b0;
  logic                  in_frame_header = 1'b0;
  logic [PHASE_BITS-1:0] phase = '0;
  logic [PARAM_BITS-1:0] params = SLICER_PARAMS_A;
  logic [9:0]            header_radius = SLICER_HEADER_RADIUS;
  logic                  params_swap;
  logic                  out_valid;
  logic [SYM_BITS-1:0]   out_y_i;
  logic [SYM_BITS-1:0]   out_y_q;
  logic [SYM_BITS-1:0]   out_d_i;
  logic [SYM_BITS-1:0]   out_d_q;
  logic                  out_dwell_first;
  logic                  out_frame_header;

  apsk_slicer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .in_header       (in_header),
    .in_first        (in_first),
    .in_dwell_first  (in_dwell_first),
    .in_frame_header (in_frame_header),
    .phase           (phase),
    .params          (params),
    .header_radius   (header_radius),
    .params_swap     (params_swap),
    .out_valid       (out_valid),
    .out_y_i         (out_y_i),
    .out_y_q         (out_y_q),
    .out_d_i         (out_d_i),
    .out_d_q         (out_d_q),
    .out_dwell_first (out_dwell_first),
    .out_frame_header(out_frame_header)
  );

  always #0.4445 clk = ~clk;

  int errors = 0;
  int checked = 0;
  int cycle = 0;
  int swaps = 0;
  bit started = 1'b0;

  // count edges from the first symbol's capture
  always @(posedge clk) begin
    if (started) begin
      cycle <= cycle + 1;
    end
  end

  // one symbol a cycle; the phase follows each symbol by five cycles
  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    $display("apsk_slicer_tb: sending %0d symbols", SLICER_COUNT);
    started = 1'b1;
    for (int index = 0; index < SLICER_COUNT + LATENCY + 2; index++) begin
      in_valid <= index < SLICER_COUNT;
      if (index < SLICER_COUNT) begin
        in_i <= SLICER_Y_I[index];
        in_q <= SLICER_Y_Q[index];
        in_header <= SLICER_HEADER[index][0];
        in_first <= index == SLICER_SWAP_AT;
        in_dwell_first <= index % 5 == 0;
        in_frame_header <= index % 3 == 1;
      end
      if (index >= PHASE_DELAY && index - PHASE_DELAY < SLICER_COUNT) begin
        phase <= SLICER_PHASE[index-PHASE_DELAY];
      end
      @(negedge clk);
    end
    if (checked != SLICER_COUNT) begin
      $display("apsk_slicer_tb: only %0d of %0d decisions seen", checked, SLICER_COUNT);
      errors++;
    end
    run_model_vectors();
    if (swaps != 1) begin
      $display("apsk_slicer_tb: %0d parameter swaps, expected 1", swaps);
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // the model's vectors: every input that ring selection reads follows its
  // symbol by five cycles
  logic [11:0]  model_y_i [$];
  logic [11:0]  model_y_q [$];
  logic [11:0]  model_phase [$];
  logic         model_header [$];
  logic [9:0]   model_radius [$];
  logic [255:0] model_params [$];
  logic [11:0]  model_d_i [$];
  logic [11:0]  model_d_q [$];
  int           model_checked = 0;
  bit           model_running = 1'b0;
  int           model_start;

  task automatic run_model_vectors();
    int file;
    int count;
    string line;
    logic [11:0] y_i, y_q, phase_value, d_i, d_q;
    logic header;
    logic [9:0] radius;
    logic [255:0] params_value;

    file = $fopen("tests/cases/apsk_slicer.txt", "r");
    if (file == 0) begin
      $display("apsk_slicer_tb: cannot read tests/cases/apsk_slicer.txt");
      errors++;
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h %h", y_i, y_q, phase_value, header, radius,
                  params_value, d_i, d_q) != 8) begin
        continue;
      end
      model_y_i.push_back(y_i);
      model_y_q.push_back(y_q);
      model_phase.push_back(phase_value);
      model_header.push_back(header);
      model_radius.push_back(radius);
      model_params.push_back(params_value);
      model_d_i.push_back(d_i);
      model_d_q.push_back(d_q);
    end
    $fclose(file);
    count = model_y_i.size();
    $display("apsk_slicer_tb: %0d vectors from the model", count);
    model_start = cycle + 1;
    model_running = 1'b1;
    // Every vector has its own parameter set, which must hold from ring
    // selection through the ring fields, so the vectors go in every second
    // cycle.
    for (int slot = 0; slot < 2 * count + LATENCY + 2; slot++) begin
      in_valid <= slot % 2 == 0 && slot / 2 < count;
      in_first <= 1'b0;
      in_dwell_first <= 1'b0;
      if (slot % 2 == 0 && slot / 2 < count) begin
        in_i <= model_y_i[slot/2];
        in_q <= model_y_q[slot/2];
        in_header <= model_header[slot/2];
      end
      if (slot >= PHASE_DELAY && (slot - PHASE_DELAY) / 2 < count) begin
        phase <= model_phase[(slot-PHASE_DELAY)/2];
        params <= model_params[(slot-PHASE_DELAY)/2];
        header_radius <= model_radius[(slot-PHASE_DELAY)/2];
      end
      @(negedge clk);
    end
    if (count == 0 || model_checked != count) begin
      $display("apsk_slicer_tb: %0d of %0d model decisions seen", model_checked, count);
      errors++;
    end
  endtask

  // act as the parameter table: take the new set at the swap edge
  always @(posedge clk) begin
    if (params_swap) begin
      swaps++;
      if (cycle != SLICER_SWAP_AT + SWAP_DELAY) begin
        $display("apsk_slicer_tb: swap in cycle %0d, expected %0d", cycle, SLICER_SWAP_AT + SWAP_DELAY);
        errors++;
      end
      params <= SLICER_PARAMS_B;
    end
  end

  // check each decision and the delayed symbol
  always @(posedge clk) begin
    if (model_running && out_valid) begin
      if (out_d_i != model_d_i[model_checked] || out_d_q != model_d_q[model_checked]) begin
        $display("apsk_slicer_tb: model vector %0d gives %0d %0d, expected %0d %0d", model_checked,
                 $signed(out_d_i), $signed(out_d_q), $signed(model_d_i[model_checked]),
                 $signed(model_d_q[model_checked]));
        errors++;
      end
      model_checked++;
    end else if (rst_n && out_valid) begin
      if (cycle - checked != LATENCY) begin
        $display("apsk_slicer_tb: decision %0d in cycle %0d", checked, cycle);
        errors++;
      end
      if (out_y_i != SLICER_Y_I[checked] || out_y_q != SLICER_Y_Q[checked]) begin
        $display("apsk_slicer_tb: symbol %0d not delayed intact", checked);
        errors++;
      end
      if (out_dwell_first != (checked % 5 == 0)) begin
        $display("apsk_slicer_tb: dwell flag of symbol %0d lost", checked);
        errors++;
      end
      if (out_frame_header != (checked % 3 == 1)) begin
        $display("apsk_slicer_tb: header tag of symbol %0d lost", checked);
        errors++;
      end
      if (out_d_i != SLICER_D_I[checked] || out_d_q != SLICER_D_Q[checked]) begin
        $display("apsk_slicer_tb: symbol %0d (%0d, %0d) phase %0d gives %0d %0d, expected %0d %0d",
                 checked, $signed(SLICER_Y_I[checked]), $signed(SLICER_Y_Q[checked]),
                 SLICER_PHASE[checked], $signed(out_d_i), $signed(out_d_q),
                 $signed(SLICER_D_I[checked]), $signed(SLICER_D_Q[checked]));
        errors++;
      end
      checked++;
      if (checked % 100 == 0) begin
        $display("apsk_slicer_tb: %0d decisions checked", checked);
      end
    end
  end

  initial begin
    #20000;
    $display("apsk_slicer_tb: timeout");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
