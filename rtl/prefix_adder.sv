// Parallel prefix adder

module prefix_adder #(
  parameter int Width = 8
) (
  input  logic [Width-1:0] augend,
  input  logic [Width-1:0] addend,
  input  logic             carry_in,
  output logic [Width:0]   sum
);

  localparam int Levels = $clog2(Width);

  logic [Width-1:0] propagate;
  logic [Width-1:0] generate_bits;
  logic [Width-1:0] carry;

  assign propagate = augend ^ addend;
  assign generate_bits = augend & addend;

  // Combine group carries in log2(Width) levels
  // Carries are written out as a prefix tree so that synthesis does not fall back to a ripple chain.
  for (genvar l = 0; l <= Levels; l++) begin : level
    logic [Width-1:0] group_generate;
    logic [Width-1:0] group_propagate;
    if (l == 0) begin : leaf
      assign group_generate[0] = generate_bits[0] | (propagate[0] & carry_in);
      assign group_propagate[0] = 1'b0;
      assign group_generate[Width-1:1] = generate_bits[Width-1:1];
      assign group_propagate[Width-1:1] = propagate[Width-1:1];
    end else begin : node
      for (genvar i = 0; i < Width; i++) begin : position
        if (((i >> (l - 1)) & 1) == 1) begin : upper
          localparam int Partner = ((i >> (l - 1)) << (l - 1)) - 1;
          assign group_generate[i] = level[l-1].group_generate[i]
                                     | (level[l-1].group_propagate[i] & level[l-1].group_generate[Partner]);
          assign group_propagate[i] = level[l-1].group_propagate[i] & level[l-1].group_propagate[Partner];
        end else begin : lower
          assign group_generate[i] = level[l-1].group_generate[i];
          assign group_propagate[i] = level[l-1].group_propagate[i];
        end
      end
    end
  end

  // Form the sum bits
  assign carry = level[Levels].group_generate;
  assign sum = {carry[Width-1], propagate ^ {carry[Width-2:0], carry_in}};

endmodule
