// Comma aligner

module comma_aligner (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [39:0] lane_word,
  input  logic        realign,
  output logic [39:0] aligned_word,
  output logic        aligned_locked,
  output logic        alignment_changed
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'h17C;
  localparam logic [9:0] COMMA_POSITIVE = 10'h283;

  logic [39:0] current_word;
  logic [39:0] previous_word;
  logic [79:0] window;
  logic [31:0] inner_comma;
  logic [3:0]  inner_group_found;
  logic [11:0] inner_group_lowest;
  logic [1:0]  inner_first_group;
  logic        early_found;
  logic [4:0]  early_offset;
  logic [8:0]  next_head_negative;
  logic [8:0]  next_head_positive;
  logic [8:0]  head_negative;
  logic [8:0]  head_positive;
  logic [8:0]  straddle_comma;
  logic [3:0]  straddle_lowest;
  logic        comma_found;
  logic [5:0]  comma_offset;
  logic [5:0]  candidate_offset;
  logic        candidate_valid;
  logic [5:0]  locked_offset;
  logic        locked;
  logic        confirmed;
  logic        relock;
  logic [39:0] locked_shifted;
  logic [39:0] candidate_shifted;

  function automatic logic [2:0] lowest_set(input logic [7:0] flags);
    lowest_set = 3'd0;
    for (int position = 7; position >= 0; position--) begin
      if (flags[position]) begin
        lowest_set = 3'(position);
      end
    end
  endfunction

  // Capture the lane word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current_word <= '0;
      previous_word <= '0;
    end else begin
      current_word <= lane_word;
      previous_word <= current_word;
    end
  end

  // Search offsets 0 to 30 one word ahead
  // These offsets lie inside the previous word, so their search runs on the current word and is registered. This keeps the 40-offset search out of the lock path.
  always_comb begin
    for (int offset = 0; offset < 31; offset++) begin
      inner_comma[offset] = (current_word[offset +: 10] == COMMA_NEGATIVE) | (current_word[offset +: 10] == COMMA_POSITIVE);
    end
    inner_comma[31] = 1'b0;
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      inner_group_found[group] = |inner_comma[8*group +: 8];
      inner_group_lowest[3*group +: 3] = lowest_set(inner_comma[8*group +: 8]);
    end
  end

  assign inner_first_group = 2'(lowest_set({4'b0000, inner_group_found}));

  // Match the head of offsets 31 to 39 one word ahead
  for (genvar offset = 31; offset < 40; offset++) begin : g_straddle
    assign next_head_negative[offset-31] = current_word[39:offset] == COMMA_NEGATIVE[39-offset:0];
    assign next_head_positive[offset-31] = current_word[39:offset] == COMMA_POSITIVE[39-offset:0];

    // Complete the comma with the tail in the current word
    assign straddle_comma[offset-31] = (head_negative[offset-31] & (current_word[offset-31:0] == COMMA_NEGATIVE[9:40-offset]))
                                     | (head_positive[offset-31] & (current_word[offset-31:0] == COMMA_POSITIVE[9:40-offset]));
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      early_found <= 1'b0;
      early_offset <= '0;
      head_negative <= '0;
      head_positive <= '0;
    end else begin
      early_found <= |inner_group_found;
      early_offset <= {inner_first_group, inner_group_lowest[3*inner_first_group +: 3]};
      head_negative <= next_head_negative;
      head_positive <= next_head_positive;
    end
  end

  // Pick the lowest comma offset
  assign window = {current_word, previous_word};
  assign straddle_lowest = (|straddle_comma[7:0]) ? {1'b0, lowest_set(straddle_comma[7:0])} : 4'd8;
  assign comma_found = early_found | (|straddle_comma);
  assign comma_offset = early_found ? {1'b0, early_offset} : 6'd31 + 6'(straddle_lowest);

  // Apply the lock rule
  assign confirmed = comma_found & candidate_valid & (comma_offset == candidate_offset);
  assign relock = confirmed & (~locked | (comma_offset != locked_offset));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      candidate_offset <= '0;
      candidate_valid <= 1'b0;
      locked_offset <= '0;
      locked <= 1'b0;
    end else if (realign) begin
      candidate_valid <= 1'b0;
      locked <= 1'b0;
    end else if (comma_found) begin
      candidate_offset <= comma_offset;
      candidate_valid <= 1'b1;
      if (relock) begin
        locked_offset <= comma_offset;
        locked <= 1'b1;
      end
    end
  end

  // Align the locking marker with its own offset
  // Select with gates rather than a mux, because synthesis merges a mux of two shifts into one shifter behind the lock path.
  assign locked_shifted = 40'(window >> locked_offset);
  assign candidate_shifted = 40'(window >> candidate_offset);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      aligned_word <= '0;
      aligned_locked <= 1'b0;
      alignment_changed <= 1'b0;
    end else begin
      aligned_word <= (locked_shifted & {40{~relock}}) | (candidate_shifted & {40{relock}});
      aligned_locked <= locked;
      alignment_changed <= relock & ~realign;
    end
  end

endmodule
