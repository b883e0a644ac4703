// Meridian-ACQ top-level testbench

`timescale 1ns/1ps

module meridian_acq_tb;

  import meridian_tb_pkg::*;

  localparam int DESKEW_DEPTH = 4;
  localparam int CASE_WORDS = 1 << 16;
  localparam int STREAM_WORDS = 1 << 15;
  localparam int TRAINING_PERIOD = 4 * DESKEW_DEPTH;
  localparam int LATENCY_LIMIT = 12;
  localparam int TIMESTAMP_DELAY = 10;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_OFFSET = 7.3;

  // Core clock period for bring-up, about an eighth of the ring clock's rate and not locked to it
  localparam real SLOW_CORE_PERIOD = 397.3;

  localparam int WRITE = 1, READ_CHECK = 2, COMMAND = 3, ARM = 4, READOUT = 5;
  localparam int STOP_FORCED = 6, STOP_IDLE = 7, STOP_READOUT = 8;
  localparam int READY_HIGH = 0, READY_RANDOM = 1, READY_LONG_LOW = 2, READY_LOW = 3, READY_UNTIL = 4;
  localparam int STOP_HELD = 0, STOP_STREAMING = 1, STOP_LAST_HELD = 2;
  localparam logic [31:0] APPLY = 1, ARM_BIT = 2, STOP = 4, READ = 8, REALIGN = 16, CLEAR = 32;
  localparam logic [6:0] ID = 7'h00, COMMAND_REGISTER = 7'h01, STATUS = 7'h02, LANE_STATUS = 7'h03;
  localparam logic [6:0] DESCRIPTOR0 = 7'h04, DESCRIPTOR1 = 7'h05, DESCRIPTOR2 = 7'h06, DESCRIPTOR3 = 7'h07;
  localparam logic [6:0] TRIGGER = 7'h08, DECIMATION = 7'h09, PRE = 7'h0A, POST = 7'h0B, TRAINING = 7'h0C;
  localparam logic [6:0] SLICE_MAP = 7'h10;

  // Clocks and ports
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic [319:0] lane_data = '0;
  logic         trig_valid;
  logic [4:0]   trig_position;
  logic         ts_valid;
  logic [31:0]  ts_word;
  logic [4:0]   ts_position;
  logic [7:0]   ts_fraction;
  logic         rd_valid;
  logic [31:0]  rd_data;
  logic         rd_last;
  logic         rd_ready = 0;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  logic         ring_in_valid = 0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  real core_period = 11.428;
  logic core_clock_stopped = 0;
  string test_name = "workload";

  // Stop the core clock low, and take a new period from the next cycle on
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    forever begin
      #(core_period / 2) core_clk = 1'b1;
      #(core_period / 2) core_clk = 1'b0;
      wait (!core_clock_stopped);
    end
  end

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  meridian_acq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_data      (lane_data),
    .trig_valid     (trig_valid),
    .trig_position  (trig_position),
    .ts_valid       (ts_valid),
    .ts_word        (ts_word),
    .ts_position    (ts_position),
    .ts_fraction    (ts_fraction),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_last        (rd_last),
    .rd_ready       (rd_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Failure reporting
  int error_count = 0;

  task automatic fail(input string message);
    $display("%t ERROR %s", $realtime, message);
    error_count++;
    if (error_count == 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Watchdog
  initial begin
    #(1_000_000);
    $display("%t ERROR watchdog expired", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Case file
  logic [31:0] case_memory [CASE_WORDS];
  int case_pointer = 0;
  int params [64];
  int segment_count;
  int segment_start [$], segment_length [$], segment_kind [$], segment_a [$], segment_b [$], segment_c [$];
  int segment_data [$];
  int event_count;
  int event_index [$], event_position [$], event_fraction [$];
  int action_count;
  int action_at [$], action_deadline [$], action_op [$], action_a [$], action_b [$], action_c [$];
  int record_count;
  int record_target [$], record_low [$], record_candidates [$], record_shift [$], record_mode [$], record_table [$];
  int variant_offset [$], variant_length [$];
  int signature_offset [$];
  int encoding_offset;
  int encoding_count;
  int stream_length;

  function automatic int take();
    take = case_memory[case_pointer];
    case_pointer++;
  endfunction

  task automatic load_case();
    string path = {"tests/cases/", test_name, ".hex"};
    int count;
    int variant_count;
    int signature_count;
    for (int i = 0; i < CASE_WORDS; i++)
      case_memory[i] = 32'hDEAD_BEEF;
    $readmemh(path, case_memory);
    if (case_memory[0] !== 32'h4D41_4351) begin
      $display("ERROR cannot read case file %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    case_pointer = 1;
    count = take();
    for (int i = 0; i < count; i++)
      params[i] = take();
    segment_count = take();
    for (int i = 0; i < segment_count; i++) begin
      segment_start.push_back(take());
      segment_length.push_back(take());
      segment_kind.push_back(take());
      segment_a.push_back(take());
      segment_b.push_back(take());
      segment_c.push_back(take());
      segment_data.push_back(case_pointer);
      if (segment_kind[i] == 2)
        case_pointer += 8 * (segment_c[i] != 0 ? segment_c[i] : segment_length[i]);
    end
    event_count = take();
    for (int i = 0; i < event_count; i++) begin
      int packed_value;
      event_index.push_back(take());
      packed_value = take();
      event_position.push_back(packed_value & 31);
      event_fraction.push_back((packed_value >> 8) & 255);
    end
    action_count = take();
    for (int i = 0; i < action_count; i++) begin
      action_at.push_back(take());
      action_deadline.push_back(take());
      action_op.push_back(take());
      action_a.push_back(take());
      action_b.push_back(take());
      action_c.push_back(take());
    end
    record_count = take();
    for (int i = 0; i < record_count; i++) begin
      record_target.push_back(take());
      record_low.push_back(take());
      record_candidates.push_back(take());
      record_shift.push_back(case_memory[case_pointer] & 255);
      record_mode.push_back(take() >> 8);
      record_table.push_back(case_pointer);
      case_pointer += 4 * record_candidates[i];
    end
    variant_count = take();
    for (int i = 0; i < variant_count; i++) begin
      variant_length.push_back(take());
      variant_offset.push_back(case_pointer);
      case_pointer += variant_length[i];
    end
    signature_count = take();
    for (int i = 0; i < signature_count; i++) begin
      signature_offset.push_back(case_pointer);
      count = take();
      case_pointer += 2 * count;
    end
    encoding_count = take();
    encoding_offset = case_pointer;
    case_pointer += 25 * encoding_count;
    if (case_memory[case_pointer] !== 32'h4D41_4351) begin
      $display("ERROR case file %s is malformed", path);
      $display("BENCH FAIL");
      $finish;
    end
    stream_length = params[18];
    $display("loaded %s: %0d segments, %0d events, %0d actions, %0d records, %0d stream words",
             path, segment_count, event_count, action_count, record_count, stream_length);
  endtask

  // Stream words in lane order, lane k in bits 32k+31..32k
  function automatic logic [255:0] stream_word(input int index);
    int segment = segment_count - 1;
    logic [255:0] word;
    for (int i = 0; i < segment_count; i++)
      if (index >= segment_start[i] && index < segment_start[i] + segment_length[i]) begin
        segment = i;
        break;
      end
    case (segment_kind[segment])
      0: for (int i = 0; i < 32; i++)
           word[8*i +: 8] = 8'(segment_a[segment]);
      1: for (int i = 0; i < 32; i++)
           word[8*i +: 8] = noise_byte(segment_a[segment], index, i, segment_b[segment], segment_c[segment]);
      default: begin
        int row = index - segment_start[segment];
        if (segment_c[segment] != 0)
          row = row % segment_c[segment];
        else if (row >= segment_length[segment])
          row = segment_length[segment] - 1;
        for (int k = 0; k < 8; k++)
          word[32*k +: 32] = case_memory[segment_data[segment] + 8 * row + k];
      end
    endcase
    return word;
  endfunction

  // Samples under the reset slice map
  function automatic logic [7:0] default_sample(input logic [255:0] word, input int position);
    return word[8 * (4 * (position % 8) + position / 8) +: 8];
  endfunction

  // Lane transmitter
  int slip [8];
  int skew [8];
  int lane_extra;
  int core_cycle = 0;
  int tx_index = 0;
  int tx_cycle [STREAM_WORDS];
  logic payload = 0;
  logic start_payload = 0;
  int marker_period = 0;
  int since_marker = 0;
  logic training_pattern = 0;
  logic negative [8];
  logic [15:0] scrambler [8];
  logic [39:0] encoded_history [8][16];
  logic [39:0] slipped_previous [8];
  int inject_kind = 0;
  int inject_lane = 0;
  int inject_symbol_index = 1;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  function automatic logic [39:0] lane_delay(input int lane, input int words);
    return encoded_history[lane][words];
  endfunction

  always @(negedge core_clk) begin
    logic send_marker;
    logic [255:0] word;
    logic [79:0] pair;
    int period;
    period = payload ? marker_period : TRAINING_PERIOD;
    send_marker = period != 0 && since_marker % period == 0;
    if (!payload && start_payload && since_marker % TRAINING_PERIOD == 0) begin
      payload = 1;
      since_marker = 0;
      send_marker = marker_period != 0;
    end
    if (!send_marker) begin
      if (payload) begin
        word = stream_word(tx_index);
        tx_cycle[tx_index % STREAM_WORDS] = core_cycle + 1;
        tx_index++;
      end else begin
        word = {32{8'h7E}};
      end
      if (training_pattern)
        for (int k = 0; k < 8; k++)
          for (int j = 0; j < 4; j++)
            word[32*k + 8*j +: 8] = 8'(4 * ((since_marker % period) - 1) + j);
    end
    for (int k = 0; k < 8; k++) begin
      logic [39:0] encoded;
      logic lane_negative;
      logic [15:0] lane_state;
      lane_negative = negative[k];
      lane_state = scrambler[k];
      for (int d = 15; d > 0; d--)
        encoded_history[k][d] = encoded_history[k][d - 1];
      if (send_marker && inject_kind == 6 && inject_lane == k)
        encoded = encode_flipped_marker(8'(k), lane_negative, lane_state);
      else if (send_marker)
        encoded = encode_marker(8'(k), lane_negative, lane_state);
      else if (inject_kind != 0 && inject_kind != 6 && inject_lane == k)
        encoded = inject(k, word[32*k +: 32], lane_negative, lane_state);
      else
        encoded = encode_data(word[32*k +: 32], lane_negative, lane_state);
      negative[k] = lane_negative;
      scrambler[k] = lane_state;
      encoded_history[k][0] = encoded;
    end
    if (inject_kind != 0 && send_marker == (inject_kind == 6))
      inject_kind = 0;
    since_marker++;
    for (int k = 0; k < 8; k++) begin
      pair = {lane_delay(k, skew[k]), lane_delay(k, skew[k] + 1)};
      lane_data[40*k +: 40] <= slip[k] == 0 ? pair[79:40] : 40'(pair >> (40 - slip[k]));
    end
  end

  // Lane error injection: 1 training byte, 2 invalid code, 3 wrong disparity, 4 comma in symbol 2, 5 lone marker,
  // 6 marker comma of the wrong disparity
  function automatic logic [39:0] inject(input int lane, input logic [31:0] bytes, inout logic lane_negative,
                                         inout logic [15:0] lane_state);
    case (inject_kind)
      1: return encode_data(bytes ^ 32'h0000_0100, lane_negative, lane_state);
      5: return encode_marker(8'(lane), lane_negative, lane_state);
      default: return inject_symbol(bytes, inject_kind, lane_negative, lane_state);
    endcase
  endfunction

  // Replace one symbol and keep the scrambler and disparity in step
  function automatic logic [39:0] inject_symbol(input logic [31:0] bytes, input int kind, inout logic lane_negative,
                                                inout logic [15:0] lane_state);
    logic [39:0] word;
    for (int j = 0; j < 4; j++) begin
      logic [7:0] value;
      value = bytes[8*j +: 8] ^ scramble_key(lane_state);
      if (j == inject_symbol_index && kind == 2) begin
        word[10*j +: 10] = lane_negative ? 10'h08F : 10'h370;
        lane_negative = symbol_negative(word[10*j +: 10], lane_negative);
      end else if (j == inject_symbol_index && kind == 3) begin
        word[10*j +: 10] = lane_negative ? 10'h346 : 10'h0B9;
        lane_negative = symbol_negative(word[10*j +: 10], lane_negative);
      end else if (j == 2 && kind == 4) begin
        word[10*j +: 10] = lane_negative ? COMMA_NEGATIVE : COMMA_POSITIVE;
        lane_negative = !lane_negative;
      end else begin
        word[10*j +: 10] = encode_symbol(value, lane_negative);
      end
    end
    return word;
  endfunction

  // Send the comma in the form of the other disparity and carry on from what it implies
  function automatic logic [39:0] encode_flipped_marker(input logic [7:0] lane, inout logic lane_negative,
                                                        inout logic [15:0] lane_state);
    logic [39:0] word;
    word[9:0] = lane_negative ? COMMA_POSITIVE : COMMA_NEGATIVE;
    lane_negative = symbol_negative(word[9:0], lane_negative);
    word[19:10] = encode_symbol(lane, lane_negative);
    word[29:20] = encode_symbol(8'h00, lane_negative);
    word[39:30] = encode_symbol(8'h00, lane_negative);
    lane_state = 16'hFFFF;
    return word;
  endfunction

  initial
    for (int k = 0; k < 8; k++) begin
      negative[k] = 1'b1;
      scrambler[k] = 16'hFFFF;
      for (int d = 0; d < 16; d++)
        encoded_history[k][d] = '0;
    end

  // Trigger and timestamp monitor
  // The marker round that completes the deskew lock is not fixed, so the word count of stream word 0 is
  // taken from the first timestamp after each lock and every later timestamp is held to it.
  int expected_event = 0;
  logic base_known = 0;
  longint base = 0;
  int trigger_count = 0;
  int worst_latency = 0;
  logic classify = 0;
  int observed_word [$], observed_position [$], observed_fraction [$];
  int timestamp_seen [int];
  int pending_cycle [$], pending_event [$], pending_position [$];
  logic core_in_reset = 1;

  function automatic int presented_cycle(input int index);
    return tx_cycle[index % STREAM_WORDS] + lane_extra;
  endfunction

  always @(negedge core_clk) begin
    if (!core_in_reset && !classify && expected_event < event_count && event_index[expected_event] < tx_index &&
        core_cycle > presented_cycle(event_index[expected_event]) + LATENCY_LIMIT + 2)
      fail($sformatf("trigger missing for word %0d position %0d", event_index[expected_event],
                     event_position[expected_event]));
    if (!core_in_reset && !classify && expected_event < event_count && event_index[expected_event] < tx_index &&
        core_cycle > presented_cycle(event_index[expected_event]) + LATENCY_LIMIT + 2)
      expected_event++;
    if ($isunknown({trig_valid, ts_valid, rd_valid}) && core_cycle > 4)
      fail("unknown value on trig_valid, ts_valid or rd_valid");
    if (core_in_reset && (trig_valid || ts_valid || rd_valid))
      fail("output valid while the core is in reset");
    if (trig_valid === 1'b1 && !core_in_reset) begin
      trigger_count++;
      if (classify) begin
        pending_cycle.push_back(core_cycle);
        pending_event.push_back(-1);
        pending_position.push_back(trig_position);
      end else if (expected_event >= event_count) begin
        fail($sformatf("unexpected trigger at position %0d", trig_position));
      end else begin
        int latency;
        latency = core_cycle - presented_cycle(event_index[expected_event]);
        if (trig_position !== 5'(event_position[expected_event]))
          fail($sformatf("trigger for word %0d at position %0d, expected %0d", event_index[expected_event],
                         trig_position, event_position[expected_event]));
        if (latency > LATENCY_LIMIT || latency < 1)
          fail($sformatf("trigger latency %0d cycles for word %0d", latency, event_index[expected_event]));
        if (latency > worst_latency)
          worst_latency = latency;
        pending_cycle.push_back(core_cycle);
        pending_event.push_back(expected_event);
        pending_position.push_back(trig_position);
        expected_event++;
      end
    end
    if (ts_valid === 1'b1 && !core_in_reset) begin
      if (pending_cycle.size() == 0) begin
        fail("timestamp without a trigger");
      end else begin
        int cycle;
        int number;
        int position;
        cycle = pending_cycle.pop_front();
        number = pending_event.pop_front();
        position = pending_position.pop_front();
        if (core_cycle - cycle != TIMESTAMP_DELAY)
          fail($sformatf("timestamp %0d cycles after its trigger", core_cycle - cycle));
        if (ts_position !== 5'(position))
          fail($sformatf("timestamp position %0d, trigger position %0d", ts_position, position));
        if (classify) begin
          observed_word.push_back(ts_word);
          observed_position.push_back(ts_position);
          observed_fraction.push_back(ts_fraction);
        end else begin
          if (!base_known) begin
            base = longint'(ts_word) - event_index[number];
            base_known = 1;
            $display("%t word count of stream word 0 is %0d", $realtime, base);
          end
          if (ts_word !== 32'(event_index[number] + base))
            fail($sformatf("timestamp word %0d, expected %0d", ts_word, event_index[number] + base));
          if (ts_fraction !== 8'(event_fraction[number]))
            fail($sformatf("timestamp fraction %0d for word %0d, expected %0d", ts_fraction, event_index[number],
                           event_fraction[number]));
          timestamp_seen[int'(ts_word)] = ts_position;
        end
      end
    end
    if (trigger_count > 0 && trigger_count % 200 == 0 && trig_valid === 1'b1)
      $display("%t %0d triggers seen", $realtime, trigger_count);
  end

  // Readout monitor
  // After a stop the readout may end early with one end word (rd_data 0, rd_last 1), which is counted
  // apart from the record words.
  int read_expected [$];
  int read_mode = READY_HIGH;
  int ready_limit = 0;
  int ready_pulses = 0;
  logic reading = 0;
  logic stop_sent = 0;
  logic end_seen = 0;
  int read_received = 0;
  int read_first_cycle = 0;
  int read_last_cycle = 0;
  int low_cycles = 0;
  logic held = 0;
  logic [32:0] held_value;
  int unsigned random_state = 1;

  function automatic logic random_bit();
    random_state = random_state * 1103515245 + 12345;
    return random_state[16];
  endfunction

  function automatic logic end_word(input logic [31:0] data, input logic last);
    if (!stop_sent || data !== 32'h0 || last !== 1'b1)
      return 1'b0;
    return read_received != read_expected.size() - 1 || read_expected[read_received] != 0;
  endfunction

  always @(negedge core_clk) begin
    logic ready;
    if (held && !core_in_reset) begin
      if (rd_valid !== 1'b1)
        fail("rd_valid fell without a transfer");
      else if ({rd_last, rd_data} !== held_value)
        fail("rd_data or rd_last changed without a transfer");
    end
    case (read_mode)
      READY_HIGH: ready = 1'b1;
      READY_RANDOM: ready = random_bit();
      READY_LONG_LOW: ready = low_cycles > 400 ? random_bit() | random_bit() : 1'b0;
      READY_UNTIL: ready = read_received < ready_limit;
      default: ready = 1'b0;
    endcase
    if (ready_pulses > 0) begin
      ready = 1'b1;
      ready_pulses--;
    end
    if (core_in_reset)
      ready = 1'b1;
    low_cycles++;
    rd_ready <= ready;
    held = 0;
    if (rd_valid === 1'b1 && !core_in_reset) begin
      if (!reading) begin
        fail("rd_valid outside a readout");
      end else if (ready) begin
        if (read_received == 0)
          read_first_cycle = core_cycle;
        read_last_cycle = core_cycle;
        if (end_seen) begin
          fail("readout word after the end word");
        end else if (end_word(rd_data, rd_last)) begin
          end_seen = 1;
          $display("%t end word after %0d of %0d readout words", $realtime, read_received, read_expected.size());
        end else begin
          if (read_received >= read_expected.size())
            fail("more readout words than the record holds");
          else if (rd_data !== read_expected[read_received])
            fail($sformatf("readout word %0d is %08h, expected %08h", read_received, rd_data,
                           read_expected[read_received]));
          if (rd_last !== (read_received == read_expected.size() - 1))
            fail($sformatf("rd_last is %0b at readout word %0d of %0d", rd_last, read_received,
                           read_expected.size()));
          read_received++;
        end
      end else begin
        held = 1;
        held_value = {rd_last, rd_data};
      end
    end
  end

  // Ring driver and receiver; byte i of a frame in bits 8i+7..8i
  int ring_cycle = 0;
  int frame_start [$];
  int frame_length [$];
  logic [63:0] frame_value [$];
  logic [63:0] receiving = '0;
  int receive_length = 0;
  int receive_start = 0;
  logic ring_in_reset = 1;
  logic ring_busy = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if ($isunknown(ring_out_valid) && !ring_in_reset)
      fail("unknown value on ring_out_valid");
    if (ring_in_reset && ring_out_valid === 1'b1)
      fail("ring_out_valid while the ring is in reset");
    if (ring_out_valid === 1'b1) begin
      if (receive_length == 0)
        receive_start = ring_cycle;
      if (receive_length < 8)
        receiving[8 * receive_length +: 8] = ring_out_data;
      receive_length++;
    end else if (receive_length != 0) begin
      frame_start.push_back(receive_start);
      frame_length.push_back(receive_length);
      frame_value.push_back(receiving);
      receiving = '0;
      receive_length = 0;
    end
  end

  task automatic clear_received();
    frame_start = {};
    frame_length = {};
    frame_value = {};
    receiving = '0;
    receive_length = 0;
  endtask

  task automatic send_frame(input logic [63:0] bytes, input int length, output int start, input logic immediate = 0);
    if (!immediate)
      @(negedge ring_clk);
    start = ring_cycle;
    for (int i = 0; i < length; i++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[8*i +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'h00;
  endtask

  // The node forwards with two registers, so byte 0 is sampled back three edges after it is sent
  task automatic receive_frame(input int start, input int length, output logic [63:0] bytes);
    int waited = 0;
    bytes = '0;
    while (frame_start.size() == 0 && waited < 12) begin
      @(negedge ring_clk);
      waited++;
    end
    if (frame_start.size() == 0) begin
      fail("no frame came back from the ring");
      return;
    end
    if (frame_start[0] != start + 3)
      fail($sformatf("frame came back %0d ring cycles after it was sent", frame_start[0] - start - 1));
    if (frame_length[0] != length)
      fail($sformatf("frame of %0d bytes came back with %0d", length, frame_length[0]));
    bytes = frame_value[0];
    void'(frame_start.pop_front());
    void'(frame_length.pop_front());
    void'(frame_value.pop_front());
  endtask

  task automatic ring_transfer(input logic [63:0] bytes, input int length, output logic [63:0] back);
    int start;
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1;
    send_frame(bytes, length, start);
    receive_frame(start, length, back);
    ring_busy = 0;
  endtask

  task automatic ring_access(input logic write, input logic [6:0] address, input logic [31:0] data,
                             output logic [31:0] value, output logic [7:0] status);
    logic [63:0] back;
    ring_transfer({8'h00, data, write, address, 8'h00}, 7, back);
    if (back[15:0] !== {write, address, 8'h80})
      fail($sformatf("response header %04h for address %02h", back[15:0], address));
    value = back[47:16];
    status = back[55:48];
    if (write && value !== data)
      fail($sformatf("write response changed the data at address %02h", address));
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data, input logic error_expected = 0);
    logic [31:0] value;
    logic [7:0] status;
    ring_access(1'b1, address, data, value, status);
    if (status !== {6'b0, error_expected, 1'b1})
      fail($sformatf("write to %02h returned status %02h", address, status));
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value, input logic error_expected = 0);
    logic [7:0] status;
    ring_access(1'b0, address, 32'h0, value, status);
    if (status !== {6'b0, error_expected, 1'b1})
      fail($sformatf("read of %02h returned status %02h", address, status));
  endtask

  task automatic read_check(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== expected)
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
  endtask

  logic [31:0] status_seen = '0;

  // Commands wait until the handshake is idle again, and leave the status that shows their effect
  task automatic command(input logic [31:0] bits);
    logic [31:0] value;
    ring_write(COMMAND_REGISTER, bits);
    for (int i = 0; i < 20; i++) begin
      ring_read(STATUS, value);
      status_seen = value;
      if (!value[1])
        return;
    end
    fail("command_busy stayed high");
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int tries, input string what);
    logic [31:0] value;
    for (int i = 0; i < tries; i++) begin
      ring_read(STATUS, value);
      status_seen = value;
      if ((value & mask) == expected)
        return;
    end
    fail($sformatf("timed out waiting for %s, STATUS %08h", what, value));
  endtask

  task automatic wait_index(input int index);
    while (tx_index < index)
      @(negedge core_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Resets
  task automatic start_up();
    core_rst_n = 0;
    ring_rst_n = 0;
    #(200);
    ring_rst_n = 1;
    repeat (3) @(posedge ring_clk);
    ring_in_reset = 0;
    #(37.1);
    core_rst_n = 1;
    repeat (2) @(posedge core_clk);
    core_in_reset = 0;
    wait_status(32'h201, 32'h200, 40, "the automatic apply after reset");
  endtask

  task automatic lock_lanes();
    wait_status(32'h0C, 32'h0C, 60, "lane and deskew lock");
    start_payload = 1;
    wait (payload == 1);
    $display("%t lanes locked, payload started", $realtime);
  endtask

  // Records
  int arm_latency = 30;
  int arm_issue = 0;
  int parity_seen [4][2];
  int record_words_checked = 0;

  // Arm on a ring edge of fixed phase to the core clock, at the word parity still missing for this ratio
  task automatic arm_record(input int number);
    int group = record_mode[number] == 0 ? -1 : 2 * (record_mode[number] - 1) + (record_shift[number] == 8);
    int desired = -1;
    int start;
    logic [63:0] back;
    if (group >= 0)
      desired = parity_seen[group][0] == 0 ? 0 : parity_seen[group][1] == 0 ? 1 : -1;
    if (tx_index > record_target[number] - arm_latency - 36)
      fail($sformatf("bench late for arm of record %0d (word %0d)", number, tx_index));
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1;
    forever begin
      int predicted;
      int entry;
      @(negedge ring_clk);
      predicted = tx_index + arm_latency;
      entry = predicted - record_low[number];
      if (ring_cycle % 8 != 0 || predicted < record_target[number] - 36)
        continue;
      if (desired < 0 || predicted > record_target[number] + 36 || entry >= record_candidates[number])
        break;
      if (case_memory[record_table[number] + 4 * entry] != 32'hFFFF_FFFF &&
          case_memory[record_table[number] + 4 * entry + 3] % 2 == desired)
        break;
    end
    arm_issue = tx_index;
    send_frame({8'h00, ARM_BIT, 1'b1, COMMAND_REGISTER, 8'h00}, 7, start, 1'b1);
    receive_frame(start, 7, back);
    ring_busy = 0;
    if (back[55:48] !== 8'h01)
      fail($sformatf("arm returned status %02h", back[55:48]));
  endtask

  task automatic descriptor(output logic [31:0] words [4]);
    ring_read(DESCRIPTOR0, words[0]);
    ring_read(DESCRIPTOR1, words[1]);
    ring_read(DESCRIPTOR2, words[2]);
    ring_read(DESCRIPTOR3, words[3]);
  endtask

  // Every caller has just read STATUS, so an accepted read must leave read_refused as it found it
  task automatic run_readout(input int mode);
    logic refused_before = status_seen[18];
    start_reading(mode);
    ring_write(COMMAND_REGISTER, READ);
    for (int i = 0; i < 400 && read_received < read_expected.size(); i++)
      core_cycles(50);
    if (read_received != read_expected.size())
      fail($sformatf("readout delivered %0d of %0d words", read_received, read_expected.size()));
    core_cycles(4);
    reading = 0;
    read_mode = READY_HIGH;
    wait_status(32'h80, 32'h0, 10, "readout_active to clear");
    if (!refused_before && status_seen[18])
      fail("read_refused set by a read command that was accepted");
  endtask

  task automatic start_reading(input int mode, input int limit = 0);
    read_received = 0;
    read_mode = mode;
    ready_limit = limit;
    low_cycles = 0;
    stop_sent = 0;
    end_seen = 0;
    reading = 1;
  endtask

  // The arm crosses into the core domain, so record word 0 is found from DESCRIPTOR2. The case file holds
  // the model's descriptor and readout for every start word in a window around the planned one.
  task automatic expect_record(input int number, output logic [31:0] words [4], output int start);
    int entry;
    int variant;
    int offset;
    read_expected = {};
    wait_status(32'h170, 32'h140, 400, "record done");
    descriptor(words);
    if (!base_known) begin
      fail("record finished before any trigger set the word count");
      return;
    end
    start = int'(longint'(words[2]) - base);
    arm_latency = start - arm_issue;
    entry = start - record_low[number];
    $display("%t record %0d starts at stream word %0d (arm latency %0d words)", $realtime, number, start, arm_latency);
    if (entry < 0 || entry >= record_candidates[number]) begin
      fail($sformatf("record %0d starts at word %0d, outside the model's window", number, start));
      return;
    end
    variant = case_memory[record_table[number] + 4 * entry];
    if (variant == -1) begin
      fail($sformatf("record %0d from word %0d never ends in the model", number, start));
      return;
    end
    if (words[0] !== case_memory[record_table[number] + 4 * entry + 1])
      fail($sformatf("DESCRIPTOR0 %08h, expected %08h", words[0], case_memory[record_table[number] + 4 * entry + 1]));
    if (words[1] !== case_memory[record_table[number] + 4 * entry + 2])
      fail($sformatf("DESCRIPTOR1 %08h, expected %08h", words[1], case_memory[record_table[number] + 4 * entry + 2]));

    // Name the crossing that the record took by its timestamp
    offset = case_memory[record_table[number] + 4 * entry + 3];
    if (words[3] !== words[2] + 32'(offset))
      fail($sformatf("DESCRIPTOR3 %08h, expected %08h (input word %0d of the record)", words[3], words[2] + 32'(offset),
                     offset));
    if (!timestamp_seen.exists(int'(words[3])))
      fail($sformatf("no timestamp for the trigger word %08h of record %0d", words[3], number));
    else if (timestamp_seen[int'(words[3])] != int'(words[0][26:22]))
      fail($sformatf("trigger input position %0d, timestamp position %0d", words[0][26:22],
                     timestamp_seen[int'(words[3])]));
    if (record_mode[number] != 0) begin
      int group = 2 * (record_mode[number] - 1) + (record_shift[number] == 8);
      parity_seen[group][offset % 2]++;
      $display("%t record %0d: mode %0d, ratio %0d, trigger in input word %0d since the arm", $realtime, number,
               record_mode[number], 1 << record_shift[number], offset);
    end
    for (int i = 0; i < variant_length[variant]; i++)
      read_expected.push_back(case_memory[variant_offset[variant] + i]);
  endtask

  task automatic check_record(input int number, input int mode);
    logic [31:0] words [4];
    int start;
    expect_record(number, words, start);
    if (read_expected.size() == 0)
      return;
    run_readout(mode);
    record_words_checked += read_received;
    if (test_name == "workload")
      report_rates(start, words[0], words[1]);
  endtask

  task automatic report_rates(input int start, input logic [31:0] word0, input logic [31:0] word1);
    int trigger_word = event_index[0];
    int last_word = trigger_word + int'(word1[24:16]);
    int words = last_word - start + 1;
    int cycles = tx_cycle[last_word] - tx_cycle[start] + 1;
    if (((trigger_word - start + 1) % 512) != int'(word0[8:0]))
      fail("trigger address does not match the trigger word");
    $display("FIGURE samples_per_cycle %0.2f", 32.0 * words / cycles);
    $display("FIGURE readout_words_per_cycle %0.3f", real'(read_received) / (read_last_cycle - read_first_cycle + 1));
    $display("FIGURE trigger_latency_cycles %0d", worst_latency);
  endtask

  // Output sample of a record under the reset slice map, from the stream itself
  function automatic logic [7:0] record_sample(input int start, input int address, input int position,
                                              input int mode, input int shift);
    int ratio = mode == 0 ? 1 : 1 << shift;
    int first = (32 * address + position) * ratio;
    int sum = 0;
    for (int j = 0; j < (mode == 2 ? ratio : 1); j++)
      sum += default_sample(stream_word(start + (first + j) / 32), (first + j) % 32);
    return 8'(sum / (mode == 2 ? ratio : 1));
  endfunction

  // Record with a forced trigger, from the stream itself
  // The stop crosses into the core as the arm did, so its word is expected near the stop frame plus the
  // arm latency just measured.
  task automatic forced_record(input int pre, input int post, input int stop_index, input int mode, input int shift);
    logic [31:0] words [4];
    int start;
    int ratio = mode == 0 ? 1 : 1 << shift;
    int trigger_address;
    int pre_words;
    int expected_word;
    int trigger_word;
    wait_status(32'h170, 32'h140, 400, "forced record done");
    descriptor(words);
    if (!base_known)
      fail("forced record finished before any trigger set the word count");
    start = int'(longint'(words[2]) - base);
    trigger_address = (int'(words[0][8:0]) + 511) % 512;
    expected_word = stop_index + start - arm_issue;
    while (start + (trigger_address + 256) * ratio < expected_word)
      trigger_address += 512;
    pre_words = pre < trigger_address ? pre : trigger_address;
    trigger_word = start + trigger_address * ratio;
    $display("%t forced record starts at word %0d, trigger at address %0d (input word %0d, stop sent at %0d)",
             $realtime, start, trigger_address, trigger_word, stop_index);
    $display("%t forced record holds %0d pre-trigger words", $realtime, pre_words);
    if (words[0][31:9] !== {5'b0, 5'b0, 2'b11, 2'(mode), 4'(shift), 5'b0})
      fail($sformatf("forced DESCRIPTOR0 %08h", words[0]));
    if (words[1] !== {7'b0, 9'(post), 7'b0, 9'(pre_words)})
      fail($sformatf("forced DESCRIPTOR1 %08h", words[1]));
    if (words[3] !== words[2] + 32'(trigger_address * ratio))
      fail($sformatf("forced DESCRIPTOR3 %08h, expected %08h", words[3], words[2] + 32'(trigger_address * ratio)));
    if (trigger_word + ratio <= stop_index)
      fail("forced trigger before the stop command");
    if (trigger_word > expected_word + ratio + 6)
      fail($sformatf("forced trigger at input word %0d, %0d words after the stop command at %0d", trigger_word,
                     trigger_word - stop_index, stop_index));
    read_expected = {};
    for (int address = trigger_address - pre_words; address <= trigger_address + post; address++)
      for (int bank = 0; bank < 8; bank++) begin
        logic [31:0] value;
        for (int j = 0; j < 4; j++)
          value[8*j +: 8] = record_sample(start, address <= trigger_address ? address : address - 1, 4 * bank + j,
                                          mode, shift);
        read_expected.push_back(value);
      end
    run_readout(READY_RANDOM);
  endtask

  // Stop a readout in one of three ways and check what the port delivers
  task automatic stop_readout(input int number, input int variant);
    logic [31:0] words [4];
    int start;
    int received;
    int stop_index;
    expect_record(number, words, start);
    case (variant)
      STOP_STREAMING: begin
        $display("%t stop while the readout streams", $realtime);
        start_reading(READY_HIGH);
        ring_write(COMMAND_REGISTER, READ);
        stop_sent = 1;
        ring_write(COMMAND_REGISTER, STOP);
        core_cycles(40);
        if (!end_seen || read_received >= read_expected.size())
          fail($sformatf("stop during the readout gave %0d of %0d words and %0s end word", read_received,
                         read_expected.size(), end_seen ? "an" : "no"));
      end
      STOP_LAST_HELD: begin
        $display("%t stop with the last word on offer", $realtime);
        start_reading(READY_UNTIL, read_expected.size() - 1);
        ring_write(COMMAND_REGISTER, READ);
        for (int i = 0; i < 40 && read_received < read_expected.size() - 1; i++)
          core_cycles(50);
        core_cycles(4);
        if (read_received != read_expected.size() - 1 || rd_valid !== 1'b1 || rd_last !== 1'b1)
          fail($sformatf("last word not on offer: %0d of %0d words, rd_valid %0b, rd_last %0b", read_received,
                         read_expected.size(), rd_valid, rd_last));
        stop_sent = 1;
        command(STOP);
        if ((status_seen & 32'h0020_0080) !== 32'h0020_0080 || rd_valid !== 1'b1)
          fail($sformatf("STATUS %08h, rd_valid %0b after the stop with the last word on offer", status_seen,
                         rd_valid));
        ready_pulses = 1;
        core_cycles(40);
        if (read_received != read_expected.size() || end_seen)
          fail($sformatf("stop with the last word on offer gave %0d of %0d words and %0s end word", read_received,
                         read_expected.size(), end_seen ? "an" : "no"));
      end
      default: begin
        $display("%t stop with the FIFO full and the port stalled", $realtime);
        start_reading(READY_UNTIL, 24);
        ring_write(COMMAND_REGISTER, READ);
        for (int i = 0; i < 200 && read_received < 24; i++)
          core_cycles(1);
        core_cycles(40);
        if (rd_valid !== 1'b1 || read_received != 24)
          fail($sformatf("readout stalled after %0d words with rd_valid %0b", read_received, rd_valid));
        command(ARM_BIT);
        wait_status(32'h0002_0080, 32'h0002_0080, 6, "arm_refused during the readout");
        command(CLEAR);
        received = read_received;
        stop_sent = 1;
        command(STOP);
        if ((status_seen & 32'h0026_00F0) !== 32'h0020_00C0)
          fail($sformatf("STATUS %08h after the stop with a word on offer", status_seen));
        if (rd_valid !== 1'b1)
          fail("word on offer withdrawn by the stop");

        // Take the word on offer, and leave the end word waiting
        ready_pulses = 1;
        core_cycles(4);
        if (read_received != received + 1 || end_seen)
          fail($sformatf("word on offer at the stop did not transfer alone (%0d words after it)",
                         read_received - received));
        if (rd_valid !== 1'b1 || rd_data !== 32'h0 || rd_last !== 1'b1)
          fail($sformatf("no end word after the word on offer: rd_valid %0b, rd_data %08h, rd_last %0b", rd_valid,
                         rd_data, rd_last));
        command(READ);
        if ((status_seen & 32'h0006_00F0) !== 32'h0004_00C0)
          fail($sformatf("STATUS %08h after a read with the end word left", status_seen));
        arm_issue = tx_index;
        command(ARM_BIT);
        if (status_seen[17] || !(status_seen[6:4] inside {3'd1, 3'd2}) || !status_seen[7])
          fail($sformatf("STATUS %08h after an arm with the end word left", status_seen));
        ready_pulses = 1;
        core_cycles(4);
        if (!end_seen)
          fail("end word did not transfer");
        if (read_received != received + 1)
          fail($sformatf("%0d words transferred after the stop, expected the word on offer alone",
                         read_received - received));
      end
    endcase

    // Nothing may follow the end of the readout
    core_cycles(40);
    if (rd_valid !== 1'b0)
      fail("rd_valid high after the readout ended");
    reading = 0;
    read_mode = READY_HIGH;
    wait_status(32'h80, 32'h0, 10, "readout_active to clear");
    read_check(STATUS, 32'h0020_0000, 32'h0020_0000);
    command(CLEAR);
    if (variant == STOP_HELD) begin
      stop_index = tx_index;
      ring_write(COMMAND_REGISTER, STOP);
      forced_record(params[25], params[26], stop_index, 0, 0);
      record_words_checked += read_received;
    end
  endtask

  task automatic run_actions();
    for (int i = 0; i < action_count; i++) begin
      if (action_op[i] != ARM)
        wait_index(action_at[i]);
      case (action_op[i])
        WRITE: ring_write(7'(action_a[i]), action_b[i]);
        READ_CHECK: read_check(7'(action_a[i]), action_b[i], action_c[i]);
        COMMAND: command(action_a[i]);
        ARM: arm_record(action_a[i]);
        READOUT: check_record(action_a[i], action_b[i]);
        STOP_FORCED: begin
          int stop_index;
          arm_issue = tx_index;
          ring_write(COMMAND_REGISTER, ARM_BIT);
          wait_index(tx_index + (action_c[i] & 16'hFFFF));
          stop_index = tx_index;
          ring_write(COMMAND_REGISTER, STOP);
          forced_record(action_a[i], action_b[i], stop_index, (action_c[i] >> 16) & 3, (action_c[i] >> 20) & 15);
          record_words_checked += read_received;
        end
        STOP_IDLE: begin
          logic [31:0] earlier [4], later [4];
          descriptor(earlier);
          command(STOP);
          descriptor(later);
          if (earlier != later)
            fail("stop in state done changed the descriptor");
          read_check(STATUS, 32'h170, 32'h140);
        end
        STOP_READOUT: stop_readout(action_a[i], action_b[i]);
        default: fail($sformatf("unknown action %0d", action_op[i]));
      endcase
      if (action_op[i] != ARM && tx_index > action_deadline[i])
        fail($sformatf("bench late: action %0d finished at word %0d, deadline %0d", i, tx_index, action_deadline[i]));
    end
  endtask

  task automatic finish_run();
    wait_index(stream_length + 40);
    core_cycles(40);
    if (!classify && expected_event != event_count)
      fail($sformatf("%0d of %0d triggers seen", expected_event, event_count));
    if (classify)
      $display("%t %0d triggers and timestamps classified by probe", $realtime, trigger_count);
    else
      $display("%t %0d triggers and %0d readout words checked, worst trigger latency %0d cycles", $realtime,
               trigger_count, record_words_checked, worst_latency);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 1, " ns", 12);
    load_case();
    random_state = params[17];
    lane_extra = 0;
    for (int k = 0; k < 8; k++) begin
      slip[k] = params[k];
      skew[k] = params[8 + k] == 255 ? DESKEW_DEPTH - 2 : params[8 + k];
      if (skew[k] + (slip[k] != 0) > lane_extra)
        lane_extra = skew[k] + (slip[k] != 0);
    end
    marker_period = params[16] * DESKEW_DEPTH;
    $display("%t run %s: slips %p, skews %p", $realtime, test_name, slip, skew);
    if (encoding_count != 0)
      check_encoder();
    start_up();
    case (test_name)
      "ring": ring_run();
      "lane_errors": lane_errors_run();
      "apply_reset": apply_reset_run();
      default: begin
        lock_lanes();
        fork
          run_actions();
          special_run();
        join
        if (test_name == "decimation")
          for (int group = 0; group < 4; group++)
            if (parity_seen[group][0] == 0 || parity_seen[group][1] == 0)
              fail($sformatf("mode %0d ratio %0d: triggers in even words %0d, odd words %0d", group / 2 + 1,
                             group % 2 ? 256 : 2, parity_seen[group][0], parity_seen[group][1]));
      end
    endcase
    finish_run();
  end

  // Core reset, realign and ring reset runs
  task automatic special_run();
    logic [31:0] value;
    case (test_name)
      "align": begin
        wait_index(params[20] + 20);
        command(REALIGN);
        base_known = 0;
        wait_status(32'h0C, 32'h0C, 60, "relock after realign");
        read_check(STATUS, 32'h0010_000C, 32'h0000_000C);
        read_check(LANE_STATUS, 32'hFF00_FF00, 32'h0);

        // Disparity restarts negative at realign, so the first symbols may be flagged
        command(CLEAR);
        core_cycles(400);
        read_check(LANE_STATUS, 32'hFFFF_FFFF, 32'h0000_00FF);
        read_check(STATUS, 32'h0010_000C, 32'h0000_000C);
      end
      "core_reset": begin
        wait_index(params[20] + 20);
        core_reset_pulse(1);
        wait_index(params[21] + 20);
        wait (reading == 1'b0);
        read_expected = {};
        start_reading(READY_LOW);
        ring_write(COMMAND_REGISTER, READ);
        core_cycles(60);
        if (rd_valid !== 1'b1)
          fail("readout did not start before the core reset");
        core_reset_pulse(0);
        reading = 0;
        read_mode = READY_HIGH;
        read_check(STATUS, 32'h0000_0180, 32'h0);
        ring_write(COMMAND_REGISTER, READ);
        read_check(STATUS, 32'h0004_0080, 32'h0004_0000);
      end
      "ring_reset": begin
        wait_index(params[20]);
        ring_reset_cut();
        read_check(TRIGGER, 32'hFFFF_FFFF, 32'h0002_0480);
        read_check(PRE, 32'hFFFF_FFFF, 32'd256);
        ring_read(STATUS, value);
        if (value[9] !== 1'b1 || !(value[6:4] inside {3'd1, 3'd2}))
          fail($sformatf("STATUS %08h after the ring reset, expected a configured core still recording", value));
      end
      default: ;
    endcase
  endtask

  // The first reset lands under an apply frame: the node takes the frame before it sees the core in reset,
  // so the apply is in transfer through the reset and must be withdrawn, not executed.
  // The first reset also stops the core clock while the ring writes, and is released with the clock stopped. The
  // clock restarts at the bring-up period until the automatic apply and a CLEAR have completed, so the ring side
  // takes several steps between two core edges.
  task automatic core_reset_pulse(input logic first);
    logic [31:0] value;
    real specified_period = core_period;
    if (first) begin
      logic [63:0] bytes = {8'h00, APPLY, 1'b1, COMMAND_REGISTER, 8'h00};
      logic [63:0] back;
      int start;
      while (ring_busy)
        @(negedge ring_clk);
      ring_busy = 1;
      @(negedge ring_clk);
      start = ring_cycle;
      for (int i = 0; i < 7; i++) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= bytes[8*i +: 8];
        @(negedge ring_clk);
      end
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
      #(5.0);
      core_rst_n = 0;
      core_in_reset = 1;
      core_clock_stopped = 1;
      receive_frame(start, 7, back);
      ring_busy = 0;
      if (back[55:48] !== 8'h01)
        fail($sformatf("apply frame at the core reset returned status %02h", back[55:48]));
    end else begin
      @(negedge core_clk);
      #(1.3);
      core_rst_n = 0;
      core_in_reset = 1;
    end
    $display("%t core reset asserted%s", $realtime, first ? ", core clock stopped" : "");
    wait_status(32'h1, 32'h1, 10, "core_in_reset");
    read_check(STATUS, 32'h0000_03FD, 32'h0000_0001 & 32'h0000_03FD);
    read_check(DESCRIPTOR0, 32'hFFFF_FFFF, 32'h0);
    read_check(DESCRIPTOR3, 32'hFFFF_FFFF, 32'h0);
    read_check(ID, 32'hFFFF_FFFF, 32'h4D41_0001);
    if (first) begin
      ring_write(COMMAND_REGISTER, CLEAR, 1'b1);
      ring_write(TRIGGER, 32'h0002_0682);
      for (int q = 0; q < 8; q++)
        ring_write(7'(SLICE_MAP + q), params[40 + q]);
    end

    // Release the reset, with the core clock stopped for the first
    if (first) begin
      core_rst_n = 1;
      $display("%t core reset released with the core clock stopped", $realtime);
      read_check(STATUS, 32'h0000_0001, 32'h0000_0001);
      core_period = SLOW_CORE_PERIOD;
      core_clock_stopped = 0;
      $display("%t core clock restarted at %0.1f ns", $realtime, core_period);
    end else begin
      @(negedge core_clk);
      #(2.9);
      core_rst_n = 1;
    end
    repeat (2) @(posedge core_clk);
    core_in_reset = 0;
    base_known = 0;
    timestamp_seen.delete();
    wait_status(32'h201, 32'h200, 40, "the automatic apply after the core reset");
    if (first) begin
      read_check(STATUS, 32'h0008_0000, 32'h0008_0000);
      command(CLEAR);
      read_check(STATUS, 32'h0008_0000, 32'h0);
      core_period = specified_period;
      $display("%t core clock back at %0.3f ns", $realtime, core_period);
    end
    wait_status(32'h0C, 32'h0C, 60, "relock after the core reset");
    $display("%t core running again", $realtime);
  endtask

  task automatic ring_reset_cut();
    logic [63:0] bytes = 64'h0000_0000_0055_8A00;
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1;
    @(negedge ring_clk);
    for (int i = 0; i < 7; i++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[8*i +: 8];
      @(negedge ring_clk);
      if (i == 3) begin
        #(3.3);
        ring_rst_n = 0;
        ring_in_reset = 1;
      end
    end
    ring_in_valid <= 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_busy = 0;
    release_ring_reset(1);
    $display("%t ring reset released", $realtime);
  endtask

  // Release the ring reset and send a frame at the first edge that may take it
  task automatic release_ring_reset(input logic first_frame);
    logic [31:0] value;
    @(negedge ring_clk);
    #(3.1);
    ring_rst_n = 1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_in_reset = 0;
    @(posedge ring_clk);
    clear_received();
    if (first_frame) begin
      ring_read(ID, value);
      if (value !== 32'h4D41_0001)
        fail($sformatf("ID reads %08h in the first frame after the ring reset", value));
    end
  endtask

  // Ring access run
  task automatic ring_run();
    logic [31:0] value;
    logic [63:0] back;
    int start;
    logic [31:0] masks [13] = '{32'h0003_FFFF, 32'h0000_00F3, 32'h0000_01FF, 32'h0000_01FF, 32'h0000_0001,
                               32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F,
                               32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F};
    logic [6:0] addresses [13] = '{TRIGGER, DECIMATION, PRE, POST, TRAINING, 7'h10, 7'h11, 7'h12, 7'h13,
                                   7'h14, 7'h15, 7'h16, 7'h17};
    logic [31:0] resets [13];
    resets[0] = 32'h0002_0480;
    resets[1] = 0;
    resets[2] = 256;
    resets[3] = 255;
    resets[4] = 0;
    for (int q = 0; q < 8; q++)
      resets[5 + q] = {8'(4 * ((4 * q + 3) % 8) + (4 * q + 3) / 8), 8'(4 * ((4 * q + 2) % 8) + (4 * q + 2) / 8),
                       8'(4 * ((4 * q + 1) % 8) + (4 * q + 1) / 8), 8'(4 * ((4 * q) % 8) + (4 * q) / 8)};
    lock_lanes();
    $display("%t register reset values", $realtime);
    read_check(ID, 32'hFFFF_FFFF, 32'h4D41_0001);
    read_check(COMMAND_REGISTER, 32'hFFFF_FFFF, 32'h0);
    read_check(STATUS, 32'h002F_03FF, 32'h0000_020C);
    read_check(LANE_STATUS, 32'hFF00_FFFF, 32'h0000_00FF);

    // Disparity starts negative at reset, before the lanes are aligned, so clear what lock leaves behind
    command(CLEAR);
    read_check(STATUS, 32'h003F_03FF, 32'h0000_020C);
    read_check(LANE_STATUS, 32'hFFFF_FFFF, 32'h0000_00FF);
    read_check(DESCRIPTOR0, 32'hFFFF_FFFF, 32'h0);
    read_check(DESCRIPTOR1, 32'hFFFF_FFFF, 32'h0);
    read_check(DESCRIPTOR2, 32'hFFFF_FFFF, 32'h0);
    read_check(DESCRIPTOR3, 32'hFFFF_FFFF, 32'h0);
    for (int r = 0; r < 13; r++)
      read_check(addresses[r], 32'hFFFF_FFFF, resets[r]);
    $display("%t register writes", $realtime);
    for (int r = 0; r < 13; r++) begin
      logic [31:0] pattern = 32'hA5C3_96E1 ^ (r * 32'h0101_0101);
      ring_write(addresses[r], 32'hFFFF_FFFF);
      read_check(addresses[r], 32'hFFFF_FFFF, masks[r]);
      ring_write(addresses[r], pattern);
      read_check(addresses[r], 32'hFFFF_FFFF, pattern & masks[r]);
      ring_write(addresses[r], resets[r]);
    end
    for (int address = 0; address < 8; address++)
      if (address != 1)
        ring_write(7'(address), 32'h1234_5678, 1'b1);
    read_check(ID, 32'hFFFF_FFFF, 32'h4D41_0001);
    read_check(DESCRIPTOR3, 32'hFFFF_FFFF, 32'h0);
    foreach (addresses[r])
      read_check(addresses[r], 32'hFFFF_FFFF, resets[r]);
    for (int address = 16; address < 128; address += 9)
      if (address != 8 && !(address >= 9 && address <= 12) && !(address >= 16 && address <= 23)) begin
        ring_read(7'(address), value, 1'b1);
        ring_write(7'(address), 32'hFFFF_FFFF, 1'b1);
      end
    $display("%t hop forwarding and response pass-through", $realtime);
    ring_transfer(64'h0000_0322_1188_05, 7, back);
    if (back !== 64'h0000_0322_1188_04)
      fail($sformatf("hop frame forwarded as %014h", back));
    ring_transfer(64'h0144_3322_1108_83, 7, back);
    if (back !== 64'h0144_3322_1108_83)
      fail($sformatf("response frame forwarded as %014h", back));
    ring_transfer(64'h0000_0322_1188_80, 7, back);
    if (back !== 64'h0000_0322_1188_80)
      fail($sformatf("response write frame forwarded as %014h", back));
    read_check(TRIGGER, 32'hFFFF_FFFF, resets[0]);
    $display("%t frames of the wrong length", $realtime);
    ring_transfer(64'h0000_0322_1188_00, 6, back);
    ring_transfer(64'h0000_0322_1188_00, 8, back);
    read_check(TRIGGER, 32'hFFFF_FFFF, resets[0]);
    $display("%t ring reset release and cut frames", $realtime);
    ring_reset_cut();
    read_check(TRIGGER, 32'hFFFF_FFFF, resets[0]);
    read_check(PRE, 32'hFFFF_FFFF, 32'd256);
    ring_rst_n = 0;
    ring_in_reset = 1;
    repeat (3) @(negedge ring_clk);
    @(negedge ring_clk);
    #(3.1);
    ring_rst_n = 1;
    @(negedge ring_clk);
    send_frame(64'h0000_0000_1188_00, 7, start);
    ring_in_reset = 0;
    repeat (12) @(negedge ring_clk);
    if (frame_start.size() != 0)
      fail("a frame that began before the node took input was forwarded");
    clear_received();
    read_check(TRIGGER, 32'hFFFF_FFFF, resets[0]);
    command(CLEAR);
    read_check(STATUS, 32'h003F_0002, 32'h0);
  endtask

  // Bench encoder against the model
  task automatic check_encoder();
    $display("%t bench encoder against the model", $realtime);
    for (int k = 0; k < 8; k++) begin
      logic check_negative = 1'b1;
      logic [15:0] check_state = 16'hFFFF;
      for (int w = 0; w < encoding_count; w++) begin
        int base_word = encoding_offset + 25 * w;
        logic [39:0] expected = {case_memory[base_word + 10 + 2 * k][7:0], case_memory[base_word + 9 + 2 * k]};
        logic [39:0] actual;
        if (case_memory[base_word] != 0)
          actual = encode_marker(8'(k), check_negative, check_state);
        else
          actual = encode_data(case_memory[base_word + 1 + k], check_negative, check_state);
        if (actual !== expected)
          fail($sformatf("bench encoder word %0d lane %0d: %010h, model %010h", w, k, actual, expected));
      end
    end
  endtask

  // Lane error run
  task automatic lane_errors_run();
    logic [31:0] value;
    logic saved_negative;
    logic [15:0] saved_state;
    lock_lanes();
    run_actions();
    wait_index(params[20]);
    training_pattern = 1;
    ring_write(TRAINING, 1);
    command(APPLY);
    core_cycles(200);
    command(CLEAR);
    read_check(LANE_STATUS, 32'hFFFF_FFFF, 32'h0000_00FF);
    inject_error(1, 2, 32'h0400_00FF);
    ring_write(TRAINING, 0);
    command(APPLY);
    command(CLEAR);
    read_check(LANE_STATUS, 32'hFFFF_FFFF, 32'h0000_00FF);
    inject_error(2, 5, 32'h0000_20FF);
    inject_error(3, 6, 32'h0040_00FF);
    inject_error(4, 1, 32'h0000_02FF);
    inject_error(2, 2, 32'h0000_04FF, 2);
    inject_error(2, 0, 32'h0000_01FF, 0);
    inject_error(2, 7, 32'h0000_80FF, 3);
    inject_error(6, 7, 32'h0080_00FF);
    inject_error(6, 4, 32'h0010_00FF);
    $display("%t lone marker on one lane", $realtime);
    inject_kind = 5;
    inject_lane = 3;
    wait_status(32'h0010_0000, 32'h0010_0000, 10, "deskew_error");
    wait_status(32'h0C, 32'h0C, 60, "deskew relock");
    command(CLEAR);
    read_check(STATUS, 32'h0010_000C, 32'h0000_000C);
    read_check(LANE_STATUS, 32'hFFFF_FFFF, 32'h0000_00FF);
  endtask

  task automatic inject_error(input int kind, input int lane, input logic [31:0] expected, input int symbol = 1);
    if (kind == 2 || kind == 3)
      $display("%t error kind %0d on lane %0d symbol %0d", $realtime, kind, lane, symbol);
    else
      $display("%t error kind %0d on lane %0d", $realtime, kind, lane);
    while (since_marker % marker_period < 4 || since_marker % marker_period > marker_period - 4)
      @(negedge core_clk);
    inject_symbol_index = symbol;
    inject_lane = lane;
    inject_kind = kind;
    core_cycles(60);
    for (int i = 0; i < 6; i++) begin
      logic [31:0] value;
      ring_read(LANE_STATUS, value);
      if (value != 32'h0000_00FF)
        break;
    end
    read_check(LANE_STATUS, 32'hFFFF_FFFF, expected);
    read_check(STATUS, 32'h0010_000C, 32'h0000_000C);
    command(CLEAR);
    read_check(LANE_STATUS, 32'hFFFF_FFFF, 32'h0000_00FF);
  endtask

  // Ring reset at each core cycle of an apply
  task automatic apply_reset_run();
    int in_force = 0;
    int outcomes [2] = '{0, 0};
    int iterations = params[22];
    int iteration_words = params[23];
    int probe_length = params[21];
    lock_lanes();
    classify = 1;
    for (int iteration = 0; iteration <= iterations + 1; iteration++) begin
      int target = iteration == 0 ? 0 : 1 - in_force;
      int probe_start = params[24] + (iteration + 1) * iteration_words - probe_length;
      int seen;
      wait_index(params[24] + iteration * iteration_words);
      observed_word = {};
      observed_position = {};
      observed_fraction = {};
      for (int r = 0; r < 9; r++)
        ring_write(r == 0 ? TRIGGER : 7'(SLICE_MAP + r - 1), params[32 + 9 * target + r]);
      if (iteration == 0) begin
        command(APPLY);
      end else if (iteration > iterations) begin
        ring_write(COMMAND_REGISTER, APPLY);
        ring_write(TRIGGER, params[32 + 9 * (1 - target)]);
        wait_status(32'h2, 32'h0, 10, "command_busy to clear");
      end else begin
        int start;
        send_frame({8'h00, APPLY, 1'b1, COMMAND_REGISTER, 8'h00}, 7, start);
        #(1.7 + (iteration - 1) * core_period);
        ring_rst_n = 0;
        ring_in_reset = 1;
        repeat (2) @(negedge ring_clk);
        release_ring_reset(0);
      end
      read_check(STATUS, 32'h2, 32'h0);
      if (tx_index > probe_start - 10)
        fail($sformatf("bench late: iteration %0d reached the probe at word %0d", iteration, tx_index));
      wait_index(probe_start + probe_length + 20);
      core_cycles(30);
      seen = classify_probe();
      if (seen < 0) begin
        fail($sformatf("iteration %0d: probe matches neither configuration", iteration));
        foreach (observed_word[e])
          $display("  observed word %0d position %0d fraction %0d", observed_word[e], observed_position[e],
                   observed_fraction[e]);
      end else begin
        if (seen != target && seen != in_force)
          fail($sformatf("iteration %0d: configuration %0d in force", iteration, seen));
        if (iteration > 0 && iteration <= iterations)
          outcomes[seen == target]++;
        $display("%t iteration %0d: reset %0d core cycles after the apply frame, %s configuration (%s) in force",
                 $realtime, iteration, iteration - 1, seen == target ? "new" : "old", seen ? "B" : "A");
        if (iteration > iterations && seen != target)
          fail("apply followed by a write did not commit the image");
        if (iteration > iterations)
          read_check(TRIGGER, 32'hFFFF_FFFF, params[32 + 9 * (1 - target)]);
        in_force = seen;
      end
    end
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail($sformatf("sweep gave %0d old and %0d new outcomes", outcomes[0], outcomes[1]));
  endtask

  function automatic int classify_probe();
    for (int s = 0; s < 2; s++) begin
      int offset = signature_offset[s];
      int count = case_memory[offset];
      logic match = observed_word.size() == count;
      for (int e = 0; match && e < count; e++) begin
        int relative = case_memory[offset + 1 + 2 * e] - case_memory[offset + 1];
        int packed_value = case_memory[offset + 2 + 2 * e];
        if (observed_word[e] - observed_word[0] != relative || observed_position[e] != (packed_value & 31) ||
            observed_fraction[e] != ((packed_value >> 8) & 255))
          match = 0;
      end
      if (match)
        return s;
    end
    return -1;
  endfunction

endmodule
