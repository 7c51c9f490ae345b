// vychegda-str top level
module vychegda_str
  import vychegda_pkg::*;
(
  // west lanes
  input  logic        fe_clk0,
  input  logic        fe_clk1,
  input  logic        fe_clk2,
  input  logic        fe_clk3,
  input  logic [7:0]  fe_lane0_i,
  input  logic [7:0]  fe_lane0_q,
  input  logic        fe_lane0_frame,
  input  logic [7:0]  fe_lane1_i,
  input  logic [7:0]  fe_lane1_q,
  input  logic        fe_lane1_frame,
  input  logic [7:0]  fe_lane2_i,
  input  logic [7:0]  fe_lane2_q,
  input  logic        fe_lane2_frame,
  input  logic [7:0]  fe_lane3_i,
  input  logic [7:0]  fe_lane3_q,
  input  logic        fe_lane3_frame,

  // core clock, register clock and resets
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        rst_core_n,
  input  logic        rst_fe0_n,
  input  logic        rst_fe1_n,
  input  logic        rst_fe2_n,
  input  logic        rst_fe3_n,
  input  logic        rst_cfg_n,

  // east: carrier-recovery neighbor
  output logic [9:0]  cr_sym0_i,
  output logic [9:0]  cr_sym0_q,
  output logic [9:0]  cr_sym1_i,
  output logic [9:0]  cr_sym1_q,
  output logic [1:0]  cr_valid,
  output logic [1:0]  cr_slot,
  output logic [1:0]  cr_pilot,
  output logic [7:0]  cr_pls_code,
  input  logic [11:0] cr_phase,

  // north: register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // group lane pins
  logic [LANES-1:0]       fe_clk;
  logic [LANES-1:0]       rst_fe_n;
  logic [LANES-1:0][7:0]  lane_i;
  logic [LANES-1:0][7:0]  lane_q;
  logic [LANES-1:0]       lane_frame;

  assign fe_clk = {fe_clk3, fe_clk2, fe_clk1, fe_clk0};
  assign rst_fe_n = {rst_fe3_n, rst_fe2_n, rst_fe1_n, rst_fe0_n};
  assign lane_i = {fe_lane3_i, fe_lane2_i, fe_lane1_i, fe_lane0_i};
  assign lane_q = {fe_lane3_q, fe_lane2_q, fe_lane1_q, fe_lane0_q};
  assign lane_frame = {fe_lane3_frame, fe_lane2_frame, fe_lane1_frame, fe_lane0_frame};

  // core and cfg reset synchronizers
  logic core_rst_n;
  logic cfg_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_n)
  );

  // lanes: capture and two-clock FIFO
  logic [LANES-1:0]                     lane_head_valid;
  logic [LANES-1:0][LANE_WORD_BITS-1:0] lane_head_word;
  logic [LANES-1:0]                     lane_pop;
  logic [LANES-1:0]                     lane_up;
  logic [LANES-1:0]                     lane_overflow;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic fe_rst_n;
    logic fifo_rd_rst_n;
    logic wr_en;
    logic [LANE_WORD_BITS-1:0] wr_word;

    // write side: held by its own reset and by the core reset
    reset_sync u_fe_reset (
      .clk       (fe_clk[lane]),
      .rst_in_n  (rst_fe_n[lane] & rst_core_n),
      .scan_mode (scan_mode),
      .rst_out_n (fe_rst_n)
    );

    // read side: held by the core reset and by the lane reset
    reset_sync u_rd_reset (
      .clk       (core_clk),
      .rst_in_n  (rst_fe_n[lane] & rst_core_n),
      .scan_mode (scan_mode),
      .rst_out_n (fifo_rd_rst_n)
    );

    lane_rx u_rx (
      .clk       (fe_clk[lane]),
      .rst_n     (fe_rst_n),
      .pin_i     (lane_i[lane]),
      .pin_q     (lane_q[lane]),
      .pin_frame (lane_frame[lane]),
      .wr_en     (wr_en),
      .wr_word   (wr_word)
    );

    lane_fifo u_fifo (
      .wr_clk     (fe_clk[lane]),
      .wr_rst_n   (fe_rst_n),
      .wr_en      (wr_en),
      .wr_word    (wr_word),
      .rd_clk     (core_clk),
      .rd_rst_n   (fifo_rd_rst_n),
      .rd_pop     (lane_pop[lane]),
      .rd_valid   (lane_head_valid[lane]),
      .rd_word    (lane_head_word[lane]),
      .lane_up    (lane_up[lane]),
      .overflow   (lane_overflow[lane])
    );
  end

  // configuration and status
  config_t cfg;
  logic [1:0]  status_state;
  logic        status_locked;
  logic        lane_error;
  logic        history_overrun;
  logic        header_miss;
  logic [7:0]  out_pls_code;
  logic        out_pls_valid;
  logic [PERIOD_BITS-1:0] period;
  logic        out_frame;
  logic [1:0]  out_symbols;

  // live stream from the aligner
  logic                     live_valid;
  logic [INDEX_BITS-1:0]    live_index;
  logic [8*16-1:0]          live_data;
  logic                     live_dwell;
  logic                     history_ready;

  lane_align u_align (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .lane_valid    (lane_head_valid),
    .lane_word     (lane_head_word),
    .lane_up       (lane_up),
    .lane_overflow (lane_overflow),
    .lane_pop      (lane_pop),
    .history_ready (history_ready),
    .live_valid    (live_valid),
    .live_index    (live_index),
    .live_data     (live_data),
    .live_dwell    (live_dwell),
    .lane_error    (lane_error)
  );

  // sample history and read window
  logic [INDEX_BITS-1:0]      write_pointer;
  logic                       win_valid;
  logic                       win_lost;
  logic [WORD_INDEX_BITS-1:0] win_word;
  logic [12*16-1:0]           win_data;
  logic                       win_advance;
  logic                       win_restart;
  logic [WORD_INDEX_BITS-1:0] win_restart_word;

  sample_history u_history (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .wr_valid         (live_valid),
    .wr_index         (live_index),
    .wr_data          (live_data),
    .wr_ready         (history_ready),
    .write_pointer    (write_pointer),
    .win_advance      (win_advance),
    .win_restart      (win_restart),
    .win_restart_word (win_restart_word),
    .win_valid        (win_valid),
    .win_word         (win_word),
    .win_data         (win_data),
    .win_lost         (win_lost),
    .overrun          (history_overrun)
  );

  // frame control to the accumulator
  logic                   frame_go;
  logic                   frame_restart;
  logic [POS_BITS-1:0]    frame_pos;
  logic [15:0]            frame_symbols;
  logic [7:0]             frame_pls;
  logic                   frame_pilots;
  logic                   frame_done;
  logic                   dwell_end_valid;
  logic [INDEX_BITS-1:0]  dwell_end_index;
  logic                   pilot_valid;
  logic [15:0]            pilot_symbol;
  logic [POS_BITS-1:0]    pilot_pos;
  logic [INDEX_BITS-1:0]  read_index;

  // loop filter to the accumulator
  logic                   corr_valid;
  logic [PERIOD_BITS-1:0] corr;
  logic                   loop_clear;

  // accumulator to the interpolators
  logic [1:0]             nco_valid;
  logic [1:0][63:0]       nco_samples;
  logic [1:0][MU_BITS-1:0] nco_mu;
  logic [1:0][TAG_BITS-1:0] nco_tag;
  logic [7:0]             nco_pls;

  timing_nco u_nco (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .win_valid        (win_valid),
    .win_lost         (win_lost),
    .win_word         (win_word),
    .win_data         (win_data),
    .win_advance      (win_advance),
    .win_restart      (win_restart),
    .win_restart_word (win_restart_word),
    .write_pointer    (write_pointer),
    .lag_min          (cfg.lag_min),
    .frame_go         (frame_go),
    .frame_restart    (frame_restart),
    .frame_pos        (frame_pos),
    .frame_symbols    (frame_symbols),
    .frame_pls        (frame_pls),
    .frame_pilots     (frame_pilots),
    .frame_done       (frame_done),
    .dwell_end_valid  (dwell_end_valid),
    .dwell_end_index  (dwell_end_index),
    .pilot_valid      (pilot_valid),
    .pilot_symbol     (pilot_symbol),
    .pilot_pos        (pilot_pos),
    .pilot_enable     (cfg.pilot_correct),
    .pilot_shift      (cfg.pilot_shift),
    .period           (period),
    .corr_valid       (corr_valid),
    .corr             (corr),
    .sym_valid        (nco_valid),
    .sym_samples      (nco_samples),
    .sym_mu           (nco_mu),
    .sym_tag          (nco_tag),
    .sym_pls          (nco_pls),
    .read_index       (read_index)
  );

  // symbol lanes: interpolators
  localparam int LANE_TAG_BITS = TAG_BITS + 8;

  logic [1:0]                    interp_valid;
  logic [1:0][SYM_BITS-1:0]      interp_i;
  logic [1:0][SYM_BITS-1:0]      interp_q;
  logic [1:0][LANE_TAG_BITS-1:0] interp_tag;

  for (genvar sym = 0; sym < 2; sym++) begin : gen_symbol_lane
    farrow_interp #(
      .TAG_WIDTH (LANE_TAG_BITS)
    ) u_interp (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .in_valid   (nco_valid[sym]),
      .in_samples (nco_samples[sym]),
      .in_mu      (nco_mu[sym]),
      .in_tag     ({nco_pls, nco_tag[sym]}),
      .out_valid  (interp_valid[sym]),
      .out_i      (interp_i[sym]),
      .out_q      (interp_q[sym]),
      .out_tag    (interp_tag[sym])
    );
  end

  // east pin registers
  logic [PHASE_BITS-1:0] phase_retimed;

  east_port u_east (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .sym_valid     (interp_valid),
    .sym_i         (interp_i),
    .sym_q         (interp_q),
    .sym_slot      ({interp_tag[1][TAG_SLOT], interp_tag[0][TAG_SLOT]}),
    .sym_pilot     ({interp_tag[1][TAG_PILOT], interp_tag[0][TAG_PILOT]}),
    .sym_first     (interp_tag[0][TAG_FIRST]),
    .sym_pls       (interp_tag[0][LANE_TAG_BITS-1:TAG_BITS]),
    .cr_sym0_i     (cr_sym0_i),
    .cr_sym0_q     (cr_sym0_q),
    .cr_sym1_i     (cr_sym1_i),
    .cr_sym1_q     (cr_sym1_q),
    .cr_valid      (cr_valid),
    .cr_slot       (cr_slot),
    .cr_pilot      (cr_pilot),
    .cr_pls_code   (cr_pls_code),
    .cr_phase      (cr_phase),
    .phase_retimed (phase_retimed),
    .out_frame     (out_frame),
    .out_symbols   (out_symbols),
    .out_pls_code  (out_pls_code),
    .out_pls_valid (out_pls_valid)
  );

  // decision loop: slicers, detector, filter
  logic [PARAM_BITS-1:0]     params_active;
  logic                      params_swap;
  logic [1:0]                slice_valid;
  logic [1:0][SYM_BITS-1:0]  slice_y_i;
  logic [1:0][SYM_BITS-1:0]  slice_y_q;
  logic [1:0][SYM_BITS-1:0]  slice_d_i;
  logic [1:0][SYM_BITS-1:0]  slice_d_q;
  logic [1:0]                slice_dwell_first;
  logic [1:0]                slice_header;
  logic [1:0]                slice_swap;

  for (genvar sym = 0; sym < 2; sym++) begin : gen_slicer
    apsk_slicer u_slicer (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .in_valid       (interp_valid[sym]),
      .in_i           (interp_i[sym]),
      .in_q           (interp_q[sym]),
      .in_header      (interp_tag[sym][TAG_HEADER] | interp_tag[sym][TAG_PILOT]),
      .in_first       (interp_tag[sym][TAG_FIRST]),
      .in_dwell_first (interp_tag[sym][TAG_DWELL]),
      .in_frame_header(interp_tag[sym][TAG_HEADER]),
      .phase          (phase_retimed),
      .params         (params_active),
      .header_radius  (cfg.header_radius),
      .params_swap    (slice_swap[sym]),
      .out_valid      (slice_valid[sym]),
      .out_y_i        (slice_y_i[sym]),
      .out_y_q        (slice_y_q[sym]),
      .out_d_i        (slice_d_i[sym]),
      .out_d_q        (slice_d_q[sym]),
      .out_dwell_first(slice_dwell_first[sym]),
      .out_frame_header(slice_header[sym])
    );
  end

  // frames start on symbol lane 0, so lane 0 alone swaps the parameters
  assign params_swap = slice_swap[0];

  logic                err_valid;
  logic [ERR_BITS-1:0] err;
  logic                err_header;

  mm_detector u_detector (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .in_valid       (slice_valid),
    .in_y_i         (slice_y_i),
    .in_y_q         (slice_y_q),
    .in_d_i         (slice_d_i),
    .in_d_q         (slice_d_q),
    .in_dwell_first (slice_dwell_first),
    .in_header      (slice_header),
    .err_valid      (err_valid),
    .err            (err),
    .err_header     (err_header)
  );

  loop_filter u_loop_filter (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .err_valid      (err_valid),
    .err            (err),
    .err_header     (err_header),
    .loop_enable    (cfg.loop_enable),
    .kp_shift       (cfg.kp_shift),
    .ki_shift       (cfg.ki_shift),
    .period_nominal (cfg.period_nominal),
    .clear          (loop_clear),
    .period         (period),
    .corr_valid     (corr_valid),
    .corr           (corr)
  );

  // acquisition: trial correlator, PLS decoder, frame control
  logic        table_load;
  logic [7:0]  table_load_code;
  logic        table_load_done;
  logic [2:0]  table_rings;
  logic [9:0]  table_slots;
  logic        table_pilots;

  acquisition u_acquisition (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .live_valid      (live_valid),
    .live_index      (live_index),
    .live_data       (live_data),
    .live_dwell      (live_dwell),
    .lane_error      (lane_error),
    .write_pointer   (write_pointer),
    .read_index      (read_index),
    .history_lost    (win_lost),
    .period          (period),
    .frame_go        (frame_go),
    .frame_restart   (frame_restart),
    .frame_pos       (frame_pos),
    .frame_symbols   (frame_symbols),
    .frame_pls       (frame_pls),
    .frame_pilots    (frame_pilots),
    .frame_done      (frame_done),
    .dwell_end_valid (dwell_end_valid),
    .dwell_end_index (dwell_end_index),
    .pilot_valid     (pilot_valid),
    .pilot_symbol    (pilot_symbol),
    .pilot_pos       (pilot_pos),
    .loop_clear      (loop_clear),
    .table_load      (table_load),
    .table_load_code (table_load_code),
    .table_load_done (table_load_done),
    .table_rings     (table_rings),
    .table_slots     (table_slots),
    .table_pilots    (table_pilots),
    .status_state    (status_state),
    .status_locked   (status_locked),
    .header_miss     (header_miss)
  );

  // register port, register bank and parameter tables
  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;
  logic        port_ack;
  logic [31:0] port_rdata;

  reg_port u_reg_port (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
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

  logic         tbl_wr_req;
  logic         tbl_wr_table;
  logic [7:0]   tbl_wr_code;
  logic [127:0] tbl_wr_data;
  logic         tbl_wr_done;
  logic         tbl_rd_req;
  logic         tbl_rd_table;
  logic [7:0]   tbl_rd_code;
  logic         tbl_rd_done;
  logic [127:0] tbl_rd_data;

  reg_bank u_reg_bank (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .port_req        (port_req),
    .port_we         (port_we),
    .port_addr       (port_addr),
    .port_wdata      (port_wdata),
    .port_ack        (port_ack),
    .port_rdata      (port_rdata),
    .cfg             (cfg),
    .status_state    (status_state),
    .status_locked   (status_locked),
    .lane_overflow   (lane_overflow),
    .lane_error      (lane_error),
    .history_overrun (history_overrun),
    .header_miss     (header_miss),
    .pls_code        (out_pls_code),
    .pls_valid       (out_pls_valid),
    .period          (period),
    .out_frame       (out_frame),
    .out_symbols     (out_symbols),
    .pilot_found     (pilot_valid),
    .tbl_wr_req      (tbl_wr_req),
    .tbl_wr_table    (tbl_wr_table),
    .tbl_wr_code     (tbl_wr_code),
    .tbl_wr_data     (tbl_wr_data),
    .tbl_wr_done     (tbl_wr_done),
    .tbl_rd_req      (tbl_rd_req),
    .tbl_rd_table    (tbl_rd_table),
    .tbl_rd_code     (tbl_rd_code),
    .tbl_rd_done     (tbl_rd_done),
    .tbl_rd_data     (tbl_rd_data)
  );

  param_table u_param_table (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .wr_req        (tbl_wr_req),
    .wr_table      (tbl_wr_table),
    .wr_code       (tbl_wr_code),
    .wr_data       (tbl_wr_data),
    .wr_done       (tbl_wr_done),
    .rd_req        (tbl_rd_req),
    .rd_table      (tbl_rd_table),
    .rd_code       (tbl_rd_code),
    .rd_done       (tbl_rd_done),
    .rd_data       (tbl_rd_data),
    .load_req      (table_load),
    .load_code     (table_load_code),
    .load_done     (table_load_done),
    .load_rings    (table_rings),
    .load_slots    (table_slots),
    .load_pilots   (table_pilots),
    .first_valid   (interp_valid[0] & interp_tag[0][TAG_FIRST]),
    .first_code    (interp_tag[0][LANE_TAG_BITS-1:TAG_BITS]),
    .params_swap   (params_swap),
    .params_active (params_active)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
