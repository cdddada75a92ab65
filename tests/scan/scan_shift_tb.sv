// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain on a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam real SCAN_PERIOD = 10.0;
  localparam real FAST_PERIOD = 1.0;
  localparam real STD_PERIOD  = 1.25;
  localparam real RING_PERIOD = 10.3;
  localparam int  PATTERN     = 64;
  localparam int  SNAPSHOTS   = 32;

  logic       clk_fast   = 1'b0;
  logic       clk_std    = 1'b0;
  logic       ring_clk   = 1'b0;
  logic       scan_clk   = 1'b0;
  logic       rst_n      = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       scan_mode  = 1'b1;
  logic       scan_en    = 1'b1;
  logic [7:0] scan_in    = 8'd0;
  wire  [7:0] scan_out;

  // Chain lengths, polarities, flop probes and the design instance
  `include "scan_expect.svh"

  localparam int EDGES = LONGEST + PATTERN + 16;

  bit   applied  [CHAINS][EDGES + 1];
  logic observed [CHAINS][EDGES + 1];
  int   shifted;
  int   snapshots;
  int   flop_errors [CHAINS];
  int   flop_checked [CHAINS];
  int   listed;
  bit   pll_running;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    pll_running = !$test$plusargs("pll_stopped");
    if (pll_running) begin
      fork
        forever #(FAST_PERIOD / 2) clk_fast = ~clk_fast;
        forever #(STD_PERIOD / 2) clk_std = ~clk_std;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
      join_none
    end
  end

  initial begin
    #(SCAN_PERIOD / 2);
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Per chain: 16 alternating bits, in opposite phase on neighbouring chains,
  // then a one that walks across the eight inputs, then pseudo-random bits.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int edge_index = 1; edge_index <= EDGES; edge_index++) begin
        int k;
        k = edge_index - 1;
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (k < 16) begin
          applied[chain][edge_index] = (k + chain) % 2;
        end else if (k < 32) begin
          applied[chain][edge_index] = (k - 16 == chain);
        end else begin
          applied[chain][edge_index] = state[0];
        end
      end
    end
  end

  // ==========================================================================
  // Flop probes
  // ==========================================================================

  // A flop at position j holds the bit applied j - 1 edges before the last,
  // inverted by every scan flop up to and including itself. The flops are
  // compared after each of the last edges, so two flops that trade places
  // differ in some snapshot.
  function automatic void check_flop(input int chain, input int position, input bit parity,
                                     input logic value, input string name);
    logic expected;
    expected = applied[chain][shifted - position + 1] ^ parity;
    flop_checked[chain]++;
    if (value !== expected) begin
      flop_errors[chain]++;
      if (listed < 10) begin
        $display("FAIL chain %0d position %0d %s holds %b, expected %b", chain, position, name, value, expected);
        listed++;
      end
    end
  endfunction

  // ==========================================================================
  // Reset and shift
  // ==========================================================================

  initial begin
    int   errors [CHAINS];
    int   first_error [CHAINS];
    int   measured [CHAINS];
    bit   measured_inverts [CHAINS];
    bit   all_pass;

    // Reset under scan_mode with scan_clk running, longer than the 40 ns
    // minimum of rst_n.
    repeat (6) @(posedge scan_clk);
    @(negedge scan_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge scan_clk);

    // Inputs change on the falling edge, and the outputs are read 1 ns ahead
    // of the rising edge, after the end latches opened on the low phase.
    for (int edge_index = 1; edge_index <= EDGES; edge_index++) begin
      @(negedge scan_clk);
      if (shifted > EDGES - SNAPSHOTS) begin
        check_flops();
        snapshots++;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = applied[chain][edge_index];
      end
      #(SCAN_PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_index] = scan_out[chain];
      end
      @(posedge scan_clk);
      shifted = edge_index;
    end
    @(negedge scan_clk);
    check_flops();
    snapshots++;

    // Outputs against the expected length and polarity
    all_pass = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]      = 0;
      first_error[chain] = 0;
      for (int edge_index = FLOPS[chain] + 1; edge_index <= EDGES; edge_index++) begin
        if (observed[chain][edge_index] !== (applied[chain][edge_index - FLOPS[chain]] ^ INVERTS[chain])) begin
          if (errors[chain] == 0) begin
            first_error[chain] = edge_index;
          end
          errors[chain]++;
        end
      end
    end

    // Measured length: the first delay at which the whole pattern comes out
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain]         = 0;
      measured_inverts[chain] = 1'b0;
      for (int delay = 1; delay <= EDGES - PATTERN && measured[chain] == 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured[chain] == 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int k = 1; k <= PATTERN; k++) begin
            if (observed[chain][k + delay] !== (applied[chain][k] ^ polarity[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            measured[chain]         = delay;
            measured_inverts[chain] = polarity[0];
          end
        end
      end
    end

    // Table
    $display("");
    $display("scan shift of %s, PLL clocks %s, %0d edges, flops probed at %0d of them",
             LEVEL, pll_running ? "running" : "stopped", EDGES, snapshots);
    $display("chain  flops  latches  length  polarity   measured  polarity   flop errors  output errors  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit    pass;
      string found;
      string found_polarity;
      found          = "none";
      found_polarity = "-";
      if (measured[chain] != 0) begin
        found          = $sformatf("%0d", measured[chain]);
        found_polarity = measured_inverts[chain] ? "inverting" : "true";
      end
      pass = errors[chain] == 0 && flop_errors[chain] == 0 && flop_checked[chain] == FLOPS[chain] * snapshots
             && measured[chain] == FLOPS[chain] && measured_inverts[chain] == INVERTS[chain];
      all_pass &= pass;
      $display("%-5d  %-5d  %-7d  %-6d  %-9s  %-8s  %-9s  %-11d  %-13d  %s",
               chain, FLOPS[chain], LATCHES[chain], FLOPS[chain],
               INVERTS[chain] ? "inverting" : "true",
               found, found_polarity,
               flop_errors[chain],
               errors[chain], pass ? "pass" : "FAIL");
      if (errors[chain] != 0) begin
        $display("FAIL chain %0d: first output error before edge %0d", chain, first_error[chain]);
      end
    end
    $display("");
    if (all_pass) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

  // Hung simulation
  initial begin
    #((EDGES + 40) * SCAN_PERIOD);
    $display("FAIL simulation did not finish");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
