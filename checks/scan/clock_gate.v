// Latch-based clock gate, the ICG cells' statetable written out.
module CLOCK_GATE_CELL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
