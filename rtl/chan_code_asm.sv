// ============================================================================
// chan_code_asm.sv : splits lane words into coarse and fine codes
// ============================================================================

module chan_code_asm
  import cdp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       mode_std,
  input  logic [LANES*CODE_BITS-1:0] code,
  output logic [LANES-1:0][6:0]      fine,
  output logic [LANES-1:0][5:0]      coarse,
  output logic [LANES-1:0]           over_range
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [CODE_BITS-1:0] word;
    logic [6:0]           fine_field;
    logic [5:0]           coarse_field;
    logic [6:0]           fine_q;
    logic [5:0]           coarse_q;
    logic                 over_q;

    // ------------------------------------------------------------------------
    // Field split
    // ------------------------------------------------------------------------
    assign word         = code[l*CODE_BITS +: CODE_BITS];
    assign fine_field   = mode_std ? word[6:0] : {1'b0, word[5:0]};
    assign coarse_field = mode_std ? word[12:7] : {1'b0, word[11:7]};

    always_ff @(posedge clk) begin
      fine_q   <= fine_field;
      coarse_q <= coarse_field;
      over_q   <= word[CODE_OVERRANGE];
    end

    // ------------------------------------------------------------------------
    // Late lanes
    // ------------------------------------------------------------------------
    if (l < 4) begin : g_direct
      assign fine[l]       = fine_q;
      assign coarse[l]     = coarse_q;
      assign over_range[l] = over_q;
    end else begin : g_late
      logic [6:0] fine_late;
      logic [5:0] coarse_late;
      logic       over_late;

      // Lanes 4 and 5 get their coefficients one cycle after lanes 0 and 1,
      // so their codes wait here for one more cycle.
      always_ff @(posedge clk) begin
        fine_late   <= fine_q;
        coarse_late <= coarse_q;
        over_late   <= over_q;
      end

      assign fine[l]       = fine_late;
      assign coarse[l]     = coarse_late;
      assign over_range[l] = over_late;
    end
  end

endmodule
