// Lane descrambler

module descrambler (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        reseed,
  output logic [31:0] key
);

  localparam logic [15:0] SEED = 16'hFFFF;

  logic [15:0] state;
  logic [15:0] next_state;

  // Unroll 32 generator steps
  always_comb begin
    next_state = state;
    for (int step = 0; step < 32; step++) begin
      key[step] = next_state[15];
      next_state = {next_state[14:0], next_state[15] ^ next_state[14] ^ next_state[12] ^ next_state[3]};
    end
  end

  // Reseed on a marker word, else advance one word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= SEED;
    end else if (reseed) begin
      state <= SEED;
    end else begin
      state <= next_state;
    end
  end

endmodule
