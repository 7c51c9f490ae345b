// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

  // CHAINS, CHAIN_FLOPS, CHAIN_CLOCK and CHAIN_NAME of the stitched netlist
  `include "chains.svh"

  localparam real HALF_PERIOD = 5.0;
  localparam int EXTRA_BITS = 200;

  // six clocks at 100 MHz, each at its own phase
  logic [5:0] clocks = '0;
  localparam real PHASE [6] = '{0.0, 1.0, 2.0, 3.0, 4.0, 1.5};

  for (genvar clock = 0; clock < 6; clock++) begin : gen_clock
    initial begin
      #(PHASE[clock]);
      forever begin
        #(HALF_PERIOD) clocks[clock] = ~clocks[clock];
      end
    end
  end

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  vychegda_str dut (
    .core_clk       (clocks[0]),
    .fe_clk0        (clocks[1]),
    .fe_clk1        (clocks[2]),
    .fe_clk2        (clocks[3]),
    .fe_clk3        (clocks[4]),
    .cfg_clk        (clocks[5]),
    .fe_lane0_i     (8'd0),
    .fe_lane0_q     (8'd0),
    .fe_lane0_frame (1'b0),
    .fe_lane1_i     (8'd0),
    .fe_lane1_q     (8'd0),
    .fe_lane1_frame (1'b0),
    .fe_lane2_i     (8'd0),
    .fe_lane2_q     (8'd0),
    .fe_lane2_frame (1'b0),
    .fe_lane3_i     (8'd0),
    .fe_lane3_q     (8'd0),
    .fe_lane3_frame (1'b0),
    .rst_core_n     (1'b1),
    .rst_fe0_n      (1'b1),
    .rst_fe1_n      (1'b1),
    .rst_fe2_n      (1'b1),
    .rst_fe3_n      (1'b1),
    .rst_cfg_n      (1'b1),
    .cr_sym0_i      (),
    .cr_sym0_q      (),
    .cr_sym1_i      (),
    .cr_sym1_q      (),
    .cr_valid       (),
    .cr_slot        (),
    .cr_pilot       (),
    .cr_pls_code    (),
    .cr_phase       (12'd0),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       (8'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (),
    .reg_rdata      (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // shift a random stream through each chain and compare it at scan_out
  // Bit n is driven after rising edge n - 1 and taken by the first flip-flop at
  // edge n. Every flip-flop inverts, so after edge n scan_out carries bit
  // n - FLOPS + 1, inverted when the chain has an odd number of flip-flops.
  function automatic int longest();
    int flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops = CHAIN_FLOPS[chain] > flops ? CHAIN_FLOPS[chain] : flops;
    end
    return flops;
  endfunction

  localparam int MAX_FLOPS = longest();

  int errors [CHAINS];
  int checked [CHAINS];
  int finished = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    initial begin
      bit stream [$];
      bit expected;
      int first_error;
      int cycles;
      logic [31:0] state;

      state = 32'h1234_5678 + 32'(chain);
      cycles = 0;
      first_error = -1;
      errors[chain] = 0;
      checked[chain] = 0;
      #1;
      while (cycles < MAX_FLOPS + EXTRA_BITS) begin
        @(posedge clocks[CHAIN_CLOCK[chain]]);
        #(HALF_PERIOD / 2);
        if (cycles >= CHAIN_FLOPS[chain]) begin
          expected = stream[cycles - CHAIN_FLOPS[chain]] ^ CHAIN_FLOPS[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error < 0) begin
              first_error = cycles;
            end
          end
        end
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stream.push_back(state[16]);
        scan_in[chain] = stream[cycles];
        cycles++;
      end
      if (errors[chain] == 0 && checked[chain] > 0) begin
        $display("scan: chain %0d %s, %0d flip-flops, %0d bits checked: PASS",
                 chain, CHAIN_NAME[chain], CHAIN_FLOPS[chain], checked[chain]);
      end else begin
        $display("scan: chain %0d %s, %0d flip-flops, %0d of %0d bits wrong from cycle %0d: FAIL",
                 chain, CHAIN_NAME[chain], CHAIN_FLOPS[chain], errors[chain], checked[chain], first_error);
      end
      finished++;
    end
  end

  // verdict
  initial begin
    int failed;
    wait (finished == CHAINS);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2.0 * HALF_PERIOD * (MAX_FLOPS + EXTRA_BITS + 100) + 100.0);
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
