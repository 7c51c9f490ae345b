// Sample history unit test
`timescale 1ns / 1ps

module sample_history_tb;
  import vychegda_pkg::*;

  localparam int WB = WORD_INDEX_BITS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4445 clk = ~clk;

  logic                 wr_valid = 1'b0;
  logic [INDEX_BITS-1:0] wr_index = '0;
  logic [8*16-1:0]      wr_data = '0;
  logic                 wr_ready;
  logic [INDEX_BITS-1:0] write_pointer;
  logic                 win_advance = 1'b0;
  logic                 win_restart = 1'b0;
  logic [WB-1:0]        win_restart_word = '0;
  logic                 win_valid;
  logic [WB-1:0]        win_word;
  logic [12*16-1:0]     win_data;
  logic                 win_lost;
  logic                 overrun;

  sample_history dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .wr_valid         (wr_valid),
    .wr_index         (wr_index),
    .wr_data          (wr_data),
    .wr_ready         (wr_ready),
    .write_pointer    (write_pointer),
    .win_advance      (win_advance),
    .win_restart      (win_restart),
    .win_restart_word (win_restart_word),
    .win_valid        (win_valid),
    .win_word         (win_word),
    .win_data         (win_data),
    .win_lost         (win_lost),
    .overrun          (overrun)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
  endtask

  // samples carry their index, changed by a salt at every reset
  logic [15:0] salt = 16'h3c5a;

  function automatic logic [15:0] sample_value(input logic [15:0] index);
    return index ^ salt;
  endfunction

  // writer: one group every three cycles, held back while the buffer is full
  bit          writer_on = 1'b0;
  int          writer_period = 3;
  int          writer_phase = 0;
  int          backlog = 0;
  int          backlog_max = 0;
  logic [15:0] next_index = '0;
  int          last_capture = -100;
  int          visible_capture = -100;
  int          busy_cycles = 0;
  int          busy_max = 0;

  task automatic drive_writer();
    wr_valid = 1'b0;
    if (!writer_on) begin
      return;
    end
    writer_phase++;
    if (writer_phase >= writer_period) begin
      writer_phase = 0;
      backlog++;
    end
    if (backlog > backlog_max) begin
      backlog_max = backlog;
    end
    if (backlog > 0 && wr_ready) begin
      wr_valid = 1'b1;
      wr_index = next_index;
      for (int s = 0; s < 8; s++) begin
        wr_data[16*s +: 16] = sample_value(next_index + 16'(s));
      end
      next_index += 16'd8;
      backlog--;
      last_capture = cycle;
    end
  endtask

  // reader: a model of the window, advanced while a lag is kept
  bit          reader_on = 1'b0;
  int          reader_lag = 0;
  int          advance_percent = 100;
  logic [WB-1:0] model_base = '0;
  bit          model_active = 1'b0;
  bit          advanced = 1'b0;
  bit          expect_valid = 1'b0;
  int          advances = 0;
  int          overruns = 0;
  int          late = 0;
  int          near = 0;

  function automatic logic [WB-1:0] written_words();
    return write_pointer[INDEX_BITS-1:2];
  endfunction

  // the window is lost once the writer is more than the history ahead
  int lost_cycle = -1;
  int restart_cycle = -10;

  task automatic check_window();
    logic [WB-1:0] lag;
    lag = written_words() - model_base;
    if (model_active && !lag[WB-1] && int'(lag) > HISTORY_SAMPLES / 4 && lost_cycle < 0) begin
      // a restart moves the window one cycle after the request
      lost_cycle = (cycle == restart_cycle + 1) ? cycle + 1 : cycle;
    end
    if (overrun) begin
      overruns++;
      if (cycle != lost_cycle + 1) begin
        fail($sformatf("overrun at cycle %0d, the window was lost at %0d", cycle, lost_cycle));
      end
    end
    if (win_lost !== (lost_cycle >= 0 && cycle > lost_cycle)) begin
      fail($sformatf("win_lost %b, the window was lost at %0d", win_lost, lost_cycle));
    end
    if (expect_valid && !win_valid) begin
      late++;
    end
    if (cycle == restart_cycle + 1 && (win_valid || win_word != model_base)) begin
      fail($sformatf("window at word %0d, valid %0d in the cycle after a restart to %0d",
                     win_word, win_valid, model_base));
    end
    if (!win_valid) begin
      return;
    end
    if (!model_active) begin
      fail("window valid before a restart");
      return;
    end
    if (win_word != model_base) begin
      fail($sformatf("window at word %0d, expected %0d", win_word, model_base));
      model_base = win_word;
    end
    for (int s = 0; s < 12; s++) begin
      logic [15:0] index;
      index = {win_word, 2'b00} + 16'(s);
      if (win_data[16*s +: 16] !== sample_value(index)) begin
        fail($sformatf("sample %0d of word %0d is %h, expected %h", s, win_word,
                       win_data[16*s +: 16], sample_value(index)));
        break;
      end
    end
  endtask

  task automatic drive_reader();
    logic [WB-1:0] needed;
    logic [WB-1:0] ahead;
    win_advance = 1'b0;
    win_restart = 1'b0;
    expect_valid = 1'b0;
    if (restart_pending) begin
      restart_pending = 1'b0;
      win_restart = 1'b1;
      win_restart_word = restart_word;
      model_base = restart_word;
      model_active = 1'b1;
      lost_cycle = -1;
      restart_cycle = cycle;
      return;
    end
    if (!reader_on || !win_valid) begin
      return;
    end
    needed = model_base + WB'(3);
    ahead = written_words() - needed;
    if (!ahead[WB-1] && int'(ahead) >= reader_lag && $urandom_range(99) < advance_percent) begin
      win_advance = 1'b1;
      advances++;
      model_base++;

      // The next word must follow in one cycle once written, except a word of
      // the group before the latest one in the two cycles after that group.
      if (ahead != '0 && ahead <= WB'(2)) begin
        near++;
      end
      if (ahead != '0) begin
        expect_valid = !(ahead <= WB'(4) && ahead > WB'(2) && cycle - visible_capture <= 1);
      end
    end
  endtask

  bit            restart_pending = 1'b0;
  logic [WB-1:0] restart_word;

  // the restart is driven by the next step
  task automatic restart(input logic [WB-1:0] word);
    restart_pending = 1'b1;
    restart_word = word;
  endtask

  // one cycle: check what the last edge produced, then drive the next
  task automatic step();
    if (wr_valid) begin
      visible_capture = cycle - 1;
    end
    if (rst_n) begin
      check_window();
    end
    if (rst_n && !wr_ready) begin
      busy_cycles++;
      if (busy_cycles > busy_max) begin
        busy_max = busy_cycles;
      end
    end else begin
      busy_cycles = 0;
    end
    drive_writer();
    drive_reader();
    @(negedge clk);
    cycle++;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  task automatic expect_count(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      fail($sformatf("%s: %0d, expected %0d", what, seen, wanted));
    end
  endtask

  // watchdog
  initial begin
    #200us;
    $display("sample_history: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  int start_cycle;
  int first_valid;
  int caught_up;
  int advances_start;
  real rate;

  initial begin
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // fill the history several times over
    $display("sample_history: filling at the full input rate");
    writer_on = 1'b1;
    while (next_index < 16'd12000) begin
      step();
    end
    expect_count("overrun pulses while idle", overruns, 0);

    // restart 4,000 samples behind and catch up at one word a cycle
    $display("sample_history: catch-up from 4000 samples behind");
    reader_on = 1'b1;
    reader_lag = 16;
    backlog_max = 0;
    restart(written_words() - WB'(1000));
    step();
    start_cycle = cycle;
    while (!win_valid && cycle - start_cycle < 20) begin
      step();
    end
    first_valid = cycle;
    $display("  window valid %0d cycles after the restart", first_valid - start_cycle + 1);
    advances_start = advances;
    late = 0;
    while (int'(written_words() - model_base) > reader_lag + 8 && cycle - first_valid < 5000) begin
      step();
    end
    caught_up = cycle;
    rate = 4.0 * real'(advances - advances_start) / real'(caught_up - first_valid);
    $display("  %0d samples in %0d cycles, %.3f samples a cycle, lag now %0d samples",
             4 * (advances - advances_start), caught_up - first_valid, rate,
             int'(write_pointer - {model_base, 2'b00}));
    $display("  writer backlog at most %0d groups, buffer busy at most %0d cycles",
             backlog_max, busy_max);
    if (rate < 3.99) begin
      fail($sformatf("catch-up rate %.3f samples a cycle", rate));
    end
    if (backlog_max > 1) begin
      fail($sformatf("writer held back by %0d groups", backlog_max));
    end
    expect_count("overrun pulses during catch-up", overruns, 0);

    // follow the writer closely, which uses the buffer bypass
    $display("sample_history: following the write pointer");
    reader_lag = 0;
    near = 0;
    advances_start = advances;
    run(3000);
    $display("  %0d of %0d advances took a word of the latest group", near, advances - advances_start);
    expect_count("late words", late, 0);
    if (3 * near < advances - advances_start) begin
      fail("the window does not keep up with the write pointer");
    end

    // stop and go at the write pointer
    advance_percent = 50;
    run(2000);
    expect_count("late words", late, 0);

    // restarts into the write buffer
    for (int round = 0; round < 60; round++) begin
      run(7 + round % 5);
      restart(written_words() - WB'(1 + round % 6));
      step();
    end
    run(200);
    expect_count("late words", late, 0);

    // random advances, restarts and writer jitter
    $display("sample_history: random advances and restarts");
    advance_percent = 60;
    for (int round = 0; round < 40; round++) begin
      writer_period = (round % 3 == 0) ? 2 : 3;
      run(150);
      restart(written_words() - WB'($urandom_range(900, 2)));
      step();
    end
    writer_period = 3;
    advance_percent = 100;
    reader_lag = 8;
    run(1500);
    expect_count("late words", late, 0);
    expect_count("overrun pulses", overruns, 0);

    // stall the reader until the writer overwrites the window
    $display("sample_history: overrun by a stalled window");
    reader_on = 1'b0;
    run(3200);
    expect_count("overrun pulses", overruns, 1);
    if (win_valid) begin
      fail("window valid after an overrun");
    end
    reader_on = 1'b1;
    restart(written_words() - WB'(100));
    run(400);
    expect_count("overrun pulses", overruns, 1);
    if (!win_valid) begin
      fail("window not valid after the restart that follows an overrun");
    end

    // restart to a word that is already overwritten
    $display("sample_history: restart behind the history");
    restart(written_words() - WB'(1100));
    run(50);
    expect_count("overrun pulses", overruns, 2);
    if (win_valid) begin
      fail("window valid on overwritten words");
    end

    // reset in mid-traffic, then write and restart in the first cycle after it
    $display("sample_history: reset in mid-traffic");
    restart(written_words() - WB'(200));
    run(100);
    rst_n = 1'b0;
    writer_on = 1'b0;
    reader_on = 1'b0;
    wr_valid = 1'b0;
    win_advance = 1'b0;
    win_restart = 1'b0;
    model_active = 1'b0;
    run(4);
    if (win_valid || !wr_ready || write_pointer != '0) begin
      fail("state survives the reset");
    end
    salt = 16'h9e37;
    next_index = '0;
    backlog = 1;
    writer_phase = 0;
    writer_on = 1'b1;
    reader_on = 1'b1;
    reader_lag = 4;
    rst_n = 1'b1;
    restart('0);
    step();
    if (write_pointer != 16'd8) begin
      fail("first write after the reset not accepted");
    end

    // run on through the index wrap
    $display("sample_history: through the sample index wrap");
    overruns = 0;
    late = 0;
    run(26000);
    if (next_index > 16'd8000) begin
      fail("the writer did not wrap");
    end
    expect_count("late words", late, 0);
    expect_count("overrun pulses", overruns, 0);
    $display("  %0d window advances in total, buffer busy at most %0d cycles", advances, busy_max);
    if (busy_max > 2) begin
      fail($sformatf("write buffer busy for %0d cycles", busy_max));
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("sample_history: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
