// reg_port unit test
`timescale 1ns / 1ps

module reg_port_tb;

  localparam realtime CFG_HALF = 5.0;
  localparam realtime CORE_HALF = 0.4445;

  logic        clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;
  logic        port_ack = 1'b0;
  logic [31:0] port_rdata = '0;

  reg_port dut (
    .clk        (clk),
    .rst_n      (rst_n),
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

  always #(CFG_HALF) clk = ~clk;

  initial begin
    #1.3;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("  FAIL at %t: %s", $realtime, message);
  endtask

  // core model
  // It answers a read with the address and write data folded together, and
  // can be told to keep its acknowledge high for a while after the request
  // falls, as a core still finishing an access would.
  int          ack_delay = 4;
  int          ack_hold = 0;
  int          accesses = 0;
  logic [7:0]  seen_addr;
  logic        seen_we;
  logic [31:0] seen_wdata;
  logic        core_busy = 1'b0;

  function automatic logic [31:0] answer(input logic [7:0] addr, input logic [31:0] wdata);
    return {addr, 24'hA5_0000} ^ wdata;
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      if (port_req && !core_busy) begin
        core_busy = 1'b1;
        seen_addr = port_addr;
        seen_we = port_we;
        seen_wdata = port_wdata;
        accesses++;
        repeat (ack_delay) @(posedge core_clk);
        port_rdata <= answer(seen_addr, seen_wdata);
        port_ack <= 1'b1;
        while (port_req) @(posedge core_clk);
        repeat (ack_hold) @(posedge core_clk);
        repeat (3) @(posedge core_clk);
        port_ack <= 1'b0;
        port_rdata <= 32'hDEAD_BEEF;
        core_busy = 1'b0;
      end
    end
  end

  // the held access must not move while the request is high
  always @(posedge core_clk) begin
    if (port_req && core_busy) begin
      if (port_addr !== seen_addr || port_we !== seen_we || port_wdata !== seen_wdata) begin
        fail("access changed while the request was high");
      end
    end
  end

  // four-phase access at the pins
  task automatic access(input logic we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!reg_ack && cycles < 100);
    if (!reg_ack) fail("no acknowledge");
    rdata = reg_rdata;
    reg_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (reg_ack && cycles < 100);
    if (reg_ack) fail("acknowledge stuck high");
  endtask

  task automatic check_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int accesses_before;
    accesses_before = accesses;
    access(we, addr, wdata, rdata);
    if (accesses != accesses_before + 1) fail($sformatf("%0d core accesses for one request", accesses - accesses_before));
    if (seen_addr !== addr || seen_we !== we || seen_wdata !== wdata) fail("core saw another access");
    if (rdata !== answer(addr, wdata)) fail($sformatf("read data %h, expected %h", rdata, answer(addr, wdata)));
  endtask

  // watchdog
  initial begin
    #50us;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    logic [31:0] rdata;

    $timeformat(-9, 3, " ns", 0);
    $display("reg_port: a request during the cfg reset is not taken");
    reg_req <= 1'b1;
    reg_addr <= 8'h11;
    repeat (10) @(posedge clk);
    if (reg_ack !== 1'b0 || port_req !== 1'b0) fail("request taken in reset");
    if (reg_rdata !== '0) fail("read data not cleared by reset");

    $display("reg_port: the same request in the first cycle after the reset");
    rst_n <= 1'b1;
    @(posedge clk);
    if (reg_ack !== 1'b0) fail("acknowledge high right after reset");
    repeat (100) begin
      @(posedge clk);
      if (reg_ack) break;
    end
    if (!reg_ack || reg_rdata !== answer(8'h11, 32'd0)) fail("first request after reset not served");
    reg_req <= 1'b0;
    wait (!reg_ack);
    @(posedge clk);

    $display("reg_port: reads and writes");
    check_access(1'b0, 8'h00, 32'd0);
    check_access(1'b1, 8'h20, 32'h1234_5678);
    check_access(1'b0, 8'hFF, 32'd0);
    check_access(1'b1, 8'h5A, 32'hFFFF_FFFF);
    ack_delay = 0;
    check_access(1'b0, 8'h01, 32'd0);
    ack_delay = 40;
    check_access(1'b1, 8'h02, 32'h0000_0001);
    ack_delay = 4;

    $display("reg_port: back to back, request raised as the acknowledge falls");
    for (int index = 0; index < 4; index++) begin
      check_access(index[0], 8'h30 + index[7:0], 32'h0101_0101 * index);
    end

    $display("reg_port: cfg reset while the core still acknowledges");
    ack_hold = 60;
    reg_we <= 1'b0;
    reg_wdata <= 32'd0;
    reg_addr <= 8'h44;
    reg_req <= 1'b1;
    wait (port_ack);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    if (reg_ack !== 1'b0) fail("acknowledge high in reset");
    rst_n <= 1'b1;
    reg_addr <= 8'h45;
    // The new request is in place in the first cycle after the reset, and
    // must not be forwarded while the old acknowledge is still high.
    while (port_ack) begin
      @(posedge clk);
      if (port_req) fail("request forwarded under the old acknowledge");
      if (reg_ack) fail("old acknowledge reached the pins");
    end
    ack_hold = 0;
    repeat (100) begin
      @(posedge clk);
      if (reg_ack) break;
    end
    if (!reg_ack) fail("request after the cfg reset not served");
    if (reg_rdata !== answer(8'h45, 32'd0)) fail($sformatf("stale read data %h after the cfg reset", reg_rdata));
    reg_req <= 1'b0;
    wait (!reg_ack);
    @(posedge clk);

    $display("reg_port: cfg reset in the cycle after the request is taken");
    reg_we <= 1'b1;
    reg_addr <= 8'h46;
    reg_wdata <= 32'hCAFE_0001;
    reg_req <= 1'b1;
    wait (dut.setup);
    @(posedge clk);
    rst_n <= 1'b0;
    reg_req <= 1'b0;
    @(posedge clk);
    #1;
    if (port_addr !== 8'h46 || port_wdata !== 32'hCAFE_0001) fail("held access changed by the cfg reset");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    wait (!core_busy);
    check_access(1'b0, 8'h47, 32'd0);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
