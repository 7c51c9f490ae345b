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

  // frame format read
  input  logic                  load_req,
  input  logic [7:0]            load_code,
  output logic                  load_done,
  output logic [2:0]            load_rings,
  output logic [9:0]            load_slots,
  output logic                  load_pilots,

  // slicer parameters
  input  logic                  first_valid,
  input  logic [7:0]            first_code,
  input  logic                  params_swap,
  output logic [PARAM_BITS-1:0] params_active
);

  // access pipeline flags
  logic issue_load;
  logic issue_read;
  logic issue_table;
  logic issue_rings;
  logic macro_load;
  logic macro_read;
  logic macro_table;
  logic macro_rings;
  logic data_load;
  logic data_table;
  logic data_rings;

  // macro pins
  logic [1:0]            ram_ce;
  logic                  ram_we;
  logic [7:0]            ram_addr;
  logic [TABLE_BITS-1:0] ram_wdata;
  logic [TABLE_BITS-1:0] table0_rdata;
  logic [TABLE_BITS-1:0] table1_rdata;

  logic [PARAM_BITS-1:0] params_shadow;
  logic [13:0]           format;

  // Read the rings of a frame when its first symbol leaves the interpolator.
  // They reach the shadow set one edge before that symbol swaps it in, and
  // after the frame ahead, whose first symbol came at least one cycle
  // earlier, has swapped its own set in.
  logic       rings_req;
  logic [7:0] rings_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rings_req <= 1'b0;
    end else begin
      rings_req <= first_valid;
    end
    rings_code <= first_code;
  end

  // A format read that meets a ring read waits one cycle. The code stays
  // on load_code until load_done.
  logic format_wait;
  logic format_req;

  assign format_req = load_req | format_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_wait <= 1'b0;
    end else begin
      format_wait <= format_req & rings_req;
    end
  end

  // pick one access a cycle, a load first
  // A port request stays high for a cycle after its done flag, so it is
  // blocked until then to avoid serving it twice.
  logic port_busy;
  logic take_load;
  logic take_write;
  logic take_read;

  assign port_busy = issue_read | macro_read | rd_done | wr_done;
  assign take_load = rings_req | format_req;
  assign take_write = wr_req & ~take_load & ~port_busy;
  assign take_read = rd_req & ~wr_req & ~take_load & ~port_busy;

  // drive the macro pins from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 2'b00;
      ram_we <= 1'b0;
    end else if (rings_req) begin
      ram_ce <= 2'b11;
      ram_we <= 1'b0;
    end else if (format_req) begin
      ram_ce <= 2'b01;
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
    if (rings_req) begin
      ram_addr <= rings_code;
    end else if (format_req) begin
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
      issue_load <= take_load;
      issue_read <= take_read;
      macro_load <= issue_load;
      macro_read <= issue_read;
      data_load <= macro_load;
      rd_done <= macro_read;
      wr_done <= take_write;
      load_done <= data_load & ~data_rings;
    end
  end

  always_ff @(posedge clk) begin
    issue_table <= rd_table;
    macro_table <= issue_table;
    data_table <= macro_table;
    issue_rings <= rings_req;
    macro_rings <= issue_rings;
    data_rings <= macro_rings;
  end

  assign rd_data = data_table ? table1_rdata : table0_rdata;

  // load the format, the shadow and the active set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format <= '0;
    end else if (data_load && !data_rings) begin
      format <= table0_rdata[125:112];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      params_shadow <= '0;
    end else if (data_load && data_rings) begin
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

  assign load_rings = format[2:0];
  assign load_slots = format[12:3];
  assign load_pilots = format[13];

endmodule
