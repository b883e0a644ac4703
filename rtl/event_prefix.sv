// Last event prefix

module event_prefix #(
  parameter int FirstLevel = 0,
  parameter int LastLevel = 5
) (
  input  logic [31:0] event_flags,
  input  logic [31:0] event_values,
  output logic [31:0] prefix_event,
  output logic [31:0] prefix_value
);

  logic [31:0] level_event [6];
  logic [31:0] level_value [6];

  assign level_event[FirstLevel] = event_flags;
  assign level_value[FirstLevel] = event_values;

  // Merge blocks of doubling size
  // Each position with bit l set takes the last event of the lower half block when it has none of its own.
  for (genvar l = FirstLevel; l < LastLevel; l++) begin : merge
    for (genvar i = 0; i < 32; i++) begin : position
      if (((i >> l) & 1) == 1) begin : upper
        localparam int Partner = ((i >> l) << l) - 1;
        assign level_event[l+1][i] = level_event[l][i] | level_event[l][Partner];
        assign level_value[l+1][i] = level_event[l][i] ? level_value[l][i] : level_value[l][Partner];
      end else begin : lower
        assign level_event[l+1][i] = level_event[l][i];
        assign level_value[l+1][i] = level_value[l][i];
      end
    end
  end

  assign prefix_event = level_event[LastLevel];
  assign prefix_value = level_value[LastLevel];

endmodule
