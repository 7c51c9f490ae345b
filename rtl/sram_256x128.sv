// 256x128 single-port SRAM
module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic         read_last;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // register read data
  // The macro output is undefined after a cycle without a read, so it is
  // captured only in the cycle that follows a read.
  always_ff @(posedge clk) begin
    read_last <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      rdata <= macro_rdata;
    end
  end

endmodule
