// Lane FIFO
module lane_fifo
  import vychegda_pkg::*;
(
  input  logic                      wr_clk,
  input  logic                      wr_rst_n,
  input  logic                      wr_en,
  input  logic [LANE_WORD_BITS-1:0] wr_word,
  input  logic                      rd_clk,
  input  logic                      rd_rst_n,
  input  logic                      rd_pop,
  output logic                      rd_valid,
  output logic [LANE_WORD_BITS-1:0] rd_word,
  output logic                      lane_up,
  output logic                      overflow
);

  localparam int PTR_BITS = $clog2(FIFO_WORDS) + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // write side
  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_wr;
  logic                full;
  logic                write;
  logic                overflow_toggle;

  sync_bit #(
    .WIDTH (PTR_BITS)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  assign full = wr_gray == {~rd_gray_wr[PTR_BITS-1:PTR_BITS-2], rd_gray_wr[PTR_BITS-3:0]};
  assign write = wr_en & wr_rst_n & ~full;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      overflow_toggle <= 1'b0;
    end else if (write) begin
      wr_bin <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end else if (wr_en) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // storage
  logic                      fetch;
  logic [LANE_WORD_BITS-1:0] ram_data;
  logic [PTR_BITS-1:0]       rd_bin;

  regfile_32x46 u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (write),
    .wr_addr (wr_bin[PTR_BITS-2:0]),
    .wr_data (wr_word),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (rd_bin[PTR_BITS-2:0]),
    .rd_data (ram_data)
  );

  // read side: crossings
  logic [PTR_BITS-1:0] wr_gray_rd;
  logic                overflow_sync;
  logic                overflow_seen;

  sync_bit #(
    .WIDTH (PTR_BITS)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rd)
  );

  // The write side's reset level is asserted asynchronously, so it reaches
  // the core even while the lane clock is stopped.
  sync_bit u_up_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_rst_n),
    .q     (lane_up)
  );

  sync_bit u_overflow_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  // The seen copy follows the toggle while the lane is down, so a write side
  // that was not cleared gives no false overflow.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      overflow <= lane_up & (overflow_sync ^ overflow_seen);
    end
  end

  // read side: fetch into a two-entry head buffer
  logic [LANE_WORD_BITS-1:0] entry [2];
  logic [1:0]                entry_valid;
  logic                      fill_sel;
  logic                      head_sel;
  logic                      fetch_q;
  logic                      pop;

  // fetch while fewer than two words are held or on their way
  assign fetch = lane_up & (wr_gray_rd != rd_gray) & ~(&entry_valid) & ~(fetch_q & (|entry_valid));
  assign pop = rd_pop & rd_valid;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      fetch_q <= 1'b0;
    end else begin
      fetch_q <= fetch;
      if (fetch) begin
        rd_bin <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
    end
  end

  // register the macro output only in the cycle after a read
  always_ff @(posedge rd_clk) begin
    if (fetch_q) begin
      entry[fill_sel] <= ram_data;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      entry_valid <= '0;
      fill_sel <= 1'b0;
      head_sel <= 1'b0;
    end else begin
      if (fetch_q) begin
        fill_sel <= ~fill_sel;
      end
      if (pop) begin
        head_sel <= ~head_sel;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (fetch_q && fill_sel == slot[0]) begin
          entry_valid[slot] <= 1'b1;
        end else if (pop && head_sel == slot[0]) begin
          entry_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // Entries fill only while the lane is up, and lane_up falls only after the
  // read side has been reset, so the head is never valid while it is low.
  assign rd_valid = entry_valid[head_sel];
  assign rd_word = entry[head_sel];

endmodule
