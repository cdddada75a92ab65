// ============================================================================
// chan_correct.sv : per-column fine gain and offset correction
// ============================================================================

module chan_correct
  import cdp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   mode_std,

  // Coefficient reads
  input  logic                   read_first,
  input  logic                   read_second,
  input  logic [9:0]             read_column,
  input  logic [LANES-1:0]       lane_active,
  input  logic [LANES-1:0]       table_valid,

  // Coefficient writes
  input  logic                   write_valid,
  input  logic [9:0]             write_column,
  input  logic [31:0]            write_data,

  // Assembled codes
  input  logic [LANES-1:0][6:0]  fine,
  input  logic [LANES-1:0][5:0]  coarse,
  input  logic [LANES-1:0]       over_range,
  input  logic [2:1]             stage_valid,
  input  logic [4:1]             stage_signal,

  // Corrected codes
  output logic [LANES-1:0][14:0] difference,
  output logic [LANES-1:0]       difference_over,
  output logic                   load_collision
);

  // Half of one corrected code in the product's scale, so that dropping the
  // 14 fraction bits rounds half up.
  localparam logic [26:0] ROUND_HALF = 27'd8192;

  logic [7:0]       active_padded;
  logic [3:0]       bank_read;
  logic [3:0]       bank_write;
  logic [3:0]       bank_enable;
  logic [3:0][7:0]  bank_address;
  logic [3:0][31:0] bank_data;
  logic [3:0]       bank_wrapped;
  logic [1:0]       rotation;

  function automatic logic [26:0] carry_of(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
    carry_of = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  assign active_padded = 8'(lane_active);

  // Banks below the bank of the step's first column hold their column of
  // this step one address higher.
  assign bank_wrapped = 4'((5'd1 << read_column[1:0]) - 5'd1);

  for (genvar b = 0; b < 4; b++) begin : g_port
    logic [1:0] lane_low;
    logic       first;
    logic       second;
    logic [7:0] read_address;

    // The step's columns are consecutive, so bank b serves lane
    // (b - column) mod 4 and, in the signal cycle, that lane plus 4.
    assign lane_low     = 2'(b) - read_column[1:0];
    assign first        = read_first & active_padded[{1'b0, lane_low}];
    assign second       = read_second & active_padded[{1'b1, lane_low}];
    assign read_address = read_column[9:2] + 8'(bank_wrapped[b]) + 8'(read_second);

    // Coefficient writes take the bank over, and the read is lost.
    assign bank_read[b]    = first | second;
    assign bank_write[b]   = write_valid & (write_column[1:0] == 2'(b));
    assign bank_enable[b]  = bank_read[b] | bank_write[b];
    assign bank_address[b] = bank_write[b] ? write_column[9:2] : read_address;
  end

  assign load_collision = |(bank_read & bank_write);

  // ==========================================================================
  // Coefficient banks
  // ==========================================================================

  cdp_sram_256x32 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_data[0])
  );

  cdp_sram_256x32 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_data[1])
  );

  cdp_sram_256x32 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_data),
    .read_data  (bank_data[2])
  );

  cdp_sram_256x32 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_data),
    .read_data  (bank_data[3])
  );

  // Bank of lane 0 for the words on the bank outputs
  always_ff @(posedge clk) begin
    if (read_first) begin
      rotation <= read_column[1:0];
    end
  end

  // ==========================================================================
  // Lane arithmetic
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int LATE = (l >= 4) ? 1 : 0;

    logic [1:0]       bank_now;
    logic             read_here;
    logic             bypass;
    logic [1:0]       lane_bank;
    logic [31:0]      word_now;
    logic [31:0]      word_held;
    logic             take_read;
    logic [15:0]      gain;
    logic [15:0]      offset;
    logic [6:0]       fine_used;
    logic [8:0][26:0] row;
    logic [26:0]      sum_a;
    logic [26:0]      carry_a;
    logic [26:0]      sum_b;
    logic [26:0]      carry_b;
    logic [26:0]      sum_c;
    logic [26:0]      carry_c;
    logic [26:0]      sum_d;
    logic [26:0]      carry_d;
    logic [26:0]      sum_e;
    logic [26:0]      carry_e;
    logic [26:0]      sum_f;
    logic [26:0]      carry_f;
    logic [26:0]      sum_g;
    logic [26:0]      carry_g;
    logic [26:0]      product_sum;
    logic [26:0]      product_carry;
    logic [5:0]       coarse_m1;
    logic             over_m1;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [26:0]      total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [12:0]      rounded;
    logic [12:0]      rounded_q;
    logic [5:0]       coarse_m2;
    logic             over_m2;
    logic             signal_m2;
    logic [14:0]      coarse_step;
    logic [14:0]      previous;
    logic [14:0]      combined;
    logic [14:0]      difference_q;
    logic             over_q;

    // ------------------------------------------------------------------------
    // Bypass flag
    // ------------------------------------------------------------------------
    assign bank_now  = read_column[1:0] + 2'(l);
    assign read_here = (l < 4) ? read_first : read_second;

    always_ff @(posedge clk) begin
      if (read_here) begin
        bypass <= ~table_valid[l] | (write_valid & (write_column[1:0] == bank_now));
      end
    end

    // ------------------------------------------------------------------------
    // Coefficient word
    // ------------------------------------------------------------------------
    // The reset code meets the bank output directly. The word is kept for
    // the signal code one cycle later.
    assign lane_bank = rotation + 2'(l);
    assign word_now  = bypass ? {16'd0, GAIN_ONE} : bank_data[lane_bank];
    assign take_read = stage_valid[1+LATE] & ~stage_signal[1+LATE];

    always_ff @(posedge clk) begin
      if (take_read) begin
        word_held <= word_now;
      end
    end

    assign gain      = stage_signal[1+LATE] ? word_held[15:0] : word_now[15:0];
    assign offset    = stage_signal[1+LATE] ? word_held[31:16] : word_now[31:16];
    assign fine_used = stage_valid[1+LATE] ? fine[l] : 7'd0;

    // ------------------------------------------------------------------------
    // Multiply, first stage
    // ------------------------------------------------------------------------
    // Fine times gain, the offset and the rounding bias, summed modulo 2^27
    // in carry-save form. The true sum fits 27 signed bits.
    for (genvar i = 0; i < 7; i++) begin : g_row
      assign row[i] = fine_used[i] ? (27'(gain) << i) : 27'd0;
    end

    assign row[7] = stage_valid[1+LATE] ? {offset[15], offset, 10'd0} : 27'd0;
    assign row[8] = ROUND_HALF;

    // Carry-save tree, nine rows to two
    assign sum_a   = row[0] ^ row[1] ^ row[2];
    assign carry_a = carry_of(row[0], row[1], row[2]);
    assign sum_b   = row[3] ^ row[4] ^ row[5];
    assign carry_b = carry_of(row[3], row[4], row[5]);
    assign sum_c   = row[6] ^ row[7] ^ row[8];
    assign carry_c = carry_of(row[6], row[7], row[8]);
    assign sum_d   = sum_a ^ carry_a ^ sum_b;
    assign carry_d = carry_of(sum_a, carry_a, sum_b);
    assign sum_e   = carry_b ^ sum_c ^ carry_c;
    assign carry_e = carry_of(carry_b, sum_c, carry_c);
    assign sum_f   = sum_d ^ carry_d ^ sum_e;
    assign carry_f = carry_of(sum_d, carry_d, sum_e);
    assign sum_g   = sum_f ^ carry_f ^ carry_e;
    assign carry_g = carry_of(sum_f, carry_f, carry_e);

    always_ff @(posedge clk) begin
      product_sum   <= sum_g;
      product_carry <= carry_g;
      coarse_m1     <= coarse[l];
      over_m1       <= over_range[l];
    end

    // ------------------------------------------------------------------------
    // Multiply, second stage, rounding by truncation of the biased sum
    // ------------------------------------------------------------------------
    assign total   = product_sum + product_carry;
    assign rounded = total[26:14];

    always_ff @(posedge clk) begin
      rounded_q <= rounded;
      coarse_m2 <= coarse_m1;
      over_m2   <= over_m1;
    end

    // ------------------------------------------------------------------------
    // Combine with the coarse step, then reset from signal
    // ------------------------------------------------------------------------
    assign signal_m2   = stage_signal[3+LATE];
    assign coarse_step = mode_std ? 15'({coarse_m2, 6'd0}) - 15'd32 : 15'({coarse_m2, 5'd0}) - 15'd16;
    assign previous    = signal_m2 ? difference_q : 15'd0;
    assign combined    = {{2{rounded_q[12]}}, rounded_q} + coarse_step - previous;

    always_ff @(posedge clk) begin
      difference_q <= combined;
      over_q       <= over_m2 | (signal_m2 & over_q);
    end

    assign difference[l]      = difference_q;
    assign difference_over[l] = over_q;
  end

endmodule
