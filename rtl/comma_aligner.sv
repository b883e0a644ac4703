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
  logic [39:0] comma_at;
  logic [4:0]  group_found;
  logic [14:0] group_lowest;
  logic [2:0]  first_group;
  logic        comma_found;
  logic [5:0]  comma_offset;
  logic [5:0]  candidate_offset;
  logic        candidate_valid;
  logic [5:0]  locked_offset;
  logic        locked;
  logic        confirmed;
  logic        relock;
  logic [39:0] shifted;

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

  // Search all 40 offsets of the window
  assign window = {current_word, previous_word};

  always_comb begin
    for (int offset = 0; offset < 40; offset++) begin
      comma_at[offset] = (window[offset +: 10] == COMMA_NEGATIVE) | (window[offset +: 10] == COMMA_POSITIVE);
    end
  end

  // Pick the lowest comma offset in groups of eight
  always_comb begin
    for (int group = 0; group < 5; group++) begin
      group_found[group] = |comma_at[8*group +: 8];
      group_lowest[3*group +: 3] = lowest_set(comma_at[8*group +: 8]);
    end
  end

  assign comma_found = |group_found;
  assign first_group = lowest_set({3'b000, group_found});
  assign comma_offset = {first_group, group_lowest[3*first_group +: 3]};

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

  // Select the aligned word with the offset already locked
  assign shifted = 40'(window >> locked_offset);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      aligned_word <= '0;
      aligned_locked <= 1'b0;
      alignment_changed <= 1'b0;
    end else begin
      aligned_word <= shifted;
      aligned_locked <= locked;
      alignment_changed <= relock & ~realign;
    end
  end

endmodule
