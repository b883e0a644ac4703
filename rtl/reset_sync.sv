// Reset synchronizer

module reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  // Release after two edges
  sky130_fd_sc_hd__dfrtp_1 u_first (
    .CLK     (clock),
    .D       (1'b1),
    .RESET_B (reset_n_in),
    .Q       (first_stage)
  );

  sky130_fd_sc_hd__dfrtp_1 u_second (
    .CLK     (clock),
    .D       (first_stage),
    .RESET_B (reset_n_in),
    .Q       (second_stage)
  );

  // Bypass in test mode
  assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
