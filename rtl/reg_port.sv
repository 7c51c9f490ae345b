// Register port, cfg_clk side
module reg_port (
  input  logic        clk,
  input  logic        rst_n,

  // pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // to reg_bank in the core domain
  output logic        port_req,
  output logic        port_we,
  output logic [7:0]  port_addr,
  output logic [31:0] port_wdata,
  input  logic        port_ack,
  input  logic [31:0] port_rdata
);

  // synchronize the acknowledge
  // The synchronizer is kept out of the cfg reset, so that right after that
  // reset it shows whether the core still acknowledges an older access.
  logic ack_sync;

  sync_bit #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (port_ack),
    .q     (ack_sync)
  );

  // take a request
  // A new request waits for the synchronized acknowledge to be low, because
  // the core may still be finishing an access from before a cfg reset.
  logic setup;
  logic take;

  assign take = rst_n & reg_req & ~setup & ~port_req & ~reg_ack & ~ack_sync;

  // hold the access for the core
  // These registers have no reset, because a cfg reset must not change an
  // access that the core may already be performing.
  always_ff @(posedge clk) begin
    if (take) begin
      port_we <= reg_we;
      port_addr <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // raise the request
  // The request rises a cycle after the data, so that the core samples data
  // that has been stable for a full cfg_clk period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup <= 1'b0;
      port_req <= 1'b0;
    end else begin
      setup <= take;
      if (setup) begin
        port_req <= 1'b1;
      end else if (ack_sync) begin
        port_req <= 1'b0;
      end
    end
  end

  // acknowledge at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (port_req & ack_sync) begin
      reg_ack <= 1'b1;
      reg_rdata <= port_rdata;
    end else if (~reg_req) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
