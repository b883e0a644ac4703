// Clock gate cell model
`timescale 1ns/1ps

module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  // Hold the enable while the clock is high
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
