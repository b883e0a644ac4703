// Reset flop cell model
`timescale 1ns/1ps

module sky130_fd_sc_hd__dfrtp_1 (
  input      CLK,
  input      D,
  input      RESET_B,
  output reg Q
);

  // Clear asynchronously
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;

endmodule
