// Interpolation divider

module interpolation_divider (
  input  logic       clock,
  input  logic       reset_n,
  input  logic [7:0] numerator,
  input  logic [7:0] denominator,
  output logic [7:0] quotient
);

  // Resolve one quotient bit per stage
  // The remainder stays below the denominator, so it fits in 8 bits when the numerator does.
  for (genvar s = 1; s <= 8; s++) begin : step
    logic [7:0]   remainder_in;
    logic [7:0]   divisor_in;
    logic [8:0]   shifted;
    logic         fits;
    logic [s-1:0] bits_next;
    logic [s-1:0] bits;

    if (s == 1) begin : first
      assign remainder_in = numerator;
      assign divisor_in = denominator;
      assign bits_next = fits;
    end else begin : later
      assign remainder_in = step[s-1].carry.remainder;
      assign divisor_in = step[s-1].carry.divisor;
      assign bits_next = {step[s-1].bits, fits};
    end

    // Compare the doubled remainder with the divisor
    assign shifted = {remainder_in, 1'b0};
    assign fits = shifted >= {1'b0, divisor_in};

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        bits <= '0;
      end else begin
        bits <= bits_next;
      end
    end

    // Subtract when it fits and pass the divisor on
    if (s < 8) begin : carry
      logic [7:0] difference;
      logic [7:0] remainder;
      logic [7:0] divisor;
      assign difference = shifted[7:0] - divisor_in;
      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          remainder <= '0;
          divisor <= '0;
        end else begin
          remainder <= fits ? difference : shifted[7:0];
          divisor <= divisor_in;
        end
      end
    end
  end

  assign quotient = step[8].bits;

endmodule
