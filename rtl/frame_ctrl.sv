// Frame control
module frame_ctrl
  import vychegda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,

  // live stream
  input  logic                   live_valid,
  input  logic [INDEX_BITS-1:0]  live_index,
  input  logic                   live_dwell,
  input  logic                   lane_error,
  input  logic [INDEX_BITS-1:0]  write_pointer,
  input  logic [INDEX_BITS-1:0]  read_index,
  input  logic                   history_lost,

  // trial correlator
  output logic                   corr_stop,
  output logic                   corr_search,
  output logic                   corr_jump,
  output logic [INDEX_BITS-1:0]  corr_jump_index,
  output logic                   corr_format_load,
  output logic [15:0]            corr_format_symbols,
  output logic [5:0]             corr_format_pilot_blocks,
  output logic                   corr_track,
  input  logic                   header_found,
  input  logic                   header_predicted,
  input  logic [POS_BITS-1:0]    header_pos,
  input  logic                   header_missed,
  input  logic                   corr_lost,
  input  logic                   corr_pilot_found,
  input  logic                   corr_pilot_missed,
  input  logic [15:0]            corr_pilot_symbol,
  input  logic [POS_BITS-1:0]    corr_pilot_pos,

  // PLS decoder
  input  logic                   decode_done,
  input  logic [7:0]             decode_code,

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
  input  logic [9:0]             table_slots,
  input  logic                   table_pilots,

  // status
  output logic [1:0]             status_state,
  output logic                   status_locked,
  output logic                   header_miss
);

  // the restart check keeps the header this far inside the history
  localparam logic [INDEX_BITS-1:0] HISTORY_REACH = INDEX_BITS'(HISTORY_SAMPLES - 64);

  typedef struct packed {
    logic                restart;
    logic                loaded;
    logic [POS_BITS-1:0] position;
    logic [7:0]          code;
    logic [15:0]         symbols;
    logic                pilots;
  } entry_t;

  // decoded frames waiting for the accumulator, oldest first
  entry_t     entry [2];
  logic [1:0] entry_valid;

  logic       dwell_start;
  logic       halt;
  logic       decode_pending;
  logic       restart_next;
  logic       load_busy;
  logic       go_wait;
  logic [INDEX_BITS-1:0] live_next;

  // Register the dwell start. The aligner decides its pop late in the cycle,
  // so the flag would otherwise steer the frame queue from a long path.
  logic                  dwell_seen;
  logic [INDEX_BITS-1:0] dwell_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dwell_seen <= 1'b0;
    end else begin
      dwell_seen <= live_dwell;
    end
    if (live_dwell) begin
      dwell_index <= live_index;
    end
  end

  assign dwell_start = dwell_seen && enable && !lane_error;
  assign halt = lane_error || !enable;

  // frame length from the table: header, data slots and pilot blocks
  logic [5:0]  pilot_blocks;
  logic [16:0] length;

  assign pilot_blocks = (table_pilots && table_slots != '0) ? 6'((table_slots - 10'd1) >> 4) : 6'd0;
  assign length = 17'd90 + 17'(table_slots) * 17'd90 + 17'(pilot_blocks) * 17'd36;

  // Release of the oldest frame. The age check is registered, so it sees the
  // write pointer of the cycle before. A new oldest frame is not loaded yet
  // and cannot be released in its first cycle. A frame that would continue
  // on a lost window is stale as well, because only a restart refills it.
  logic                  release_frame;
  logic                  release_stale;
  logic [INDEX_BITS-1:0] header_age;

  assign header_age = write_pointer - entry[0].position[POS_BITS-1:FRAC_BITS];

  always_ff @(posedge clk) begin
    release_stale <= entry[0].restart ? (header_age >= HISTORY_REACH) : history_lost;
  end

  assign release_frame = frame_done && !go_wait && entry_valid[0] && entry[0].loaded && !halt && !dwell_start;

  // a dwell start drops every frame of a dwell that has not begun
  logic [1:0] keep;

  always_comb begin
    keep = entry_valid;
    if (dwell_start) begin
      if (entry[0].restart) begin
        keep = 2'b00;
      end else if (entry[1].restart) begin
        keep[1] = 1'b0;
      end
    end
    if (halt) begin
      keep = 2'b00;
    end
  end

  logic decode_accept;
  logic format_now;
  logic restart_now;

  assign decode_accept = decode_done && decode_pending && !dwell_start && !halt;
  assign restart_now = restart_next || (release_frame && release_stale);
  assign format_now = table_load_done && entry_valid[0] && !entry_valid[1] && !decode_pending
                      && !dwell_start && !halt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      logic [1:0] valid;
      valid = keep;

      // load result for the oldest frame
      if (table_load_done && valid[0]) begin
        entry[0].loaded <= 1'b1;
        entry[0].symbols <= length[15:0];
        entry[0].pilots <= table_pilots;
      end

      // Release the oldest frame. A stale one is dropped with the frame
      // behind it, which would otherwise continue from the previous frame.
      if (release_frame && release_stale) begin
        valid = 2'b00;
      end else if (release_frame) begin
        entry[0] <= entry[1];
        valid = {1'b0, valid[1]};
      end

      // append a decoded frame; a third one is dropped
      if (decode_accept) begin
        if (!valid[0]) begin
          entry[0] <= '{restart: restart_now, loaded: 1'b0, position: header_pos, code: decode_code,
                        symbols: '0, pilots: 1'b0};
          valid[0] = 1'b1;
        end else if (!valid[1]) begin
          entry[1] <= '{restart: restart_now, loaded: 1'b0, position: header_pos, code: decode_code,
                        symbols: '0, pilots: 1'b0};
          valid[1] = 1'b1;
        end
      end

      entry_valid <= valid;
    end
  end

  // format reads: one at a time, for the oldest frame only
  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      table_load <= 1'b0;
      load_busy <= 1'b0;
    end else begin
      table_load <= 1'b0;
      if (table_load_done) begin
        load_busy <= 1'b0;
      end else if (!load_busy && entry_valid[0] && !entry[0].loaded && !release_frame && !dwell_start) begin
        table_load <= 1'b1;
        load_busy <= 1'b1;
        table_load_code <= entry[0].code;
      end
    end
  end

  // frames to the accumulator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_go <= 1'b0;
      loop_clear <= 1'b0;
      go_wait <= 1'b0;
    end else begin
      frame_go <= release_frame && !release_stale;
      loop_clear <= release_frame && !release_stale && entry[0].restart;
      go_wait <= release_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (release_frame) begin
      frame_restart <= entry[0].restart;
      frame_pos <= entry[0].position;
      frame_symbols <= entry[0].symbols;
      frame_pls <= entry[0].code;
      frame_pilots <= entry[0].pilots;
    end
  end

  // the old dwell ends at the new dwell's first sample
  always_ff @(posedge clk) begin
    if (live_valid) begin
      live_next <= live_index + INDEX_BITS'(8);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dwell_end_valid <= 1'b0;
    end else if (release_frame && entry[0].restart && !release_stale) begin
      dwell_end_valid <= 1'b0;
    end else if (!dwell_end_valid && dwell_start) begin
      dwell_end_valid <= 1'b1;
      dwell_end_index <= dwell_index;
    end else if (!dwell_end_valid && halt && status_state != STATE_IDLE) begin
      dwell_end_valid <= 1'b1;
      dwell_end_index <= live_next;
    end
  end

  // search and decode bookkeeping
  logic overflow;

  assign overflow = decode_accept && entry_valid[0] && entry_valid[1] && !release_frame;

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      decode_pending <= 1'b0;
      restart_next <= 1'b1;
    end else begin
      if (dwell_start || corr_lost || corr_search) begin
        decode_pending <= 1'b0;
      end else if (header_found) begin
        decode_pending <= 1'b1;
      end else if (decode_done) begin
        decode_pending <= 1'b0;
      end
      if (dwell_start || header_missed || corr_lost || (release_frame && release_stale) || overflow) begin
        restart_next <= 1'b1;
      end else if (decode_accept) begin
        restart_next <= 1'b0;
      end
    end
  end

  // correlator commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_stop <= 1'b1;
      corr_jump <= 1'b0;
      corr_search <= 1'b0;
      corr_format_load <= 1'b0;
    end else begin
      corr_stop <= halt && status_state != STATE_IDLE;
      corr_jump <= dwell_start;
      corr_search <= !dwell_start && !halt && (overflow || (release_frame && release_stale));
      corr_format_load <= format_now;
    end
  end

  always_ff @(posedge clk) begin
    if (dwell_start) begin
      corr_jump_index <= dwell_index;
    end
    if (format_now) begin
      corr_format_symbols <= length[15:0];
      corr_format_pilot_blocks <= pilot_blocks;
    end
  end

  // state as seen in STATUS
  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      status_state <= STATE_IDLE;
    end else if (dwell_start) begin
      status_state <= STATE_SEARCH;
    end else if (status_state == STATE_TRACK && (header_missed || corr_lost || corr_search)) begin
      status_state <= STATE_MISS;
    end else if (status_state != STATE_IDLE && format_now) begin
      status_state <= STATE_TRACK;
    end
  end

  assign corr_track = (status_state == STATE_TRACK);

  // lock: the last predicted header or pilot block was found
  always_ff @(posedge clk) begin
    if (!rst_n || halt || dwell_start || header_missed || corr_lost || corr_pilot_missed
        || status_state != STATE_TRACK) begin
      status_locked <= 1'b0;
    end else if (corr_pilot_found || (header_found && header_predicted)) begin
      status_locked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_miss <= 1'b0;
    end else begin
      header_miss <= (header_missed && status_state == STATE_TRACK) || (release_frame && release_stale) || overflow;
    end
  end

  // pilot measurements wait until their frame is in the accumulator
  logic                  held_valid;
  logic [1:0]            held_wait;
  logic [15:0]           held_symbol;
  logic [POS_BITS-1:0]   held_pos;
  logic [INDEX_BITS-1:0] held_ahead;
  logic                  held_release;
  logic [1:0]            queued;

  assign queued = 2'(entry_valid[0]) + 2'(entry_valid[1]) - 2'(release_frame);
  assign held_ahead = held_pos[POS_BITS-1:FRAC_BITS] - read_index;
  assign held_release = held_valid && (held_wait == '0) && !frame_done && !release_frame;

  always_ff @(posedge clk) begin
    if (!rst_n || halt || dwell_start || corr_lost) begin
      held_valid <= 1'b0;
    end else if (corr_pilot_found && status_state == STATE_TRACK) begin
      held_valid <= 1'b1;
      held_wait <= queued;
    end else if (held_release) begin
      held_valid <= 1'b0;
    end else if (release_frame) begin
      // a later frame begins: an older measurement is of no use now
      if (held_wait == '0) begin
        held_valid <= 1'b0;
      end else begin
        held_wait <= held_wait - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (corr_pilot_found) begin
      held_symbol <= corr_pilot_symbol;
      held_pos <= corr_pilot_pos;
    end
  end

  // a measurement that the accumulator has already passed is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_valid <= 1'b0;
    end else begin
      pilot_valid <= held_release && !held_ahead[INDEX_BITS-1] && held_ahead != '0 && !corr_pilot_found;
    end
  end

  always_ff @(posedge clk) begin
    if (held_release) begin
      pilot_symbol <= held_symbol;
      pilot_pos <= held_pos;
    end
  end

endmodule
