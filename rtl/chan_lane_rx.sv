// ============================================================================
// chan_lane_rx.sv : lane capture, step order and column count
// ============================================================================

module chan_lane_rx
  import cdp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Column bus
  input  logic [LANES*CODE_BITS-1:0] col_code,
  input  logic                       col_valid,
  input  logic                       col_signal,
  input  logic                       col_line_start,
  input  logic                       col_frame_start,

  // Configuration
  input  logic [15:0]                lines_per_frame,

  // Input register
  output logic [LANES*CODE_BITS-1:0] code,
  output logic                       code_valid,
  output logic                       code_signal,
  output logic                       code_line_start,
  output logic                       code_frame_start,
  output logic [8:0]                 code_step,
  output logic [LANES-1:0]           lane_active,

  // Coefficient reads
  output logic                       read_first,
  output logic                       read_second,
  output logic [9:0]                 read_column,

  // Stage control, bit s for stage s: 1 assembler, 2 and 3 multiply,
  // 4 combine, 5 CDS, 6 clamp, 7 second output cycle
  output logic [2:1]                 stage_valid,
  output logic [4:1]                 stage_signal,
  output logic [7:4]                 step_ok,
  output logic [6:4]                 step_line_start,
  output logic                       step_frame_start,
  output logic [7:5]                 step_last,
  output logic [7:6]                 step_frame_end,

  // Status
  output logic                       order_error,
  output logic                       length_error,
  output logic                       format_error,
  output logic [15:0]                line_count
);

  localparam int STEPS     = (COLUMNS + LANES - 1) / LANES;
  localparam int LAST_LANE = COLUMNS - 1 - LANES * (STEPS - 1);

  localparam logic [8:0]       STEP_END    = 9'(STEPS);
  localparam logic [8:0]       STEP_LAST   = 9'(STEPS - 1);
  localparam logic [LANES-1:0] LAST_LANES  = LANES'((1 << (LAST_LANE + 1)) - 1);
  localparam logic             LATE_LANES  = LANES > 4;

  // With a multiple of four lanes every step begins on bank 0, and the mask
  // lets synthesis drop the bank bits of the column register.
  localparam logic [9:0]       COLUMN_MASK = (LANES % 4 == 0) ? 10'h3FC : 10'h3FF;

  logic                        reset_held;
  logic                        reset_line_start;
  logic                        reset_frame_start;
  logic [8:0]                  step;
  logic [9:0]                  column;
  logic                        frame_done;

  logic                        line_begin;
  logic [9:0]                  column_now;
  logic                        line_complete;
  logic                        in_line;
  logic                        last_now;
  logic                        pair;
  logic                        step_good;
  logic                        frame_end_now;
  logic [LANES-1:0]            format_bad;
  logic [7:1]                  ok_stage;
  logic [6:1]                  line_start_stage;
  logic [6:1]                  frame_start_stage;
  logic [7:1]                  last_stage;
  logic [7:1]                  frame_end_stage;

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= col_valid;
    end
  end

  always_ff @(posedge clk) begin
    code             <= col_code;
    code_signal      <= col_signal;
    code_line_start  <= col_line_start;
    code_frame_start <= col_frame_start;
  end

  // ==========================================================================
  // Column step
  // ==========================================================================

  // A signal code belongs to the step opened by the reset code before it, so
  // it takes its line start from that reset code.
  assign line_begin    = code_signal ? reset_line_start : code_line_start;
  assign code_step     = line_begin ? 9'd0 : step;
  assign column_now    = line_begin ? 10'd0 : column & COLUMN_MASK;
  assign line_complete = step == STEP_END;
  assign in_line       = code_step != STEP_END;
  assign last_now      = code_step == STEP_LAST;
  assign lane_active   = {LANES{in_line}} & (last_now ? LAST_LANES : {LANES{1'b1}});

  assign pair          = code_valid & code_signal & reset_held;
  assign step_good     = pair & in_line;
  assign frame_end_now = last_now & (line_count == lines_per_frame) & ~frame_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_held <= 1'b0;
      step       <= STEP_END;
      line_count <= 16'd0;
      frame_done <= 1'b0;
    end else begin
      reset_held <= code_valid & ~code_signal;
      if (step_good) begin
        step <= code_step + 9'd1;
      end
      if (step_good & reset_line_start) begin
        line_count <= reset_frame_start ? 16'd1 : line_count + 16'd1;
      end
      if (step_good & reset_frame_start) begin
        frame_done <= 1'b0;
      end else if (step_good & frame_end_now) begin
        frame_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    reset_line_start  <= code_line_start;
    reset_frame_start <= code_line_start & code_frame_start;
    if (step_good) begin
      column <= column_now + 10'(LANES);
    end
  end

  // ==========================================================================
  // Coefficient reads
  // ==========================================================================

  // Lanes 0 to 3 read in the reset cycle. Lanes 4 and 5 share a bank with
  // lanes 0 and 1, so they read in the signal cycle and run one stage late.
  assign read_first  = code_valid & ~code_signal & in_line;
  assign read_second = LATE_LANES & step_good;
  assign read_column = column_now;

  // ==========================================================================
  // Checks
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_format
    assign format_bad[l] = |code[l*CODE_BITS+13 +: 2];
  end

  assign order_error  = (code_valid & code_signal & ~reset_held) | (reset_held & ~(code_valid & code_signal));
  assign length_error = pair & (reset_line_start ^ line_complete);
  assign format_error = code_valid & |(format_bad & lane_active);

  // ==========================================================================
  // Stage control
  // ==========================================================================

  // Step marks are qualified by step_good, so every mark below implies a
  // complete step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      ok_stage    <= '0;
    end else begin
      stage_valid <= {stage_valid[1], code_valid};
      ok_stage    <= {ok_stage[6:1], step_good};
    end
  end

  always_ff @(posedge clk) begin
    stage_signal      <= {stage_signal[3:1], code_signal};
    line_start_stage  <= {line_start_stage[5:1], step_good & reset_line_start};
    frame_start_stage <= {frame_start_stage[5:1], step_good & reset_frame_start};
    last_stage        <= {last_stage[6:1], step_good & last_now};
    frame_end_stage   <= {frame_end_stage[6:1], step_good & frame_end_now};
  end

  assign step_ok          = ok_stage[7:4];
  assign step_line_start  = line_start_stage[6:4];
  assign step_frame_start = frame_start_stage[6];
  assign step_last        = last_stage[7:5];
  assign step_frame_end   = frame_end_stage[7:6];

endmodule
