// Revision tie cells

module revision_tie #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] value
);

  logic [7:0] high;
  logic [7:0] low;

  // Give each bit its own tie cell
  // Both outputs stay on the cell, so that a new revision moves a bit's wire between them in metal.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : bit_tie
    (* keep *)
    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (high[bit_index]),
      .LO (low[bit_index])
    );

    assign value[bit_index] = VALUE[bit_index] ? high[bit_index] : low[bit_index];
  end

endmodule
