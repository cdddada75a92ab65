// ============================================================================
// cal_divider.sv : sequential restoring divider, one quotient bit per cycle
// ============================================================================

module cal_divider #(
  parameter int DIVIDEND_BITS = 19,
  parameter int DIVISOR_BITS  = 5
)(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic                     done,
  output logic [DIVIDEND_BITS-1:0] quotient
);

  localparam int COUNT_BITS = $clog2(DIVIDEND_BITS + 1);

  // The divisor is not captured, so it must stay stable until done.
  logic                    running;
  logic [COUNT_BITS-1:0]   steps_left;
  logic [DIVISOR_BITS-1:0] remainder;
  logic [DIVISOR_BITS:0]   partial;
  logic [DIVISOR_BITS+1:0] difference;
  logic                    fits;

  // --------------------------------------------------------------------------
  // Trial subtraction
  // --------------------------------------------------------------------------

  assign partial    = {remainder, quotient[DIVIDEND_BITS-1]};
  assign difference = {1'b0, partial} - {2'b00, divisor};
  assign fits       = ~difference[DIVISOR_BITS+1];

  // --------------------------------------------------------------------------
  // Step control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running) begin
      running <= steps_left != COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      steps_left <= COUNT_BITS'(DIVIDEND_BITS);
    end else if (running) begin
      steps_left <= steps_left - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= running & (steps_left == COUNT_BITS'(1));
    end
  end

  // --------------------------------------------------------------------------
  // Remainder and quotient
  // --------------------------------------------------------------------------

  // The dividend shifts out of the top of the quotient register while the
  // quotient bits shift in at the bottom.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      quotient  <= dividend;
    end else if (running) begin
      remainder <= fits ? difference[DIVISOR_BITS-1:0] : partial[DIVISOR_BITS-1:0];
      quotient  <= {quotient[DIVIDEND_BITS-2:0], fits};
    end
  end

endmodule
