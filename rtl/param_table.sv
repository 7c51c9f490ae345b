// Ring parameter tables
module param_table
  import vychegda_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // register port access
  input  logic                  wr_req,
  input  logic                  wr_table,
  input  logic [7:0]            wr_code,
  input  logic [TABLE_BITS-1:0] wr_data,
  output logic                  wr_done,
  input  logic                  rd_req,
  input  logic                  rd_table,
  input  logic [7:0]            rd_code,
  output logic                  rd_done,
  output logic [TABLE_BITS-1:0] rd_data,

  // frame load into the shadow set
  input  logic                  load_req,
  input  logic [7:0]            load_code,
  output logic                  load_done,
  output logic [2:0]            load_rings,
  output logic [9:0]            load_slots,
  output logic                  load_pilots,

  // slicer parameters
  input  logic                  params_swap,
  output logic [PARAM_BITS-1:0] params_active
);

  // access pipeline flags
  logic issue_load;
  logic issue_read;
  logic issue_table;
  logic macro_load;
  logic macro_read;
  logic macro_table;
  logic data_load;
  logic data_table;

  // macro pins
  logic [1:0]            ram_ce;
  logic                  ram_we;
  logic [7:0]            ram_addr;
  logic [TABLE_BITS-1:0] ram_wdata;
  logic [TABLE_BITS-1:0] table0_rdata;
  logic [TABLE_BITS-1:0] table1_rdata;

  logic [PARAM_BITS-1:0] params_shadow;

  // pick one access a cycle, a load first
  // A port request stays high for a cycle after its done flag, so it is
  // blocked until then to avoid serving it twice.
  logic port_busy;
  logic take_write;
  logic take_read;

  assign port_busy = issue_read | macro_read | rd_done | wr_done;
  assign take_write = wr_req & ~load_req & ~port_busy;
  assign take_read = rd_req & ~wr_req & ~load_req & ~port_busy;

  // drive the macro pins from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 2'b00;
      ram_we <= 1'b0;
    end else if (load_req) begin
      ram_ce <= 2'b11;
      ram_we <= 1'b0;
    end else if (take_write) begin
      ram_ce <= {wr_table, ~wr_table};
      ram_we <= 1'b1;
    end else if (take_read) begin
      ram_ce <= {rd_table, ~rd_table};
      ram_we <= 1'b0;
    end else begin
      ram_ce <= 2'b00;
      ram_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_req) begin
      ram_addr <= load_code;
    end else if (take_write) begin
      ram_addr <= wr_code;
    end else if (take_read) begin
      ram_addr <= rd_code;
    end
  end

  always_ff @(posedge clk) begin
    if (take_write) begin
      ram_wdata <= wr_data;
    end
  end

  sram_256x128 u_table0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (table0_rdata)
  );

  sram_256x128 u_table1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (table1_rdata)
  );

  // follow each access to its read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_load <= 1'b0;
      issue_read <= 1'b0;
      macro_load <= 1'b0;
      macro_read <= 1'b0;
      data_load <= 1'b0;
      rd_done <= 1'b0;
      wr_done <= 1'b0;
      load_done <= 1'b0;
    end else begin
      issue_load <= load_req;
      issue_read <= take_read;
      macro_load <= issue_load;
      macro_read <= issue_read;
      data_load <= macro_load;
      rd_done <= macro_read;
      wr_done <= take_write;
      load_done <= data_load;
    end
  end

  always_ff @(posedge clk) begin
    issue_table <= rd_table;
    macro_table <= issue_table;
    data_table <= macro_table;
  end

  assign rd_data = data_table ? table1_rdata : table0_rdata;

  // load the shadow and active sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      params_shadow <= '0;
    end else if (data_load) begin
      params_shadow <= {table1_rdata, table0_rdata};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      params_active <= '0;
    end else if (params_swap) begin
      params_active <= params_shadow;
    end
  end

  assign load_rings = params_shadow[114:112];
  assign load_slots = params_shadow[124:115];
  assign load_pilots = params_shadow[125];

endmodule
