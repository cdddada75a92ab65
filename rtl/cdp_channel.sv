// ============================================================================
// cdp_channel.sv : channel partition of 1,024 columns
// ============================================================================

module cdp_channel
  import cdp_pkg::*;
#(
  parameter  int LANES = cdp_pkg::LANES,
  localparam int SLOTS = (LANES + 1) / 2
) (
  // Clocks, resets and test
  input  logic                        clk_fast,
  input  logic                        clk_std,
  input  logic                        ring_clk,
  input  logic                        scan_clk,
  input  logic                        rst_n,
  input  logic                        ring_rst_n,
  input  logic                        scan_mode,
  // The scan inputs are wired when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic [7:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                  scan_out,

  // Column bus
  input  logic [LANES*CODE_BITS-1:0]  col_code,
  input  logic                        col_valid,
  input  logic                        col_signal,
  input  logic                        col_line_start,
  input  logic                        col_frame_start,

  // ISP port
  output logic [SLOTS*PIXEL_BITS-1:0] isp_pixel,
  output logic [SLOTS-1:0]            isp_valid,
  output logic                        isp_line_start,
  output logic                        isp_line_end,
  output logic                        isp_frame_start,
  output logic                        isp_frame_end,

  // Register ring
  input  logic                        ring_in_valid,
  input  logic [RING_BITS-1:0]        ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_BITS-1:0]        ring_out_data,

  // Load chain
  input  logic                        load_in_valid,
  input  logic [LOAD_BITS-1:0]        load_in_data,
  output logic                        load_out_valid,
  output logic [LOAD_BITS-1:0]        load_out_data,

  // Tap chain
  input  logic                        tap_in_valid,
  input  logic [TAP_BITS-1:0]         tap_in_data,
  output logic                        tap_out_valid,
  output logic [TAP_BITS-1:0]         tap_out_data
);

  logic                            core_clk;
  logic                            ring_core_clk;
  logic                            core_rst_n;
  logic                            ring_side_rst_n;

  logic                            reg_req;
  logic                            reg_write;
  logic [RING_ADDR_BITS-1:0]       reg_addr;
  logic [RING_DATA_BITS-1:0]       reg_wdata;
  logic [RING_DATA_BITS-1:0]       reg_rdata;

  logic                            mode_std;
  logic [15:0]                     lines_per_frame;
  logic [11:0]                     pedestal;
  logic [5:0]                      ob_count;
  logic [11:0]                     black_manual;
  logic [11:0]                     black_measured;
  logic [15:0]                     line_count;
  logic                            order_error;
  logic                            length_error;
  logic                            format_error;
  logic                            load_collision;

  logic [LANES*CODE_BITS-1:0]      code;
  logic                            code_valid;
  logic                            code_signal;
  logic                            code_line_start;
  logic                            code_frame_start;
  logic [8:0]                      code_step;
  logic [LANES-1:0]                lane_active;
  logic                            read_first;
  logic                            read_second;
  logic [9:0]                      read_column;
  logic [2:1]                      stage_valid;
  logic [4:1]                      stage_signal;
  logic [7:4]                      step_ok;
  logic [6:4]                      step_line_start;
  logic                            step_frame_start;
  logic [7:5]                      step_last;
  logic [7:6]                      step_frame_end;

  logic [LANES-1:0][6:0]           fine;
  logic [LANES-1:0][5:0]           coarse;
  logic [LANES-1:0]                over_range;
  logic [LANES-1:0][14:0]          difference;
  logic [LANES-1:0]                difference_over;
  logic [LANES-1:0][PIXEL_BITS-1:0] pixel;

  logic                            write_valid;
  logic [9:0]                      write_column;
  logic [31:0]                     write_data;
  logic [LANES-1:0]                table_valid;

  assign scan_out = 8'd0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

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

  // ==========================================================================
  // Register ring
  // ==========================================================================

  cdp_ring_node u_ring_node (
    .ring_clk       (ring_core_clk),
    .ring_rst_n     (ring_side_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  chan_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .mode_std        (mode_std),
    .lines_per_frame (lines_per_frame),
    .pedestal        (pedestal),
    .ob_count        (ob_count),
    .black_manual    (black_manual),
    .order_error     (order_error),
    .length_error    (length_error),
    .format_error    (format_error),
    .load_collision  (load_collision),
    .table_valid     (table_valid),
    .line_count      (line_count),
    .black_measured  (black_measured)
  );

  // ==========================================================================
  // Pixel pipeline
  // ==========================================================================

  chan_lane_rx #(
    .LANES (LANES)
  ) u_lane_rx (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .col_code         (col_code),
    .col_valid        (col_valid),
    .col_signal       (col_signal),
    .col_line_start   (col_line_start),
    .col_frame_start  (col_frame_start),
    .lines_per_frame  (lines_per_frame),
    .code             (code),
    .code_valid       (code_valid),
    .code_signal      (code_signal),
    .code_line_start  (code_line_start),
    .code_frame_start (code_frame_start),
    .code_step        (code_step),
    .lane_active      (lane_active),
    .read_first       (read_first),
    .read_second      (read_second),
    .read_column      (read_column),
    .stage_valid      (stage_valid),
    .stage_signal     (stage_signal),
    .step_ok          (step_ok),
    .step_line_start  (step_line_start),
    .step_frame_start (step_frame_start),
    .step_last        (step_last),
    .step_frame_end   (step_frame_end),
    .order_error      (order_error),
    .length_error     (length_error),
    .format_error     (format_error),
    .line_count       (line_count)
  );

  chan_code_asm #(
    .LANES (LANES)
  ) u_code_asm (
    .clk        (core_clk),
    .mode_std   (mode_std),
    .code       (code),
    .fine       (fine),
    .coarse     (coarse),
    .over_range (over_range)
  );

  chan_correct #(
    .LANES (LANES)
  ) u_correct (
    .clk             (core_clk),
    .mode_std        (mode_std),
    .read_first      (read_first),
    .read_second     (read_second),
    .read_column     (read_column),
    .lane_active     (lane_active),
    .table_valid     (table_valid),
    .write_valid     (write_valid),
    .write_column    (write_column),
    .write_data      (write_data),
    .fine            (fine),
    .coarse          (coarse),
    .over_range      (over_range),
    .stage_valid     (stage_valid),
    .stage_signal    (stage_signal),
    .difference      (difference),
    .difference_over (difference_over),
    .load_collision  (load_collision)
  );

  chan_cds_clamp #(
    .LANES (LANES)
  ) u_cds_clamp (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .mode_std        (mode_std),
    .pedestal        (pedestal),
    .ob_count        (ob_count),
    .black_manual    (black_manual),
    .difference      (difference),
    .difference_over (difference_over),
    .step_ok         (step_ok[6:4]),
    .step_line_start (step_line_start[5:4]),
    .step_last       (step_last[5]),
    .pixel           (pixel),
    .black_measured  (black_measured)
  );

  chan_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .pixel            (pixel),
    .step_ok          (step_ok[7:6]),
    .step_last        (step_last[7:6]),
    .step_frame_end   (step_frame_end),
    .step_line_start  (step_line_start[6]),
    .step_frame_start (step_frame_start),
    .isp_pixel        (isp_pixel),
    .isp_valid        (isp_valid),
    .isp_line_start   (isp_line_start),
    .isp_line_end     (isp_line_end),
    .isp_frame_start  (isp_frame_start),
    .isp_frame_end    (isp_frame_end)
  );

  // ==========================================================================
  // Calibration chains
  // ==========================================================================

  chan_tap #(
    .LANES (LANES)
  ) u_tap (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .load_in_valid    (load_in_valid),
    .load_in_data     (load_in_data),
    .load_out_valid   (load_out_valid),
    .load_out_data    (load_out_data),
    .tap_in_valid     (tap_in_valid),
    .tap_in_data      (tap_in_data),
    .tap_out_valid    (tap_out_valid),
    .tap_out_data     (tap_out_data),
    .code             (code),
    .code_valid       (code_valid),
    .code_signal      (code_signal),
    .code_line_start  (code_line_start),
    .code_frame_start (code_frame_start),
    .code_step        (code_step),
    .lane_active      (lane_active),
    .write_valid      (write_valid),
    .write_column     (write_column),
    .write_data       (write_data),
    .table_valid      (table_valid)
  );

endmodule
