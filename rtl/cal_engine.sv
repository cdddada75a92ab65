// ============================================================================
// cal_engine.sv : calibration commands, coefficient derivation and loading
// ============================================================================

module cal_engine
  import cdp_pkg::*;
#(
  parameter int LANES = 4
)(
  input  logic                    clk,
  input  logic                    rst_n,

  // commands and configuration
  input  logic                    command_clear,
  input  logic                    command_accumulate,
  input  logic                    command_derive,
  input  logic                    command_abort,
  input  logic                    mode_std,
  input  logic [1:0]              select_partition,
  input  logic [2:0]              select_lane,
  input  logic [15:0]             cal_base,
  input  logic [15:0]             cal_threshold,

  // status
  output logic                    busy,
  output logic                    done,
  output logic                    flat,
  output logic [8:0]              bad_columns,

  // histogram and lane selector
  output logic                    clear_start,
  input  logic                    clear_done,
  output logic                    accumulate_start,
  input  logic                    accumulate_done,
  output logic                    hist_read,
  output logic [7:0]              hist_address,
  input  logic                    hist_read_valid,
  input  logic [HIST_BINS*16-1:0] hist_read_data,

  // load chain
  input  logic                    select_word_valid,
  input  logic [LOAD_BITS-1:0]    select_word,
  output logic                    select_word_taken,
  output logic                    load_out_valid,
  output logic [LOAD_BITS-1:0]    load_out_data
);

  // S is 16 bin widths in both modes, so floor(S * 16384 / span) equals 2^18
  // divided by the number of bins from the first to the last occupied one.
  localparam logic [18:0] GAIN_DIVIDEND = 19'h40000;
  localparam logic [20:0] OFFSET_FAST   = 21'd131328;
  localparam logic [20:0] OFFSET_STD    = 21'd131200;

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    ACCUMULATE,
    COLUMN,
    READ,
    FIND,
    CHECK,
    DIVIDE,
    PRODUCT,
    EMIT,
    LANE_VALID
  } state_t;

  state_t state;

  logic [12:0] column;
  logic [8:0]  address;
  logic        column_end;
  logic        lane_complete;

  // --------------------------------------------------------------------------
  // Command acceptance
  // --------------------------------------------------------------------------

  logic idle;
  logic start_derive;

  assign idle             = state == IDLE;
  assign clear_start      = idle & ~command_abort & command_clear;
  assign accumulate_start = idle & ~command_abort & ~command_clear & command_accumulate;
  assign start_derive     = idle & ~command_abort & ~command_clear & ~command_accumulate & command_derive;
  assign busy             = ~idle;

  // --------------------------------------------------------------------------
  // Column walk
  // --------------------------------------------------------------------------

  logic [12:0] column_start;

  assign column_start = (cal_base[15:10] != 6'd0) ? 13'h1000 : 13'(LANES * cal_base[9:0]) + 13'(select_lane);
  assign column_end   = address[8] | (column[12:10] != 3'd0);

  // A lane longer than the window (LANES = 3) is valid only after the pass
  // whose window reaches its last column, so no column reads an unloaded word.
  assign lane_complete = column[12:10] != 3'd0;

  // --------------------------------------------------------------------------
  // Bin search
  // --------------------------------------------------------------------------

  logic [HIST_BINS-1:0] occupied;
  logic [4:0]           first_search;
  logic [4:0]           last_search;
  logic [4:0]           first_bin;
  logic [4:0]           last_bin;
  logic                 column_flat;

  always_ff @(posedge clk) begin
    if (hist_read_valid) begin
      for (int b = 0; b < HIST_BINS; b++) begin
        occupied[b] <= hist_read_data[b*16 +: 16] >= cal_threshold;
      end
    end
  end

  always_comb begin
    first_search = '0;
    last_search  = '0;
    for (int b = HIST_BINS - 1; b >= 0; b--) begin
      if (occupied[b]) first_search = 5'(b);
    end
    for (int b = 0; b < HIST_BINS; b++) begin
      if (occupied[b]) last_search = 5'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (state == FIND) begin
      first_bin   <= first_search;
      last_bin    <= last_search;
      column_flat <= ~(|occupied) | occupied[0] | occupied[HIST_BINS-1];
    end
  end

  // --------------------------------------------------------------------------
  // Gain
  // --------------------------------------------------------------------------

  logic        divider_start;
  logic        divider_done;
  logic [4:0]  bin_count;
  logic [18:0] quotient;
  logic [15:0] gain;

  assign divider_start = (state == CHECK) & ~column_flat;
  assign bin_count     = last_bin - first_bin + 5'd1;

  cal_divider #(
    .DIVIDEND_BITS (19),
    .DIVISOR_BITS  (5)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divider_start),
    .dividend (GAIN_DIVIDEND),
    .divisor  (bin_count),
    .done     (divider_done),
    .quotient (quotient)
  );

  always_ff @(posedge clk) begin
    if ((state == CHECK) & column_flat) begin
      gain <= GAIN_ONE;
    end else if ((state == DIVIDE) & divider_done) begin
      gain <= (quotient[18:16] != 3'd0) ? 16'hFFFF : quotient[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Offset
  // --------------------------------------------------------------------------

  // The product first_bin x gain is built most significant bit first. A flat
  // column loads the offset base instead, which leaves an offset of zero.
  // For first_bin 1..30 the offset stays within -7168..478, so the shifted
  // difference needs no saturation.
  logic [20:0] offset_base;
  logic [20:0] product;
  logic [2:0]  product_step;
  logic [21:0] offset_wide;
  logic [15:0] offset;

  assign offset_base = mode_std ? OFFSET_STD : OFFSET_FAST;

  always_ff @(posedge clk) begin
    if ((state == CHECK) & column_flat) begin
      product <= offset_base;
    end else if ((state == DIVIDE) & divider_done) begin
      product <= '0;
    end else if (state == PRODUCT) begin
      product <= {product[19:0], 1'b0} + (first_bin[product_step] ? {5'd0, gain} : 21'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      product_step <= 3'd4;
    end else if (state == PRODUCT) begin
      product_step <= product_step - 3'd1;
    end
  end

  assign offset_wide = {1'b0, offset_base} - {1'b0, product};
  assign offset      = mode_std ? 16'($signed(offset_wide) >>> 8) : 16'($signed(offset_wide) >>> 9);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic engine_word_valid;
  logic engine_word_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (command_abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (clear_start) begin
            state <= CLEAR;
          end else if (accumulate_start) begin
            state <= ACCUMULATE;
          end else if (start_derive) begin
            state <= COLUMN;
          end
        end
        CLEAR: begin
          if (clear_done) begin
            state <= IDLE;
          end
        end
        ACCUMULATE: begin
          if (accumulate_done) begin
            state <= IDLE;
          end
        end
        COLUMN: begin
          if (lane_complete) begin
            state <= LANE_VALID;
          end else if (column_end) begin
            state <= IDLE;
          end else begin
            state <= READ;
          end
        end
        READ: begin
          if (hist_read_valid) begin
            state <= FIND;
          end
        end
        FIND: begin
          state <= CHECK;
        end
        CHECK: begin
          if (column_flat) begin
            state <= EMIT;
          end else begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (divider_done) begin
            state <= PRODUCT;
          end
        end
        PRODUCT: begin
          if (product_step == 3'd0) begin
            state <= EMIT;
          end
        end
        EMIT: begin
          if (engine_word_taken) begin
            state <= COLUMN;
          end
        end
        LANE_VALID: begin
          if (engine_word_taken) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_read <= 1'b0;
    end else begin
      hist_read <= (state == COLUMN) & ~column_end & ~command_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (start_derive) begin
      column  <= column_start;
      address <= '0;
    end else if ((state == EMIT) & engine_word_taken) begin
      column  <= column + 13'(LANES);
      address <= address + 9'd1;
    end
  end

  assign hist_address = address[7:0];

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic clear_finished;
  logic accumulate_finished;
  logic derive_finished;

  assign clear_finished      = (state == CLEAR) & clear_done;
  assign accumulate_finished = (state == ACCUMULATE) & accumulate_done;
  assign derive_finished     = ((state == LANE_VALID) & engine_word_taken) | ((state == COLUMN) & column_end & ~lane_complete);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= ~command_abort & (clear_finished | accumulate_finished | derive_finished);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flat <= 1'b0;
    end else begin
      flat <= (state == CHECK) & column_flat & ~command_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_columns <= '0;
    end else if (start_derive) begin
      bad_columns <= '0;
    end else if ((state == CHECK) & column_flat & ~command_abort) begin
      bad_columns <= bad_columns + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Load chain output
  // --------------------------------------------------------------------------

  // TAP_SELECT words from a CAL_SELECT write go first and hold the engine for
  // one cycle.
  logic [LOAD_BITS-1:0] engine_word;

  assign engine_word_valid = (state == EMIT) | (state == LANE_VALID);
  assign engine_word_taken = engine_word_valid & ~select_word_valid;
  assign select_word_taken = select_word_valid;

  always_comb begin
    engine_word                                = '0;
    engine_word[LOAD_HOP_LSB +: LOAD_HOP_BITS] = {1'b0, select_partition};
    if (state == LANE_VALID) begin
      engine_word[LOAD_CMD_LSB +: LOAD_CMD_BITS] = CMD_LANE_VALID;
      engine_word[2:0]                           = select_lane;
    end else begin
      engine_word[LOAD_CMD_LSB +: LOAD_CMD_BITS]       = CMD_WRITE_COEF;
      engine_word[LOAD_COLUMN_LSB +: LOAD_COLUMN_BITS] = column[9:0];
      engine_word[LOAD_DATA_BITS-1:0]                  = {offset, gain};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_out_valid <= 1'b0;
    end else begin
      load_out_valid <= select_word_valid | (engine_word_valid & ~command_abort);
    end
  end

  always_ff @(posedge clk) begin
    load_out_data <= select_word_valid ? select_word : engine_word;
  end

endmodule
