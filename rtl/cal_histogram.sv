// ============================================================================
// cal_histogram.sv : fine-code histogram banks and their read-modify-write
// ============================================================================

module cal_histogram
  import cdp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // pair from the lane selector
  input  logic                     pair_read,
  input  logic [7:0]               pair_address,
  input  logic                     reset_hit,
  input  logic [4:0]               reset_bin,
  input  logic                     signal_hit,
  input  logic [4:0]               signal_bin,

  // clear
  input  logic                     clear_start,
  input  logic                     clear_stop,
  output logic                     clear_done,

  // engine read
  input  logic                     engine_read,
  input  logic [7:0]               engine_address,
  output logic                     engine_read_valid,
  output logic [HIST_BINS*16-1:0]  engine_read_data,

  // debug read
  input  logic                     busy,
  input  logic [12:0]              debug_address,
  input  logic                     debug_address_write,
  output logic                     debug_valid,
  output logic [15:0]              debug_bin,

  output logic                     saturated
);

  localparam int BANKS     = 4;
  localparam int WORD_BINS = 8;
  localparam int WORD_BITS = WORD_BINS * 16;

  // --------------------------------------------------------------------------
  // Increments, read cycle
  // --------------------------------------------------------------------------

  logic [HIST_BINS-1:0] reset_one_hot;
  logic [HIST_BINS-1:0] signal_one_hot;
  logic [HIST_BINS-1:0] any_one_hot;
  logic [HIST_BINS-1:0] increment_one;
  logic [HIST_BINS-1:0] increment_two;
  logic [BANKS-1:0]     bank_write;
  logic                 write_phase;
  logic [7:0]           write_address;

  assign reset_one_hot  = reset_hit ? (HIST_BINS'(1) << reset_bin) : '0;
  assign signal_one_hot = signal_hit ? (HIST_BINS'(1) << signal_bin) : '0;
  assign any_one_hot    = reset_one_hot | signal_one_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= |any_one_hot;
    end
  end

  always_ff @(posedge clk) begin
    increment_one <= reset_one_hot ^ signal_one_hot;
    increment_two <= reset_one_hot & signal_one_hot;
    write_address <= pair_address;
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] <= |any_one_hot[b*WORD_BINS +: WORD_BINS];
    end
  end

  // --------------------------------------------------------------------------
  // Clear sequence
  // --------------------------------------------------------------------------

  logic       clear_active;
  logic [7:0] clear_address;
  logic       clear_last;

  assign clear_last = clear_active & ~write_phase & (clear_address == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
    end else if (clear_stop) begin
      clear_active <= 1'b0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
    end else if (clear_last) begin
      clear_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_address <= '0;
    end else if (clear_active & ~write_phase) begin
      clear_address <= clear_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_last & ~clear_stop;
    end
  end

  // --------------------------------------------------------------------------
  // Debug read scheduling
  // --------------------------------------------------------------------------

  // The HIST_DATA bin is read ahead, because a register read must answer in
  // the next cycle. It is marked stale while the engine runs and after every
  // HIST_ADDR write, and refreshed as soon as the banks are free.
  logic       debug_stale;
  logic       debug_read;
  logic       debug_in_flight;
  logic [1:0] debug_bank;
  logic [2:0] debug_lane;

  assign debug_read = debug_stale & ~busy & ~debug_in_flight & ~write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_stale <= 1'b1;
    end else if (busy | debug_address_write) begin
      debug_stale <= 1'b1;
    end else if (debug_in_flight) begin
      debug_stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_in_flight <= 1'b0;
    end else begin
      debug_in_flight <= debug_read;
    end
  end

  always_ff @(posedge clk) begin
    if (debug_read) begin
      debug_bank <= debug_address[9:8];
      debug_lane <= debug_address[12:10];
    end
  end

  assign debug_valid = ~debug_stale & ~busy;

  // --------------------------------------------------------------------------
  // Bank port control
  // --------------------------------------------------------------------------

  // Clear, pairs and engine reads never meet: the engine runs one command at
  // a time and pairs come at most every second cycle. The order below only
  // keeps the write half of a read-modify-write ahead of everything else.
  logic [7:0]       bank_address;
  logic [BANKS-1:0] bank_enable;
  logic             bank_write_enable;

  always_comb begin
    if (write_phase) begin
      bank_address = write_address;
      bank_enable  = bank_write;
    end else if (clear_active) begin
      bank_address = clear_address;
      bank_enable  = '1;
    end else if (pair_read) begin
      bank_address = pair_address;
      bank_enable  = '1;
    end else if (engine_read) begin
      bank_address = engine_address;
      bank_enable  = '1;
    end else begin
      bank_address = debug_address[7:0];
      bank_enable  = BANKS'(debug_read) << debug_address[9:8];
    end
  end

  assign bank_write_enable = write_phase | clear_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_read_valid <= 1'b0;
    end else begin
      engine_read_valid <= engine_read & ~write_phase & ~clear_active & ~pair_read;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [WORD_BITS-1:0] read_word  [BANKS];
  logic [WORD_BITS-1:0] write_word [BANKS];

  cdp_sram_256x128 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write_enable),
    .address    (bank_address),
    .write_data (write_word[0]),
    .read_data  (read_word[0])
  );

  cdp_sram_256x128 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write_enable),
    .address    (bank_address),
    .write_data (write_word[1]),
    .read_data  (read_word[1])
  );

  cdp_sram_256x128 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write_enable),
    .address    (bank_address),
    .write_data (write_word[2]),
    .read_data  (read_word[2])
  );

  cdp_sram_256x128 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write_enable),
    .address    (bank_address),
    .write_data (write_word[3]),
    .read_data  (read_word[3])
  );

  // --------------------------------------------------------------------------
  // Merge, write cycle
  // --------------------------------------------------------------------------

  // Only the read data is late in this cycle. Each bin adds its registered
  // increment of 0, 1 or 2 and saturates on the carry. The full flag is taken
  // from the read data (at least 0xFFFE for +1, 0xFFFD for +2) and not from
  // the sum, to keep the wide OR off the end of the adder.
  logic [HIST_BINS-1:0] bin_full;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    for (genvar j = 0; j < WORD_BINS; j++) begin : gen_bin
      localparam int BIN = b * WORD_BINS + j;

      logic [15:0] value;
      logic [16:0] ones_from_bit0;
      logic [16:0] ones_from_bit1;
      logic [16:0] carry;
      logic [15:0] merged;

      assign value = read_word[b][j*16 +: 16];

      // Bit i toggles when every bit below it is one (+1), or every bit from
      // bit 1 up to it is one (+2).
      for (genvar i = 0; i <= 16; i++) begin : gen_carry
        localparam logic [15:0] BELOW = 16'((17'd1 << i) - 17'd1);

        assign ones_from_bit0[i] = &(value | ~BELOW);
        assign ones_from_bit1[i] = (i >= 1) & (&(value | ~(BELOW & 16'hFFFE)));
      end

      assign carry  = ({17{increment_one[BIN]}} & ones_from_bit0) | ({17{increment_two[BIN]}} & ones_from_bit1);
      assign merged = (value ^ carry[15:0]) | {16{carry[16]}};

      assign write_word[b][j*16 +: 16] = write_phase ? merged : 16'd0;
      assign bin_full[BIN]             = (&value[15:2]) & ((increment_one[BIN] & value[1]) | (increment_two[BIN] & (|value[1:0])));
    end

    assign engine_read_data[b*WORD_BITS +: WORD_BITS] = read_word[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= write_phase & (|bin_full);
    end
  end

  // --------------------------------------------------------------------------
  // Debug bin capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (debug_in_flight) begin
      debug_bin <= read_word[debug_bank][debug_lane*16 +: 16];
    end
  end

endmodule
