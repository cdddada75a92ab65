// ============================================================================
// chan_packer.sv : orders lane pixels into ISP slots
// ============================================================================

module chan_packer
  import cdp_pkg::*;
#(
  parameter  int LANES = 4,
  localparam int SLOTS = (LANES + 1) / 2
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // Pixels and stage control
  input  logic [LANES-1:0][PIXEL_BITS-1:0]  pixel,
  input  logic [7:6]                        step_ok,
  // Only the cycle that carries column 1023 reads the last-step marks, and
  // LANES = 4 has no empty lane.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:6]                        step_last,
  input  logic [7:6]                        step_frame_end,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              step_line_start,
  input  logic                              step_frame_start,

  // ISP port
  output logic [SLOTS*PIXEL_BITS-1:0]       isp_pixel,
  output logic [SLOTS-1:0]                  isp_valid,
  output logic                              isp_line_start,
  output logic                              isp_line_end,
  output logic                              isp_frame_start,
  output logic                              isp_frame_end
);

  localparam int STEPS     = (COLUMNS + LANES - 1) / LANES;
  localparam int LAST_LANE = COLUMNS - 1 - LANES * (STEPS - 1);

  // Column 1023 leaves in the first cycle of the last step when its lane is
  // below SLOTS, else in the second.
  localparam int END_CYCLE = (LAST_LANE < SLOTS) ? 0 : 1;

  logic [SLOTS-1:0]                 valid_next;
  logic [SLOTS-1:0][PIXEL_BITS-1:0] pixel_next;
  logic                             line_end_next;
  logic                             frame_end_next;

  // ==========================================================================
  // Slot order
  // ==========================================================================

  // The first cycle of a step carries lanes 0 to SLOTS-1, the second cycle
  // the remaining lanes. Lanes past column 1023 stay empty.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam int LANE_B = SLOTS + s;

    logic first;
    logic second;

    assign first = step_ok[6] & ((s <= LAST_LANE) | ~step_last[6]);

    if (LANE_B < LANES) begin : g_pair
      assign second        = step_ok[7] & ((LANE_B <= LAST_LANE) | ~step_last[7]);
      assign pixel_next[s] = first ? pixel[s] : (second ? pixel[LANE_B] : '0);
    end else begin : g_single
      assign second        = 1'b0;
      assign pixel_next[s] = first ? pixel[s] : '0;
    end

    assign valid_next[s] = first | second;
  end

  // ==========================================================================
  // Marks
  // ==========================================================================

  assign line_end_next  = step_last[6+END_CYCLE];
  assign frame_end_next = step_frame_end[6+END_CYCLE];

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      isp_pixel       <= '0;
      isp_valid       <= '0;
      isp_line_start  <= 1'b0;
      isp_line_end    <= 1'b0;
      isp_frame_start <= 1'b0;
      isp_frame_end   <= 1'b0;
    end else begin
      isp_pixel       <= pixel_next;
      isp_valid       <= valid_next;
      isp_line_start  <= step_line_start;
      isp_line_end    <= line_end_next;
      isp_frame_start <= step_frame_start;
      isp_frame_end   <= frame_end_next;
    end
  end

endmodule
