// ============================================================================
// chan_regs.sv : partition configuration and status registers
// ============================================================================

module chan_regs
  import cdp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Register bus from the ring node
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [RING_ADDR_BITS-1:0] reg_addr,
  input  logic [RING_DATA_BITS-1:0] reg_wdata,
  output logic [RING_DATA_BITS-1:0] reg_rdata,

  // Configuration
  output logic                      mode_std,
  output logic [15:0]               lines_per_frame,
  output logic [11:0]               pedestal,
  output logic [5:0]                ob_count,
  output logic [11:0]               black_manual,

  // Status sources
  input  logic                      order_error,
  input  logic                      length_error,
  input  logic                      format_error,
  input  logic                      load_collision,
  input  logic [LANES-1:0]          table_valid,
  input  logic [15:0]               line_count,
  input  logic [11:0]               black_measured
);

  logic [15:0] scratch;
  logic [3:0]  status;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
  logic        write_enable;
  logic [15:0] read_value;

  assign write_enable = reg_req & reg_write;

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_std        <= 1'b0;
      scratch         <= 16'd0;
      lines_per_frame <= 16'd8;
      pedestal        <= 12'd64;
      ob_count        <= 6'd0;
      black_manual    <= 12'd0;
    end else if (write_enable) begin
      case (reg_addr)
        REG_MODE:         mode_std        <= reg_wdata[0];
        REG_SCRATCH:      scratch         <= reg_wdata;
        REG_LINES:        lines_per_frame <= reg_wdata;
        REG_PEDESTAL:     pedestal        <= reg_wdata[11:0];
        REG_BLACK_CTRL:   ob_count        <= reg_wdata[5:0];
        REG_BLACK_MANUAL: black_manual    <= reg_wdata[11:0];
        default:          ;
      endcase
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // A new error in the cycle of a clearing write stays set.
  assign status_set[STATUS_ORDER]          = order_error;
  assign status_set[STATUS_LENGTH]         = length_error;
  assign status_set[STATUS_FORMAT]         = format_error;
  assign status_set[STATUS_LOAD_COLLISION] = load_collision;
  assign status_clear                      = (write_enable & (reg_addr == REG_STATUS)) ? reg_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (reg_addr)
      REG_ID:             read_value = ID_PARTITION;
      REG_MODE:           read_value = {15'd0, mode_std};
      REG_SCRATCH:        read_value = scratch;
      REG_LINES:          read_value = lines_per_frame;
      REG_PEDESTAL:       read_value = {4'd0, pedestal};
      REG_BLACK_CTRL:     read_value = {10'd0, ob_count};
      REG_BLACK_MANUAL:   read_value = {4'd0, black_manual};
      REG_BLACK_MEASURED: read_value = {4'd0, black_measured};
      REG_STATUS:         read_value = {12'd0, status};
      REG_TABLE_VALID:    read_value = 16'(table_valid);
      REG_LINE_COUNT:     read_value = line_count;
      default:            read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      reg_rdata <= read_value;
    end
  end

endmodule
