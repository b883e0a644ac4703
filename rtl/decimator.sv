// Decimator and packer

module decimator (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         in_valid,
  input  logic [255:0] in_samples,
  input  logic         tag_valid,
  input  logic         tag_fire,
  input  logic [4:0]   tag_position,
  input  logic [31:0]  tag_word,
  input  logic [1:0]   mode,
  input  logic [3:0]   shift,
  input  logic         restart,
  output logic         out_valid,
  output logic [255:0] out_samples,
  output logic         out_tag,
  output logic [4:0]   out_tag_position,
  output logic [31:0]  out_fire_word,
  output logic [4:0]   out_fire_input_position,
  output logic [31:0]  out_first_word,
  output logic [31:0]  start_word
);

  // Settings
  logic       pick_mode;
  logic       average_mode;
  logic [3:0] shift_limited;
  logic       average;
  logic [3:0] ratio_shift;
  logic [2:0] reduce_level;

  // Record start
  logic restart_pending;
  logic input_first;

  // Partial sums
  logic         sum_first;
  logic [255:0] sum_samples;
  logic [8:0]   sum_pair [16];
  logic [9:0]   sum_quad [8];
  logic [8:0]   pair_sum [16];
  logic [10:0]  quad_total [8];
  logic [9:0]   quad_sum [8];
  logic [11:0]  half_save_sum [2];
  logic [11:0]  half_save_carry [2];
  logic [11:0]  sum_half_save [2];
  logic [11:0]  sum_half_carry [2];
  logic [10:0]  octet_sum [4];
  logic [12:0]  half_total [2];
  logic [11:0]  half_sum [2];

  // Word results
  logic [7:0]  result_next [32];
  logic        result_first;
  logic [7:0]  result [32];
  logic [11:0] result_half [2];

  // Packer
  logic        record_open;
  logic        accept;
  logic [7:0]  phase_count;
  logic [7:0]  word_phase;
  logic [7:0]  group_mask;
  logic        group_start;
  logic        group_last;
  logic [2:0]  subgroup_mask;
  logic        subgroup_first;
  logic        subgroup_last;
  logic [4:0]  slice_index;
  logic [4:0]  long_index;
  logic [15:0] accumulator;
  logic [15:0] accumulator_base;
  logic [15:0] first_half;
  logic [15:0] second_half;
  logic [15:0] save_sum;
  logic [15:0] save_carry;
  logic [16:0] accumulator_sum;
  logic [15:0] accumulator_next;
  logic        long_path;
  logic        accumulator_enable;
  logic        accumulator_clock;
  logic [7:0]  long_average;
  logic [31:0] byte_enable;
  logic [7:0]  byte_next [32];
  logic [31:0] byte_clock;
  logic [4:0]  decimated_position;
  logic        word_tag;
  logic        tag_held;
  logic [4:0]  tag_held_position;
  logic        tag_next;
  logic [4:0]  tag_next_position;
  logic        tag_keep;
  logic [31:0] fire_word_held;
  logic [4:0]  fire_input_held;
  logic [31:0] first_word_held;
  logic [31:0] fire_word_next;
  logic [4:0]  fire_input_next;
  logic [31:0] first_word_next;
  logic        held_clock;
  logic        location_clock;

  // Compress three vectors into a sum and a shifted carry
  function automatic logic [23:0] carry_save(logic [11:0] first, logic [11:0] second,
                                             logic [11:0] third);
    logic [11:0] sum;
    logic [11:0] carry;
    sum = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    return {carry[10:0], 1'b0, sum};
  endfunction

  // Decode the settings
  // Pass and any unknown mode run at ratio 1, and a shift above 8 is held at 8. The decoded copy
  // is registered because it fans out to every result and output byte. The first word after a
  // restart uses it two cycles after the restart, so a record setting that changes with the
  // restart or one cycle later is in place.
  assign pick_mode = mode == 2'd1;
  assign average_mode = mode == 2'd2;
  assign shift_limited = shift[3] ? 4'd8 : shift;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      average <= 1'b0;
      ratio_shift <= '0;
      reduce_level <= '0;
    end else begin
      average <= average_mode;
      ratio_shift <= (pick_mode || average_mode) ? shift_limited : 4'd0;
      reduce_level <= (pick_mode || average_mode) && shift_limited < 4'd5 ? shift_limited[2:0] : 3'd0;
    end
  end

  // Mark the first valid word after a restart
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      restart_pending <= 1'b0;
    end else if (restart) begin
      restart_pending <= 1'b1;
    end else if (in_valid) begin
      restart_pending <= 1'b0;
    end
  end

  assign input_first = in_valid & restart_pending & ~restart;

  // Add neighbouring samples
  for (genvar j = 0; j < 16; j++) begin : pair
    prefix_adder #(.Width(8)) u_adder (
      .augend  (in_samples[16*j +: 8]),
      .addend  (in_samples[16*j+8 +: 8]),
      .carry_in(1'b0),
      .sum     (pair_sum[j])
    );
  end

  // Add four samples
  // The four samples meet in two carry-save rows ahead of one adder, which keeps this stage to
  // one carry chain instead of two in series.
  for (genvar j = 0; j < 8; j++) begin : quad
    logic [7:0] first_sum;
    logic [7:0] first_carry;
    logic [8:0] second_sum;
    logic [8:0] second_carry;
    logic [7:0] sample_a;
    logic [7:0] sample_b;
    logic [7:0] sample_c;
    logic [8:0] sample_d;
    logic [8:0] carry_in_row;

    assign sample_a = in_samples[32*j +: 8];
    assign sample_b = in_samples[32*j+8 +: 8];
    assign sample_c = in_samples[32*j+16 +: 8];
    assign sample_d = {1'b0, in_samples[32*j+24 +: 8]};

    assign first_sum = sample_a ^ sample_b ^ sample_c;
    assign first_carry = (sample_a & sample_b) | (sample_a & sample_c) | (sample_b & sample_c);

    assign carry_in_row = {first_carry, 1'b0};
    assign second_sum = {1'b0, first_sum} ^ carry_in_row ^ sample_d;
    assign second_carry = ({1'b0, first_sum} & carry_in_row) | ({1'b0, first_sum} & sample_d)
                          | (carry_in_row & sample_d);

    prefix_adder #(.Width(10)) u_adder (
      .augend  ({1'b0, second_sum}),
      .addend  ({second_carry, 1'b0}),
      .carry_in(1'b0),
      .sum     (quad_total[j])
    );

    assign quad_sum[j] = quad_total[j][9:0];
  end

  // Add sixteen samples in carry-save form
  // The carry-save rows of four quads are compressed to two vectors in this stage, so the next
  // stage needs one adder for the sixteen-sample sum. The sum stays below 4096, so 12-bit vectors
  // give it exactly.
  for (genvar j = 0; j < 2; j++) begin : half_save
    logic [11:0] row [8];
    logic [23:0] first_left;
    logic [23:0] first_right;
    logic [23:0] second_left;
    logic [23:0] second_right;
    logic [23:0] third;
    logic [23:0] fourth;

    for (genvar k = 0; k < 4; k++) begin : operand
      assign row[2*k] = 12'(quad[4*j+k].second_sum);
      assign row[2*k+1] = 12'({quad[4*j+k].second_carry, 1'b0});
    end

    assign first_left = carry_save(row[0], row[1], row[2]);
    assign first_right = carry_save(row[3], row[4], row[5]);
    assign second_left = carry_save(first_left[11:0], first_left[23:12], first_right[11:0]);
    assign second_right = carry_save(first_right[23:12], row[6], row[7]);
    assign third = carry_save(second_left[11:0], second_left[23:12], second_right[11:0]);
    assign fourth = carry_save(third[11:0], third[23:12], second_right[23:12]);

    assign half_save_sum[j] = fourth[11:0];
    assign half_save_carry[j] = fourth[23:12];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_first <= 1'b0;
      sum_samples <= '0;
      for (int j = 0; j < 16; j++) begin
        sum_pair[j] <= '0;
      end
      for (int j = 0; j < 8; j++) begin
        sum_quad[j] <= '0;
      end
      for (int j = 0; j < 2; j++) begin
        sum_half_save[j] <= '0;
        sum_half_carry[j] <= '0;
      end
    end else begin
      sum_first <= input_first;
      sum_samples <= in_samples;
      sum_pair <= pair_sum;
      sum_quad <= quad_sum;
      sum_half_save <= half_save_sum;
      sum_half_carry <= half_save_carry;
    end
  end

  // Add up 8 samples
  for (genvar j = 0; j < 4; j++) begin : octet
    prefix_adder #(.Width(10)) u_adder (
      .augend  (sum_quad[2*j]),
      .addend  (sum_quad[2*j+1]),
      .carry_in(1'b0),
      .sum     (octet_sum[j])
    );
  end

  // Add up 16 samples
  for (genvar j = 0; j < 2; j++) begin : half
    prefix_adder #(.Width(12)) u_adder (
      .augend  (sum_half_save[j]),
      .addend  (sum_half_carry[j]),
      .carry_in(1'b0),
      .sum     (half_total[j])
    );

    assign half_sum[j] = half_total[j][11:0];
  end

  // Reduce each word to its 32 >> k results
  // Ratios of 32 and above leave sample 0 in result 0 for pick. Their averages are summed in the packer.
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      result_next[j] = sum_samples[8*j +: 8];
    end
    case (reduce_level)
      3'd1: begin
        for (int j = 0; j < 16; j++) begin
          result_next[j] = average ? sum_pair[j][8:1] : sum_samples[16*j +: 8];
        end
      end
      3'd2: begin
        for (int j = 0; j < 8; j++) begin
          result_next[j] = average ? sum_quad[j][9:2] : sum_samples[32*j +: 8];
        end
      end
      3'd3: begin
        for (int j = 0; j < 4; j++) begin
          result_next[j] = average ? octet_sum[j][10:3] : sum_samples[64*j +: 8];
        end
      end
      3'd4: begin
        for (int j = 0; j < 2; j++) begin
          result_next[j] = average ? half_sum[j][11:4] : sum_samples[128*j +: 8];
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_first <= 1'b0;
      result_half[0] <= '0;
      result_half[1] <= '0;
      for (int j = 0; j < 32; j++) begin
        result[j] <= '0;
      end
    end else begin
      result_first <= sum_first;
      result_half <= half_sum;
      result <= result_next;
    end
  end

  // Accept words of the open record
  // The word valid comes from tag_valid, which travels with the word. A restart closes the record
  // at once, so words still in flight from before it are dropped.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_open <= 1'b0;
    end else if (restart) begin
      record_open <= 1'b0;
    end else if (tag_valid && result_first) begin
      record_open <= 1'b1;
    end
  end

  assign accept = tag_valid & ~restart & (record_open | result_first);

  // Count words since the record start
  assign word_phase = result_first ? 8'd0 : phase_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase_count <= '0;
    end else if (accept) begin
      phase_count <= word_phase + 8'd1;
    end
  end

  // Locate the word in its output group
  assign group_mask = ~(8'hFF << ratio_shift);
  assign group_start = (word_phase & group_mask) == 8'd0;
  assign group_last = (word_phase & group_mask) == group_mask;
  assign long_path = ratio_shift > 4'd4;
  assign subgroup_mask = group_mask[7:5];
  assign subgroup_first = (word_phase[2:0] & subgroup_mask) == 3'd0;
  assign subgroup_last = (word_phase[2:0] & subgroup_mask) == subgroup_mask;
  assign slice_index = 5'(word_phase & group_mask);
  assign long_index = 5'({word_phase, 5'd0} >> ratio_shift);

  // Accumulate word sums from ratio 32 on
  // The two half-word sums and the running total meet in one carry-save row ahead of the adder.
  assign accumulator_base = subgroup_first ? 16'd0 : accumulator;

  assign first_half = {4'd0, result_half[0]};
  assign second_half = {4'd0, result_half[1]};
  assign save_sum = accumulator_base ^ first_half ^ second_half;
  assign save_carry = (accumulator_base & first_half) | (accumulator_base & second_half) | (first_half & second_half);

  prefix_adder #(.Width(16)) u_accumulator_adder (
    .augend  (save_sum),
    .addend  ({save_carry[14:0], 1'b0}),
    .carry_in(1'b0),
    .sum     (accumulator_sum)
  );

  assign accumulator_next = accumulator_sum[15:0];
  assign accumulator_enable = accept & average & long_path;

  clock_gate u_accumulator_gate (
    .clock      (clock),
    .enable     (accumulator_enable),
    .test_enable(scan_enable),
    .gated_clock(accumulator_clock)
  );

  always_ff @(posedge accumulator_clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_next;
    end
  end

  always_comb begin
    case (ratio_shift)
      4'd5: long_average = accumulator_next[12:5];
      4'd6: long_average = accumulator_next[13:6];
      4'd7: long_average = accumulator_next[14:7];
      default: long_average = accumulator_next[15:8];
    endcase
  end

  // Place the results in the output word
  // Up to ratio 16 each word fills one slice of 32 >> k bytes. From ratio 32 on a group of 2^(k-5)
  // input words fills one byte, the first word for pick and the last one for average.
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      if (long_path) begin
        byte_enable[p] = accept & (5'(p) == long_index) & (average ? subgroup_last : subgroup_first);
        byte_next[p] = average ? long_average : result[0];
      end else begin
        byte_enable[p] = accept & ((5'(p) >> (3'd5 - ratio_shift[2:0])) == slice_index);
        byte_next[p] = result[5'(p) & (5'd31 >> ratio_shift[2:0])];
      end
    end
  end

  // Gate each output byte on its own load
  for (genvar p = 0; p < 32; p++) begin : output_byte
    logic [7:0] sample_byte;

    clock_gate u_byte_gate (
      .clock      (clock),
      .enable     (byte_enable[p]),
      .test_enable(scan_enable),
      .gated_clock(byte_clock[p])
    );

    always_ff @(posedge byte_clock[p] or negedge reset_n) begin
      if (!reset_n) begin
        sample_byte <= '0;
      end else begin
        sample_byte <= byte_next[p];
      end
    end

    assign out_samples[8*p +: 8] = sample_byte;
  end

  // Carry the earliest tag of each output word
  assign decimated_position = 5'({word_phase, tag_position} >> ratio_shift);
  assign word_tag = accept & tag_fire;
  assign tag_keep = tag_held & ~group_start;
  assign tag_next = tag_keep | word_tag;
  assign tag_next_position = tag_keep ? tag_held_position : decimated_position;

  // Carry the input location of the earliest fire and of the group's first word
  // The word count is the one that the timestamp port reports, so the record's trigger can be
  // matched to its timestamp.
  assign fire_word_next = tag_keep ? fire_word_held : tag_word;
  assign fire_input_next = tag_keep ? fire_input_held : tag_position;
  assign first_word_next = group_start ? tag_word : first_word_held;

  clock_gate u_held_gate (
    .clock      (clock),
    .enable     (accept),
    .test_enable(scan_enable),
    .gated_clock(held_clock)
  );

  always_ff @(posedge held_clock or negedge reset_n) begin
    if (!reset_n) begin
      fire_word_held <= '0;
      fire_input_held <= '0;
      first_word_held <= '0;
    end else begin
      fire_word_held <= fire_word_next;
      fire_input_held <= fire_input_next;
      first_word_held <= first_word_next;
    end
  end

  clock_gate u_location_gate (
    .clock      (clock),
    .enable     (accept & group_last),
    .test_enable(scan_enable),
    .gated_clock(location_clock)
  );

  always_ff @(posedge location_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_fire_word <= '0;
      out_fire_input_position <= '0;
      out_first_word <= '0;
    end else begin
      out_fire_word <= fire_word_next;
      out_fire_input_position <= fire_input_next;
      out_first_word <= first_word_next;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_held <= 1'b0;
      tag_held_position <= '0;
    end else if (accept) begin
      tag_held <= tag_next;
      tag_held_position <= tag_next_position;
    end
  end

  // Register the word flags
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_tag <= 1'b0;
      out_tag_position <= '0;
    end else begin
      out_valid <= accept & group_last;
      out_tag <= accept & group_last & tag_next;
      out_tag_position <= tag_next_position;
    end
  end

  // Hold the word count of record word 0
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start_word <= '0;
    end else if (accept && result_first) begin
      start_word <= tag_word;
    end
  end

endmodule
