// param_table unit test
`timescale 1ns / 1ps

module param_table_tb;
  import vychegda_pkg::*;

  localparam realtime CLOCK_HALF = 0.4445;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  wr_req = 1'b0;
  logic                  wr_table = 1'b0;
  logic [7:0]            wr_code = '0;
  logic [TABLE_BITS-1:0] wr_data = '0;
  logic                  wr_done;
  logic                  rd_req = 1'b0;
  logic                  rd_table = 1'b0;
  logic [7:0]            rd_code = '0;
  logic                  rd_done;
  logic [TABLE_BITS-1:0] rd_data;
  logic                  load_req = 1'b0;
  logic [7:0]            load_code = '0;
  logic                  load_done;
  logic [2:0]            load_rings;
  logic [9:0]            load_slots;
  logic                  load_pilots;
  logic                  first_valid = 1'b0;
  logic [7:0]            first_code = '0;
  logic                  params_swap = 1'b0;
  logic [PARAM_BITS-1:0] params_active;

  param_table dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_req        (wr_req),
    .wr_table      (wr_table),
    .wr_code       (wr_code),
    .wr_data       (wr_data),
    .wr_done       (wr_done),
    .rd_req        (rd_req),
    .rd_table      (rd_table),
    .rd_code       (rd_code),
    .rd_done       (rd_done),
    .rd_data       (rd_data),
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

  always #(CLOCK_HALF) clk = ~clk;

  // reference contents of both tables
  logic [TABLE_BITS-1:0] model [2][256];
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("  FAIL at %t: %s", $realtime, message);
  endtask

  function automatic logic [TABLE_BITS-1:0] pattern(input int table_index, input int code, input int salt);
    logic [TABLE_BITS-1:0] value;
    for (int word = 0; word < 4; word++) begin
      value[32*word +: 32] = 32'h9E37_79B9 * (code + 1) + 32'h0101_0101 * word + 32'h1000_0000 * table_index + salt;
    end
    return value;
  endfunction

  // every request is served exactly once
  int write_requests = 0;
  int read_requests = 0;
  int write_dones = 0;
  int read_dones = 0;

  always @(posedge clk) begin
    if (wr_done) write_dones++;
    if (rd_done) read_dones++;
  end

  // register port write, held until done
  task automatic table_write(input logic table_index, input logic [7:0] code, input logic [TABLE_BITS-1:0] data, output int cycles);
    @(negedge clk);
    wr_req = 1'b1;
    wr_table = table_index;
    wr_code = code;
    wr_data = data;
    write_requests++;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      #0.1;
    end while (!wr_done && cycles < 20);
    if (!wr_done) fail("write never done");
    @(posedge clk);
    #0.1;
    wr_req = 1'b0;
    model[table_index][code] = data;
  endtask

  // register port read, held until done
  task automatic table_read(input logic table_index, input logic [7:0] code, output logic [TABLE_BITS-1:0] data, output int cycles);
    @(negedge clk);
    rd_req = 1'b1;
    rd_table = table_index;
    rd_code = code;
    read_requests++;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      #0.1;
    end while (!rd_done && cycles < 20);
    if (!rd_done) fail("read never done");
    data = rd_data;
    @(posedge clk);
    #0.1;
    rd_req = 1'b0;
  endtask

  // one-cycle load pulse, then wait for load_done
  task automatic table_load(input logic [7:0] code, output int cycles);
    @(negedge clk);
    load_req = 1'b1;
    load_code = code;
    @(negedge clk);
    load_req = 1'b0;
    cycles = 1;
    while (!load_done && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    if (!load_done) fail("load never done");
  endtask

  // a frame's first symbol leaves the interpolator, which reads its rings
  task automatic first_symbol(input logic [7:0] code);
    @(negedge clk);
    first_valid = 1'b1;
    first_code = code;
    @(negedge clk);
    first_valid = 1'b0;
  endtask

  // Pulse params_swap so that it is sampled the given number of edges after
  // the last first_symbol sampled first_valid. The slicer swaps five edges
  // after it.
  task automatic swap_after(input int edges);
    repeat (edges - 1) @(negedge clk);
    params_swap = 1'b1;
    @(negedge clk);
    params_swap = 1'b0;
  endtask

  task automatic check_active(input logic [7:0] code, input string when);
    if (params_active !== {model[1][code], model[0][code]}) fail($sformatf("active set is not code %0d %s", code, when));
  endtask

  task automatic check_format(input logic [7:0] code);
    logic [TABLE_BITS-1:0] entry;
    entry = model[0][code];
    if (load_rings !== entry[114:112]) fail($sformatf("code %0d rings %0d, expected %0d", code, load_rings, entry[114:112]));
    if (load_slots !== entry[124:115]) fail($sformatf("code %0d slots %0d, expected %0d", code, load_slots, entry[124:115]));
    if (load_pilots !== entry[125]) fail($sformatf("code %0d pilots %0b, expected %0b", code, load_pilots, entry[125]));
  endtask

  task automatic swap_and_check(input logic [7:0] code);
    first_symbol(code);
    swap_after(5);
    check_active(code, "after its swap");
  endtask

  // watchdog
  initial begin
    #20us;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    int cycles;
    int longest;
    logic [TABLE_BITS-1:0] data;

    $timeformat(-9, 3, " ns", 0);
    $display("param_table: reset");
    repeat (4) @(posedge clk);
    #0.1;
    if (params_active !== '0) fail("active set not cleared by reset");
    if (load_done !== 1'b0 || wr_done !== 1'b0 || rd_done !== 1'b0) fail("done flags high in reset");
    rst_n = 1'b1;

    $display("param_table: write both tables at eight codes");
    longest = 0;
    for (int code = 0; code < 256; code += 37) begin
      for (int table_index = 0; table_index < 2; table_index++) begin
        table_write(table_index[0], code[7:0], pattern(table_index, code, 0), cycles);
        if (cycles > longest) longest = cycles;
      end
    end
    if (longest != 1) fail($sformatf("idle write took %0d cycles", longest));

    $display("param_table: read back");
    longest = 0;
    for (int code = 0; code < 256; code += 37) begin
      for (int table_index = 0; table_index < 2; table_index++) begin
        table_read(table_index[0], code[7:0], data, cycles);
        if (cycles > longest) longest = cycles;
        if (data !== model[table_index][code]) fail($sformatf("table %0d code %0d read %h", table_index, code, data));
      end
    end
    $display("  read latency %0d cycles", longest);

    $display("param_table: format read, ring read and swap");
    for (int code = 0; code < 256; code += 37) begin
      table_load(code[7:0], cycles);
      check_format(code[7:0]);
      if (code == 0) $display("  format read latency %0d cycles", cycles);
      if (code != 0) check_active(code[7:0] - 8'd37, "after a format read");
      swap_and_check(code[7:0]);
    end

    $display("param_table: a format read leaves the shadow set alone");
    first_symbol(8'd37);
    table_load(8'd74, cycles);
    check_format(8'd74);
    swap_after(2);
    check_active(8'd37, "after a format read of code 74");

    $display("param_table: ring read lands between the two swaps");
    first_symbol(8'd111);
    swap_after(5);
    first_symbol(8'd148);
    swap_after(4);
    check_active(8'd111, "at the swap one edge before its own");
    swap_after(2);
    check_active(8'd148, "at its own swap");

    $display("param_table: format read meeting a ring read waits a cycle");
    fork
      first_symbol(8'd185);
      begin
        @(negedge clk);
        @(negedge clk);
        load_req = 1'b1;
        load_code = 8'd222;
        @(negedge clk);
        load_req = 1'b0;
        cycles = 1;
        while (!load_done && cycles < 20) begin
          @(negedge clk);
          cycles++;
        end
      end
      begin
        @(negedge clk);
        table_write(1'b1, 8'd0, pattern(1, 0, 4), longest);
      end
    join
    if (cycles != 5) fail($sformatf("format read behind a ring read took %0d cycles", cycles));
    check_format(8'd222);
    $display("  write behind both reads %0d cycles", longest);
    if (longest > 3) fail($sformatf("write behind two loads took %0d cycles", longest));
    swap_after(2);
    check_active(8'd185, "after a ring read that met a format read");

    $display("param_table: write colliding with a load, the load first");
    fork
      table_write(1'b0, 8'd74, pattern(0, 74, 5), cycles);
      begin
        @(negedge clk);
        load_req = 1'b1;
        load_code = 8'd74;
        @(negedge clk);
        load_req = 1'b0;
      end
    join
    if (cycles < 2 || cycles > 3) fail($sformatf("colliding write took %0d cycles", cycles));
    wait (load_done);
    #0.1;
    data = pattern(0, 74, 0);
    if ({load_pilots, load_slots, load_rings} !== data[125:112]) fail("load did not go before the colliding write");
    table_read(1'b0, 8'd74, data, cycles);
    if (data !== pattern(0, 74, 5)) fail("colliding write lost");

    $display("param_table: read colliding with a load");
    fork
      table_read(1'b1, 8'd111, data, cycles);
      begin
        @(negedge clk);
        load_req = 1'b1;
        load_code = 8'd148;
        @(negedge clk);
        load_req = 1'b0;
      end
    join
    if (data !== model[1][111]) fail("colliding read returned wrong data");
    check_format(8'd148);

    $display("param_table: write then ring read in the next cycle sees the write");
    fork
      table_write(1'b1, 8'd185, pattern(1, 185, 9), cycles);
      first_symbol(8'd185);
    join
    swap_after(6);
    check_active(8'd185, "after a ring read behind a write");

    $display("param_table: loads in every other cycle do not starve a write");
    fork
      begin
        for (int pulse = 0; pulse < 4; pulse++) begin
          @(negedge clk);
          load_req = 1'b1;
          load_code = 8'd222;
          @(negedge clk);
          load_req = 1'b0;
        end
      end
      table_write(1'b0, 8'd37, pattern(0, 37, 3), cycles);
    join
    if (cycles > 3) fail($sformatf("write waited %0d cycles behind loads", cycles));
    table_read(1'b0, 8'd37, data, cycles);
    if (data !== pattern(0, 37, 3)) fail("write behind loads lost");

    $display("param_table: core reset keeps the tables and clears the sets");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (params_active !== '0) fail("active set not cleared by reset");
    if (load_rings !== '0 || load_slots !== '0 || load_pilots !== 1'b0) fail("format not cleared by reset");
    rst_n = 1'b1;
    swap_after(2);
    if (params_active !== '0) fail("shadow set not cleared by reset");
    table_load(8'd222, cycles);
    check_format(8'd222);
    swap_and_check(8'd222);

    $display("param_table: format and ring read in the first cycle after reset");
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    load_req = 1'b1;
    load_code = 8'd111;
    @(negedge clk);
    load_req = 1'b0;
    wait (load_done);
    #0.1;
    check_format(8'd111);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    first_valid = 1'b1;
    first_code = 8'd74;
    @(negedge clk);
    first_valid = 1'b0;
    swap_after(5);
    check_active(8'd74, "after a ring read in the first cycle after reset");

    repeat (4) @(posedge clk);
    if (write_dones != write_requests) fail($sformatf("%0d write done pulses for %0d writes", write_dones, write_requests));
    if (read_dones != read_requests) fail($sformatf("%0d read done pulses for %0d reads", read_dones, read_requests));

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
