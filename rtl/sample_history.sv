// Sample history and read window
module sample_history
  import vychegda_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       wr_valid,
  input  logic [INDEX_BITS-1:0]      wr_index,
  input  logic [8*16-1:0]            wr_data,
  output logic                       wr_ready,
  output logic [INDEX_BITS-1:0]      write_pointer,
  input  logic                       win_advance,
  input  logic                       win_restart,
  input  logic [WORD_INDEX_BITS-1:0] win_restart_word,
  output logic                       win_valid,
  output logic [WORD_INDEX_BITS-1:0] win_word,
  output logic [12*16-1:0]           win_data,
  output logic                       win_lost,
  output logic                       overrun
);

  localparam int WB = WORD_INDEX_BITS;
  localparam int BANKS = 4;
  localparam int HISTORY_WORDS = HISTORY_SAMPLES / 4;

  // write buffer
  logic [1:0][63:0] buffer_data;
  logic [1:0]       buffer_pending;
  logic             buffer_held;
  logic [WB-1:0]    buffer_word;
  logic [WB-1:0]    write_word;
  logic [BANKS-1:0] bank_write;

  // The words stay in the buffer after they are written to the banks, so the
  // window can still take them from here until the next group arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_pending <= '0;
      buffer_held <= 1'b0;
      buffer_word <= '0;
      write_word <= '0;
    end else if (wr_valid) begin
      buffer_pending <= 2'b11;
      buffer_held <= 1'b1;
      buffer_word <= wr_index[INDEX_BITS-1:2];
      write_word <= wr_index[INDEX_BITS-1:2] + WB'(2);
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (bank_write[{buffer_word[1], half[0]}]) begin
          buffer_pending[half] <= 1'b0;
        end
      end
    end
  end

  // The aligner's pop arrives late in the cycle and would have to enable all
  // 128 buffer bits. Take the pins in every cycle instead, and let a
  // registered flag choose between the new group and the kept one.
  logic [1:0][63:0] incoming_data;
  logic             incoming_new;
  logic [1:0][63:0] kept_data;

  always_ff @(posedge clk) begin
    incoming_data <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_new <= 1'b0;
    end else begin
      incoming_new <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (incoming_new) begin
      kept_data <= incoming_data;
    end
  end

  assign buffer_data = incoming_new ? incoming_data : kept_data;

  assign wr_ready = ~(|buffer_pending);
  assign write_pointer = {write_word, 2'b00};

  // Register the restart before it moves any pointer, to keep the request
  // off the long paths. The window is invalid in the cycle in between.
  logic          restart;
  logic [WB-1:0] restart_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= win_restart;
    end
  end

  always_ff @(posedge clk) begin
    if (win_restart) begin
      restart_word <= win_restart_word;
    end
  end

  // window state
  logic                active;
  logic                lost;
  logic [WB-1:0]       base;
  logic [1:0]          filled;
  logic [WB-1:0]       fetch_word;
  logic [2:0]          ahead;
  logic [2:0][63:0]    window;
  logic [BANKS-1:0]    slot_valid;
  logic [63:0]         slot [BANKS];
  logic                read_q;
  logic                read_last;
  logic [1:0]          read_bank_q;

  // fetch the next word into its bank's slot
  logic [WB-1:0] unread;
  logic          unread_small;
  logic          held_hit;
  logic          pending_hit;
  logic          bank_busy;
  logic          issue;

  // The count of written words not yet fetched replaces pointer compares:
  // the fetch word is in the buffer exactly when the count is 1 or 2.
  assign unread_small = unread[WB-1:3] == '0;
  assign held_hit = buffer_held & unread_small & ((unread[2:0] == 3'd1) | (unread[2:0] == 3'd2));

  // Never read one bank in two cycles running while a buffered word waits
  // for it, so every buffered word is written within two cycles.
  assign bank_busy = read_last & (read_bank_q == fetch_word[1:0])
                   & (buffer_word[1] == fetch_word[1]) & buffer_pending[fetch_word[0]];

  // A held word is read once it is in its bank. The window can still take it
  // from the buffer while the read is on its way.
  assign pending_hit = held_hit & buffer_pending[fetch_word[0]];

  assign issue = active & ~lost & (3'(ahead - 3'(filled)) < 3'd4)
               & (unread != '0) & ~unread[WB-1]
               & ~pending_hit & ~bank_busy;

  // bank ports: reads first, buffered writes where the bank is free
  logic [BANKS-1:0]       bank_read;
  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0][7:0]  bank_addr;
  logic [BANKS-1:0][63:0] bank_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    assign bank_read[bank] = issue & (fetch_word[1:0] == bank);
    assign bank_write[bank] = buffer_pending[bank % 2] & (buffer_word[1] == (bank / 2))
                            & ~bank_read[bank];
    assign bank_enable[bank] = bank_read[bank] | bank_write[bank];
    assign bank_addr[bank] = bank_read[bank] ? fetch_word[9:2] : buffer_word[9:2];

    // register the macro output only in the cycle after a read
    always_ff @(posedge clk) begin
      if (read_q && read_bank_q == bank) begin
        slot[bank] <= bank_rdata[bank];
      end
    end
  end

  sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (buffer_data[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (buffer_data[1]),
    .rdata (bank_rdata[1])
  );

  sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata (buffer_data[0]),
    .rdata (bank_rdata[2])
  );

  sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_addr[3]),
    .wdata (buffer_data[1]),
    .rdata (bank_rdata[3])
  );

  // fill the window from the buffer while it holds the word, else the slots
  logic          advance;
  logic [1:0]    fill_offset;
  logic [1:0]    fill_bank;
  logic [3:0]    distance;
  logic          from_buffer;
  logic          from_slot;
  logic          fill;
  logic          fill_fetch;
  logic [63:0]   fill_data;

  assign advance = win_advance & win_valid;
  assign fill_offset = advance ? 2'd3 : filled;
  assign fill_bank = base[1:0] + fill_offset;
  assign distance = unread[3:0] + 4'(ahead) - 4'(fill_offset);
  assign from_buffer = buffer_held & unread_small & ((distance == 4'd1) | (distance == 4'd2));
  assign from_slot = (3'(fill_offset) < ahead) & slot_valid[fill_bank];
  assign fill = active & ~lost & (advance | (filled != 2'd3)) & (from_buffer | from_slot);
  assign fill_data = from_buffer ? buffer_data[fill_bank[0]] : slot[fill_bank];

  // the window took the fetch word itself, so a read of it is dropped
  assign fill_fetch = fill & (3'(fill_offset) == ahead);

  always_ff @(posedge clk) begin
    if (advance) begin
      window[0] <= window[1];
      window[1] <= window[2];
      window[2] <= fill_data;
    end else if (fill) begin
      window[filled] <= fill_data;
    end
  end

  // A restart drops the read in flight, but the bank was still read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
      read_bank_q <= '0;
    end else begin
      read_last <= issue;
      read_bank_q <= fetch_word[1:0];
    end
  end

  // Written words ahead of the fetch word. The new group only selects
  // between two sums, because wr_valid arrives late from the aligner.
  logic [WB-1:0] unread_kept;
  logic [WB-1:0] unread_restart;

  assign unread_kept = unread - WB'(issue | fill_fetch);
  assign unread_restart = write_word - restart_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread <= '0;
    end else if (restart) begin
      unread <= wr_valid ? unread_restart + WB'(2) : unread_restart;
    end else begin
      unread <= wr_valid ? unread_kept + WB'(2) : unread_kept;
    end
  end

  // window and fetch pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      base <= '0;
      filled <= '0;
      fetch_word <= '0;
      ahead <= '0;
      slot_valid <= '0;
      read_q <= 1'b0;
    end else if (restart) begin
      active <= 1'b1;
      base <= restart_word;
      filled <= '0;
      fetch_word <= restart_word;
      ahead <= '0;
      slot_valid <= '0;
      read_q <= 1'b0;
    end else begin
      read_q <= issue & ~fill_fetch;
      base <= base + WB'(advance);
      filled <= filled + 2'(fill) - 2'(advance);
      fetch_word <= fetch_word + WB'(issue | fill_fetch);
      ahead <= ahead + 3'(issue | fill_fetch) - 3'(advance);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (fill && fill_bank == bank) begin
          slot_valid[bank] <= 1'b0;
        end else if (read_q && read_bank_q == bank) begin
          slot_valid[bank] <= 1'b1;
        end
      end
    end
  end

  // The writer has overwritten the window's first word once it is more than
  // the history ahead. The window then stays invalid until a restart.
  logic [WB-1:0] window_lag;
  logic          lag_lost;

  assign window_lag = write_word - base;
  assign lag_lost = active & ~window_lag[WB-1] & (window_lag > WB'(HISTORY_WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      lost <= 1'b0;
      overrun <= 1'b0;
    end else begin
      lost <= lost | lag_lost;
      overrun <= lag_lost & ~lost;
    end
  end

  assign win_valid = active & ~lost & ~restart & (filled == 2'd3);
  assign win_lost = lost & ~restart;

  // show the new word from the cycle after the request, as the accumulator
  // counts P from it while the window is still invalid
  assign win_word = restart ? restart_word : base;
  assign win_data = window;

endmodule
