// Two-stage synchronizer

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  // Synchronize each bit
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : bit_sync
    sky130_fd_sc_hd__dfrtp_1 u_first (
      .CLK     (clock),
      .D       (data_in[bit_index]),
      .RESET_B (reset_n),
      .Q       (first_stage[bit_index])
    );

    sky130_fd_sc_hd__dfrtp_1 u_second (
      .CLK     (clock),
      .D       (first_stage[bit_index]),
      .RESET_B (reset_n),
      .Q       (data_out[bit_index])
    );
  end

endmodule
