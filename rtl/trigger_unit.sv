// Edge trigger and timestamp

module trigger_unit (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         in_valid,
  input  logic [255:0] in_samples,
  input  logic [7:0]   level,
  input  logic [7:0]   hysteresis,
  input  logic         falling,
  input  logic         enable,
  input  logic         settings_applied,
  output logic         trig_valid,
  output logic [4:0]   trig_position,
  output logic         ts_valid,
  output logic [31:0]  ts_word,
  output logic [4:0]   ts_position,
  output logic [7:0]   ts_fraction,
  output logic         tag_valid,
  output logic         tag_fire,
  output logic [4:0]   tag_position,
  output logic [31:0]  tag_word
);

  // Threshold registers
  logic [8:0] level_minus_hysteresis;
  logic [8:0] level_plus_hysteresis;
  logic [8:0] below_threshold [4];
  logic [8:0] above_threshold [4];
  logic [3:0] group_falling;
  logic [7:0] trigger_level;
  logic       trigger_falling;
  logic       trigger_enabled;
  logic       settings_fresh;

  // Comparator flags and prefix
  logic [31:0]  below;
  logic [31:0]  above;
  logic         flag_valid;
  logic         flag_enabled;
  logic [7:0]   flag_level;
  logic         flag_falling;
  logic [31:0]  flag_below;
  logic [31:0]  flag_above;
  logic [255:0] flag_samples;
  logic [31:0]  prefix_event;
  logic [31:0]  prefix_value;

  // Armed state and first fire
  logic         armed;
  logic [31:0]  fire;
  logic         fire_found;
  logic [4:0]   fire_position;
  logic [31:0]  word_count;
  logic [1:0]   count_enable;
  logic [31:0]  count_value [2];
  logic [255:0] tag_samples;
  logic [7:0]   tag_level;
  logic         tag_falling;
  logic [7:0]   previous_last;
  logic [263:0] extended_samples;

  // Timestamp pipeline
  logic         pipeline_enable;
  logic         pipeline_clock;
  logic         port_clock;
  logic [10:1]  pending;
  logic [10:1]  word_pending;
  logic [4:0]   position_pipe [10:1];
  logic [31:0]  timestamp_word_count;
  logic [7:0]   crossing_sample;
  logic [7:0]   crossing_previous;
  logic [7:0]   crossing_level;
  logic [7:0]   numerator;
  logic [7:0]   denominator;
  logic [7:0]   quotient;

  // Derive both thresholds from the level
  // A rising trigger arms below level - hysteresis and fires at or above level. A falling trigger uses
  // x > level + hysteresis as x >= level + hysteresis + 1 and x <= level as x < level + 1, so every
  // comparator is a 9-bit less-than and the slope only inverts its result.
  assign level_minus_hysteresis = {1'b0, level} - {1'b0, hysteresis};
  assign level_plus_hysteresis = {1'b0, level} + {1'b0, hysteresis} + 9'd1;

  // Keep one threshold copy per group of eight comparators
  // Four copies cut the load on each threshold bit from 32 comparators to 8.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int g = 0; g < 4; g++) begin
        below_threshold[g] <= '0;
        above_threshold[g] <= '0;
      end
      group_falling <= '0;
      trigger_level <= '0;
      trigger_falling <= 1'b0;
      trigger_enabled <= 1'b0;
      settings_fresh <= 1'b0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (falling) begin
          below_threshold[g] <= level_plus_hysteresis;
          above_threshold[g] <= {1'b0, level} + 9'd1;
        end else begin
          below_threshold[g] <= level_minus_hysteresis[8] ? 9'd0 : level_minus_hysteresis;
          above_threshold[g] <= {1'b0, level};
        end
      end
      group_falling <= {4{falling}};
      trigger_level <= level;
      trigger_falling <= falling;
      trigger_enabled <= enable;
      settings_fresh <= settings_applied;
    end
  end

  // Compare every sample against both thresholds
  // Each comparison is split at the nibble. Written as one 9-bit comparison, it was built as a
  // ripple of eight carry cells that took most of the cycle.
  function automatic logic less_than(logic [7:0] sample, logic [8:0] threshold);
    logic upper_less;
    logic upper_equal;
    logic lower_less;
    upper_less = sample[7:4] < threshold[7:4];
    upper_equal = sample[7:4] == threshold[7:4];
    lower_less = sample[3:0] < threshold[3:0];
    return threshold[8] | upper_less | (upper_equal & lower_less);
  endfunction

  for (genvar i = 0; i < 32; i++) begin : compare
    assign below[i] = less_than(in_samples[8*i +: 8], below_threshold[i/8]) ^ group_falling[i/8];
    assign above[i] = ~less_than(in_samples[8*i +: 8], above_threshold[i/8]) ^ group_falling[i/8];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flag_valid <= 1'b0;
      flag_enabled <= 1'b0;
      flag_level <= '0;
      flag_falling <= 1'b0;
      flag_below <= '0;
      flag_above <= '0;
      flag_samples <= '0;
    end else begin
      flag_valid <= in_valid;
      flag_enabled <= trigger_enabled;
      flag_level <= trigger_level;
      flag_falling <= trigger_falling;
      flag_below <= below;
      flag_above <= above;
      flag_samples <= in_samples;
    end
  end

  // Find the last event before each position
  // The whole prefix follows the register, because the comparators fill the cycle before it.
  event_prefix #(.FirstLevel(0), .LastLevel(5)) u_prefix (
    .event_flags (flag_below | flag_above),
    .event_values(flag_below),
    .prefix_event(prefix_event),
    .prefix_value(prefix_value)
  );

  // Carry the armed state across words
  // The first word compared with newly applied settings starts disarmed, so an old armed state
  // cannot fire against a new level.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (!trigger_enabled || settings_fresh) begin
      armed <= 1'b0;
    end else if (flag_valid && prefix_event[31]) begin
      armed <= prefix_value[31];
    end
  end

  // Fire where an above follows an armed state
  always_comb begin
    fire[0] = flag_above[0] & armed;
    for (int i = 1; i < 32; i++) begin
      fire[i] = flag_above[i] & (prefix_event[i-1] ? prefix_value[i-1] : armed);
    end
  end

  first_set_encoder u_first_fire (
    .flags   (fire),
    .found   (fire_found),
    .position(fire_position)
  );

  // Count valid words
  assign count_enable[0] = flag_valid;
  assign word_count = count_value[0];

  // Register the tag for the decimator
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid <= 1'b0;
      tag_fire <= 1'b0;
      tag_position <= '0;
      tag_word <= '0;
      tag_samples <= '0;
      tag_level <= '0;
      tag_falling <= 1'b0;
    end else begin
      tag_valid <= flag_valid;
      tag_fire <= flag_valid & flag_enabled & fire_found;
      tag_position <= fire_position;
      tag_word <= word_count;
      tag_samples <= flag_samples;
      tag_level <= flag_level;
      tag_falling <= flag_falling;
    end
  end

  // Keep sample 31 of the previous valid word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_last <= '0;
    end else if (tag_valid) begin
      previous_last <= tag_samples[255:248];
    end
  end

  // Drive the trigger ports
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      trig_valid <= 1'b0;
      trig_position <= '0;
    end else begin
      trig_valid <= tag_fire;
      trig_position <= tag_position;
    end
  end

  // Track fires and words through the timestamp pipeline
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending <= '0;
      word_pending <= '0;
    end else begin
      pending <= {pending[9:1], tag_fire};
      word_pending <= {word_pending[9:1], tag_valid};
    end
  end

  // Count words leaving the pipeline
  // This second counter gives ts_word at the port without carrying 32 bits through every stage.
  assign count_enable[1] = word_pending[10];
  assign timestamp_word_count = count_value[1];

  // Step both counters in bytes
  // Each byte steps when every lower byte is full. The full flags are registered from the next
  // byte value, so no carry runs through more than one byte in a cycle.
  for (genvar c = 0; c < 2; c++) begin : counter
    for (genvar b = 0; b < 4; b++) begin : segment
      logic [7:0] count_byte;
      logic       byte_step;

      if (b == 0) begin : lowest
        assign byte_step = count_enable[c];
      end else begin : upper
        assign byte_step = segment[b-1].byte_step & segment[b-1].carry.byte_full;
      end

      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          count_byte <= '0;
        end else if (byte_step) begin
          count_byte <= count_byte + 8'd1;
        end
      end

      // Flag a full byte for the byte above
      if (b < 3) begin : carry
        logic byte_full;

        always_ff @(posedge clock or negedge reset_n) begin
          if (!reset_n) begin
            byte_full <= 1'b0;
          end else begin
            byte_full <= byte_step ? (count_byte == 8'hFE) : (count_byte == 8'hFF);
          end
        end
      end

      assign count_value[c][8*b +: 8] = count_byte;
    end
  end

  // Gate the pipeline while no fire is in flight
  assign pipeline_enable = tag_fire | (|pending[9:1]);

  clock_gate u_pipeline_gate (
    .clock      (clock),
    .enable     (pipeline_enable),
    .test_enable(scan_enable),
    .gated_clock(pipeline_clock)
  );

  clock_gate u_port_gate (
    .clock      (clock),
    .enable     (pending[10]),
    .test_enable(scan_enable),
    .gated_clock(port_clock)
  );

  // Pick the crossing sample and its predecessor
  // A falling crossing is the rising one with all three values inverted, so the slope is applied
  // here and the subtractions below need no select. The level and slope travel with the word, so a
  // fire found before an apply is interpolated with the settings that found it.
  assign extended_samples = {tag_samples, previous_last};

  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      crossing_sample <= '0;
      crossing_previous <= '0;
      crossing_level <= '0;
    end else begin
      crossing_sample <= tag_samples[8*tag_position +: 8] ^ {8{tag_falling}};
      crossing_previous <= extended_samples[8*tag_position +: 8] ^ {8{tag_falling}};
      crossing_level <= tag_level ^ {8{tag_falling}};
    end
  end

  // Form numerator and denominator
  // Each difference is taken in two nibbles, with the upper one formed for either borrow of the
  // lower one. A single 8-bit subtraction was built as a ripple of seven full adders.
  function automatic logic [7:0] difference(logic [7:0] minuend, logic [7:0] subtrahend);
    logic [4:0] lower;
    logic [3:0] upper;
    logic [3:0] upper_borrowed;
    lower = {1'b0, minuend[3:0]} - {1'b0, subtrahend[3:0]};
    upper = minuend[7:4] - subtrahend[7:4];
    upper_borrowed = minuend[7:4] + ~subtrahend[7:4];
    return {lower[4] ? upper_borrowed : upper, lower[3:0]};
  endfunction

  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      numerator <= '0;
      denominator <= '0;
    end else begin
      numerator <= difference(crossing_sample, crossing_level);
      denominator <= difference(crossing_sample, crossing_previous);
    end
  end

  interpolation_divider u_divider (
    .clock      (pipeline_clock),
    .reset_n    (reset_n),
    .numerator  (numerator),
    .denominator(denominator),
    .quotient   (quotient)
  );

  // Delay the position alongside the divider
  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 1; s <= 10; s++) begin
        position_pipe[s] <= '0;
      end
    end else begin
      position_pipe[1] <= tag_position;
      for (int s = 2; s <= 10; s++) begin
        position_pipe[s] <= position_pipe[s-1];
      end
    end
  end

  // Drive the timestamp ports
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ts_valid <= 1'b0;
    end else begin
      ts_valid <= pending[10];
    end
  end

  always_ff @(posedge port_clock or negedge reset_n) begin
    if (!reset_n) begin
      ts_word <= '0;
      ts_position <= '0;
      ts_fraction <= '0;
    end else begin
      ts_word <= timestamp_word_count;
      ts_position <= position_pipe[10];
      ts_fraction <= quotient;
    end
  end

endmodule
