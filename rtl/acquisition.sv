// Acquisition: trial correlator, PLS decoder and frame control
module acquisition
  import vychegda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  config_t                cfg,

  // live stream
  input  logic                   live_valid,
  input  logic [INDEX_BITS-1:0]  live_index,
  input  logic [8*16-1:0]        live_data,
  input  logic                   live_dwell,
  input  logic                   lane_error,
  input  logic [INDEX_BITS-1:0]  write_pointer,
  input  logic [INDEX_BITS-1:0]  read_index,
  input  logic                   history_lost,
  input  logic [PERIOD_BITS-1:0] period,

  // timing accumulator
  output logic                   frame_go,
  output logic                   frame_restart,
  output logic [POS_BITS-1:0]    frame_pos,
  output logic [15:0]            frame_symbols,
  output logic [7:0]             frame_pls,
  output logic                   frame_pilots,
  input  logic                   frame_done,
  output logic                   dwell_end_valid,
  output logic [INDEX_BITS-1:0]  dwell_end_index,
  output logic                   pilot_valid,
  output logic [15:0]            pilot_symbol,
  output logic [POS_BITS-1:0]    pilot_pos,
  output logic                   loop_clear,

  // parameter table
  output logic                   table_load,
  output logic [7:0]             table_load_code,
  input  logic                   table_load_done,
  input  logic [2:0]             table_rings,
  input  logic [9:0]             table_slots,
  input  logic                   table_pilots,

  // status
  output logic [1:0]             status_state,
  output logic                   status_locked,
  output logic                   header_miss
);

  logic                   corr_stop;
  logic                   corr_search;
  logic                   corr_jump;
  logic [INDEX_BITS-1:0]  corr_jump_index;
  logic                   corr_format_load;
  logic [15:0]            corr_format_symbols;
  logic [5:0]             corr_format_pilot_blocks;
  logic                   corr_track;
  logic                   header_found;
  logic                   header_predicted;
  logic [POS_BITS-1:0]    header_pos;
  logic                   header_missed;
  logic                   corr_lost;
  logic                   corr_pilot_found;
  logic                   corr_pilot_missed;
  logic [15:0]            corr_pilot_symbol;
  logic [POS_BITS-1:0]    corr_pilot_pos;
  logic                   decode_start;
  logic                   decode_valid;
  logic [6:0]             decode_index;
  logic [1:0][15:0]       decode_symbol;
  logic                   decode_done;
  logic [7:0]             decode_code;

  // the search steps by the nominal period, track by the loop's estimate
  logic [PERIOD_BITS-1:0] trial_period;

  assign trial_period = corr_track ? period : cfg.period_nominal;

  trial_correlator u_correlator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .live_valid          (live_valid),
    .live_index          (live_index),
    .live_data           (live_data),
    .period              (trial_period),
    .sof_threshold       (cfg.sof_threshold),
    .pilot_threshold     (cfg.pilot_threshold),
    .scramble_x          (cfg.scramble_x),
    .scramble_xs         (cfg.scramble_xs),
    .scramble_ys         (cfg.scramble_ys),
    .branch_gating       (cfg.branch_gating),
    .stop                (corr_stop),
    .search              (corr_search),
    .jump                (corr_jump),
    .jump_index          (corr_jump_index),
    .format_load         (corr_format_load),
    .format_symbols      (corr_format_symbols),
    .format_pilot_blocks (corr_format_pilot_blocks),
    .header_found        (header_found),
    .header_predicted    (header_predicted),
    .header_pos          (header_pos),
    .header_missed       (header_missed),
    .lost                (corr_lost),
    .pilot_found         (corr_pilot_found),
    .pilot_missed        (corr_pilot_missed),
    .pilot_symbol        (corr_pilot_symbol),
    .pilot_pos           (corr_pilot_pos),
    .decode_start        (decode_start),
    .decode_valid        (decode_valid),
    .decode_index        (decode_index),
    .decode_symbol       (decode_symbol)
  );

  pls_decoder u_decoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (decode_start),
    .in_valid  (decode_valid),
    .in_index  (decode_index),
    .in_symbol (decode_symbol),
    .done      (decode_done),
    .code      (decode_code)
  );

  frame_ctrl u_frame_ctrl (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .enable                   (cfg.enable),
    .live_valid               (live_valid),
    .live_index               (live_index),
    .live_dwell               (live_dwell),
    .lane_error               (lane_error),
    .write_pointer            (write_pointer),
    .read_index               (read_index),
    .history_lost             (history_lost),
    .corr_stop                (corr_stop),
    .corr_search              (corr_search),
    .corr_jump                (corr_jump),
    .corr_jump_index          (corr_jump_index),
    .corr_format_load         (corr_format_load),
    .corr_format_symbols      (corr_format_symbols),
    .corr_format_pilot_blocks (corr_format_pilot_blocks),
    .corr_track               (corr_track),
    .header_found             (header_found),
    .header_predicted         (header_predicted),
    .header_pos               (header_pos),
    .header_missed            (header_missed),
    .corr_lost                (corr_lost),
    .corr_pilot_found         (corr_pilot_found),
    .corr_pilot_missed        (corr_pilot_missed),
    .corr_pilot_symbol        (corr_pilot_symbol),
    .corr_pilot_pos           (corr_pilot_pos),
    .decode_done              (decode_done),
    .decode_code              (decode_code),
    .frame_go                 (frame_go),
    .frame_restart            (frame_restart),
    .frame_pos                (frame_pos),
    .frame_symbols            (frame_symbols),
    .frame_pls                (frame_pls),
    .frame_pilots             (frame_pilots),
    .frame_done               (frame_done),
    .dwell_end_valid          (dwell_end_valid),
    .dwell_end_index          (dwell_end_index),
    .pilot_valid              (pilot_valid),
    .pilot_symbol             (pilot_symbol),
    .pilot_pos                (pilot_pos),
    .loop_clear               (loop_clear),
    .table_load               (table_load),
    .table_load_code          (table_load_code),
    .table_load_done          (table_load_done),
    .table_slots              (table_slots),
    .table_pilots             (table_pilots),
    .status_state             (status_state),
    .status_locked            (status_locked),
    .header_miss              (header_miss)
  );

endmodule
