// Record write controller

module write_unit (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         arm,
  input  logic         stop,
  input  logic [8:0]   pre_words,
  input  logic [8:0]   post_words,
  input  logic [1:0]   decimation_mode,
  input  logic [3:0]   decimation_shift,
  input  logic         readout_active,
  input  logic         in_valid,
  input  logic [255:0] in_samples,
  input  logic         in_tag,
  input  logic [4:0]   in_tag_position,
  input  logic [31:0]  in_fire_word,
  input  logic [4:0]   in_fire_input_position,
  input  logic [31:0]  in_first_word,
  input  logic [31:0]  start_word,
  output logic [1:0]   record_mode,
  output logic [3:0]   record_shift,
  output logic         decimator_restart,
  output logic [7:0]   bank_write_enable,
  output logic [71:0]  bank_write_address,
  output logic [255:0] bank_write_data,
  output logic [2:0]   record_state,
  output logic         record_valid,
  output logic         arm_refused,
  output logic [8:0]   descriptor_trigger_address,
  output logic [4:0]   descriptor_trigger_position,
  output logic [8:0]   descriptor_pre_words,
  output logic [8:0]   descriptor_post_words,
  output logic [1:0]   descriptor_mode,
  output logic [3:0]   descriptor_shift,
  output logic         descriptor_forced,
  output logic [31:0]  descriptor_start_word,
  output logic [31:0]  descriptor_trigger_word,
  output logic [4:0]   descriptor_trigger_input_position,
  output logic [8:0]   descriptor_first_address,
  output logic [9:0]   descriptor_word_count
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PREFILL = 3'd1;
  localparam logic [2:0] WAIT_TRIGGER = 3'd2;
  localparam logic [2:0] POST = 3'd3;
  localparam logic [2:0] DONE = 3'd4;

  localparam logic [5:0] NO_ROTATION = 6'd32;

  logic         arm_accepted;
  logic         recording;
  logic         capture;
  logic         input_clock;
  logic         word_valid;
  logic [255:0] current_word;
  logic [255:0] previous_word;
  logic         word_tag;
  logic [4:0]   word_tag_position;
  logic [31:0]  word_fire_word;
  logic [4:0]   word_fire_input_position;
  logic [31:0]  word_first_word;
  logic [8:0]   record_pre;
  logic [8:0]   record_post;
  logic [8:0]   write_address;
  logic [8:0]   post_remaining;
  logic [8:0]   oldest_address;
  logic [9:0]   record_words;
  logic         force_pending;
  logic         recording_next;
  logic         write_word;
  logic         waiting;
  logic         trigger_word;
  logic [4:0]   trigger_position;
  logic [511:0] window;
  logic [2:0]   next_state;

  // Accept arm unless a readout runs
  assign arm_accepted = arm & ~readout_active;
  assign decimator_restart = arm_accepted;

  // Take words only while recording
  assign recording = (record_state == PREFILL) | (record_state == WAIT_TRIGGER) | (record_state == POST);
  assign capture = in_valid & recording & ~arm_accepted;

  // Gate the word registers
  clock_gate u_input_gate (
    .clock       (clock),
    .enable      (capture),
    .test_enable (scan_enable),
    .gated_clock (input_clock)
  );

  // Register the word and keep the one before
  always_ff @(posedge input_clock or negedge reset_n) begin
    if (!reset_n) begin
      current_word <= '0;
      previous_word <= '0;
      word_tag <= 1'b0;
      word_tag_position <= '0;
      word_fire_word <= '0;
      word_fire_input_position <= '0;
      word_first_word <= '0;
    end else begin
      current_word <= in_samples;
      previous_word <= current_word;
      word_tag <= in_tag;
      word_tag_position <= in_tag_position;
      word_fire_word <= in_fire_word;
      word_fire_input_position <= in_fire_input_position;
      word_first_word <= in_first_word;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      word_valid <= 1'b0;
    else
      word_valid <= capture;
  end

  // Decide the word's fate
  assign write_word = word_valid & recording & ~arm_accepted;
  assign waiting = (record_state == PREFILL) | (record_state == WAIT_TRIGGER);
  assign trigger_word = write_word & (force_pending | (word_tag & (record_state == WAIT_TRIGGER)));
  assign trigger_position = force_pending ? 5'd0 : word_tag_position;

  // Step the record state
  always_comb begin
    next_state = record_state;
    if (trigger_word)
      next_state = (record_post == 9'd0) ? DONE : POST;
    else if (write_word & (record_state == PREFILL) & (write_address + 9'd1 == record_pre))
      next_state = WAIT_TRIGGER;
    else if (write_word & (record_state == POST) & (post_remaining == 9'd1))
      next_state = DONE;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_state <= IDLE;
      record_valid <= 1'b0;
      record_pre <= '0;
      record_post <= '0;
      record_mode <= '0;
      record_shift <= '0;
      arm_refused <= 1'b0;
      write_address <= '0;
      post_remaining <= '0;
      force_pending <= 1'b0;
    end else begin
      arm_refused <= arm & readout_active;
      if (arm_accepted) begin
        record_state <= (pre_words == 9'd0) ? WAIT_TRIGGER : PREFILL;
        record_valid <= 1'b0;
        record_pre <= pre_words;
        record_post <= post_words;
        record_mode <= decimation_mode;
        record_shift <= decimation_shift;
        write_address <= '0;
        force_pending <= 1'b0;
      end else begin
        record_state <= next_state;
        record_valid <= (next_state == DONE);

        // Count addresses
        if (write_word)
          write_address <= write_address + 9'd1;

        // Hold a stop until the next word
        if (trigger_word)
          force_pending <= 1'b0;
        else if (stop & waiting)
          force_pending <= 1'b1;

        // Count post words from the trigger
        if (trigger_word)
          post_remaining <= record_post;
        else if (write_word & (record_state == POST))
          post_remaining <= post_remaining - 9'd1;
      end
    end
  end

  // Track the record's first address and length for a trigger now
  // Both are counted word by word, so the descriptor holds them without an adder on the readout's
  // load path. In the wait for the trigger the oldest address is write_address - record_pre, and
  // in prefill the length is write_address + 1 + record_post.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      oldest_address <= '0;
      record_words <= '0;
    end else if (arm_accepted) begin
      oldest_address <= '0;
      record_words <= {1'b0, post_words} + 10'd1;
    end else if (write_word & ~trigger_word) begin
      if (record_state == WAIT_TRIGGER)
        oldest_address <= oldest_address + 9'd1;
      if (record_state == PREFILL)
        record_words <= record_words + 10'd1;
    end
  end

  // Fill the descriptor at the trigger
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      descriptor_trigger_address <= '0;
      descriptor_trigger_position <= '0;
      descriptor_pre_words <= '0;
      descriptor_post_words <= '0;
      descriptor_mode <= '0;
      descriptor_shift <= '0;
      descriptor_forced <= 1'b0;
      descriptor_start_word <= '0;
      descriptor_trigger_word <= '0;
      descriptor_trigger_input_position <= '0;
      descriptor_first_address <= '1;
      descriptor_word_count <= 10'd1;
    end else if (trigger_word) begin
      descriptor_trigger_address <= write_address + 9'd1;
      descriptor_trigger_position <= trigger_position;
      descriptor_pre_words <= (record_state == PREFILL) ? write_address : record_pre;
      descriptor_post_words <= record_post;
      descriptor_mode <= record_mode;
      descriptor_shift <= record_shift;
      descriptor_forced <= force_pending;
      descriptor_start_word <= start_word;
      descriptor_trigger_word <= force_pending ? word_first_word : word_fire_word;
      descriptor_trigger_input_position <= force_pending ? 5'd0 : word_fire_input_position;
      descriptor_first_address <= oldest_address;
      descriptor_word_count <= record_words;
    end
  end

  // Join the previous and current words
  assign window = {current_word, previous_word};

  // Predict the recording flag for the bank copies
  assign recording_next = arm_accepted | (next_state == PREFILL) | (next_state == WAIT_TRIGGER)
                          | (next_state == POST);

  // Write registers beside each bank
  // Each bank keeps its own copy of the rotation, word valid, recording flag and address, so no
  // register drives all eight banks across the die. The copies follow the shared ones exactly.
  for (genvar bank = 0; bank < 8; bank++) begin : bank_write
    logic         bank_valid;
    logic         bank_recording;
    logic [5:0]   bank_rotation;
    logic [8:0]   bank_address;
    logic         bank_word;
    logic [279:0] bank_window;
    logic [31:0]  bank_data;
    logic         bank_clock;
    logic         enable_register;
    logic [8:0]   address_register;
    logic [31:0]  data_register;

    // Copy the word controls
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        bank_valid <= 1'b0;
        bank_recording <= 1'b0;
        bank_rotation <= NO_ROTATION;
        bank_address <= '0;
      end else begin
        bank_valid <= capture;
        bank_recording <= recording_next;
        if (arm_accepted) begin
          bank_rotation <= NO_ROTATION;
          bank_address <= '0;
        end else begin
          if (trigger_word)
            bank_rotation <= {1'b0, trigger_position};
          if (bank_word)
            bank_address <= bank_address + 9'd1;
        end
      end
    end

    assign bank_word = bank_valid & bank_recording & ~arm_accepted;

    // Rotate this bank's slice of the window
    // The rotation is either 32 (no rotation, the current word) or below 32, so bit 5 picks the
    // current word and bits 4:0 shift the slice.
    assign bank_window = window[32*bank +: 280];
    assign bank_data = bank_rotation[5] ? current_word[32*bank +: 32]
                                        : 32'(bank_window >> {bank_rotation[4:0], 3'b000});

    // Keep the clock running one cycle past the last write so the enable can fall.
    // This also stops synthesis from merging the eight enables into one register.
    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (bank_word | enable_register),
      .test_enable (scan_enable),
      .gated_clock (bank_clock)
    );

    always_ff @(posedge bank_clock or negedge reset_n) begin
      if (!reset_n) begin
        enable_register <= 1'b0;
        address_register <= '0;
        data_register <= '0;
      end else begin
        enable_register <= bank_word;
        address_register <= bank_address;
        data_register <= bank_data;
      end
    end

    assign bank_write_enable[bank] = enable_register;
    assign bank_write_address[9*bank +: 9] = address_register;
    assign bank_write_data[32*bank +: 32] = data_register;
  end

endmodule
