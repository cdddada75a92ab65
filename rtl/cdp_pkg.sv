// ============================================================================
// cdp_pkg.sv : shared field positions, commands and register map
// ============================================================================

package cdp_pkg;

  // ------------------------------------------------------------------------
  // Line geometry
  // ------------------------------------------------------------------------
  // Lanes per partition, 3 to 6. Both levels take it from here, so the four
  // hardened partitions are instantiated without a parameter override.
  localparam int LANES        = 6;
  localparam int COLUMNS      = 1024;
  localparam int HIST_COLUMNS = 256;
  localparam int HIST_BINS    = 32;

  // ------------------------------------------------------------------------
  // Lane word
  // ------------------------------------------------------------------------
  localparam int CODE_BITS      = 16;
  localparam int CODE_OVERRANGE = 15;
  localparam int PIXEL_BITS     = 12;

  // ------------------------------------------------------------------------
  // Ring frame
  // ------------------------------------------------------------------------
  localparam int RING_BITS       = 32;
  localparam int RING_ERROR      = 31;
  localparam int RING_DONE       = 30;
  localparam int RING_WRITE      = 29;
  localparam int RING_HOP_LSB    = 26;
  localparam int RING_HOP_BITS   = 3;
  localparam int RING_ADDR_LSB   = 16;
  localparam int RING_ADDR_BITS  = 8;
  localparam int RING_DATA_BITS  = 16;
  localparam int RING_TIMEOUT    = 64;

  // ------------------------------------------------------------------------
  // Load chain word
  // ------------------------------------------------------------------------
  localparam int LOAD_BITS        = 48;
  localparam int LOAD_HOP_LSB     = 45;
  localparam int LOAD_HOP_BITS    = 3;
  localparam int LOAD_CMD_LSB     = 42;
  localparam int LOAD_CMD_BITS    = 3;
  localparam int LOAD_COLUMN_LSB  = 32;
  localparam int LOAD_COLUMN_BITS = 10;
  localparam int LOAD_DATA_BITS   = 32;

  localparam logic [2:0] CMD_WRITE_COEF = 3'd0;
  localparam logic [2:0] CMD_TAP_SELECT = 3'd1;
  localparam logic [2:0] CMD_LANE_VALID = 3'd2;

  // ------------------------------------------------------------------------
  // Tap chain word
  // ------------------------------------------------------------------------
  localparam int TAP_BITS        = 32;
  localparam int TAP_SIGNAL      = 16;
  localparam int TAP_LINE_START  = 17;
  localparam int TAP_FRAME_START = 18;
  localparam int TAP_COLUMN_LSB  = 19;
  localparam int TAP_COLUMN_BITS = 9;

  // ------------------------------------------------------------------------
  // Coefficients
  // ------------------------------------------------------------------------
  localparam logic [15:0] GAIN_ONE = 16'd16384;

  // ------------------------------------------------------------------------
  // Registers, both levels
  // ------------------------------------------------------------------------
  localparam logic [7:0] REG_ID      = 8'h00;
  localparam logic [7:0] REG_MODE    = 8'h01;
  localparam logic [7:0] REG_SCRATCH = 8'h02;

  localparam logic [15:0] ID_TOP       = 16'hC0D0;
  localparam logic [15:0] ID_PARTITION = 16'hC0C1;

  // ------------------------------------------------------------------------
  // Registers, partition
  // ------------------------------------------------------------------------
  localparam logic [7:0] REG_LINES          = 8'h04;
  localparam logic [7:0] REG_PEDESTAL       = 8'h05;
  localparam logic [7:0] REG_BLACK_CTRL     = 8'h06;
  localparam logic [7:0] REG_BLACK_MANUAL   = 8'h07;
  localparam logic [7:0] REG_BLACK_MEASURED = 8'h08;
  localparam logic [7:0] REG_STATUS         = 8'h09;
  localparam logic [7:0] REG_TABLE_VALID    = 8'h0A;
  localparam logic [7:0] REG_LINE_COUNT     = 8'h0B;

  localparam int STATUS_ORDER          = 0;
  localparam int STATUS_LENGTH         = 1;
  localparam int STATUS_FORMAT         = 2;
  localparam int STATUS_LOAD_COLLISION = 3;

  // ------------------------------------------------------------------------
  // Registers, top
  // ------------------------------------------------------------------------
  localparam logic [7:0] REG_CAL_CTRL        = 8'h10;
  localparam logic [7:0] REG_CAL_SELECT      = 8'h11;
  localparam logic [7:0] REG_CAL_FRAMES      = 8'h12;
  localparam logic [7:0] REG_CAL_BASE        = 8'h13;
  localparam logic [7:0] REG_CAL_THRESHOLD   = 8'h14;
  localparam logic [7:0] REG_CAL_STATUS      = 8'h15;
  localparam logic [7:0] REG_CAL_BAD_COLUMNS = 8'h16;
  localparam logic [7:0] REG_HIST_ADDR       = 8'h17;
  localparam logic [7:0] REG_HIST_DATA       = 8'h18;

  localparam int CAL_CLEAR       = 0;
  localparam int CAL_ACCUMULATE  = 1;
  localparam int CAL_DERIVE_LOAD = 2;
  localparam int CAL_ABORT       = 3;

  localparam int CAL_BUSY       = 0;
  localparam int CAL_DONE       = 1;
  localparam int CAL_SATURATED  = 2;
  localparam int CAL_FLAT       = 3;
  localparam int CAL_ORDER      = 4;
  localparam int CAL_SELECT_ERR = 5;

endpackage
