// Lowest set bit encoder

module first_set_encoder (
  input  logic [31:0] flags,
  output logic        found,
  output logic [4:0]  position
);

  // Pair groups level by level and prefer the lower one
  for (genvar l = 1; l <= 5; l++) begin : level
    localparam int Groups = 32 >> l;
    logic [Groups-1:0]   group_found;
    logic [Groups*l-1:0] group_position;
    for (genvar g = 0; g < Groups; g++) begin : group
      if (l == 1) begin : leaf
        assign group_found[g] = flags[2*g] | flags[2*g+1];
        assign group_position[g] = ~flags[2*g];
      end else begin : node
        logic lower_found;
        assign lower_found = level[l-1].group_found[2*g];
        assign group_found[g] = lower_found | level[l-1].group_found[2*g+1];
        assign group_position[l*g +: l] = lower_found
                                          ? {1'b0, level[l-1].group_position[(l-1)*(2*g) +: l-1]}
                                          : {1'b1, level[l-1].group_position[(l-1)*(2*g+1) +: l-1]};
      end
    end
  end

  assign found = level[5].group_found[0];
  assign position = level[5].group_position;

endmodule
