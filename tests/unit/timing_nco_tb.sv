// Timing accumulator unit test
`timescale 1ns / 1ps

module timing_nco_tb;
  import vychegda_pkg::*;

  localparam logic [PERIOD_BITS-1:0] PERIOD_205 = 26'h20ccccd;
  localparam logic [PERIOD_BITS-1:0] PERIOD_260 = 26'h2999999;
  localparam int RESTART_DELAY = 6;
  localparam int BLANK_CYCLES = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4445 clk = ~clk;

  // accumulator ports
  logic                       win_valid;
  logic                       win_lost;
  logic [WORD_INDEX_BITS-1:0] win_word = '0;
  logic [12*16-1:0]           win_data;
  logic                       win_advance;
  logic                       win_restart;
  logic [WORD_INDEX_BITS-1:0] win_restart_word;
  logic [INDEX_BITS-1:0]      write_pointer = '0;
  logic [11:0]                lag_min = 12'd40;
  logic                       frame_go = 1'b0;
  logic                       frame_restart = 1'b0;
  logic [POS_BITS-1:0]        frame_pos = '0;
  logic [15:0]                frame_symbols = '0;
  logic [7:0]                 frame_pls = '0;
  logic                       frame_pilots = 1'b0;
  logic                       frame_done;
  logic                       dwell_end_valid = 1'b0;
  logic [INDEX_BITS-1:0]      dwell_end_index = '0;
  logic                       pilot_valid = 1'b0;
  logic [15:0]                pilot_symbol = '0;
  logic [POS_BITS-1:0]        pilot_pos = '0;
  logic                       pilot_enable = 1'b1;
  logic [3:0]                 pilot_shift = 4'd2;
  logic [PERIOD_BITS-1:0]     period = PERIOD_205;
  logic                       corr_valid = 1'b0;
  logic [PERIOD_BITS-1:0]     corr = '0;
  logic [1:0]                 sym_valid;
  logic [1:0][63:0]           sym_samples;
  logic [1:0][MU_BITS-1:0]    sym_mu;
  logic [1:0][TAG_BITS-1:0]   sym_tag;
  logic [7:0]                 sym_pls;
  logic [INDEX_BITS-1:0]      read_index;

  timing_nco dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .win_valid        (win_valid),
    .win_lost         (win_lost),
    .win_word         (win_word),
    .win_data         (win_data),
    .win_advance      (win_advance),
    .win_restart      (win_restart),
    .win_restart_word (win_restart_word),
    .write_pointer    (write_pointer),
    .lag_min          (lag_min),
    .frame_go         (frame_go),
    .frame_restart    (frame_restart),
    .frame_pos        (frame_pos),
    .frame_symbols    (frame_symbols),
    .frame_pls        (frame_pls),
    .frame_pilots     (frame_pilots),
    .frame_done       (frame_done),
    .dwell_end_valid  (dwell_end_valid),
    .dwell_end_index  (dwell_end_index),
    .pilot_valid      (pilot_valid),
    .pilot_symbol     (pilot_symbol),
    .pilot_pos        (pilot_pos),
    .pilot_enable     (pilot_enable),
    .pilot_shift      (pilot_shift),
    .period           (period),
    .corr_valid       (corr_valid),
    .corr             (corr),
    .sym_valid        (sym_valid),
    .sym_samples      (sym_samples),
    .sym_mu           (sym_mu),
    .sym_tag          (sym_tag),
    .sym_pls          (sym_pls),
    .read_index       (read_index)
  );

  // a recognisable value for every sample index
  function automatic logic [15:0] sample_value(logic [INDEX_BITS-1:0] index);
    return {index[15:8] ^ 8'h5a, index[7:0]};
  endfunction

  // stand-in for the history: window follows the commands, refills after a restart
  int  refill = 0;
  bit  stalls = 1'b0;
  bit  stall_now;
  int  writer_phase = 0;
  bit  writer_on = 1'b0;
  bit  lost_now = 1'b0;

  always_comb begin
    for (int s = 0; s < 12; s++) begin
      win_data[16*s +: 16] = sample_value(INDEX_BITS'({win_word, 2'b00} + s));
    end
  end

  assign win_valid = refill == 0 && !stall_now && !lost_now;
  assign win_lost = lost_now;

  int cycle = 0;
  int rewinds = 0;
  int rewind_cycle = -100;
  int errors = 0;

  // Like the history, ignore an advance while the window is invalid, refill
  // for six cycles after a restart, and keep a lost window until a restart.
  always @(posedge clk) begin
    stall_now <= stalls && ($urandom_range(9) == 0);
    if (win_restart && !(frame_go && frame_done)) begin
      rewinds++;
      rewind_cycle = cycle;
    end
    if (win_advance && !win_valid && rst_n) begin
      $display("timing_nco_tb: cycle %0d advance while the window is invalid", cycle);
      errors++;
    end
    if (win_restart) begin
      win_word <= win_restart_word;
      refill <= RESTART_DELAY;
      lost_now <= 1'b0;
    end else begin
      if (win_advance && win_valid) begin
        win_word <= win_word + 1'b1;
      end
      if (refill != 0) begin
        refill <= refill - 1;
      end
    end
    if (writer_on) begin
      writer_phase <= (writer_phase + 1) % 3;
      if (writer_phase == 0) begin
        write_pointer <= write_pointer + 16'd8;
      end
    end
  end

  // expected frame tags from the symbol index
  function automatic logic [TAG_BITS-1:0] expected_tag(int index, bit pilots, int total, bit dwell);
    logic [TAG_BITS-1:0] tag;
    int rest;
    int slots;
    int used;

    tag = '0;
    tag[TAG_FIRST] = index == 0;
    tag[TAG_DWELL] = index == 0 && dwell;
    if (index < 90) begin
      tag[TAG_HEADER] = 1'b1;
      tag[TAG_SLOT] = index == 0;
      return tag;
    end
    rest = index - 90;
    slots = 0;
    used = 90;
    forever begin
      if (rest < 90) begin
        tag[TAG_SLOT] = rest == 0;
        return tag;
      end
      rest -= 90;
      used += 90;
      slots++;
      if (pilots && slots % 16 == 0 && used < total) begin
        if (rest < 36) begin
          tag[TAG_PILOT] = 1'b1;
          return tag;
        end
        rest -= 36;
        used += 36;
      end
    end
  endfunction

  // reference accumulator, advanced at every edge
  logic [POS_BITS-1:0]    expected_pos;
  logic [PERIOD_BITS-1:0] step_now;
  logic [POS_BITS-1:0]    adjust_at [int];
  int  restart_cycle = -100;
  int  symbols = 0;
  int  pairs = 0;
  int  index_in_frame = 0;
  int  frame_total = 0;
  bit  frame_pilot_flag = 1'b0;
  bit  frame_dwell_flag = 1'b0;
  int  end_limit = -1;
  int  pilot_target = -1;
  int  pilot_hits = 0;
  int  lane1_last_seen = 0;
  bit  last_symbol_alone = 1'b0;
  logic [POS_BITS-1:0] emitted_pos [int];

  // log what the bench drove in this cycle
  logic [PERIOD_BITS-1:0] period_seen [int];
  bit  go_seen [int];
  bit  restart_seen [int];
  logic [POS_BITS-1:0] pos_seen [int];

  always @(posedge clk) begin
    period_seen[cycle] = period;
    go_seen[cycle] = frame_go && frame_done;
    restart_seen[cycle] = frame_restart;
    pos_seen[cycle] = frame_pos;
    // a loop correction is registered first and moves P one cycle later
    if (corr_valid && !(frame_go && frame_done && frame_restart)
        && !(cycle > restart_cycle && cycle <= restart_cycle + BLANK_CYCLES)) begin
      adjust_at[cycle+1] = POS_BITS'($signed(corr))
                         + (adjust_at.exists(cycle + 1) ? adjust_at[cycle+1] : '0);
    end
    if (frame_go && frame_done && frame_restart) begin
      restart_cycle = cycle;
    end
    cycle <= cycle + 1;
  end

  // small loop corrections in random cycles
  bit loop_noise = 1'b0;

  always @(negedge clk) begin
    if (loop_noise) begin
      corr_valid = $urandom_range(1) == 1;
      corr = PERIOD_BITS'($signed($urandom_range(32'h0010_0000)) - 32'sh0008_0000);
    end
  end

  // check the symbols that the decision of cycle c put out, then step the reference
  task automatic check_symbol(int lane, logic [POS_BITS-1:0] position);
    logic [INDEX_BITS-1:0] n;
    logic [63:0] expected_samples;
    logic [TAG_BITS-1:0] tag;

    n = position[POS_BITS-1:FRAC_BITS];
    for (int s = 0; s < 4; s++) begin
      expected_samples[16*s +: 16] = sample_value(n - 16'd1 + INDEX_BITS'(s));
    end
    tag = expected_tag(index_in_frame, frame_pilot_flag, frame_total, frame_dwell_flag);
    if (sym_samples[lane] !== expected_samples) begin
      $display("timing_nco_tb: cycle %0d lane %0d symbol %0d takes samples from the wrong place (n %0d)",
               cycle, lane, index_in_frame, n);
      errors++;
    end
    if (sym_mu[lane] !== position[FRAC_BITS-1 -: MU_BITS]) begin
      $display("timing_nco_tb: cycle %0d lane %0d symbol %0d mu %0d, expected %0d",
               cycle, lane, index_in_frame, sym_mu[lane], position[FRAC_BITS-1 -: MU_BITS]);
      errors++;
    end
    if (sym_tag[lane] !== tag) begin
      $display("timing_nco_tb: cycle %0d lane %0d symbol %0d tag %b, expected %b",
               cycle, lane, index_in_frame, sym_tag[lane], tag);
      errors++;
    end
    if (end_limit >= 0 && int'(n) + 2 >= end_limit) begin
      $display("timing_nco_tb: symbol at %0d reaches the dwell end %0d", n, end_limit);
      errors++;
    end
    if (int'(write_pointer) - (int'(n) + 2) < int'(lag_min)) begin
      $display("timing_nco_tb: symbol at %0d is closer than %0d to the writer", n, lag_min);
      errors++;
    end
    emitted_pos[index_in_frame] = position;
    if (index_in_frame == pilot_target) begin
      adjust_at[cycle + 1] = POS_BITS'($signed(pilot_pos - position) >>> pilot_shift)
                           + (adjust_at.exists(cycle + 1) ? adjust_at[cycle+1] : '0);
      pilot_hits++;
    end
    index_in_frame++;
    symbols++;
  endtask

  always @(posedge clk) begin
    int decided;

    decided = cycle - 1;
    if (rst_n && cycle > 3) begin
      if (sym_valid == 2'b10) begin
        $display("timing_nco_tb: cycle %0d lane 1 alone", cycle);
        errors++;
      end
      if (go_seen.exists(decided) && go_seen[decided]) begin
        index_in_frame = 0;
      end
      if (sym_valid[0]) begin
        if (sym_tag[0][TAG_FIRST] && index_in_frame != 0) begin
          $display("timing_nco_tb: cycle %0d frame start where symbol %0d was due", cycle, index_in_frame);
          errors++;
        end
        check_symbol(0, expected_pos);
        expected_pos = expected_pos + POS_BITS'(period_seen[decided-1]);
        if (index_in_frame == frame_total && !sym_valid[1]) begin
          last_symbol_alone = 1'b1;
        end
      end
      if (sym_valid[1]) begin
        check_symbol(1, expected_pos);
        expected_pos = expected_pos + POS_BITS'(period_seen[decided-1]);
        pairs++;
      end
      if (go_seen.exists(decided) && go_seen[decided] && restart_seen[decided]) begin
        expected_pos = pos_seen[decided];
      end else if (adjust_at.exists(decided)) begin
        expected_pos = expected_pos + adjust_at[decided];
      end
    end
  end

  // start a frame and wait until the accumulator has taken it
  task automatic start_frame(bit restart, logic [POS_BITS-1:0] position, int count, bit pilots,
                             logic [7:0] code);
    while (!frame_done) begin
      @(negedge clk);
    end
    frame_go = 1'b1;
    frame_restart = restart;
    frame_pos = position;
    frame_symbols = 16'(count);
    frame_pilots = pilots;
    frame_pls = code;
    frame_total = count;
    frame_pilot_flag = pilots;
    frame_dwell_flag = restart;
    @(negedge clk);
    frame_go = 1'b0;
    frame_restart = 1'b0;
  endtask

  task automatic wait_done();
    int waited;

    waited = 0;
    @(negedge clk);
    while (!frame_done && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic expect_symbols(string what, int count);
    if (symbols != count) begin
      $display("timing_nco_tb: %s gave %0d symbols, expected %0d", what, symbols, count);
      errors++;
    end
    symbols = 0;
  endtask

  initial begin
    int start_cycle;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    $display("timing_nco_tb: free-running frames at 2.05 samples per symbol, writer far ahead");
    write_pointer = 16'd6000;
    start_cycle = cycle;
    start_frame(1'b1, {16'd1000, 24'h400000}, 301, 1'b0, 8'h11);
    wait_done();
    $display("timing_nco_tb: %0d symbols in %0d cycles, %0d on lane 1", symbols, cycle - start_cycle, pairs);
    if (pairs < 120) begin
      $display("timing_nco_tb: too few cycles with two symbols");
      errors++;
    end
    expect_symbols("first frame", 301);

    $display("timing_nco_tb: next frame continues from P, its first symbol on lane 0");
    last_symbol_alone = 1'b0;
    start_frame(1'b0, '0, 181, 1'b0, 8'h12);
    wait_done();
    expect_symbols("second frame", 181);
    if (!last_symbol_alone) begin
      $display("timing_nco_tb: the last symbol of an odd frame never stood alone");
      errors++;
    end

    $display("timing_nco_tb: restart behind, writer at 2.67 samples a cycle, 2.6 samples per symbol");
    period = PERIOD_260;
    repeat (2) @(negedge clk);
    write_pointer = 16'd3000;
    writer_on = 1'b1;
    stalls = 1'b1;
    start_frame(1'b1, {16'd2700, 24'hf00000}, 300, 1'b0, 8'h21);
    wait_done();
    expect_symbols("lag-limited frame", 300);

    $display("timing_nco_tb: loop corrections and a period change");
    start_frame(1'b1, {16'd3500, 24'h000000}, 200, 1'b0, 8'h22);
    repeat (40) @(negedge clk);
    corr_valid = 1'b1;
    corr = 26'h3f00000;
    @(negedge clk);
    corr = 26'h0080000;
    @(negedge clk);
    corr_valid = 1'b0;
    period = PERIOD_205 + 26'h1000;
    wait_done();
    expect_symbols("corrected frame", 200);

    $display("timing_nco_tb: corrections from the previous dwell are dropped");
    start_frame(1'b1, {16'd4300, 24'h123456}, 100, 1'b0, 8'h23);
    repeat (5) @(negedge clk);
    corr_valid = 1'b1;
    corr = 26'h0400000;
    @(negedge clk);
    corr_valid = 1'b0;
    wait_done();
    expect_symbols("blanked frame", 100);

    $display("timing_nco_tb: pilot correction in a frame with pilots");
    period = PERIOD_205;
    stalls = 1'b0;
    write_pointer = 16'd4800;
    pilot_target = 1530;
    start_frame(1'b1, {16'd4600, 24'h000000}, 90 + 17 * 90 + 36, 1'b1, 8'h31);
    pilot_valid = 1'b1;
    pilot_symbol = 16'd1530;
    pilot_pos = {16'd4600, 24'h0} + 40'(1530) * 40'(PERIOD_205) + 40'h0000c00000;
    @(negedge clk);
    pilot_valid = 1'b0;
    wait_done();
    expect_symbols("pilot frame", 90 + 17 * 90 + 36);
    pilot_target = -1;

    $display("timing_nco_tb: a large pilot correction backwards rewinds the window");
    write_pointer = 16'd9000;
    writer_on = 1'b0;
    pilot_shift = 4'd0;
    pilot_target = 100;
    start_frame(1'b1, {16'd5000, 24'h200000}, 300, 1'b0, 8'h35);
    pilot_valid = 1'b1;
    pilot_symbol = 16'd100;
    pilot_pos = {16'd5000, 24'h200000} + 40'(100) * 40'(PERIOD_205) - {16'd40, 24'h300000};
    @(negedge clk);
    pilot_valid = 1'b0;
    wait_done();
    expect_symbols("rewound frame", 300);

    $display("timing_nco_tb: a large pilot correction forwards moves the window ahead");
    start_frame(1'b1, {16'd5000, 24'h200000}, 300, 1'b0, 8'h36);
    pilot_valid = 1'b1;
    pilot_symbol = 16'd100;
    pilot_pos = {16'd5000, 24'h200000} + 40'(100) * 40'(PERIOD_205) + {16'd60, 24'h300000};
    @(negedge clk);
    pilot_valid = 1'b0;
    wait_done();
    expect_symbols("forward frame", 300);

    $display("timing_nco_tb: loop corrections during the refill after a rewind");
    start_cycle = cycle;
    start_frame(1'b1, {16'd5000, 24'h200000}, 300, 1'b0, 8'h37);
    pilot_valid = 1'b1;
    pilot_symbol = 16'd100;
    pilot_pos = {16'd5000, 24'h200000} + 40'(100) * 40'(PERIOD_205) - {16'd20, 24'h000000};
    @(negedge clk);
    pilot_valid = 1'b0;

    // push the symbol at hand a word ahead while the window is still invalid
    wait (rewind_cycle > start_cycle);
    @(negedge clk);
    corr_valid = 1'b1;
    corr = 26'h1e00000;
    repeat (3) @(negedge clk);
    corr_valid = 1'b0;
    wait_done();
    expect_symbols("refill frame", 300);
    pilot_target = -1;
    writer_on = 1'b1;

    $display("timing_nco_tb: dwell end stops the frame");
    end_limit = 8000;
    start_frame(1'b1, {16'd7500, 24'h800000}, 1000, 1'b0, 8'h41);
    dwell_end_valid = 1'b1;
    dwell_end_index = 16'd8000;
    @(negedge clk);
    dwell_end_valid = 1'b0;
    wait_done();
    if (symbols < 230 || symbols > 250) begin
      $display("timing_nco_tb: dwell end gave %0d symbols", symbols);
      errors++;
    end
    symbols = 0;
    end_limit = -1;

    $display("timing_nco_tb: restart into the new dwell after the end");
    start_frame(1'b1, {16'd8010, 24'h000000}, 90, 1'b0, 8'h42);
    wait_done();
    expect_symbols("new dwell", 90);

    $display("timing_nco_tb: two pilot blocks while loop corrections arrive, window stalls");
    pilot_shift = 4'd2;
    stalls = 1'b1;
    write_pointer = 16'd10700;
    pilot_target = 1530;
    pilot_hits = 0;
    loop_noise = 1'b1;
    start_frame(1'b1, {16'd10000, 24'h000000}, 90 + 33 * 90 + 72, 1'b1, 8'h51);
    pilot_valid = 1'b1;
    pilot_symbol = 16'd1530;
    pilot_pos = {16'd10000, 24'h0} + 40'(1530) * 40'(PERIOD_205) + 40'h0000c00000;
    @(negedge clk);
    pilot_valid = 1'b0;
    wait (index_in_frame > 1530);
    @(negedge clk);
    pilot_target = 3006;
    pilot_valid = 1'b1;
    pilot_symbol = 16'd3006;
    pilot_pos = {16'd10000, 24'h0} + 40'(3006) * 40'(PERIOD_205) - 40'h0000900000;
    @(negedge clk);
    pilot_valid = 1'b0;
    wait_done();
    loop_noise = 1'b0;
    corr_valid = 1'b0;
    expect_symbols("two-pilot frame", 90 + 33 * 90 + 72);
    if (pilot_hits != 2) begin
      $display("timing_nco_tb: %0d pilot corrections checked, expected 2", pilot_hits);
      errors++;
    end
    pilot_target = -1;
    stalls = 1'b0;

    $display("timing_nco_tb: a lost window ends the frame at once");
    write_pointer = 16'd13000;
    start_frame(1'b1, {16'd12000, 24'h000000}, 1000, 1'b0, 8'h61);
    wait (symbols > 100);
    @(negedge clk);
    lost_now = 1'b1;
    start_cycle = cycle;
    while (!frame_done && cycle - start_cycle < 10) begin
      @(negedge clk);
    end
    if (!frame_done) begin
      $display("timing_nco_tb: the frame did not end within 10 cycles of the lost window");
      errors++;
    end else begin
      $display("timing_nco_tb: frame ended %0d cycles after the lost window, %0d symbols out",
               cycle - start_cycle, symbols);
    end
    wait_done();
    if (symbols < 100 || symbols >= 1000) begin
      $display("timing_nco_tb: the cut frame gave %0d symbols", symbols);
      errors++;
    end
    symbols = 0;

    $display("timing_nco_tb: a frame that continues on the lost window ends empty");
    start_frame(1'b0, '0, 200, 1'b0, 8'h62);
    wait_done();
    expect_symbols("frame on a lost window", 0);

    $display("timing_nco_tb: a restart refills the lost window");
    start_frame(1'b1, {16'd12600, 24'h000000}, 200, 1'b0, 8'h63);
    wait_done();
    expect_symbols("frame after the lost window", 200);

    $display("timing_nco_tb: %0d window moves outside restarts", rewinds);
    if (rewinds < 2) begin
      $display("timing_nco_tb: the large corrections did not move the window");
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
    #20000;
    $display("timing_nco_tb: timeout");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
