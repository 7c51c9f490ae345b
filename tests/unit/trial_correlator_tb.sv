// trial_correlator unit test
`timescale 1ns / 1ps

module trial_correlator_tb;
  import vychegda_pkg::*;

  localparam realtime CLOCK_HALF = 0.4445;
  localparam int MAX_GROUPS = 400;

  // reset value: a candidate needs 36 of 50, a header 80 of 114 with its PLS pairs
  localparam logic [15:0] SOF_THRESHOLD = 16'h5024;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   live_valid = 1'b0;
  logic [INDEX_BITS-1:0]  live_index = '0;
  logic [127:0]           live_data = '0;
  logic [PERIOD_BITS-1:0] period = '0;
  logic                   jump = 1'b0;
  logic                   header_found;
  logic                   header_predicted;
  logic [POS_BITS-1:0]    header_pos;
  logic                   header_missed;
  logic                   lost;
  logic                   pilot_found;
  logic                   pilot_missed;
  logic [15:0]            pilot_symbol;
  logic [POS_BITS-1:0]    pilot_pos;
  logic                   decode_start;
  logic                   decode_valid;
  logic [6:0]             decode_index;
  logic [1:0][15:0]       decode_symbol;
  logic                   decode_done;
  logic [7:0]             decode_code;

  trial_correlator dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .live_valid          (live_valid),
    .live_index          (live_index),
    .live_data           (live_data),
    .period              (period),
    .sof_threshold       (SOF_THRESHOLD),
    .pilot_threshold     (16'h0B00),
    .scramble_x          (18'h00001),
    .scramble_xs         (18'h00000),
    .scramble_ys         (18'h00000),
    .branch_gating       (1'b1),
    .stop                (1'b0),
    .search              (1'b0),
    .jump                (jump),
    .jump_index          (16'd0),
    .format_load         (1'b0),
    .format_symbols      (16'd0),
    .format_pilot_blocks (6'd0),
    .header_found        (header_found),
    .header_predicted    (header_predicted),
    .header_pos          (header_pos),
    .header_missed       (header_missed),
    .lost                (lost),
    .pilot_found         (pilot_found),
    .pilot_missed        (pilot_missed),
    .pilot_symbol        (pilot_symbol),
    .pilot_pos           (pilot_pos),
    .decode_start        (decode_start),
    .decode_valid        (decode_valid),
    .decode_index        (decode_index),
    .decode_symbol       (decode_symbol)
  );

  pls_decoder decoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (decode_start),
    .in_valid  (decode_valid),
    .in_index  (decode_index),
    .in_symbol (decode_symbol),
    .done      (decode_done),
    .code      (decode_code)
  );

  always #(CLOCK_HALF) clk = ~clk;

  logic [127:0] stream [MAX_GROUPS+1];
  int           errors = 0;
  int           groups;
  logic [7:0]   expected_code;
  logic [POS_BITS-1:0] expected_pos;
  int           found_count = 0;
  int           decoded_count = 0;
  int           symbols_seen = 0;
  int           starts_seen = 0;
  int           last_symbol_cycle = 0;
  int           decode_cycles = 0;
  int           cycle = 0;

  // One group every three cycles, as the lanes deliver at 3.0 GS/s. Inputs
  // change on the falling edge, because the live buffer's clock gate would
  // otherwise race with the testbench in simulation.
  task automatic feed();
    for (int group = 0; group < groups; group++) begin
      @(negedge clk);
      live_valid <= 1'b1;
      live_index <= INDEX_BITS'(8 * group);
      live_data <= stream[group+1];
      jump <= (group == 0);
      @(negedge clk);
      live_valid <= 1'b0;
      jump <= 1'b0;
      @(negedge clk);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (decode_start) begin
      starts_seen++;
    end
    if (decode_valid && decode_index == 7'd88) begin
      last_symbol_cycle = cycle;
    end
    if (header_found) begin
      real error;
      found_count++;
      error = (real'(header_pos) - real'(expected_pos)) / 16777216.0;
      $display("trial_correlator_tb: header found at %0.4f, expected %0.4f, error %0.4f samples",
               real'(header_pos) / 16777216.0, real'(expected_pos) / 16777216.0, error);
      if (error > 0.5 * real'(period) / 16777216.0 / TRIAL_PHASES + 0.05
          || error < -0.5 * real'(period) / 16777216.0 / TRIAL_PHASES - 0.05) begin
        $display("trial_correlator_tb: position error too large");
        errors++;
      end
    end
    if (decode_valid) begin
      symbols_seen += 2;
    end
    if (decode_done && found_count > 0) begin
      decode_cycles = cycle - last_symbol_cycle;
      decoded_count++;
      $display("trial_correlator_tb: decoded code 0x%02h, expected 0x%02h", decode_code, expected_code);
      if (decode_code != expected_code) begin
        errors++;
      end
    end
    if (header_missed || lost) begin
      $display("trial_correlator_tb: unexpected miss or lost window");
      errors++;
    end
  end

  // one stream from reset; the false case has no header
  task automatic run_case(input string path, input bit expect_header);
    for (int group = 0; group <= MAX_GROUPS; group++) begin
      stream[group] = 'x;
    end
    $readmemh(path, stream);
    if ($isunknown(stream[0])) begin
      $display("trial_correlator_tb: stimulus %s not found, run tests/unit/gen_trial_stream.py", path);
      errors++;
      return;
    end
    expected_code = stream[0][127:120];
    expected_pos = stream[0][119:80];
    period = stream[0][79:54];
    groups = int'(stream[0][53:38]);
    found_count = 0;
    decoded_count = 0;
    symbols_seen = 0;
    starts_seen = 0;
    $display("trial_correlator_tb: %s, %0d groups, %0d trial phases", path, groups, TRIAL_PHASES);

    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (40) @(posedge clk);
    feed();
    repeat (200) @(posedge clk);

    if (starts_seen < 1) begin
      $display("trial_correlator_tb: no candidate header");
      errors++;
    end
    if (expect_header) begin
      if (found_count != 1) begin
        $display("trial_correlator_tb: %0d headers confirmed, expected 1", found_count);
        errors++;
      end
      if (decoded_count != 1 || symbols_seen < 90) begin
        $display("trial_correlator_tb: %0d decodes from %0d header symbols, expected 1 from 90",
                 decoded_count, symbols_seen);
        errors++;
      end
      $display("trial_correlator_tb: decoded %0d cycles after the last PLS symbol", decode_cycles);
      if (decode_cycles > 100) begin
        $display("trial_correlator_tb: decode took longer than 100 cycles");
        errors++;
      end
    end else if (found_count != 0) begin
      $display("trial_correlator_tb: a candidate without its PLS field was confirmed");
      errors++;
    end else begin
      $display("trial_correlator_tb: %0d candidates dropped, none confirmed", starts_seen);
    end
  endtask

  initial begin
    run_case("tests/cases/trial_correlator_stream.hex", 1'b1);
    run_case("tests/cases/trial_correlator_turned.hex", 1'b1);
    run_case("tests/cases/trial_correlator_false.hex", 1'b0);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("trial_correlator_tb: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("trial_correlator_tb: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
