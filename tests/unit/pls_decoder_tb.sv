// pls_decoder unit test
`timescale 1ns / 1ps

module pls_decoder_tb;

  localparam realtime CLOCK_HALF = 0.4445;
  localparam logic [25:0] SOF_BITS = 26'h18D2E82;
  localparam logic [63:0] PLS_SCRAMBLE = 64'h719D83C953422DFA;
  // branch symbols are four times the six-bit sample, so on the input scale
  localparam real AMPLITUDE = 40.0;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             start = 1'b0;
  logic             in_valid = 1'b0;
  logic [6:0]       in_index = '0;
  logic [1:0][15:0] in_symbol = '0;
  logic             done;
  logic [7:0]       code;

  pls_decoder dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .in_valid  (in_valid),
    .in_index  (in_index),
    .in_symbol (in_symbol),
    .done      (done),
    .code      (code)
  );

  always #(CLOCK_HALF) clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int longest = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // PLS field bits of a code, before scrambling is undone
  function automatic logic [63:0] field_bits(input logic [7:0] p);
    logic [63:0] bits;
    for (int i = 0; i < 32; i++) begin
      logic [4:0] n;
      logic       y;
      logic       g;
      n = 5'(i);
      y = p[7] ^ (p[6] & n[4]) ^ (p[5] & n[3]) ^ (p[4] & n[2]) ^ (p[3] & n[1]) ^ (p[2] & n[0]);
      g = p[0] & ((n[4] & n[3]) ^ (n[2] & n[1]));
      bits[63 - 2*i] = y ^ g ^ PLS_SCRAMBLE[63 - 2*i];
      bits[63 - (2*i + 1)] = y ^ g ^ p[1] ^ PLS_SCRAMBLE[63 - (2*i + 1)];
    end
    return bits;
  endfunction

  function automatic logic [7:0] quantize(input real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 124) rounded = 124;
    if (rounded < -128) rounded = -128;
    return 8'(rounded);
  endfunction

  // one header at a carrier phase, with some PLS symbols inverted
  task automatic send(input logic [7:0] p, input real phase, input int flips, input int gaps);
    logic [63:0] bits;
    logic [89:0] inverted;
    bits = field_bits(p);
    inverted = '0;
    for (int flip = 0; flip < flips; flip++) begin
      inverted[26 + (p * 7 + flip * 13) % 64] = 1'b1;
    end
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    for (int m = 0; m < 90; m += 2) begin
      for (int slot = 0; slot < 2; slot++) begin
        int  index;
        int  sign;
        real part_i;
        real part_q;
        index = m + slot;
        sign = (index < 26 ? SOF_BITS[25 - index] : bits[63 - (index - 26)]) ? -1 : 1;
        if (inverted[index]) sign = -sign;
        part_i = (index % 2 == 0) ? sign : -sign;
        part_q = sign;
        in_symbol[slot] <= {quantize(AMPLITUDE * (part_i * $sin(phase) + part_q * $cos(phase))),
                            quantize(AMPLITUDE * (part_i * $cos(phase) - part_q * $sin(phase)))};
      end
      in_valid <= 1'b1;
      in_index <= 7'(m);
      @(posedge clk);
      in_valid <= 1'b0;
      repeat (gaps * (m % 3)) @(posedge clk);
    end
    begin
      int last_symbol;
      last_symbol = cycle;
      wait (done);
      if (cycle - last_symbol > longest) begin
        longest = cycle - last_symbol;
      end
    end
    @(posedge clk);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    $display("pls_decoder_tb: every code, noise-free");
    for (int p = 0; p < 256; p++) begin
      send(8'(p), 0.37 * p, 0, 0);
      if (code != 8'(p)) begin
        $display("pls_decoder_tb: code 0x%02h decoded as 0x%02h", p, code);
        errors++;
      end
    end

    $display("pls_decoder_tb: every code, seven PLS symbols inverted, gaps in the input");
    for (int p = 0; p < 256; p++) begin
      send(8'(p), 1.1 + 0.53 * p, 7, 1);
      if (code != 8'(p)) begin
        $display("pls_decoder_tb: code 0x%02h with inverted symbols decoded as 0x%02h", p, code);
        errors++;
      end
    end

    $display("pls_decoder_tb: longest decode %0d cycles after the last PLS symbol", longest);
    if (longest > 100) begin
      $display("pls_decoder_tb: decode took longer than 100 cycles");
      errors++;
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("pls_decoder_tb: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("pls_decoder_tb: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
