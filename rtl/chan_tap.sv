// ============================================================================
// chan_tap.sv : coefficient load chain and calibration tap chain
// ============================================================================

module chan_tap
  import cdp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Load chain
  input  logic                       load_in_valid,
  input  logic [LOAD_BITS-1:0]       load_in_data,
  output logic                       load_out_valid,
  output logic [LOAD_BITS-1:0]       load_out_data,

  // Tap chain
  input  logic                       tap_in_valid,
  input  logic [TAP_BITS-1:0]        tap_in_data,
  output logic                       tap_out_valid,
  output logic [TAP_BITS-1:0]        tap_out_data,

  // Lane words from the input register
  input  logic [LANES*CODE_BITS-1:0] code,
  input  logic                       code_valid,
  input  logic                       code_signal,
  input  logic                       code_line_start,
  input  logic                       code_frame_start,
  input  logic [8:0]                 code_step,
  input  logic [LANES-1:0]           lane_active,

  // Coefficient writes and table state
  output logic                       write_valid,
  output logic [9:0]                 write_column,
  output logic [31:0]                write_data,
  output logic [LANES-1:0]           table_valid
);

  // The hop count is decremented on entry, so a word for this partition
  // holds 7 in the chain register.
  localparam logic [2:0] HOP_HERE = 3'd7;

  logic [2:0]                     load_command;
  logic [2:0]                     load_lane;
  logic                           load_here;
  logic                           tap_enable;
  logic [2:0]                     tap_lane;
  logic [7:0][CODE_BITS-1:0]      lane_code;
  logic [7:0]                     active_padded;
  logic                           own_valid;
  logic [TAP_BITS-1:0]            own_word;
  logic                           tap_next_valid;

  // ==========================================================================
  // Load chain hop
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_out_valid <= 1'b0;
    end else begin
      load_out_valid <= load_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_in_valid) begin
      load_out_data <= {load_in_data[LOAD_HOP_LSB +: LOAD_HOP_BITS] - 3'd1, load_in_data[LOAD_HOP_LSB-1:0]};
    end
  end

  // ==========================================================================
  // Load commands
  // ==========================================================================

  assign load_here    = load_out_valid & (load_out_data[LOAD_HOP_LSB +: LOAD_HOP_BITS] == HOP_HERE);
  assign load_command = load_out_data[LOAD_CMD_LSB +: LOAD_CMD_BITS];
  assign load_lane    = load_out_data[2:0];

  assign write_valid  = load_here & (load_command == CMD_WRITE_COEF);
  assign write_column = load_out_data[LOAD_COLUMN_LSB +: LOAD_COLUMN_BITS];
  assign write_data   = load_out_data[LOAD_DATA_BITS-1:0];

  // A tap selection addressed elsewhere switches this tap off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_enable  <= 1'b0;
      table_valid <= '0;
    end else begin
      if (load_out_valid & (load_command == CMD_TAP_SELECT)) begin
        tap_enable <= load_here & load_out_data[3] & (load_lane < 3'(LANES));
      end
      if (load_here & (load_command == CMD_LANE_VALID)) begin
        table_valid <= table_valid | (LANES'(1) << load_lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_out_valid & (load_command == CMD_TAP_SELECT)) begin
      tap_lane <= load_lane;
    end
  end

  // ==========================================================================
  // Tap chain hop
  // ==========================================================================

  assign lane_code     = (8*CODE_BITS)'(code);
  assign active_padded = 8'(lane_active);
  assign own_valid     = code_valid & active_padded[tap_lane];
  assign own_word      = {4'd0, code_step, code_frame_start, code_line_start, code_signal, lane_code[tap_lane]};

  assign tap_next_valid = tap_enable ? own_valid : tap_in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_out_valid <= 1'b0;
    end else begin
      tap_out_valid <= tap_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_next_valid) begin
      tap_out_data <= tap_enable ? own_word : tap_in_data;
    end
  end

endmodule
