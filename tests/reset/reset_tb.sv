// Four-state reset testbench
`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_HALF = 0.44445;
  localparam real LANE_HALF = 1.33335;
  localparam real CFG_HALF = 5.0;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 40;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int DWELL_GROUPS = 300;

  // all six clocks run from the start, the lanes at their own phases
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [3:0] fe_clk = '0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_clock
    initial begin
      #(0.3 * lane + 0.1);
      forever begin
        #(LANE_HALF) fe_clk[lane] = ~fe_clk[lane];
      end
    end
  end

  // resets, all asserted at power-up
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [3:0] rst_fe_n = '0;

  // lane traffic: known samples on both edges, a dwell start every DWELL_GROUPS cycles
  logic [3:0][7:0] lane_i;
  logic [3:0][7:0] lane_q;
  logic [3:0] lane_frame;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    int count = 0;

    initial begin
      lane_i[lane] = '0;
      lane_q[lane] = '0;
      lane_frame[lane] = 1'b0;
    end

    always @(fe_clk[lane]) begin
      #(LANE_HALF / 2);
      lane_i[lane] = 8'($urandom);
      lane_q[lane] = 8'($urandom);
      lane_frame[lane] = (count / 2) % DWELL_GROUPS == 0;
      count++;
    end
  end

  // register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // east
  logic [11:0] cr_phase = '0;
  logic [9:0]  cr_sym0_i;
  logic [9:0]  cr_sym0_q;
  logic [9:0]  cr_sym1_i;
  logic [9:0]  cr_sym1_q;
  logic [1:0]  cr_valid;
  logic [1:0]  cr_slot;
  logic [1:0]  cr_pilot;
  logic [7:0]  cr_pls_code;
  logic [12:0] scan_out;

  vychegda_str dut (
    .fe_clk0        (fe_clk[0]),
    .fe_clk1        (fe_clk[1]),
    .fe_clk2        (fe_clk[2]),
    .fe_clk3        (fe_clk[3]),
    .fe_lane0_i     (lane_i[0]),
    .fe_lane0_q     (lane_q[0]),
    .fe_lane0_frame (lane_frame[0]),
    .fe_lane1_i     (lane_i[1]),
    .fe_lane1_q     (lane_q[1]),
    .fe_lane1_frame (lane_frame[1]),
    .fe_lane2_i     (lane_i[2]),
    .fe_lane2_q     (lane_q[2]),
    .fe_lane2_frame (lane_frame[2]),
    .fe_lane3_i     (lane_i[3]),
    .fe_lane3_q     (lane_q[3]),
    .fe_lane3_frame (lane_frame[3]),
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .rst_core_n     (rst_core_n),
    .rst_fe0_n      (rst_fe_n[0]),
    .rst_fe1_n      (rst_fe_n[1]),
    .rst_fe2_n      (rst_fe_n[2]),
    .rst_fe3_n      (rst_fe_n[3]),
    .rst_cfg_n      (rst_cfg_n),
    .cr_sym0_i      (cr_sym0_i),
    .cr_sym0_q      (cr_sym0_q),
    .cr_sym1_i      (cr_sym1_i),
    .cr_sym1_q      (cr_sym1_q),
    .cr_valid       (cr_valid),
    .cr_slot        (cr_slot),
    .cr_pilot       (cr_pilot),
    .cr_pls_code    (cr_pls_code),
    .cr_phase       (cr_phase),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (13'd0),
    .scan_out       (scan_out)
  );

  // watch every output at every edge of its clock once the power-up reset has acted
  bit watching = 1'b0;
  int errors = 0;
  string phase_name = "power-up";

  task automatic unknown(string name, string value);
    errors++;
    if (errors <= 10) begin
      $display("reset: FAIL %s unknown (%s) at %.3f ns, %s", name, value, $realtime, phase_name);
    end
  endtask

  always @(posedge core_clk) begin
    if (watching) begin
      if ($isunknown(cr_valid)) unknown("cr_valid", $sformatf("%b", cr_valid));
      if ($isunknown(cr_slot)) unknown("cr_slot", $sformatf("%b", cr_slot));
      if ($isunknown(cr_pilot)) unknown("cr_pilot", $sformatf("%b", cr_pilot));
      if ($isunknown(cr_pls_code)) unknown("cr_pls_code", $sformatf("%h", cr_pls_code));
      if ($isunknown(cr_sym0_i)) unknown("cr_sym0_i", $sformatf("%h", cr_sym0_i));
      if ($isunknown(cr_sym0_q)) unknown("cr_sym0_q", $sformatf("%h", cr_sym0_q));
      if ($isunknown(cr_sym1_i)) unknown("cr_sym1_i", $sformatf("%h", cr_sym1_i));
      if ($isunknown(cr_sym1_q)) unknown("cr_sym1_q", $sformatf("%h", cr_sym1_q));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(posedge cfg_clk) begin
    if (watching) begin
      if ($isunknown(reg_ack)) unknown("reg_ack", $sformatf("%b", reg_ack));
      if ($isunknown(reg_rdata)) unknown("reg_rdata", $sformatf("%h", reg_rdata));
    end
  end

  // read a register over the port and wait for the handshake to close
  task automatic read_register(logic [7:0] address);
    int cycles;
    @(posedge cfg_clk);
    reg_addr <= address;
    reg_we <= 1'b0;
    reg_req <= 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 200) begin
      @(posedge cfg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("reset: FAIL no acknowledge for address %h after %s", address, phase_name);
    end
    reg_req <= 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 200) begin
      @(posedge cfg_clk);
      cycles++;
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // assert one reset alone in mid-traffic, release it, and access the port at once
  // which: 0 to 3 a lane, 4 the core, 5 the register port
  task automatic reset_alone(int which);
    if (which < 4) begin
      phase_name = $sformatf("rst_fe%0d_n alone", which);
      rst_fe_n[which] = 1'b0;
    end else if (which == 4) begin
      phase_name = "rst_core_n alone";
      rst_core_n = 1'b0;
    end else begin
      phase_name = "rst_cfg_n alone";
      rst_cfg_n = 1'b0;
    end
    $display("reset: %s, asserted at %.3f ns", phase_name, $realtime);
    core_cycles(RESET_CYCLES);
    if (which == 5) begin
      repeat (4) @(posedge cfg_clk);
    end
    {rst_core_n, rst_cfg_n, rst_fe_n} = '1;
    $display("reset: %s, released at %.3f ns", phase_name, $realtime);
    read_register(8'h10);
    core_cycles(TRAFFIC_CYCLES);
  endtask

  initial begin
    $display("reset: all resets asserted, all clocks running");
    core_cycles(4);
    repeat (3) @(posedge cfg_clk);
    watching = 1'b1;
    core_cycles(RESET_CYCLES);

    // release the lanes first, then the port, then the core
    rst_fe_n = '1;
    core_cycles(SETTLE_CYCLES);
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    rst_core_n = 1'b1;
    $display("reset: power-up reset released at %.3f ns", $realtime);
    phase_name = "after power-up";
    read_register(8'h00);
    core_cycles(TRAFFIC_CYCLES);

    for (int which = 4; which >= 0; which--) begin
      reset_alone(which == 4 ? 4 : 3 - which);
    end
    reset_alone(5);

    // verdict
    if (errors == 0) begin
      $display("reset: PASS every output known during and after each of 6 resets");
      $display("RESET PASS");
    end else begin
      $display("reset: %0d unknown outputs", errors);
      $display("RESET FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("reset: FAIL watchdog");
    $display("RESET FAIL");
    $finish;
  end

endmodule
