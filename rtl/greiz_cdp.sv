// ============================================================================
// greiz_cdp.sv : code assembler top with calibration and four channels
// ============================================================================

module greiz_cdp
  import cdp_pkg::*;
#(
  parameter  int LANES = cdp_pkg::LANES,
  localparam int SLOTS = (LANES + 1) / 2
)(
  // clocks, resets and test
  input  logic                          clk_fast,
  input  logic                          clk_std,
  input  logic                          ring_clk,
  input  logic                          scan_clk,
  input  logic                          rst_n,
  input  logic                          ring_rst_n,
  input  logic                          scan_mode,
  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out,

  // column bus
  input  logic [4*LANES*CODE_BITS-1:0]  col_code,
  input  logic [3:0]                    col_valid,
  input  logic [3:0]                    col_signal,
  input  logic [3:0]                    col_line_start,
  input  logic [3:0]                    col_frame_start,

  // ISP
  output logic [4*SLOTS*PIXEL_BITS-1:0] isp_pixel,
  output logic [4*SLOTS-1:0]            isp_valid,
  output logic [3:0]                    isp_line_start,
  output logic [3:0]                    isp_line_end,
  output logic [3:0]                    isp_frame_start,
  output logic [3:0]                    isp_frame_end,

  // register ring
  input  logic                          ring_in_valid,
  input  logic [RING_BITS-1:0]          ring_in_data,
  output logic                          ring_out_valid,
  output logic [RING_BITS-1:0]          ring_out_data
);

  localparam int PARTITIONS = 4;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk;
  logic ring_core_clk;
  logic core_rst_n;
  logic ring_side_rst_n;
  logic mode_std;

  cdp_clock_mux u_clock_mux (
    .clk_fast      (clk_fast),
    .clk_std       (clk_std),
    .scan_clk      (scan_clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .select_std    (mode_std),
    .core_clk      (core_clk),
    .ring_core_clk (ring_core_clk)
  );

  cdp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  cdp_reset_sync u_ring_reset (
    .clk       (ring_core_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_side_rst_n)
  );

  // --------------------------------------------------------------------------
  // Register ring node
  // --------------------------------------------------------------------------

  logic                 node_out_valid;
  logic [RING_BITS-1:0] node_out_data;
  logic                 reg_req;
  logic                 reg_write;
  logic [7:0]           reg_addr;
  logic [15:0]          reg_wdata;
  logic [15:0]          reg_rdata;

  cdp_ring_node u_ring_node (
    .ring_clk       (ring_core_clk),
    .ring_rst_n     (ring_side_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (node_out_valid),
    .ring_out_data  (node_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // Calibration
  // --------------------------------------------------------------------------

  logic [15:0]             cal_frames;
  logic [15:0]             cal_base;
  logic [15:0]             cal_threshold;
  logic [12:0]             hist_address;
  logic                    hist_address_write;
  logic                    command_clear;
  logic                    command_accumulate;
  logic                    command_derive;
  logic                    command_abort;
  logic [1:0]              select_partition;
  logic [2:0]              select_lane;
  logic                    select_enable;
  logic                    select_write;
  logic                    busy;
  logic                    done;
  logic                    saturated;
  logic                    flat;
  logic                    order_error;
  logic [8:0]              bad_columns;
  logic                    hist_data_valid;
  logic [15:0]             hist_data;

  logic                    clear_start;
  logic                    clear_done;
  logic                    accumulate_start;
  logic                    accumulate_done;
  logic                    pair_read;
  logic [7:0]              pair_address;
  logic                    reset_hit;
  logic [4:0]              reset_bin;
  logic                    signal_hit;
  logic [4:0]              signal_bin;
  logic                    hist_read;
  logic [7:0]              hist_read_address;
  logic                    hist_read_valid;
  logic [HIST_BINS*16-1:0] hist_read_data;
  logic                    select_word_valid;
  logic [LOAD_BITS-1:0]    select_word;
  logic                    select_word_taken;

  logic                    tap_valid;
  logic [TAP_BITS-1:0]     tap_data;
  logic                    load_valid;
  logic [LOAD_BITS-1:0]    load_data;

  cal_regs #(
    .LANES (LANES)
  ) u_cal_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .mode_std           (mode_std),
    .cal_frames         (cal_frames),
    .cal_base           (cal_base),
    .cal_threshold      (cal_threshold),
    .hist_address       (hist_address),
    .hist_address_write (hist_address_write),
    .command_clear      (command_clear),
    .command_accumulate (command_accumulate),
    .command_derive     (command_derive),
    .command_abort      (command_abort),
    .select_partition   (select_partition),
    .select_lane        (select_lane),
    .select_enable      (select_enable),
    .select_write       (select_write),
    .busy               (busy),
    .done_event         (done),
    .saturated_event    (saturated),
    .flat_event         (flat),
    .order_event        (order_error),
    .bad_columns        (bad_columns),
    .hist_data_valid    (hist_data_valid),
    .hist_data          (hist_data)
  );

  cal_lane_select u_cal_lane_select (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .tap_in_valid      (tap_valid),
    .tap_in_data       (tap_data),
    .mode_std          (mode_std),
    .cal_base          (cal_base),
    .cal_frames        (cal_frames),
    .accumulate_start  (accumulate_start),
    .accumulate_stop   (command_abort),
    .accumulate_done   (accumulate_done),
    .order_error       (order_error),
    .select_write      (select_write),
    .select_partition  (select_partition),
    .select_lane       (select_lane),
    .select_enable     (select_enable),
    .select_word_valid (select_word_valid),
    .select_word       (select_word),
    .select_word_taken (select_word_taken),
    .pair_read         (pair_read),
    .pair_address      (pair_address),
    .reset_hit         (reset_hit),
    .reset_bin         (reset_bin),
    .signal_hit        (signal_hit),
    .signal_bin        (signal_bin)
  );

  cal_histogram u_cal_histogram (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .pair_read           (pair_read),
    .pair_address        (pair_address),
    .reset_hit           (reset_hit),
    .reset_bin           (reset_bin),
    .signal_hit          (signal_hit),
    .signal_bin          (signal_bin),
    .clear_start         (clear_start),
    .clear_stop          (command_abort),
    .clear_done          (clear_done),
    .engine_read         (hist_read),
    .engine_address      (hist_read_address),
    .engine_read_valid   (hist_read_valid),
    .engine_read_data    (hist_read_data),
    .busy                (busy),
    .debug_address       (hist_address),
    .debug_address_write (hist_address_write),
    .debug_valid         (hist_data_valid),
    .debug_bin           (hist_data),
    .saturated           (saturated)
  );

  cal_engine #(
    .LANES (LANES)
  ) u_cal_engine (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .command_clear      (command_clear),
    .command_accumulate (command_accumulate),
    .command_derive     (command_derive),
    .command_abort      (command_abort),
    .mode_std           (mode_std),
    .select_partition   (select_partition),
    .select_lane        (select_lane),
    .cal_base           (cal_base),
    .cal_threshold      (cal_threshold),
    .busy               (busy),
    .done               (done),
    .flat               (flat),
    .bad_columns        (bad_columns),
    .clear_start        (clear_start),
    .clear_done         (clear_done),
    .accumulate_start   (accumulate_start),
    .accumulate_done    (accumulate_done),
    .hist_read          (hist_read),
    .hist_address       (hist_read_address),
    .hist_read_valid    (hist_read_valid),
    .hist_read_data     (hist_read_data),
    .select_word_valid  (select_word_valid),
    .select_word        (select_word),
    .select_word_taken  (select_word_taken),
    .load_out_valid     (load_valid),
    .load_out_data      (load_data)
  );

  // --------------------------------------------------------------------------
  // Channel partitions
  // --------------------------------------------------------------------------

  // Chain index p is the west side of partition p. The load chain ends at P3,
  // whose load output stays open, and P3 gets an idle tap input.
  logic                 ring_valid       [PARTITIONS+1];
  logic [RING_BITS-1:0] ring_data        [PARTITIONS+1];
  logic                 load_chain_valid [PARTITIONS];
  logic [LOAD_BITS-1:0] load_chain_data  [PARTITIONS];
  logic                 tap_chain_valid  [PARTITIONS+1];
  logic [TAP_BITS-1:0]  tap_chain_data   [PARTITIONS+1];
  logic [7:0]           scan_chain       [PARTITIONS+1];

  assign ring_valid[0]                   = node_out_valid;
  assign ring_data[0]                    = node_out_data;
  assign load_chain_valid[0]             = load_valid;
  assign load_chain_data[0]              = load_data;
  assign tap_chain_valid[PARTITIONS]     = 1'b0;
  assign tap_chain_data[PARTITIONS]      = '0;
  assign tap_valid                       = tap_chain_valid[0];
  assign tap_data                        = tap_chain_data[0];
  assign scan_chain[0]                   = scan_in;
  assign scan_out                        = scan_chain[PARTITIONS];

  cdp_channel u_channel0 (
    .clk_fast        (clk_fast),
    .clk_std         (clk_std),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1]),
    .col_code        (col_code[0*LANES*CODE_BITS +: LANES*CODE_BITS]),
    .col_valid       (col_valid[0]),
    .col_signal      (col_signal[0]),
    .col_line_start  (col_line_start[0]),
    .col_frame_start (col_frame_start[0]),
    .isp_pixel       (isp_pixel[0*SLOTS*PIXEL_BITS +: SLOTS*PIXEL_BITS]),
    .isp_valid       (isp_valid[0*SLOTS +: SLOTS]),
    .isp_line_start  (isp_line_start[0]),
    .isp_line_end    (isp_line_end[0]),
    .isp_frame_start (isp_frame_start[0]),
    .isp_frame_end   (isp_frame_end[0]),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_data    (ring_data[0]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_data   (ring_data[1]),
    .load_in_valid   (load_chain_valid[0]),
    .load_in_data    (load_chain_data[0]),
    .load_out_valid  (load_chain_valid[1]),
    .load_out_data   (load_chain_data[1]),
    .tap_in_valid    (tap_chain_valid[1]),
    .tap_in_data     (tap_chain_data[1]),
    .tap_out_valid   (tap_chain_valid[0]),
    .tap_out_data    (tap_chain_data[0])
  );

  cdp_channel u_channel1 (
    .clk_fast        (clk_fast),
    .clk_std         (clk_std),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2]),
    .col_code        (col_code[1*LANES*CODE_BITS +: LANES*CODE_BITS]),
    .col_valid       (col_valid[1]),
    .col_signal      (col_signal[1]),
    .col_line_start  (col_line_start[1]),
    .col_frame_start (col_frame_start[1]),
    .isp_pixel       (isp_pixel[1*SLOTS*PIXEL_BITS +: SLOTS*PIXEL_BITS]),
    .isp_valid       (isp_valid[1*SLOTS +: SLOTS]),
    .isp_line_start  (isp_line_start[1]),
    .isp_line_end    (isp_line_end[1]),
    .isp_frame_start (isp_frame_start[1]),
    .isp_frame_end   (isp_frame_end[1]),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_data    (ring_data[1]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_data   (ring_data[2]),
    .load_in_valid   (load_chain_valid[1]),
    .load_in_data    (load_chain_data[1]),
    .load_out_valid  (load_chain_valid[2]),
    .load_out_data   (load_chain_data[2]),
    .tap_in_valid    (tap_chain_valid[2]),
    .tap_in_data     (tap_chain_data[2]),
    .tap_out_valid   (tap_chain_valid[1]),
    .tap_out_data    (tap_chain_data[1])
  );

  cdp_channel u_channel2 (
    .clk_fast        (clk_fast),
    .clk_std         (clk_std),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3]),
    .col_code        (col_code[2*LANES*CODE_BITS +: LANES*CODE_BITS]),
    .col_valid       (col_valid[2]),
    .col_signal      (col_signal[2]),
    .col_line_start  (col_line_start[2]),
    .col_frame_start (col_frame_start[2]),
    .isp_pixel       (isp_pixel[2*SLOTS*PIXEL_BITS +: SLOTS*PIXEL_BITS]),
    .isp_valid       (isp_valid[2*SLOTS +: SLOTS]),
    .isp_line_start  (isp_line_start[2]),
    .isp_line_end    (isp_line_end[2]),
    .isp_frame_start (isp_frame_start[2]),
    .isp_frame_end   (isp_frame_end[2]),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_data    (ring_data[2]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_data   (ring_data[3]),
    .load_in_valid   (load_chain_valid[2]),
    .load_in_data    (load_chain_data[2]),
    .load_out_valid  (load_chain_valid[3]),
    .load_out_data   (load_chain_data[3]),
    .tap_in_valid    (tap_chain_valid[3]),
    .tap_in_data     (tap_chain_data[3]),
    .tap_out_valid   (tap_chain_valid[2]),
    .tap_out_data    (tap_chain_data[2])
  );

  cdp_channel u_channel3 (
    .clk_fast        (clk_fast),
    .clk_std         (clk_std),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4]),
    .col_code        (col_code[3*LANES*CODE_BITS +: LANES*CODE_BITS]),
    .col_valid       (col_valid[3]),
    .col_signal      (col_signal[3]),
    .col_line_start  (col_line_start[3]),
    .col_frame_start (col_frame_start[3]),
    .isp_pixel       (isp_pixel[3*SLOTS*PIXEL_BITS +: SLOTS*PIXEL_BITS]),
    .isp_valid       (isp_valid[3*SLOTS +: SLOTS]),
    .isp_line_start  (isp_line_start[3]),
    .isp_line_end    (isp_line_end[3]),
    .isp_frame_start (isp_frame_start[3]),
    .isp_frame_end   (isp_frame_end[3]),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_data    (ring_data[3]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_data   (ring_data[4]),
    .load_in_valid   (load_chain_valid[3]),
    .load_in_data    (load_chain_data[3]),
    .load_out_valid  (),
    .load_out_data   (),
    .tap_in_valid    (tap_chain_valid[4]),
    .tap_in_data     (tap_chain_data[4]),
    .tap_out_valid   (tap_chain_valid[3]),
    .tap_out_data    (tap_chain_data[3])
  );

  // --------------------------------------------------------------------------
  // Ring output register
  // --------------------------------------------------------------------------

  // The frame leaving P3 is registered again on the top's own ring clock, so
  // that the ring_out ports are timed from a register of this level.
  always_ff @(posedge ring_core_clk) begin
    if (!ring_side_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_valid[PARTITIONS];
      ring_out_data  <= ring_data[PARTITIONS];
    end
  end

endmodule
