// =============================================================================
// ICGx2_ASAP7_75t_L.v    Behavioural model of the kit clock gate
// =============================================================================

`timescale 1ns/1ps

// Latch-based gate as the cell's Liberty statetable gives it: ENA | SE passes
// while CLK is low and is held while CLK is high.
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
