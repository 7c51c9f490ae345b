// Control and status registers
module reg_bank
  import vychegda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // register port, held stable by reg_port while port_req is high
  input  logic                   port_req,
  input  logic                   port_we,
  input  logic [7:0]             port_addr,
  input  logic [31:0]            port_wdata,
  output logic                   port_ack,
  output logic [31:0]            port_rdata,

  // configuration
  output config_t                cfg,

  // status
  input  logic [1:0]             status_state,
  input  logic                   status_locked,
  input  logic [LANES-1:0]       lane_overflow,
  input  logic                   lane_error,
  input  logic                   history_overrun,
  input  logic                   header_miss,
  input  logic [7:0]             pls_code,
  input  logic                   pls_valid,
  input  logic [PERIOD_BITS-1:0] period,
  input  logic                   out_frame,
  input  logic [1:0]             out_symbols,
  input  logic                   pilot_found,

  // parameter table access
  output logic                   tbl_wr_req,
  output logic                   tbl_wr_table,
  output logic [7:0]             tbl_wr_code,
  output logic [TABLE_BITS-1:0]  tbl_wr_data,
  input  logic                   tbl_wr_done,
  output logic                   tbl_rd_req,
  output logic                   tbl_rd_table,
  output logic [7:0]             tbl_rd_code,
  input  logic                   tbl_rd_done,
  input  logic [TABLE_BITS-1:0]  tbl_rd_data
);

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_PERIOD_NOMINAL = 8'h02;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h03;
  localparam logic [7:0] ADDR_SOF_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_PILOT_THRESHOLD = 8'h05;
  localparam logic [7:0] ADDR_SCRAMBLE_X = 8'h06;
  localparam logic [7:0] ADDR_SCRAMBLE_XS = 8'h07;
  localparam logic [7:0] ADDR_SCRAMBLE_YS = 8'h08;
  localparam logic [7:0] ADDR_HEADER_RADIUS = 8'h09;
  localparam logic [7:0] ADDR_LAG_MIN = 8'h0A;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_PLS_CODE = 8'h11;
  localparam logic [7:0] ADDR_PERIOD_ESTIMATE = 8'h12;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h13;
  localparam logic [7:0] ADDR_SYMBOL_COUNT = 8'h14;
  localparam logic [7:0] ADDR_PILOT_COUNT = 8'h15;
  localparam logic [7:0] ADDR_TABLE_DATA0 = 8'h20;
  localparam logic [7:0] ADDR_TABLE_DATA1 = 8'h21;
  localparam logic [7:0] ADDR_TABLE_DATA2 = 8'h22;
  localparam logic [7:0] ADDR_TABLE_DATA3 = 8'h23;
  localparam logic [7:0] ADDR_TABLE_WRITE = 8'h24;
  localparam logic [7:0] ADDR_TABLE_READ = 8'h25;

  localparam logic [31:0] BLOCK_ID = 32'h5653_5452;

  // A LAG_MIN above 3,968 samples is clamped to it. With a larger lag a new
  // dwell's first header can leave the 4,096-sample history before the old
  // dwell ends.
  localparam logic [11:0] LAG_MIN_MAX = 12'hF80;

  // scrambling states of code number 0
  // The DVB-S2 x and y sequences were run from their starting states (x = 1,
  // y = all ones) for 131072 steps, and bits x(131072) to x(131089) and
  // y(131072) to y(131089) give the values.
  localparam logic [17:0] SCRAMBLE_X_RESET = 18'h0_0001;
  localparam logic [17:0] SCRAMBLE_XS_RESET = 18'h0_1008;
  localparam logic [17:0] SCRAMBLE_YS_RESET = 18'h2_FAA8;

  // synchronize the request
  logic req_sync;

  sync_bit #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_req),
    .q     (req_sync)
  );

  // start an access
  // The acknowledge and the table requests double as the state, so a new
  // access starts only once the previous request has been seen low.
  logic start;
  logic write;
  logic table_write;
  logic table_read;

  assign start = req_sync & ~port_ack & ~tbl_wr_req & ~tbl_rd_req;
  assign write = start & port_we;
  assign table_write = write & (port_addr == ADDR_TABLE_WRITE);
  assign table_read = write & (port_addr == ADDR_TABLE_READ);

  // clamp LAG_MIN
  logic lag_min_over;

  assign lag_min_over = (port_wdata[11:7] == 5'h1F) & (port_wdata[6:0] != 7'd0);

  // write the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg.enable <= 1'b0;
      cfg.loop_enable <= 1'b1;
      cfg.pilot_correct <= 1'b1;
      cfg.branch_gating <= 1'b1;
      cfg.period_nominal <= 26'h20C_CCCD;
      cfg.kp_shift <= 5'd4;
      cfg.ki_shift <= 5'd12;
      cfg.pilot_shift <= 4'd4;
      cfg.sof_threshold <= 16'h5024;
      cfg.pilot_threshold <= 16'h0780;
      cfg.scramble_x <= SCRAMBLE_X_RESET;
      cfg.scramble_xs <= SCRAMBLE_XS_RESET;
      cfg.scramble_ys <= SCRAMBLE_YS_RESET;
      cfg.header_radius <= 10'h100;
      cfg.lag_min <= 12'h260;
    end else if (write) begin
      case (port_addr)
        ADDR_CONTROL: begin
          cfg.enable <= port_wdata[0];
          cfg.loop_enable <= port_wdata[1];
          cfg.pilot_correct <= port_wdata[2];
          cfg.branch_gating <= port_wdata[3];
        end
        ADDR_PERIOD_NOMINAL: cfg.period_nominal <= port_wdata[PERIOD_BITS-1:0];
        ADDR_LOOP_GAIN: begin
          cfg.kp_shift <= port_wdata[4:0];
          cfg.ki_shift <= port_wdata[12:8];
          cfg.pilot_shift <= port_wdata[19:16];
        end
        ADDR_SOF_THRESHOLD: cfg.sof_threshold <= port_wdata[15:0];
        ADDR_PILOT_THRESHOLD: cfg.pilot_threshold <= port_wdata[15:0];
        ADDR_SCRAMBLE_X: cfg.scramble_x <= port_wdata[17:0];
        ADDR_SCRAMBLE_XS: cfg.scramble_xs <= port_wdata[17:0];
        ADDR_SCRAMBLE_YS: cfg.scramble_ys <= port_wdata[17:0];
        ADDR_HEADER_RADIUS: cfg.header_radius <= port_wdata[9:0];
        ADDR_LAG_MIN: cfg.lag_min <= lag_min_over ? LAG_MIN_MAX : port_wdata[11:0];
        default: ;
      endcase
    end
  end

  // hold the table entry
  // TABLE_DATA keeps its words through a core reset, so that a TABLE_WRITE
  // held over the reset writes the entry that was set up before it.
  logic [3:0][31:0] table_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_data <= table_data;
    end else if (tbl_rd_req & tbl_rd_done) begin
      table_data <= tbl_rd_data;
    end else if (write) begin
      case (port_addr)
        ADDR_TABLE_DATA0: table_data[0] <= port_wdata;
        ADDR_TABLE_DATA1: table_data[1] <= port_wdata;
        ADDR_TABLE_DATA2: table_data[2] <= port_wdata;
        ADDR_TABLE_DATA3: table_data[3] <= port_wdata;
        default: ;
      endcase
    end
  end

  assign tbl_wr_data = table_data;

  // collect the sticky status bits
  // A lane's overflow is a one-cycle pulse for each dropped word. Each pulse
  // is a rising edge, so every dropped word sets FIFO_OVERFLOW.
  logic [LANES-1:0] overflow_last;
  logic [6:0]       sticky;
  logic [6:0]       sticky_set;
  logic [6:0]       sticky_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_last <= '0;
    end else begin
      overflow_last <= lane_overflow;
    end
  end

  assign sticky_set = {header_miss, history_overrun, lane_error, lane_overflow & ~overflow_last};
  assign sticky_clear = (write && port_addr == ADDR_STATUS) ? port_wdata[10:4] : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // count frames, symbols and pilot measurements
  logic [31:0] frame_count;
  logic [31:0] symbol_count;
  logic [31:0] pilot_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
      symbol_count <= '0;
      pilot_count <= '0;
    end else begin
      frame_count <= frame_count + {31'd0, out_frame};
      symbol_count <= symbol_count + {30'd0, out_symbols};
      pilot_count <= pilot_count + {31'd0, pilot_found};
    end
  end

  // select the read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (port_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CONTROL: read_value[3:0] = {cfg.branch_gating, cfg.pilot_correct, cfg.loop_enable, cfg.enable};
      ADDR_PERIOD_NOMINAL: read_value[PERIOD_BITS-1:0] = cfg.period_nominal;
      ADDR_LOOP_GAIN: begin
        read_value[4:0] = cfg.kp_shift;
        read_value[12:8] = cfg.ki_shift;
        read_value[19:16] = cfg.pilot_shift;
      end
      ADDR_SOF_THRESHOLD: read_value[15:0] = cfg.sof_threshold;
      ADDR_PILOT_THRESHOLD: read_value[15:0] = cfg.pilot_threshold;
      ADDR_SCRAMBLE_X: read_value[17:0] = cfg.scramble_x;
      ADDR_SCRAMBLE_XS: read_value[17:0] = cfg.scramble_xs;
      ADDR_SCRAMBLE_YS: read_value[17:0] = cfg.scramble_ys;
      ADDR_HEADER_RADIUS: read_value[9:0] = cfg.header_radius;
      ADDR_LAG_MIN: read_value[11:0] = cfg.lag_min;
      ADDR_STATUS: read_value[10:0] = {sticky, 1'b0, status_locked, status_state};
      ADDR_PLS_CODE: read_value[8:0] = {pls_valid, pls_code};
      ADDR_PERIOD_ESTIMATE: read_value[PERIOD_BITS-1:0] = period;
      ADDR_FRAME_COUNT: read_value = frame_count;
      ADDR_SYMBOL_COUNT: read_value = symbol_count;
      ADDR_PILOT_COUNT: read_value = pilot_count;
      ADDR_TABLE_DATA0: read_value = table_data[0];
      ADDR_TABLE_DATA1: read_value = table_data[1];
      ADDR_TABLE_DATA2: read_value = table_data[2];
      ADDR_TABLE_DATA3: read_value = table_data[3];
      default: ;
    endcase
  end

  // register the read data
  // port_rdata has no reset, so that a core reset cannot change it under an
  // acknowledge that reg_port has already synchronized.
  always_ff @(posedge clk) begin
    if (start) begin
      port_rdata <= port_we ? 32'd0 : read_value;
    end
  end

  // request table accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_wr_req <= 1'b0;
      tbl_rd_req <= 1'b0;
    end else begin
      if (table_write) begin
        tbl_wr_req <= 1'b1;
      end else if (tbl_wr_done) begin
        tbl_wr_req <= 1'b0;
      end
      if (table_read) begin
        tbl_rd_req <= 1'b1;
      end else if (tbl_rd_done) begin
        tbl_rd_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_write | table_read) begin
      tbl_wr_table <= port_wdata[8];
      tbl_wr_code <= port_wdata[7:0];
    end
  end

  assign tbl_rd_table = tbl_wr_table;
  assign tbl_rd_code = tbl_wr_code;

  // raise and drop the acknowledge
  // A register access is acknowledged in the cycle after it starts, a table
  // access once the table reports it done. The acknowledge falls after the
  // request does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ack <= 1'b0;
    end else if (start & ~table_write & ~table_read) begin
      port_ack <= 1'b1;
    end else if ((tbl_wr_req & tbl_wr_done) | (tbl_rd_req & tbl_rd_done)) begin
      port_ack <= 1'b1;
    end else if (~req_sync) begin
      port_ack <= 1'b0;
    end
  end

endmodule
