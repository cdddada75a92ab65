// ============================================================================
// chan_cds_clamp.sv : black level, scaling, pedestal and clamp
// ============================================================================

module chan_cds_clamp
  import cdp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Configuration
  input  logic                   mode_std,
  input  logic [11:0]            pedestal,
  input  logic [5:0]             ob_count,
  input  logic [11:0]            black_manual,

  // Corrected differences
  input  logic [LANES-1:0][14:0] difference,
  input  logic [LANES-1:0]       difference_over,

  // Stage control
  input  logic [6:4]             step_ok,
  input  logic [5:4]             step_line_start,
  input  logic                   step_last,

  // Pixels and black level
  output logic [LANES-1:0][PIXEL_BITS-1:0] pixel,
  output logic [11:0]            black_measured
);

  localparam int SLOTS = (LANES + 1) / 2;

  logic                          ob_enabled;
  logic [2:0]                    ob_shift;
  logic [5:0]                    ob_size;
  logic [5:0]                    ob_left;
  logic [5:0]                    ob_span;
  logic [LANES-1:0]              ob_lane;
  logic [LANES-1:0]              ob_flag;
  logic                          phase_a;
  logic                          phase_b;
  logic [11:0]                   black;
  logic [LANES-1:0][14:0]        level;
  logic [SLOTS-1:0][19:0]        operand;
  logic [19:0]                   accumulated;
  logic [19:0]                   accumulated_next;
  logic [19:0]                   black_scaled;
  logic signed [19:0]            ob_total;
  logic signed [19:0]            ob_mean;
  logic [11:0]                   black_clamped;

  assign phase_a = step_ok[5];
  assign phase_b = step_ok[6];

  // ==========================================================================
  // Black level in use
  // ==========================================================================

  assign ob_enabled = |ob_count;
  assign black      = ob_enabled ? black_measured : black_manual;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int LATE = (l >= 4) ? 1 : 0;

    logic [14:0]           level_q;
    logic                  level_over;
    logic [16:0]           scaled;
    logic [16:0]           raised;
    logic                  negative;
    logic                  saturated;
    logic [PIXEL_BITS-1:0] clamped;
    logic [PIXEL_BITS-1:0] pixel_q;

    // CDS and black
    always_ff @(posedge clk) begin
      if (step_ok[4+LATE]) begin
        level_q    <= difference[l] - {3'd0, black};
        level_over <= difference_over[l];
      end
    end

    // Scale, pedestal and clamp
    assign scaled    = mode_std ? {{2{level_q[14]}}, level_q} : {level_q, 2'd0};
    assign raised    = scaled + {5'd0, pedestal};
    assign negative  = raised[16];
    assign saturated = level_over | (~negative & |raised[15:12]);
    assign clamped   = saturated ? 12'hFFF : (negative ? 12'd0 : raised[11:0]);

    always_ff @(posedge clk) begin
      if (step_ok[5+LATE]) begin
        pixel_q <= clamped;
      end
    end

    assign level[l] = level_q;
    assign pixel[l] = pixel_q;
  end

  // ==========================================================================
  // Optically black columns
  // ==========================================================================

  always_comb begin
    casez (ob_count)
      6'b1?????: ob_shift = 3'd5;
      6'b01????: ob_shift = 3'd4;
      6'b001???: ob_shift = 3'd3;
      6'b0001??: ob_shift = 3'd2;
      6'b00001?: ob_shift = 3'd1;
      default:   ob_shift = 3'd0;
    endcase
  end

  assign ob_size = ob_enabled ? 6'd1 << ob_shift : 6'd0;

  // The lane flags are taken with the levels, one stage ahead of the sum.
  assign ob_span = step_line_start[4] ? ob_size : ob_left;

  for (genvar l = 0; l < LANES; l++) begin : g_ob_lane
    assign ob_lane[l] = 6'(l) < ob_span;
  end

  always_ff @(posedge clk) begin
    if (step_ok[4]) begin
      ob_left <= (ob_span > 6'(LANES)) ? ob_span - 6'(LANES) : 6'd0;
      ob_flag <= ob_lane;
    end
  end

  // ==========================================================================
  // Black accumulation
  // ==========================================================================

  // The sum follows the packer's order: lanes below SLOTS when the step is
  // at the clamp input, the others one cycle later.
  for (genvar s = 0; s < SLOTS; s++) begin : g_operand
    logic [19:0] early;

    assign early = (phase_a & ob_flag[s]) ? {{5{level[s][14]}}, level[s]} : 20'd0;

    if (SLOTS + s < LANES) begin : g_pair
      logic [19:0] late;

      assign late       = (phase_b & ob_flag[SLOTS+s]) ? {{5{level[SLOTS+s][14]}}, level[SLOTS+s]} : 20'd0;
      assign operand[s] = early | late;
    end else begin : g_single
      assign operand[s] = early;
    end
  end

  // The levels are taken against the black in use, so the sum starts at that
  // black times the OB count and ends as the sum of the CDS differences.
  assign black_scaled = 20'(black_measured) << ob_shift;

  always_comb begin
    accumulated_next = (phase_a & step_line_start[5]) ? black_scaled : accumulated;
    for (int s = 0; s < SLOTS; s++) begin
      accumulated_next = accumulated_next + operand[s];
    end
  end

  always_ff @(posedge clk) begin
    if (phase_a | phase_b) begin
      accumulated <= accumulated_next;
    end
  end

  // ==========================================================================
  // Measured black level
  // ==========================================================================

  assign ob_total      = accumulated;
  assign ob_mean       = ob_total >>> ob_shift;
  assign black_clamped = ob_mean[19] ? 12'd0 : (|ob_mean[18:12] ? 12'hFFF : ob_mean[11:0]);

  // Taken over at the last step of the line, so the next line uses it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      black_measured <= 12'd0;
    end else if (phase_a & step_last & ob_enabled) begin
      black_measured <= black_clamped;
    end
  end

endmodule
