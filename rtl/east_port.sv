// East pin registers
module east_port
  import vychegda_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               sym_valid,
  input  logic [1:0][SYM_BITS-1:0] sym_i,
  input  logic [1:0][SYM_BITS-1:0] sym_q,
  input  logic [1:0]               sym_slot,
  input  logic [1:0]               sym_pilot,
  input  logic                     sym_first,
  input  logic [7:0]               sym_pls,
  output logic [OUT_BITS-1:0]      cr_sym0_i,
  output logic [OUT_BITS-1:0]      cr_sym0_q,
  output logic [OUT_BITS-1:0]      cr_sym1_i,
  output logic [OUT_BITS-1:0]      cr_sym1_q,
  output logic [1:0]               cr_valid,
  output logic [1:0]               cr_slot,
  output logic [1:0]               cr_pilot,
  output logic [7:0]               cr_pls_code,
  input  logic [PHASE_BITS-1:0]    cr_phase,
  output logic [PHASE_BITS-1:0]    phase_retimed,
  output logic                     out_frame,
  output logic [1:0]               out_symbols,
  output logic [7:0]               out_pls_code,
  output logic                     out_pls_valid
);

  // saturate to the east width
  logic [1:0][OUT_BITS-1:0] limited_i;
  logic [1:0][OUT_BITS-1:0] limited_q;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_limit
    always_comb begin
      if ($signed(sym_i[lane]) > 12'sd511) begin
        limited_i[lane] = 10'h1ff;
      end else if ($signed(sym_i[lane]) < -12'sd512) begin
        limited_i[lane] = 10'h200;
      end else begin
        limited_i[lane] = sym_i[lane][OUT_BITS-1:0];
      end
    end

    always_comb begin
      if ($signed(sym_q[lane]) > 12'sd511) begin
        limited_q[lane] = 10'h1ff;
      end else if ($signed(sym_q[lane]) < -12'sd512) begin
        limited_q[lane] = 10'h200;
      end else begin
        limited_q[lane] = sym_q[lane][OUT_BITS-1:0];
      end
    end
  end

  // output registers, each driving its pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_valid <= '0;
      cr_slot <= '0;
      cr_pilot <= '0;
      cr_pls_code <= '0;
      cr_sym0_i <= '0;
      cr_sym0_q <= '0;
      cr_sym1_i <= '0;
      cr_sym1_q <= '0;
    end else begin
      cr_valid <= sym_valid;
      cr_slot <= sym_slot & sym_valid;
      cr_pilot <= sym_pilot & sym_valid;
      if (sym_valid[0]) begin
        cr_pls_code <= sym_pls;
        cr_sym0_i <= limited_i[0];
        cr_sym0_q <= limited_q[0];
      end
      if (sym_valid[1]) begin
        cr_sym1_i <= limited_i[1];
        cr_sym1_q <= limited_q[1];
      end
    end
  end

  // copies for the register bank, so that the pin registers drive only pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_frame <= 1'b0;
      out_symbols <= '0;
      out_pls_code <= '0;
      out_pls_valid <= 1'b0;
    end else begin
      out_frame <= sym_valid[0] & sym_first;
      out_symbols <= {sym_valid[1], sym_valid[0] ^ sym_valid[1]};
      if (sym_valid[0]) begin
        out_pls_code <= sym_pls;
        out_pls_valid <= 1'b1;
      end
    end
  end

  // phase input register at the pins, then one retiming register near the
  // slicers
  logic [PHASE_BITS-1:0] phase_captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_captured <= '0;
      phase_retimed <= '0;
    end else begin
      phase_captured <= cr_phase;
      phase_retimed <= phase_captured;
    end
  end

endmodule
