// Lane receiver

module lane_unit (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic [39:0] lane_word,
  input  logic        configured,
  input  logic        training_check,
  input  logic        realign,
  output logic        lane_valid,
  output logic        lane_marker,
  output logic [31:0] lane_data,
  output logic        lane_locked,
  output logic        code_error,
  output logic        disparity_error,
  output logic        training_error
);

  logic [39:0] aligned_word;
  logic        aligned_locked;
  logic        alignment_changed;
  logic        running_disparity;
  logic [4:0]  disparity_chain;
  logic [31:0] decoded;
  logic [3:0]  symbol_comma;
  logic [3:0]  symbol_code_error;
  logic [3:0]  symbol_disparity_error;
  logic [3:0]  symbol_data;
  logic        marker_word;
  logic        data_word;
  logic        enable;
  logic [31:0] key;
  logic [31:0] descrambled;
  logic [5:0]  training_index;
  logic [31:0] training_expected;
  logic        training_mismatch;
  logic        seeded;

  comma_aligner u_comma_aligner (
    .clock             (clock),
    .reset_n           (reset_n),
    .lane_word         (lane_word),
    .realign           (realign),
    .aligned_word      (aligned_word),
    .aligned_locked    (aligned_locked),
    .alignment_changed (alignment_changed)
  );

  // Chain the four decoders through the running disparity
  // The locking marker sets the disparity by its own comma. Bit 0 is set only in 0x283, the form sent at RD+.
  assign disparity_chain[0] = alignment_changed ? aligned_word[0] : running_disparity;

  for (genvar symbol_index = 0; symbol_index < 4; symbol_index++) begin : g_symbol
    symbol_decoder u_symbol_decoder (
      .symbol          (aligned_word[10*symbol_index +: 10]),
      .disparity_in    (disparity_chain[symbol_index]),
      .data            (decoded[8*symbol_index +: 8]),
      .disparity_out   (disparity_chain[symbol_index+1]),
      .comma           (symbol_comma[symbol_index]),
      .code_error      (symbol_code_error[symbol_index]),
      .disparity_error (symbol_disparity_error[symbol_index])
    );
  end

  // Classify the word
  assign symbol_data = ~(symbol_comma | symbol_code_error);
  assign marker_word = symbol_comma[0] & (&symbol_data[3:1]);
  assign data_word = &symbol_data;

  // Descramble every word that is not a marker
  descrambler u_descrambler (
    .clock   (clock),
    .reset_n (reset_n),
    .reseed  (marker_word),
    .key     (key)
  );

  assign descrambled = decoded ^ key;

  // Compare against the training ramp
  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      training_expected[8*byte_index +: 8] = {training_index, 2'(byte_index)};
    end
  end

  assign training_mismatch = |(descrambled ^ training_expected);

  // Register the lane outputs
  assign enable = aligned_locked & configured;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
      lane_marker <= 1'b0;
      lane_data <= '0;
      lane_locked <= 1'b0;
      code_error <= 1'b0;
      disparity_error <= 1'b0;
      training_error <= 1'b0;
    end else begin
      lane_valid <= enable & ~marker_word;
      lane_marker <= enable & marker_word;
      lane_data <= descrambled;
      lane_locked <= aligned_locked;
      code_error <= enable & ~marker_word & ~data_word;
      disparity_error <= enable & (|symbol_disparity_error);
      training_error <= enable & training_check & seeded & ~marker_word & training_mismatch;
    end
  end

  // Carry the decoder state from word to word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running_disparity <= 1'b0;
      training_index <= '0;
      seeded <= 1'b0;
    end else begin
      running_disparity <= disparity_chain[4];
      training_index <= marker_word ? 6'd0 : training_index + 6'd1;
      seeded <= marker_word | (seeded & ~alignment_changed);
    end
  end

endmodule
