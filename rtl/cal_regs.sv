// ============================================================================
// cal_regs.sv : top-level register file
// ============================================================================

module cal_regs
  import cdp_pkg::*;
#(
  parameter int LANES = 4
)(
  input  logic        clk,
  input  logic        rst_n,

  // register bus from the ring node
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  // configuration
  output logic        mode_std,
  output logic [15:0] cal_frames,
  output logic [15:0] cal_base,
  output logic [15:0] cal_threshold,
  output logic [12:0] hist_address,
  output logic        hist_address_write,

  // commands
  output logic        command_clear,
  output logic        command_accumulate,
  output logic        command_derive,
  output logic        command_abort,

  // tap selection
  output logic [1:0]  select_partition,
  output logic [2:0]  select_lane,
  output logic        select_enable,
  output logic        select_write,

  // status sources
  input  logic        busy,
  input  logic        done_event,
  input  logic        saturated_event,
  input  logic        flat_event,
  input  logic        order_event,
  input  logic [8:0]  bad_columns,
  input  logic        hist_data_valid,
  input  logic [15:0] hist_data
);

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic write_access;
  logic read_access;
  logic select_accepted;

  assign write_access       = reg_req & reg_write;
  assign read_access        = reg_req & ~reg_write;
  assign hist_address_write = write_access & (reg_addr == REG_HIST_ADDR);

  // A CAL_SELECT write naming a lane the partitions lack, or arriving while a
  // command runs, is dropped and flagged as SELECT_ERR.
  assign select_accepted = (reg_wdata[4:2] < 3'(LANES)) & ~busy;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [15:0] scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_std      <= 1'b0;
      scratch       <= '0;
      cal_frames    <= 16'd4;
      cal_base      <= '0;
      cal_threshold <= 16'd4;
      hist_address  <= '0;
    end else if (write_access) begin
      case (reg_addr)
        REG_MODE:          mode_std      <= reg_wdata[0];
        REG_SCRATCH:       scratch       <= reg_wdata;
        REG_CAL_FRAMES:    cal_frames    <= reg_wdata;
        REG_CAL_BASE:      cal_base      <= reg_wdata;
        REG_CAL_THRESHOLD: cal_threshold <= reg_wdata;
        REG_HIST_ADDR:     hist_address  <= reg_wdata[12:0];
        default:           ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_partition <= '0;
      select_lane      <= '0;
      select_enable    <= 1'b0;
    end else if (write_access & (reg_addr == REG_CAL_SELECT) & select_accepted) begin
      select_partition <= reg_wdata[1:0];
      select_lane      <= reg_wdata[4:2];
      select_enable    <= reg_wdata[8];
    end
  end

  // --------------------------------------------------------------------------
  // Command pulses
  // --------------------------------------------------------------------------

  logic control_write;
  logic select_access;

  assign control_write = write_access & (reg_addr == REG_CAL_CTRL);
  assign select_access = write_access & (reg_addr == REG_CAL_SELECT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_clear      <= 1'b0;
      command_accumulate <= 1'b0;
      command_derive     <= 1'b0;
      command_abort      <= 1'b0;
      select_write       <= 1'b0;
    end else begin
      command_clear      <= control_write & reg_wdata[CAL_CLEAR];
      command_accumulate <= control_write & reg_wdata[CAL_ACCUMULATE];
      command_derive     <= control_write & reg_wdata[CAL_DERIVE_LOAD];
      command_abort      <= control_write & reg_wdata[CAL_ABORT];
      select_write       <= select_access & select_accepted;
    end
  end

  // --------------------------------------------------------------------------
  // Sticky status
  // --------------------------------------------------------------------------

  // A flag set in the cycle of its clearing write stays set, so no event is
  // lost.
  logic [5:1] status_flags;
  logic [5:1] status_events;
  logic [5:1] status_clear;

  assign status_events[CAL_DONE]       = done_event;
  assign status_events[CAL_SATURATED]  = saturated_event;
  assign status_events[CAL_FLAT]       = flat_event;
  assign status_events[CAL_ORDER]      = order_event;
  assign status_events[CAL_SELECT_ERR] = select_access & ~select_accepted;
  assign status_clear                  = (write_access & (reg_addr == REG_CAL_STATUS)) ? reg_wdata[5:1] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_flags <= '0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_events;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    case (reg_addr)
      REG_ID:              read_value = ID_TOP;
      REG_MODE:            read_value = {15'd0, mode_std};
      REG_SCRATCH:         read_value = scratch;
      REG_CAL_SELECT:      read_value = {7'd0, select_enable, 3'd0, select_lane, select_partition};
      REG_CAL_FRAMES:      read_value = cal_frames;
      REG_CAL_BASE:        read_value = cal_base;
      REG_CAL_THRESHOLD:   read_value = cal_threshold;
      REG_CAL_STATUS:      read_value = {10'd0, status_flags, busy};
      REG_CAL_BAD_COLUMNS: read_value = {7'd0, bad_columns};
      REG_HIST_ADDR:       read_value = {3'd0, hist_address};
      REG_HIST_DATA:       read_value = hist_data_valid ? hist_data : 16'd0;
      default:             read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (read_access) begin
      reg_rdata <= read_value;
    end
  end

endmodule
