// Kit clock gate cells for netlist simulation with cells from Liberty, whose read leaves them out
`timescale 1ns/1ps

module sg13g2_lgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK
);
  reg enable;

  always_latch
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  SCE,
  input  CLK
);
  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
