// Lane alignment unit test
`timescale 1ns / 1ps

module lane_align_tb;
  import vychegda_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4445 clk = ~clk;

  logic [LANES-1:0]                     lane_valid;
  logic [LANES-1:0][LANE_WORD_BITS-1:0] lane_word;
  logic [LANES-1:0]                     lane_up = '1;
  logic [LANES-1:0]                     lane_overflow = '0;
  logic [LANES-1:0]                     lane_pop;
  logic                                 history_ready = 1'b1;
  logic                                 live_valid;
  logic [INDEX_BITS-1:0]                live_index;
  logic [8*16-1:0]                      live_data;
  logic                                 live_dwell;
  logic                                 lane_error;

  lane_align dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_valid    (lane_valid),
    .lane_word     (lane_word),
    .lane_up       (lane_up),
    .lane_overflow (lane_overflow),
    .lane_pop      (lane_pop),
    .history_ready (history_ready),
    .live_valid    (live_valid),
    .live_index    (live_index),
    .live_data     (live_data),
    .live_dwell    (live_dwell),
    .lane_error    (lane_error)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [15:0] sample_value(input int group, input int position);
    return 16'(group * 8 + position) ^ 16'h6b2d;
  endfunction

  // front end: a group every three cycles, each lane with its own delay
  bit          source_on = 1'b0;
  int          group = 0;
  int          dwell_period = 200;
  int          lane_delay [LANES] = '{0, 2, 1, 3};
  logic [11:0] lane_count [LANES] = '{12'd100, 12'd4000, 12'd7, 12'd2048};
  int          drop_lane = -1;
  int          unflag_lane = -1;
  int          partial_lane = -1;

  typedef struct {
    int                        due;
    logic [LANE_WORD_BITS-1:0] word;
  } pending_t;

  pending_t                  in_flight [LANES][$];
  logic [LANE_WORD_BITS-1:0] fifo [LANES][$];

  function automatic bit is_dwell_start(input int number);
    return number % dwell_period == 0;
  endfunction

  task automatic produce();
    for (int lane = 0; lane < LANES; lane++) begin
      pending_t entry;
      logic flag;
      flag = is_dwell_start(group) && lane != unflag_lane;
      entry.due = cycle + lane_delay[lane];
      entry.word = {flag, flag && lane != partial_lane, lane_count[lane],
                    sample_value(group, 2 * lane + 1), sample_value(group, 2 * lane)};
      lane_count[lane]++;
      if (lane != drop_lane) begin
        in_flight[lane].push_back(entry);
      end
    end
    drop_lane = -1;
    partial_lane = -1;
    group++;
  endtask

  // FIFO heads as the aligner sees them
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = lane_up[lane] && fifo[lane].size() > 0;
      lane_word[lane] = fifo[lane].size() > 0 ? fifo[lane][0] : '0;
    end
  end

  // checker: groups in order, from a dwell start after every flush
  int  expected_group = -1;
  int  groups_out = 0;
  int  errors_seen = 0;
  int  dwells = 0;
  int  pops_not_ready = 0;
  int  realign_group = -1;
  logic [INDEX_BITS-1:0] expected_index = '0;

  // The group on which the aligner finds a lost word is passed on, and
  // lane_error follows in the next cycle, so a mismatch is judged one cycle
  // late.
  string mismatch = "";

  task automatic check_output();
    if (lane_error) begin
      errors_seen++;
      expected_group = -1;
      mismatch = "";
    end
    if (mismatch != "") begin
      fail(mismatch);
      mismatch = "";
    end
    if (!live_valid) begin
      return;
    end
    if (!history_ready) begin
      pops_not_ready++;
    end
    if (live_index != expected_index) begin
      fail($sformatf("group index %0d, expected %0d", live_index, expected_index));
    end
    expected_index += INDEX_BITS'(8);
    if (expected_group < 0) begin
      // first group after a flush: find it by its samples
      expected_group = int'(live_data[15:0] ^ 16'h6b2d) / 8;
      realign_group = expected_group;
      if (!live_dwell) begin
        fail("first group after a flush is not a dwell start");
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (live_data[16*s +: 16] != sample_value(expected_group, s)) begin
        mismatch = $sformatf("sample %0d of group %0d is %h", s, expected_group, live_data[16*s +: 16]);
        break;
      end
    end
    if (live_dwell != is_dwell_start(expected_group)) begin
      mismatch = $sformatf("dwell flag %b on group %0d", live_dwell, expected_group);
    end
    if (live_dwell) begin
      dwells++;
    end
    expected_group++;
    groups_out++;
  endtask

  int ready_percent = 100;
  int phase = 0;

  // The queues change between the edges, and the outputs are sampled just
  // before the rising edge.
  logic [LANES-1:0] pops = '0;
  bit               expect_pop = 1'b0;

  task automatic step();
    for (int lane = 0; lane < LANES; lane++) begin
      if (pops[lane]) begin
        if (fifo[lane].size() == 0) begin
          fail($sformatf("pop of an empty lane %0d", lane));
        end else begin
          void'(fifo[lane].pop_front());
        end
      end
      if (!lane_up[lane] || !rst_n) begin
        fifo[lane].delete();
      end
      while (in_flight[lane].size() > 0 && in_flight[lane][0].due <= cycle) begin
        fifo[lane].push_back(in_flight[lane].pop_front().word);
      end
      if (fifo[lane].size() > 32) begin
        fail($sformatf("lane %0d holds %0d words", lane, fifo[lane].size()));
        void'(fifo[lane].pop_front());
      end
    end
    if (source_on) begin
      phase++;
      if (phase == 3) begin
        phase = 0;
        produce();
      end
    end
    history_ready = $urandom_range(99) < ready_percent;
    #0.4;
    if (expect_pop && !live_valid) begin
      fail("no pop in the first cycle after the reset");
    end
    expect_pop = 1'b0;
    check_output();
    pops = lane_pop;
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
    #100us;
    $display("lane_align: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  int groups_start;
  int reset_group;

  initial begin
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // start in mid-dwell: everything up to the next dwell start is dropped
    $display("lane_align: alignment at the first dwell start");
    source_on = 1'b1;
    group = 57;
    ready_percent = 50;
    run(1500);
    $display("  %0d groups out, %0d dwell starts", groups_out, dwells);
    if (dwells < 2) begin
      fail("no aligned dwell starts");
    end
    expect_count("lane errors", errors_seen, 0);
    expect_count("pops while the history is busy", pops_not_ready, 0);

    // the aligner keeps up with the lanes while the history accepts
    groups_start = groups_out;
    run(3000);
    $display("  %0d groups in 3000 cycles", groups_out - groups_start);
    if (groups_out - groups_start < 995) begin
      fail("the aligner falls behind the lanes");
    end

    // a lost word on one lane
    $display("lane_align: lost lane word");
    drop_lane = 2;
    run(30);
    expect_count("lane errors", errors_seen, 1);
    run(1500);
    if (expected_group < 0) begin
      fail("no realignment after a lost word");
    end

    // a frame flag on some lanes only
    $display("lane_align: partial frame flags");
    while (!is_dwell_start(group)) begin
      step();
    end
    partial_lane = 1;
    run(30);
    expect_count("lane errors", errors_seen, 2);
    run(1500);

    // an overflow, and a lane going down
    $display("lane_align: overflow and lane down");
    lane_overflow = 4'b1000;
    step();
    lane_overflow = '0;
    run(5);
    expect_count("lane errors", errors_seen, 3);
    run(1000);
    lane_up[1] = 1'b0;
    run(10);
    expect_count("lane errors", errors_seen, 4);
    // Lane 1 stays down for two dwells: the others must not fill up while
    // they hold their dwell starts.
    run(1400);
    if (expected_group >= 0) begin
      fail("aligned while a lane is down");
    end
    lane_up[1] = 1'b1;
    run(1500);
    if (expected_group < 0) begin
      fail("no realignment after the lane came back");
    end
    expect_count("lane errors", errors_seen, 4);

    // a lane that misses the flag of one dwell while the aligner flushes
    $display("lane_align: flag missing on one lane during a flush");
    while (!is_dwell_start(group + 5)) begin
      step();
    end
    drop_lane = 0;
    run(12);
    expect_count("lane errors", errors_seen, 5);
    unflag_lane = 3;
    run(30);
    unflag_lane = -1;
    run(3 * dwell_period + 100);
    if (realign_group != group - (group % dwell_period)) begin
      fail($sformatf("realigned at group %0d", realign_group));
    end
    expect_count("lane errors", errors_seen, 5);

    // reset in mid-traffic, with a pop in the first cycle after it
    $display("lane_align: reset in mid-traffic");
    run(77);
    rst_n = 1'b0;
    expected_group = -1;
    expected_index = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_delay[lane] = 0;
      in_flight[lane].delete();
    end
    ready_percent = 100;
    run(3);
    while (!is_dwell_start(group) || phase != 2) begin
      step();
    end
    reset_group = group;
    step();
    rst_n = 1'b1;
    expect_pop = 1'b1;
    run(1000);
    expect_count("pops while the history is busy", pops_not_ready, 0);
    if (realign_group != reset_group) begin
      fail($sformatf("realigned at group %0d after the reset", realign_group));
    end

    $display("lane_align: %0d groups, %0d dwell starts, %0d lane errors", groups_out, dwells, errors_seen);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("lane_align: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
