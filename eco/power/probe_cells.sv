// ============================================================================
// probe_cells.sv : behavioural models of the cells that the RTL instantiates
// ============================================================================

// For the window measurement only (measure_window.sh). Verilator does not
// drive the delayed_* nets of the platform's cell models, so these plain
// models stand in for the seven cells that the RTL names.

`timescale 1ns/1ps

module AO22x1_ASAP7_75t_SL (output logic Y, input logic A1, A2, B1, B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module OR2x2_ASAP7_75t_SL (output logic Y, input logic A, B);
  assign Y = A | B;
endmodule

module OR3x2_ASAP7_75t_SL (output logic Y, input logic A, B, C);
  assign Y = A | B | C;
endmodule

module DFFHQNx1_ASAP7_75t_SL (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_SL (output logic QN, input logic D, RESETN, SETN, CLK);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)    QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else            QN <= ~D;
  end
endmodule

// Latch open while CLK is low
module DLLx1_ASAP7_75t_SL (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

module ICGx1_ASAP7_75t_SL (output logic GCLK, input logic ENA, SE, CLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
