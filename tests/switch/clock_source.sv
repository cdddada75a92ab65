// ============================================================================
// clock_source.sv : stoppable bench clock with phase stretch
// ============================================================================

`timescale 1ps/1ps

module clock_source #(
  parameter longint HIGH_PS  = 500,
  parameter longint LOW_PS   = 500,
  parameter longint START_PS = 0
) (
  output logic clock
);

  // A stop holds the level at the end of the phase in progress, and a stretch
  // lengthens the next low phase, so neither can make a short phase.
  bit     hold_low   = 1'b0;
  bit     hold_high  = 1'b0;
  longint stretch_ps = 0;

  initial begin
    clock = 1'b0;
    #(START_PS);
    forever begin
      wait (!hold_low);
      if (stretch_ps > 0) begin
        #(stretch_ps);
        stretch_ps = 0;
      end
      clock = 1'b1;
      #(HIGH_PS);
      wait (!hold_high);
      clock = 1'b0;
      #(LOW_PS);
    end
  end

endmodule
