// Register path unit test
`timescale 1ns / 1ps

module reg_bank_tb;
  import vychegda_pkg::*;

  localparam realtime CFG_HALF = 5.0;
  localparam realtime CORE_HALF = 0.4445;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_PERIOD_NOMINAL = 8'h02;
  localparam logic [7:0] ADDR_LAG_MIN = 8'h0A;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_PLS_CODE = 8'h11;
  localparam logic [7:0] ADDR_PERIOD_ESTIMATE = 8'h12;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h13;
  localparam logic [7:0] ADDR_SYMBOL_COUNT = 8'h14;
  localparam logic [7:0] ADDR_TABLE_DATA0 = 8'h20;
  localparam logic [7:0] ADDR_TABLE_WRITE = 8'h24;
  localparam logic [7:0] ADDR_TABLE_READ = 8'h25;

  localparam int RW_COUNT = 14;
  logic [7:0] rw_addr [RW_COUNT] = '{
    8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07,
    8'h08, 8'h09, 8'h0A, 8'h20, 8'h21, 8'h22, 8'h23
  };
  logic [31:0] rw_reset [RW_COUNT] = '{
    32'h0000_000E, 32'h020C_CCCD, 32'h0004_0C04, 32'h0000_5024, 32'h0000_0780,
    32'h0000_0001, 32'h0000_1008, 32'h0002_FAA8, 32'h0000_0100, 32'h0000_0260,
    32'h0, 32'h0, 32'h0, 32'h0
  };
  logic [31:0] rw_mask [RW_COUNT] = '{
    32'h0000_000F, 32'h03FF_FFFF, 32'h000F_1F1F, 32'h0000_FFFF, 32'h0000_FFFF,
    32'h0003_FFFF, 32'h0003_FFFF, 32'h0003_FFFF, 32'h0000_03FF, 32'h0000_0FFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF
  };

  // clocks and resets
  logic cfg_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  initial begin
    #2.7;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  // pins
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // core-side inputs
  logic [1:0]             status_state = '0;
  logic                   status_locked = 1'b0;
  logic [LANES-1:0]       lane_overflow = '0;
  logic                   lane_error = 1'b0;
  logic                   history_overrun = 1'b0;
  logic                   header_miss = 1'b0;
  logic [7:0]             pls_code = '0;
  logic                   pls_valid = 1'b0;
  logic [PERIOD_BITS-1:0] period = '0;
  logic                   out_frame = 1'b0;
  logic [1:0]             out_symbols = '0;
  logic                   pilot_found = 1'b0;
  logic                   load_req = 1'b0;
  logic [7:0]             load_code = '0;
  logic                   first_valid = 1'b0;
  logic [7:0]             first_code = '0;
  logic                   params_swap = 1'b0;

  // register path as in the top level
  logic         port_req;
  logic         port_we;
  logic [7:0]   port_addr;
  logic [31:0]  port_wdata;
  logic         port_ack;
  logic [31:0]  port_rdata;
  config_t      cfg;
  logic         tbl_wr_req;
  logic         tbl_wr_table;
  logic [7:0]   tbl_wr_code;
  logic [127:0] tbl_wr_data;
  logic         tbl_wr_done;
  logic         tbl_rd_req;
  logic         tbl_rd_table;
  logic [7:0]   tbl_rd_code;
  logic         tbl_rd_done;
  logic [127:0] tbl_rd_data;
  logic         load_done;
  logic [2:0]   load_rings;
  logic [9:0]   load_slots;
  logic         load_pilots;
  logic [PARAM_BITS-1:0] params_active;

  reg_port u_port (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .port_req   (port_req),
    .port_we    (port_we),
    .port_addr  (port_addr),
    .port_wdata (port_wdata),
    .port_ack   (port_ack),
    .port_rdata (port_rdata)
  );

  reg_bank u_bank (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .port_req        (port_req),
    .port_we         (port_we),
    .port_addr       (port_addr),
    .port_wdata      (port_wdata),
    .port_ack        (port_ack),
    .port_rdata      (port_rdata),
    .cfg             (cfg),
    .status_state    (status_state),
    .status_locked   (status_locked),
    .lane_overflow   (lane_overflow),
    .lane_error      (lane_error),
    .history_overrun (history_overrun),
    .header_miss     (header_miss),
    .pls_code        (pls_code),
    .pls_valid       (pls_valid),
    .period          (period),
    .out_frame       (out_frame),
    .out_symbols     (out_symbols),
    .pilot_found     (pilot_found),
    .tbl_wr_req      (tbl_wr_req),
    .tbl_wr_table    (tbl_wr_table),
    .tbl_wr_code     (tbl_wr_code),
    .tbl_wr_data     (tbl_wr_data),
    .tbl_wr_done     (tbl_wr_done),
    .tbl_rd_req      (tbl_rd_req),
    .tbl_rd_table    (tbl_rd_table),
    .tbl_rd_code     (tbl_rd_code),
    .tbl_rd_done     (tbl_rd_done),
    .tbl_rd_data     (tbl_rd_data)
  );

  param_table u_table (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .wr_req        (tbl_wr_req),
    .wr_table      (tbl_wr_table),
    .wr_code       (tbl_wr_code),
    .wr_data       (tbl_wr_data),
    .wr_done       (tbl_wr_done),
    .rd_req        (tbl_rd_req),
    .rd_table      (tbl_rd_table),
    .rd_code       (tbl_rd_code),
    .rd_done       (tbl_rd_done),
    .rd_data       (tbl_rd_data),
    .load_req      (load_req),
    .load_code     (load_code),
    .load_done     (load_done),
    .load_rings    (load_rings),
    .load_slots    (load_slots),
    .load_pilots   (load_pilots),
    .first_valid   (first_valid),
    .first_code    (first_code),
    .params_swap   (params_swap),
    .params_active (params_active)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("  FAIL at %t: %s", $realtime, message);
  endtask

  // count the accesses that the core performs
  int core_accesses = 0;

  always @(posedge core_clk) begin
    if (u_bank.start) core_accesses++;
  end

  // four-phase access at the pins, on cfg_clk
  logic access_timeout;

  task automatic access(input logic we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    @(posedge cfg_clk);
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (!reg_ack && cycles < 400);
    access_timeout = !reg_ack;
    if (!reg_ack) fail($sformatf("no acknowledge for address %h", addr));
    rdata = reg_rdata;
    reg_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (reg_ack && cycles < 400);
    if (reg_ack) fail("acknowledge stuck high");
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    access(1'b0, addr, 32'd0, data);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: address %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // write with a core reset asserted some cfg cycles after reg_req rises
  task automatic reg_write_reset(input logic [7:0] addr, input logic [31:0] data, input int delay,
                                 input int length);
    fork
      reg_write(addr, data);
      begin
        do @(posedge cfg_clk); while (!reg_req);
        repeat (delay) @(posedge cfg_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (length) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
  endtask

  // an entry after a request that met a core reset is the old one or the new one
  task automatic expect_old_or_new(input int table_index, input int code, input logic [127:0] old_entry,
                                   input logic [127:0] new_entry, input string what, ref int new_count);
    logic [127:0] entry;
    table_read(table_index, code, entry);
    if (entry === new_entry) begin
      new_count++;
    end else if (entry !== old_entry) begin
      fail($sformatf("%s: entry %h, neither the old %h nor the new %h", what, entry, old_entry, new_entry));
    end
  endtask

  // configuration struct as the registers describe it
  function automatic config_t config_of(input logic [31:0] value [RW_COUNT]);
    config_t result;
    result.enable = value[0][0];
    result.loop_enable = value[0][1];
    result.pilot_correct = value[0][2];
    result.branch_gating = value[0][3];
    result.period_nominal = value[1][25:0];
    result.kp_shift = value[2][4:0];
    result.ki_shift = value[2][12:8];
    result.pilot_shift = value[2][19:16];
    result.sof_threshold = value[3][15:0];
    result.pilot_threshold = value[4][15:0];
    result.scramble_x = value[5][17:0];
    result.scramble_xs = value[6][17:0];
    result.scramble_ys = value[7][17:0];
    result.header_radius = value[8][9:0];
    result.lag_min = value[9][11:0];
    return result;
  endfunction

  // LAG_MIN holds at most 0xF80
  function automatic logic [31:0] lag_min_read(input logic [31:0] written);
    return (written[11:0] > 12'hF80) ? 32'h0000_0F80 : {20'd0, written[11:0]};
  endfunction

  // a core reset returns every register but TABLE_DATA to its reset value
  task automatic reset_except_table(ref logic [31:0] value [RW_COUNT]);
    for (int index = 0; index < 10; index++) begin
      value[index] = rw_reset[index];
    end
  endtask

  task automatic check_all(input logic [31:0] value [RW_COUNT], input string what);
    for (int index = 0; index < RW_COUNT; index++) begin
      expect_read(rw_addr[index], value[index], what);
    end
    if (cfg !== config_of(value)) fail($sformatf("%s: configuration outputs differ from the registers", what));
  endtask

  // pulse a core-side input for one core cycle
  task automatic core_pulse(ref logic signal);
    @(negedge core_clk);
    signal = 1'b1;
    @(negedge core_clk);
    signal = 1'b0;
  endtask

  // table entry through the registers
  function automatic logic [127:0] entry_pattern(input int table_index, input int code, input int salt);
    logic [127:0] value;
    for (int word = 0; word < 4; word++) begin
      value[32*word +: 32] = 32'h6F4A_7C15 * (code + 3) + 32'h0011_0000 * word + 32'h0100_0000 * table_index + salt;
    end
    return value;
  endfunction

  task automatic table_write(input int table_index, input int code, input logic [127:0] value);
    for (int word = 0; word < 4; word++) begin
      reg_write(ADDR_TABLE_DATA0 + word[7:0], value[32*word +: 32]);
    end
    reg_write(ADDR_TABLE_WRITE, {23'd0, table_index[0], code[7:0]});
  endtask

  task automatic table_read(input int table_index, input int code, output logic [127:0] value);
    reg_write(ADDR_TABLE_READ, {23'd0, table_index[0], code[7:0]});
    for (int word = 0; word < 4; word++) begin
      logic [31:0] data;
      reg_read(ADDR_TABLE_DATA0 + word[7:0], data);
      value[32*word +: 32] = data;
    end
  endtask

  // read the rings as a frame's first symbol does, and swap them in
  task automatic load_and_swap(input int code);
    @(negedge core_clk);
    first_valid = 1'b1;
    first_code = code[7:0];
    @(negedge core_clk);
    first_valid = 1'b0;
    repeat (4) @(negedge core_clk);
    params_swap = 1'b1;
    @(negedge core_clk);
    params_swap = 1'b0;
  endtask

  // resets as their synchronizers release them
  task automatic core_reset(input logic level);
    @(posedge core_clk);
    core_rst_n <= level;
  endtask

  task automatic cfg_reset(input logic level);
    @(posedge cfg_clk);
    cfg_rst_n <= level;
  endtask

  // watchdog
  initial begin
    #400us;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  logic [31:0] current [RW_COUNT];

  initial begin
    logic [31:0] data;
    logic [127:0] entry;
    int accesses_before;

    $timeformat(-9, 3, " ns", 0);
    repeat (4) @(posedge cfg_clk);
    core_reset(1'b1);
    cfg_reset(1'b1);

    $display("reg_bank: reset values");
    // TABLE_DATA has no reset value
    for (int word = 0; word < 4; word++) begin
      reg_write(ADDR_TABLE_DATA0 + word[7:0], 32'd0);
    end
    current = rw_reset;
    check_all(current, "reset");
    expect_read(ADDR_ID, 32'h5653_5452, "ID");
    for (int addr = 'h10; addr <= 'h14; addr++) begin
      expect_read(addr[7:0], 32'd0, "reset");
    end
    expect_read(ADDR_TABLE_WRITE, 32'd0, "write-only");
    expect_read(ADDR_TABLE_READ, 32'd0, "write-only");

    $display("reg_bank: read and write every register");
    for (int index = 0; index < RW_COUNT; index++) begin
      reg_write(rw_addr[index], 32'hFFFF_FFFF);
      current[index] = rw_mask[index];
    end
    current[9] = lag_min_read(32'hFFFF_FFFF);
    check_all(current, "all ones");
    for (int index = 0; index < RW_COUNT; index++) begin
      reg_write(rw_addr[index], 32'd0);
      current[index] = 32'd0;
    end
    check_all(current, "all zeros");
    for (int index = 0; index < RW_COUNT; index++) begin
      data = 32'h3C5A_96E1 ^ (32'h1357_9BDF * index);
      reg_write(rw_addr[index], data);
      current[index] = data & rw_mask[index];
    end
    current[9] = lag_min_read(current[9]);
    check_all(current, "pattern");

    $display("reg_bank: LAG_MIN clamped to 0xF80");
    for (int value = 'hF7F; value <= 'hFFF; value += 'h20) begin
      reg_write(ADDR_LAG_MIN, 32'(value));
      expect_read(ADDR_LAG_MIN, lag_min_read(32'(value)), $sformatf("LAG_MIN written 0x%03h", value));
    end
    reg_write(ADDR_LAG_MIN, 32'h0000_1F81);
    expect_read(ADDR_LAG_MIN, 32'h0000_0F80, "LAG_MIN written 0x1F81");
    reg_write(ADDR_LAG_MIN, 32'h0000_0F80);
    expect_read(ADDR_LAG_MIN, 32'h0000_0F80, "LAG_MIN written 0xF80");
    reg_write(ADDR_LAG_MIN, current[9]);

    $display("reg_bank: read-only registers ignore writes");
    reg_write(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, 32'h5653_5452, "ID after a write");
    for (int addr = 'h11; addr <= 'h14; addr++) begin
      reg_write(addr[7:0], 32'hFFFF_FFFF);
      expect_read(addr[7:0], 32'd0, "read-only after a write");
    end

    $display("reg_bank: unmapped addresses read 0 and ignore writes");
    for (int addr = 0; addr < 256; addr++) begin
      if ((addr >= 'h0B && addr <= 'h0F) || (addr >= 'h15 && addr <= 'h1F) || addr >= 'h26) begin
        if (addr % 7 == 0 || addr == 'h0B || addr == 'h0F || addr == 'h15 || addr == 'h1F || addr == 'h26 || addr == 'hFF) begin
          reg_write(addr[7:0], 32'hFFFF_FFFF);
          expect_read(addr[7:0], 32'd0, "unmapped");
        end
      end
    end
    check_all(current, "after unmapped writes");
    expect_read(ADDR_STATUS, 32'd0, "after unmapped writes");

    $display("reg_bank: status pass-through and sticky bits");
    status_state = 2'd2;
    status_locked = 1'b1;
    core_pulse(lane_error);
    core_pulse(history_overrun);
    core_pulse(header_miss);
    @(negedge core_clk);
    lane_overflow = 4'b0100;
    expect_read(ADDR_STATUS, 32'h0000_0746, "sticky set");
    reg_write(ADDR_STATUS, 32'h0000_0100);
    expect_read(ADDR_STATUS, 32'h0000_0646, "lane error cleared");
    reg_write(ADDR_STATUS, 32'h0000_0040);
    expect_read(ADDR_STATUS, 32'h0000_0606, "overflow cleared with its level still high");
    @(negedge core_clk);
    lane_overflow = 4'b0000;
    repeat (2) @(negedge core_clk);
    lane_overflow = 4'b1001;
    status_state = 2'd3;
    status_locked = 1'b0;
    expect_read(ADDR_STATUS, 32'h0000_0693, "overflow set again");

    $display("reg_bank: a bit set in the cycle that a write clears it stays set");
    fork
      reg_write(ADDR_STATUS, 32'h0000_0200);
      begin
        do @(negedge core_clk); while (!(u_bank.write && u_bank.port_addr == ADDR_STATUS));
        history_overrun = 1'b1;
        @(negedge core_clk);
        history_overrun = 1'b0;
      end
    join
    expect_read(ADDR_STATUS, 32'h0000_0693, "set and clear together");
    reg_write(ADDR_STATUS, 32'h0000_07F0);
    expect_read(ADDR_STATUS, 32'h0000_0003, "all sticky bits cleared");
    status_state = 2'd0;

    $display("reg_bank: frame and symbol counters");
    for (int step = 0; step < 9; step++) begin
      @(negedge core_clk);
      out_frame = step[0];
      out_symbols = 2'(step % 3);
    end
    @(negedge core_clk);
    out_frame = 1'b0;
    out_symbols = 2'd0;
    expect_read(ADDR_FRAME_COUNT, 32'd4, "frame count");
    expect_read(ADDR_SYMBOL_COUNT, 32'd9, "symbol count");

    $display("reg_bank: PLS code and period estimate");
    pls_code = 8'hC3;
    pls_valid = 1'b1;
    period = 26'h2AB_CDEF;
    expect_read(ADDR_PLS_CODE, 32'h0000_01C3, "PLS code");
    expect_read(ADDR_PERIOD_ESTIMATE, 32'h02AB_CDEF, "period estimate");

    $display("reg_bank: table write and read back, both tables");
    for (int code = 5; code < 256; code += 83) begin
      table_write(0, code, entry_pattern(0, code, 0));
      table_write(1, code, entry_pattern(1, code, 0));
    end
    for (int code = 5; code < 256; code += 83) begin
      for (int table_index = 0; table_index < 2; table_index++) begin
        table_read(table_index, code, entry);
        if (entry !== entry_pattern(table_index, code, 0)) fail($sformatf("table %0d code %0d reads %h", table_index, code, entry));
      end
    end
    load_and_swap(88);
    if (params_active !== {entry_pattern(1, 88, 0), entry_pattern(0, 88, 0)}) fail("load after register writes");

    $display("reg_bank: table write colliding with a load, the load first");
    for (int word = 0; word < 4; word++) begin
      reg_write(ADDR_TABLE_DATA0 + word[7:0], 32'(entry_pattern(0, 171, 7) >> (32 * word)));
    end
    fork
      reg_write(ADDR_TABLE_WRITE, 32'h0000_00AB);
      begin
        do @(negedge core_clk); while (!(tbl_wr_req));
        load_req = 1'b1;
        load_code = 8'd171;
        @(negedge core_clk);
        load_req = 1'b0;
        @(posedge load_done);
      end
    join
    entry = entry_pattern(0, 171, 0);
    if ({load_pilots, load_slots, load_rings} !== entry[125:112]) fail("colliding load did not see the old entry");
    table_read(0, 171, entry);
    if (entry !== entry_pattern(0, 171, 7)) fail("colliding write lost");

    $display("reg_bank: core reset with a request pending");
    // The core reset clears the lane overflow levels as well.
    lane_overflow = '0;
    reg_write(ADDR_LAG_MIN, 32'h0000_0ABC);
    core_reset(1'b0);
    fork
      reg_read(ADDR_LAG_MIN, data);
      begin
        repeat (30) @(posedge cfg_clk);
        if (reg_ack) fail("acknowledged during the core reset");
        core_reset(1'b1);
      end
    join
    if (data !== 32'h0000_0260) fail($sformatf("pending read after the core reset gave %h", data));
    reset_except_table(current);
    for (int word = 0; word < 4; word++) begin
      current[10 + word] = entry_pattern(0, 171, 7) >> (32 * word);
    end
    core_reset(1'b0);
    fork
      reg_write(ADDR_LAG_MIN, 32'h0000_0123);
      begin
        repeat (20) @(posedge cfg_clk);
        core_reset(1'b1);
      end
    join
    current[9] = 32'h0000_0123;
    check_all(current, "write held through the core reset");
    expect_read(ADDR_STATUS, 32'd0, "status after the core reset");
    expect_read(ADDR_FRAME_COUNT, 32'd0, "frame count after the core reset");
    table_read(1, 171, entry);
    if (entry !== entry_pattern(1, 171, 0)) fail("table lost in the core reset");

    $display("reg_bank: request in the first core cycle after the core reset");
    core_reset(1'b0);
    fork
      reg_read(ADDR_LAG_MIN, data);
      begin
        do @(negedge core_clk); while (!(port_req));
        core_rst_n = 1'b1;
      end
    join
    if (data !== 32'h0000_0260) fail($sformatf("read released with the core reset gave %h", data));
    reset_except_table(current);

    $display("reg_bank: core reset in mid-access");
    for (int delay = 0; delay < 14; delay++) begin
      reg_write(ADDR_TABLE_DATA0 + 8'd1, 32'h5500_0000 + delay);
      fork
        reg_read(ADDR_TABLE_DATA0 + 8'd1, data);
        begin
          do @(negedge core_clk); while (!(port_req));
          repeat (delay) @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (3) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      if (data !== 32'h5500_0000 + delay) fail($sformatf("read cut by a core reset gave %h", data));
      expect_read(ADDR_TABLE_DATA0 + 8'd1, 32'h5500_0000 + delay, "after a core reset in mid-access");
    end
    accesses_before = core_accesses;
    expect_read(ADDR_LAG_MIN, 32'h0000_0260, "after the core resets");
    if (core_accesses != accesses_before + 1) fail("one read performed more than once");

    $display("reg_bank: TABLE_WRITE held over a core reset");
    begin
      int new_count = 0;
      int cases = 0;
      for (int delay = 0; delay <= 6; delay++) begin
        for (int length = 3; length <= 30; length += 9) begin
          logic [127:0] old_entry;
          logic [127:0] new_entry;
          old_entry = entry_pattern(1, 60, 2 * cases);
          new_entry = entry_pattern(1, 60, 2 * cases + 1);
          table_write(1, 60, old_entry);
          for (int word = 0; word < 4; word++) begin
            reg_write(ADDR_TABLE_DATA0 + word[7:0], new_entry[32*word +: 32]);
          end
          reg_write_reset(ADDR_TABLE_WRITE, 32'h0000_013C, delay, length);
          expect_old_or_new(1, 60, old_entry, new_entry,
                            $sformatf("TABLE_WRITE, reset %0d cfg cycles in for %0d cycles", delay, length),
                            new_count);
          cases++;
        end
      end
      $display("  %0d of %0d entries are the new one", new_count, cases);
    end

    $display("reg_bank: TABLE_DATA write held over a core reset, then TABLE_WRITE");
    begin
      int new_count = 0;
      int cases = 0;
      for (int cut = 0; cut < 4; cut++) begin
        for (int delay = 0; delay <= 6; delay += 2) begin
          logic [127:0] old_entry;
          logic [127:0] new_entry;
          old_entry = entry_pattern(0, 61, 2 * cases);
          new_entry = entry_pattern(0, 61, 2 * cases + 1);
          table_write(0, 61, old_entry);
          for (int word = 0; word < 4; word++) begin
            if (word == cut) begin
              reg_write_reset(ADDR_TABLE_DATA0 + word[7:0], new_entry[32*word +: 32], delay, 12);
            end else begin
              reg_write(ADDR_TABLE_DATA0 + word[7:0], new_entry[32*word +: 32]);
            end
          end
          reg_write(ADDR_TABLE_WRITE, 32'h0000_003D);
          expect_old_or_new(0, 61, old_entry, new_entry,
                            $sformatf("TABLE_DATA%0d cut by a reset %0d cfg cycles in", cut, delay), new_count);
          cases++;
        end
      end
      $display("  %0d of %0d entries are the new one", new_count, cases);
    end
    reset_except_table(current);

    $display("reg_bank: cfg reset in mid-access");
    table_write(0, 200, entry_pattern(0, 200, 1));
    for (int delay = 0; delay < 8; delay++) begin
      for (int word = 0; word < 4; word++) begin
        reg_write(ADDR_TABLE_DATA0 + word[7:0], 32'(entry_pattern(0, 200, 2 + delay) >> (32 * word)));
      end
      fork
        begin
          @(posedge cfg_clk);
          reg_we <= 1'b1;
          reg_addr <= ADDR_TABLE_WRITE;
          reg_wdata <= 32'd200;
          reg_req <= 1'b1;
        end
        begin
          repeat (1 + delay) @(posedge cfg_clk);
          cfg_rst_n <= 1'b0;
          repeat (2) @(posedge cfg_clk);
          if (reg_ack !== 1'b0) fail("acknowledge high during the cfg reset");
          reg_req <= 1'b0;
          repeat (2) @(posedge cfg_clk);
          cfg_rst_n <= 1'b1;
        end
      join
      table_read(0, 200, entry);
      if (entry !== entry_pattern(0, 200, 1 + delay) && entry !== entry_pattern(0, 200, 2 + delay)) begin
        fail($sformatf("entry %h after a cfg reset in mid-write", entry));
      end
      table_write(0, 200, entry_pattern(0, 200, 2 + delay));
    end

    $display("reg_bank: request in the first cfg cycle after the cfg reset");
    reg_write(ADDR_TABLE_DATA0 + 8'd2, 32'h0BAD_F00D);
    cfg_reset(1'b0);
    reg_we <= 1'b0;
    reg_addr <= ADDR_TABLE_DATA0 + 8'd2;
    reg_req <= 1'b1;
    repeat (3) @(posedge cfg_clk);
    accesses_before = core_accesses;
    cfg_rst_n <= 1'b1;
    @(posedge cfg_clk);
    repeat (400) begin
      if (reg_ack) break;
      @(posedge cfg_clk);
    end
    if (reg_rdata !== 32'h0BAD_F00D || !reg_ack) fail("request at the end of the cfg reset");
    reg_req <= 1'b0;
    wait (!reg_ack);
    if (core_accesses != accesses_before + 1) fail("request at the end of the cfg reset performed more than once");
    entry = entry_pattern(0, 200, 9);
    current[10] = entry[31:0];
    current[11] = entry[63:32];
    current[12] = 32'h0BAD_F00D;
    current[13] = entry[127:96];
    check_all(current, "final");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
