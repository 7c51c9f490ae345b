// Decision loop latency testbench
`timescale 1ns / 1ps

module loop_latency_tb;
  import vychegda_pkg::*;

  localparam logic [PERIOD_BITS-1:0] PERIOD_205 = 26'h20ccccd;
  localparam int RESTART_DELAY = 2;
  localparam int PERTURBED_SAMPLE = 3001;
  localparam int PHASE_STEP_CYCLE = 1500;
  localparam int RUN_CYCLES = 2500;
  localparam int TWINS = 3;

  // twin 0 is the reference, twin 1 sees one sample turned by half a turn,
  // twin 2 sees a step of the carrier phase
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   limit = 24;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // QPSK-like samples, a fixed value for every index
  function automatic logic [15:0] sample_value(logic [INDEX_BITS-1:0] index, bit turned);
    logic [31:0] hash;
    logic [7:0] i;
    logic [7:0] q;

    hash = {16'h9e37, index} * 32'h85eb_ca6b;
    i = hash[13] ? 8'sd60 : -8'sd60;
    q = hash[21] ? 8'sd60 : -8'sd60;
    if (turned) begin
      i = -i;
      q = -q;
    end
    return {q, i};
  endfunction

  // one QPSK ring at 45 degrees for data symbols
  localparam logic [RING_BITS-1:0] RING = {2'd2, 6'd3, 10'd1023, 10'd240};
  localparam logic [PARAM_BITS-1:0] PARAMS = PARAM_BITS'(RING);

  logic [TWINS-1:0][1:0]  interp_valid;
  logic [TWINS-1:0][1:0][SYM_BITS-1:0] interp_i;
  logic [TWINS-1:0][1:0][SYM_BITS-1:0] interp_q;
  logic [TWINS-1:0][POS_BITS-1:0] accumulator;
  logic [TWINS-1:0][POS_BITS-1:0] accumulator_next;
  logic [TWINS-1:0][PHASE_BITS-1:0] phase_register;
  logic [TWINS-1:0] started;

  for (genvar twin = 0; twin < TWINS; twin++) begin : gen_twin
    // history stand-in: the window follows the commands and refills after a restart
    logic                       win_valid;
    logic [WORD_INDEX_BITS-1:0] win_word = '0;
    logic [12*16-1:0]           win_data;
    logic                       win_advance;
    logic                       win_restart;
    logic [WORD_INDEX_BITS-1:0] win_restart_word;
    logic [INDEX_BITS-1:0]      write_pointer = 16'd1024;
    int                         refill = 0;
    int                         writer_phase = 0;

    always_comb begin
      for (int s = 0; s < 12; s++) begin
        logic [INDEX_BITS-1:0] index;
        index = INDEX_BITS'({win_word, 2'b00} + s);
        win_data[16*s +: 16] = sample_value(index, twin == 1 && index == INDEX_BITS'(PERTURBED_SAMPLE));
      end
    end

    assign win_valid = refill == 0;

    always @(posedge clk) begin
      if (win_restart) begin
        win_word <= win_restart_word;
        refill <= RESTART_DELAY;
      end else begin
        if (win_advance) begin
          win_word <= win_word + 1'b1;
        end
        if (refill != 0) begin
          refill <= refill - 1;
        end
      end
      writer_phase <= (writer_phase + 1) % 3;
      if (writer_phase == 0) begin
        write_pointer <= write_pointer + 16'd8;
      end
    end

    // one long frame that starts a dwell
    logic frame_go;
    logic frame_done;

    assign frame_go = rst_n && !started[twin] && frame_done;

    always @(posedge clk) begin
      if (!rst_n) begin
        started[twin] <= 1'b0;
      end else if (frame_go) begin
        started[twin] <= 1'b1;
      end
    end

    // loop: accumulator, interpolators, east registers, slicers, detector, filter
    logic [PERIOD_BITS-1:0]    period;
    logic                      corr_valid;
    logic [PERIOD_BITS-1:0]    corr;
    logic [1:0]                nco_valid;
    logic [1:0][63:0]          nco_samples;
    logic [1:0][MU_BITS-1:0]   nco_mu;
    logic [1:0][TAG_BITS-1:0]  nco_tag;
    logic [7:0]                nco_pls;
    logic [INDEX_BITS-1:0]     read_index;

    timing_nco u_nco (
      .clk              (clk),
      .rst_n            (rst_n),
      .win_valid        (win_valid),
      .win_word         (win_word),
      .win_data         (win_data),
      .win_advance      (win_advance),
      .win_restart      (win_restart),
      .win_restart_word (win_restart_word),
      .write_pointer    (write_pointer),
      .lag_min          (12'd64),
      .frame_go         (frame_go),
      .frame_restart    (1'b1),
      .frame_pos        ({16'd1200, 24'h400000}),
      .frame_symbols    (16'hffff),
      .frame_pls        (8'h04),
      .frame_pilots     (1'b0),
      .frame_done       (frame_done),
      .dwell_end_valid  (1'b0),
      .dwell_end_index  ('0),
      .pilot_valid      (1'b0),
      .pilot_symbol     ('0),
      .pilot_pos        ('0),
      .pilot_enable     (1'b0),
      .pilot_shift      (4'd4),
      .period           (period),
      .corr_valid       (corr_valid),
      .corr             (corr),
      .sym_valid        (nco_valid),
      .sym_samples      (nco_samples),
      .sym_mu           (nco_mu),
      .sym_tag          (nco_tag),
      .sym_pls          (nco_pls),
      .read_index       (read_index)
    );

    localparam int LANE_TAG_BITS = TAG_BITS + 8;
    logic [1:0][LANE_TAG_BITS-1:0] interp_tag;

    for (genvar sym = 0; sym < 2; sym++) begin : gen_symbol_lane
      farrow_interp #(
        .TAG_WIDTH (LANE_TAG_BITS)
      ) u_interp (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (nco_valid[sym]),
        .in_samples (nco_samples[sym]),
        .in_mu      (nco_mu[sym]),
        .in_tag     ({nco_pls, nco_tag[sym]}),
        .out_valid  (interp_valid[twin][sym]),
        .out_i      (interp_i[twin][sym]),
        .out_q      (interp_q[twin][sym]),
        .out_tag    (interp_tag[sym])
      );
    end

    // the carrier phase enters at the east pins
    logic [PHASE_BITS-1:0] cr_phase;
    logic [PHASE_BITS-1:0] phase_retimed;

    assign cr_phase = (twin == 2 && cycle >= PHASE_STEP_CYCLE) ? 12'h200 : 12'h000;

    east_port u_east (
      .clk           (clk),
      .rst_n         (rst_n),
      .sym_valid     (interp_valid[twin]),
      .sym_i         (interp_i[twin]),
      .sym_q         (interp_q[twin]),
      .sym_slot      ({interp_tag[1][TAG_SLOT], interp_tag[0][TAG_SLOT]}),
      .sym_pilot     ({interp_tag[1][TAG_PILOT], interp_tag[0][TAG_PILOT]}),
      .sym_first     (interp_tag[0][TAG_FIRST]),
      .sym_pls       (interp_tag[0][LANE_TAG_BITS-1:TAG_BITS]),
      .cr_sym0_i     (),
      .cr_sym0_q     (),
      .cr_sym1_i     (),
      .cr_sym1_q     (),
      .cr_valid      (),
      .cr_slot       (),
      .cr_pilot      (),
      .cr_pls_code   (),
      .cr_phase      (cr_phase),
      .phase_retimed (phase_retimed),
      .out_frame     (),
      .out_symbols   (),
      .out_pls_code  (),
      .out_pls_valid ()
    );

    logic [1:0]               slice_valid;
    logic [1:0][SYM_BITS-1:0] slice_y_i;
    logic [1:0][SYM_BITS-1:0] slice_y_q;
    logic [1:0][SYM_BITS-1:0] slice_d_i;
    logic [1:0][SYM_BITS-1:0] slice_d_q;
    logic [1:0]               slice_dwell_first;
    logic [1:0]               slice_header;

    for (genvar sym = 0; sym < 2; sym++) begin : gen_slicer
      apsk_slicer u_slicer (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (interp_valid[twin][sym]),
        .in_i           (interp_i[twin][sym]),
        .in_q           (interp_q[twin][sym]),
        .in_header      (interp_tag[sym][TAG_HEADER] | interp_tag[sym][TAG_PILOT]),
        .in_first       (interp_tag[sym][TAG_FIRST]),
        .in_dwell_first (interp_tag[sym][TAG_DWELL]),
        .in_frame_header(interp_tag[sym][TAG_HEADER]),
        .phase          (phase_retimed),
        .params         (PARAMS),
        .header_radius  (10'h100),
        .params_swap    (),
        .out_valid      (slice_valid[sym]),
        .out_y_i        (slice_y_i[sym]),
        .out_y_q        (slice_y_q[sym]),
        .out_d_i        (slice_d_i[sym]),
        .out_d_q        (slice_d_q[sym]),
        .out_dwell_first(slice_dwell_first[sym]),
        .out_frame_header(slice_header[sym])
      );
    end

    logic                err_valid;
    logic [ERR_BITS-1:0] err;
    logic                err_header;

    mm_detector u_detector (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_valid       (slice_valid),
      .in_y_i         (slice_y_i),
      .in_y_q         (slice_y_q),
      .in_d_i         (slice_d_i),
      .in_d_q         (slice_d_q),
      .in_dwell_first (slice_dwell_first),
      .in_header      (slice_header),
      .err_valid      (err_valid),
      .err            (err),
      .err_header     (err_header)
    );

    loop_filter u_loop_filter (
      .clk            (clk),
      .rst_n          (rst_n),
      .err_valid      (err_valid),
      .err            (err),
      .err_header     (err_header),
      .loop_enable    (1'b1),
      .kp_shift       (5'd4),
      .ki_shift       (5'd12),
      .period_nominal (PERIOD_205),
      .clear          (1'b0),
      .period         (period),
      .corr_valid     (corr_valid),
      .corr           (corr)
    );

    // probes: the accumulator registers and the phase input register
    assign accumulator[twin] = u_nco.relative;
    assign accumulator_next[twin] = u_nco.relative_next;
    assign phase_register[twin] = u_east.phase_captured;
  end

  // first edge after which each twin differs from the reference
  int symbol_edge = -1;
  int symbol_update = -1;
  int phase_edge = -1;
  int phase_update = -1;
  int symbols = 0;

  always @(posedge clk) begin
    #0.1;
    if (rst_n) begin
      symbols += interp_valid[0][0] + interp_valid[0][1];
      if (symbol_edge < 0 && {interp_valid[1], interp_i[1], interp_q[1]} != {interp_valid[0], interp_i[0], interp_q[0]}) begin
        symbol_edge = cycle;
      end
      if (symbol_update < 0 && {accumulator[1], accumulator_next[1]} != {accumulator[0], accumulator_next[0]}) begin
        symbol_update = cycle;
      end
      if (phase_edge < 0 && phase_register[2] != phase_register[0]) begin
        phase_edge = cycle;
      end
      if (phase_update < 0 && {accumulator[2], accumulator_next[2]} != {accumulator[0], accumulator_next[0]}) begin
        phase_update = cycle;
      end
    end
  end

  // The symbol leaves the interpolator output register at edge e, is on the
  // east pins after e + 1, and the neighbor captures it at e + 2. Its phase is
  // the one sampled at edge e + 4, so a phase taken at edge s belongs to the
  // symbol that left the interpolator at edge s - 4.
  localparam int PHASE_AFTER_SYMBOL = 4;

  initial begin
    int through_symbol;
    int through_phase;
    int latency;
    int failures;

    void'($value$plusargs("limit=%d", limit));
    $display("loop: limit %0d cycles", limit);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    #0.2;

    failures = 0;
    $display("loop: %0d symbols through the reference loop", symbols);
    if (symbols < 1000) begin
      $display("loop: FAIL the loop carried only %0d symbols", symbols);
      failures++;
    end
    if (symbol_edge < 0 || symbol_update < 0) begin
      $display("loop: FAIL the turned sample never reached %s", symbol_edge < 0 ? "the interpolators" : "the accumulator");
      failures++;
    end
    if (phase_edge < 0 || phase_update < 0) begin
      $display("loop: FAIL the phase step never reached %s", phase_edge < 0 ? "the phase input register" : "the accumulator");
      failures++;
    end
    if (failures > 0) begin
      $display("LOOP FAIL");
      $finish;
    end

    through_symbol = symbol_update - symbol_edge;
    through_phase = phase_update - phase_edge + PHASE_AFTER_SYMBOL;
    latency = through_symbol > through_phase ? through_symbol : through_phase;
    $display("loop: turned symbol in the interpolator output register at edge %0d, accumulator moved at edge %0d: %0d cycles",
             symbol_edge, symbol_update, through_symbol);
    $display("loop: phase step in the phase input register at edge %0d, accumulator moved at edge %0d: %0d cycles, %0d from its symbol",
             phase_edge, phase_update, phase_update - phase_edge, through_phase);
    if (through_phase != through_symbol) begin
      $display("loop: the path through the phase is %s by %0d against the path through the symbol",
               through_phase > through_symbol ? "longer" : "shorter",
               through_phase > through_symbol ? through_phase - through_symbol : through_symbol - through_phase);
    end
    $display("FIGURE loop_latency_cycles %0d", latency);
    if (latency > limit) begin
      $display("loop: FAIL latency %0d cycles over the limit of %0d", latency, limit);
      $display("LOOP FAIL");
    end else begin
      $display("loop: PASS latency %0d cycles, limit %0d", latency, limit);
      $display("LOOP PASS");
    end
    $finish;
  end

endmodule
