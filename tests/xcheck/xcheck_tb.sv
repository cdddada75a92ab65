// ============================================================================
// xcheck_tb.sv : four-state check of greiz_cdp control outputs
// ============================================================================

`timescale 1ps/1ps

module xcheck_tb;

  import cdp_pkg::LANES;
  import cdp_pkg::CODE_BITS;
  import cdp_pkg::PIXEL_BITS;

  localparam int     SLOTS       = (LANES + 1) / 2;
  localparam int     CONTROLS    = 4 * SLOTS + 17;

  localparam longint RESET_PS    = 40000;
  localparam longint UNKNOWN_PS  = 10000;
  localparam int     STEPS       = 256;
  localparam int     RING_WAIT   = 400;
  localparam int     REPORTS     = 20;
  localparam logic [7:0] LINES   = 8'h04;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_fast = 1'b0;
  logic clk_std  = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #333;
    forever #625 clk_std = ~clk_std;
  end

  initial begin
    #3700;
    forever #5000 ring_clk = ~ring_clk;
  end

  always #500  clk_fast = ~clk_fast;
  always #5000 scan_clk = ~scan_clk;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Every input starts unknown. The test controls are the only inputs known
  // from the start, because they are static.
  logic                          rst_n           = 1'bx;
  logic                          ring_rst_n      = 1'bx;
  logic                          scan_mode       = 1'b0;
  logic                          scan_en         = 1'b0;
  logic [7:0]                    scan_in         = 'x;
  logic [4*LANES*CODE_BITS-1:0]  col_code        = 'x;
  logic [3:0]                    col_valid       = 'x;
  logic [3:0]                    col_signal      = 'x;
  logic [3:0]                    col_line_start  = 'x;
  logic [3:0]                    col_frame_start = 'x;
  logic                          ring_in_valid   = 1'bx;
  logic [31:0]                   ring_in_data    = 'x;

  logic [7:0]                    scan_out;
  logic [4*SLOTS*PIXEL_BITS-1:0] isp_pixel;
  logic [4*SLOTS-1:0]            isp_valid;
  logic [3:0]                    isp_line_start;
  logic [3:0]                    isp_line_end;
  logic [3:0]                    isp_frame_start;
  logic [3:0]                    isp_frame_end;
  logic                          ring_out_valid;
  logic [31:0]                   ring_out_data;

  greiz_cdp dut (
    .clk_fast        (clk_fast),
    .clk_std         (clk_std),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .col_code        (col_code),
    .col_valid       (col_valid),
    .col_signal      (col_signal),
    .col_line_start  (col_line_start),
    .col_frame_start (col_frame_start),
    .isp_pixel       (isp_pixel),
    .isp_valid       (isp_valid),
    .isp_line_start  (isp_line_start),
    .isp_line_end    (isp_line_end),
    .isp_frame_start (isp_frame_start),
    .isp_frame_end   (isp_frame_end),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // ==========================================================================
  // Control output check
  // ==========================================================================

  wire [CONTROLS-1:0] control = {isp_valid, isp_line_start, isp_line_end, isp_frame_start,
                                 isp_frame_end, ring_out_valid};

  bit     checking  = 1'b0;
  int     failures  = 0;
  int     samples   = 0;
  int     pixels    = 0;
  int     lines_out = 0;
  int     frames    = 0;
  int     returned  = 0;

  // Sampled in the middle of every clk_fast cycle, where the core and ring
  // outputs are both settled.
  always @(negedge clk_fast) begin
    if (checking) begin
      samples++;
      if ($isunknown(control)) begin
        failures++;
        if (failures <= REPORTS)
          $display("FAIL unknown control output at %0t ps: isp_valid %b line_start %b line_end %b frame_start %b frame_end %b ring_out_valid %b",
                   $time, isp_valid, isp_line_start, isp_line_end, isp_frame_start, isp_frame_end,
                   ring_out_valid);
      end
      else begin
        pixels    += $countones(isp_valid);
        lines_out += $countones(isp_line_end);
        frames    += $countones(isp_frame_end);
      end
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  task automatic ring_write(input int level, input logic [7:0] address, input logic [15:0] data);
    bit back;
    back = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, 1'b0, 1'b1, level[2:0], 2'b00, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    for (int cycle = 0; cycle < RING_WAIT && !back; cycle++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        back = 1'b1;
        returned++;
      end
    end
    if (!back) begin
      failures++;
      $display("FAIL ring frame to level %0d did not come back", level);
    end
  endtask

  // ==========================================================================
  // Column bus
  // ==========================================================================

  // One line of STEPS column steps on all four partitions, with unknown or
  // random codes. Bits 14:13 of a random code stay zero.
  task automatic send_line(input bit first, input bit unknown_codes);
    for (int k = 0; k < STEPS; k++) begin
      for (int signal = 0; signal < 2; signal++) begin
        @(negedge clk_fast);
        col_valid       = 4'hf;
        col_signal      = {4{signal[0]}};
        col_line_start  = {4{k == 0 && signal == 0}};
        col_frame_start = {4{first && k == 0 && signal == 0}};
        if (unknown_codes)
          col_code = 'x;
        else
          for (int lane = 0; lane < 4 * LANES; lane++)
            col_code[lane * CODE_BITS +: CODE_BITS] = $urandom & 16'h9fff;
      end
      if (k % 64 == 63)
        idle(3);
    end
    idle(24);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_fast);
      col_valid       = 4'h0;
      col_signal      = 4'h0;
      col_line_start  = 4'h0;
      col_frame_start = 4'h0;
      col_code        = 'x;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(UNKNOWN_PS);

    // Both resets at their minimum length, with the column and ring
    // controls unknown while they are held.
    if (!$test$plusargs("skip_reset")) begin
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
      #(RESET_PS);
    end
    rst_n           = 1'b1;
    ring_rst_n      = 1'b1;
    col_valid       = 4'h0;
    col_signal      = 4'h0;
    col_line_start  = 4'h0;
    col_frame_start = 4'h0;
    ring_in_valid   = 1'b0;
    checking        = 1'b1;

    idle(200);
    for (int level = 1; level <= 4; level++)
      ring_write(level, LINES, 16'd2);

    send_line(1'b1, 1'b1);
    send_line(1'b0, 1'b0);
    send_line(1'b1, 1'b0);
    idle(100);
    checking = 1'b0;

    $display("samples %0d, pixels %0d, lines %0d, frame ends %0d, ring frames %0d",
             samples, pixels, lines_out, frames, returned);
    if (pixels == 0 || lines_out == 0 || frames == 0 || returned != 4) begin
      failures++;
      $display("FAIL too little output activity to judge the check");
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL: %0d failures", failures);
    $fatal(1, "four-state check failed");
  end

  initial begin
    #20_000_000;
    $display("FAIL bench watchdog at %0t ps", $time);
    $fatal(1, "four-state check hung");
  end

endmodule
