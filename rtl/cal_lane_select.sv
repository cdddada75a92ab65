// ============================================================================
// cal_lane_select.sv : tap pairing, column order and histogram window
// ============================================================================

module cal_lane_select
  import cdp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // tap chain from P0
  input  logic                 tap_in_valid,
  input  logic [TAP_BITS-1:0]  tap_in_data,

  // configuration
  input  logic                 mode_std,
  input  logic [15:0]          cal_base,
  input  logic [15:0]          cal_frames,

  // accumulation control
  input  logic                 accumulate_start,
  input  logic                 accumulate_stop,
  output logic                 accumulate_done,
  output logic                 order_error,

  // tap selection
  input  logic                 select_write,
  input  logic [1:0]           select_partition,
  input  logic [2:0]           select_lane,
  input  logic                 select_enable,
  output logic                 select_word_valid,
  output logic [LOAD_BITS-1:0] select_word,
  input  logic                 select_word_taken,

  // pairs to the histogram
  output logic                 pair_read,
  output logic [7:0]           pair_address,
  output logic                 reset_hit,
  output logic [4:0]           reset_bin,
  output logic                 signal_hit,
  output logic [4:0]           signal_bin
);

  // --------------------------------------------------------------------------
  // Tap input register
  // --------------------------------------------------------------------------

  logic                tap_valid;
  logic [TAP_BITS-1:0] tap_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= tap_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tap_data <= tap_in_data;
  end

  // --------------------------------------------------------------------------
  // Tap word fields
  // --------------------------------------------------------------------------

  logic       tap_signal;
  logic       tap_line_start;
  logic       tap_frame_start;
  logic       tap_overrange;
  logic [8:0] tap_column;
  logic [4:0] tap_bin;
  logic       tap_reset_word;
  logic       tap_signal_word;

  assign tap_signal      = tap_data[TAP_SIGNAL];
  assign tap_line_start  = tap_data[TAP_LINE_START];
  assign tap_frame_start = tap_data[TAP_FRAME_START];
  assign tap_overrange   = tap_data[CODE_OVERRANGE];
  assign tap_column      = tap_data[TAP_COLUMN_LSB +: TAP_COLUMN_BITS];
  assign tap_bin         = mode_std ? tap_data[6:2] : tap_data[5:1];
  assign tap_reset_word  = tap_valid & ~tap_signal;
  assign tap_signal_word = tap_valid & tap_signal;

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  logic [9:0] window_offset;
  logic       in_window;

  assign window_offset = {1'b0, tap_column} - {1'b0, cal_base[8:0]};
  assign in_window     = (cal_base[15:9] == 7'd0) & (window_offset[9:8] == 2'b00);

  // --------------------------------------------------------------------------
  // Frame count
  // --------------------------------------------------------------------------

  // A frame is counted from its frame start to the next one, so the run of
  // CAL_FRAMES frames ends at the frame start that follows it.
  logic        active;
  logic        counting;
  logic [15:0] frames_seen;
  logic        frames_complete;
  logic        frame_event;
  logic        counting_next;

  assign frames_complete = frames_seen == cal_frames;
  assign frame_event     = tap_reset_word & tap_frame_start & active & ~accumulate_stop;
  assign counting_next   = active & ~accumulate_stop & (tap_frame_start ? ~frames_complete : counting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (accumulate_stop) begin
      active <= 1'b0;
    end else if (accumulate_start) begin
      active <= 1'b1;
    end else if (frame_event & frames_complete) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
    end else if (accumulate_stop | accumulate_start) begin
      counting <= 1'b0;
    end else if (frame_event) begin
      counting <= ~frames_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_start) begin
      frames_seen <= '0;
    end else if (frame_event & ~frames_complete) begin
      frames_seen <= frames_seen + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_done <= 1'b0;
    end else begin
      accumulate_done <= frame_event & frames_complete;
    end
  end

  // --------------------------------------------------------------------------
  // Held reset word
  // --------------------------------------------------------------------------

  logic       held_valid;
  logic [8:0] held_column;
  logic       held_line_start;
  logic       held_order_error;
  logic       held_read;
  logic       held_hit;
  logic [4:0] held_bin;
  logic [7:0] held_address;
  logic       line_seen;
  logic [8:0] expected_column;
  logic       column_error;

  assign column_error = tap_line_start ? (tap_column != 9'd0) : (line_seen & (tap_column != expected_column));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_read  <= 1'b0;
      held_hit   <= 1'b0;
    end else begin
      held_valid <= tap_reset_word;
      held_read  <= tap_reset_word & counting_next & in_window;
      held_hit   <= tap_reset_word & counting_next & in_window & ~tap_overrange;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_reset_word) begin
      held_column      <= tap_column;
      held_line_start  <= tap_line_start;
      held_order_error <= column_error;
      held_bin         <= tap_bin;
      held_address     <= window_offset[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Pairing and column order
  // --------------------------------------------------------------------------

  logic pair_ok;
  logic order_event;

  assign pair_ok     = tap_signal_word & held_valid & (tap_column == held_column);
  assign order_event = (tap_signal_word & ~pair_ok) | (held_valid & ~tap_signal_word) | (pair_ok & held_order_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_seen <= 1'b0;
    end else if (pair_ok) begin
      line_seen <= line_seen | held_line_start;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_ok) begin
      expected_column <= held_column + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_error <= 1'b0;
    end else begin
      order_error <= order_event;
    end
  end

  // --------------------------------------------------------------------------
  // Pair to the histogram
  // --------------------------------------------------------------------------

  // The read goes out while the reset word is held, and the increments are
  // settled in the same cycle from the signal word, so the histogram's write
  // cycle only adds.
  assign pair_read    = held_read;
  assign pair_address = held_address;
  assign reset_hit    = pair_ok & held_hit;
  assign reset_bin    = held_bin;
  assign signal_hit   = pair_ok & held_read & ~tap_overrange;
  assign signal_bin   = tap_bin;

  // --------------------------------------------------------------------------
  // Tap selection word
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_word_valid <= 1'b0;
    end else if (select_write) begin
      select_word_valid <= 1'b1;
    end else if (select_word_taken) begin
      select_word_valid <= 1'b0;
    end
  end

  assign select_word[LOAD_HOP_LSB +: LOAD_HOP_BITS]       = {1'b0, select_partition};
  assign select_word[LOAD_CMD_LSB +: LOAD_CMD_BITS]       = CMD_TAP_SELECT;
  assign select_word[LOAD_COLUMN_LSB +: LOAD_COLUMN_BITS] = '0;
  assign select_word[LOAD_DATA_BITS-1:0]                  = {28'd0, select_enable, select_lane};

endmodule
