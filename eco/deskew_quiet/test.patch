--- a/tb/meridian_acq_tb.sv
+++ b/tb/meridian_acq_tb.sv
@@ -18,6 +18,9 @@
   // Core clock period for bring-up, about an eighth of the ring clock's rate and not locked to it
   localparam real SLOW_CORE_PERIOD = 397.3;
 
+  // Core clock period of a 1 MHz reference
+  localparam real REFERENCE_CORE_PERIOD = 1000.0;
+
   localparam int WRITE = 1, READ_CHECK = 2, COMMAND = 3, ARM = 4, READOUT = 5;
   localparam int STOP_FORCED = 6, STOP_IDLE = 7, STOP_READOUT = 8;
   localparam int READY_HIGH = 0, READY_RANDOM = 1, READY_LONG_LOW = 2, READY_LOW = 3, READY_UNTIL = 4;
@@ -27,6 +30,8 @@
   localparam logic [6:0] DESCRIPTOR0 = 7'h04, DESCRIPTOR1 = 7'h05, DESCRIPTOR2 = 7'h06, DESCRIPTOR3 = 7'h07;
   localparam logic [6:0] TRIGGER = 7'h08, DECIMATION = 7'h09, PRE = 7'h0A, POST = 7'h0B, TRAINING = 7'h0C;
   localparam logic [6:0] SLICE_MAP = 7'h10;
+  localparam logic [31:0] IDENTIFIER = 32'h4D41_0004;
+  localparam logic [31:0] LEVEL_CROSSED = 32'h0040_0000;
 
   // Clocks and ports
   logic         core_clk = 0;
@@ -224,10 +229,18 @@
              path, segment_count, event_count, action_count, record_count, stream_length);
   endtask
 
+  // Words that the bench shapes itself, in place of the case's
+  logic [255:0] shaped_word [int];
+
+  // Lanes that send a marker in place of a stream word
+  logic [7:0] shaped_marker [int];
+
   // Stream words in lane order, lane k in bits 32k+31..32k
   function automatic logic [255:0] stream_word(input int index);
     int segment = segment_count - 1;
     logic [255:0] word;
+    if (shaped_word.exists(index))
+      return shaped_word[index];
     for (int i = 0; i < segment_count; i++)
       if (index >= segment_start[i] && index < segment_start[i] + segment_length[i]) begin
         segment = i;
@@ -266,7 +279,10 @@
   logic payload = 0;
   logic start_payload = 0;
   int marker_period = 0;
+
+  // Words since the last marker, negative to hold the next marker back
   int since_marker = 0;
+
   logic training_pattern = 0;
   logic negative [8];
   logic [15:0] scrambler [8];
@@ -276,6 +292,12 @@
   int inject_lane = 0;
   int inject_symbol_index = 1;
 
+  // Markers sent, by lane and the core cycle in which the lane's input register takes them
+  int marker_lane [$], marker_cycle [$];
+
+  // Marker rounds of all lanes, by that cycle for a lane without skew and the stream word after them
+  int round_cycle [$], round_index [$];
+
   always @(posedge core_clk)
     core_cycle <= core_cycle + 1;
 
@@ -285,19 +307,27 @@
 
   always @(negedge core_clk) begin
     logic send_marker;
+    logic [7:0] marked;
     logic [255:0] word;
     logic [79:0] pair;
     int period;
     period = payload ? marker_period : TRAINING_PERIOD;
-    send_marker = period != 0 && since_marker % period == 0;
+    send_marker = period != 0 && since_marker >= 0 && since_marker % period == 0;
     if (!payload && start_payload && since_marker % TRAINING_PERIOD == 0) begin
       payload = 1;
       since_marker = 0;
       send_marker = marker_period != 0;
     end
+    marked = {8{send_marker}};
+    if (send_marker) begin
+      round_cycle.push_back(core_cycle + 1);
+      round_index.push_back(tx_index);
+    end
     if (!send_marker) begin
       if (payload) begin
         word = stream_word(tx_index);
+        if (shaped_marker.exists(tx_index))
+          marked = shaped_marker[tx_index];
         tx_cycle[tx_index % STREAM_WORDS] = core_cycle + 1;
         tx_index++;
       end else begin
@@ -318,7 +348,7 @@
         encoded_history[k][d] = encoded_history[k][d - 1];
       if (send_marker && inject_kind == 6 && inject_lane == k)
         encoded = encode_flipped_marker(8'(k), lane_negative, lane_state);
-      else if (send_marker)
+      else if (marked[k])
         encoded = encode_marker(8'(k), lane_negative, lane_state);
       else if (inject_kind != 0 && inject_kind != 6 && inject_lane == k)
         encoded = inject(k, word[32*k +: 32], lane_negative, lane_state);
@@ -327,6 +357,10 @@
       negative[k] = lane_negative;
       scrambler[k] = lane_state;
       encoded_history[k][0] = encoded;
+      if (marked[k]) begin
+        marker_lane.push_back(k);
+        marker_cycle.push_back(core_cycle + 1 + skew[k]);
+      end
     end
     if (inject_kind != 0 && send_marker == (inject_kind == 6))
       inject_kind = 0;
@@ -403,6 +437,7 @@
   logic classify = 0;
   int observed_word [$], observed_position [$], observed_fraction [$];
   int timestamp_seen [int];
+  int timestamp_cycle [int];
   int pending_cycle [$], pending_event [$], pending_position [$];
   logic core_in_reset = 1;
 
@@ -476,6 +511,7 @@
             fail($sformatf("timestamp fraction %0d for word %0d, expected %0d", ts_fraction, event_index[number],
                            event_fraction[number]));
           timestamp_seen[int'(ts_word)] = ts_position;
+          timestamp_cycle[int'(ts_word)] = cycle;
         end
       end
     end
@@ -483,6 +519,26 @@
       $display("%t %0d triggers seen", $realtime, trigger_count);
   end
 
+  // Shape a crossing at sample 16 of a word, under the reset slice map, that fires whatever came before
+  // it. An expected crossing joins the events that the monitor checks.
+  task automatic place_crossing(input int index, input int level, input logic expected);
+    logic [255:0] word;
+    int slot = expected_event;
+    if (index <= tx_index + 2)
+      fail($sformatf("bench late for the crossing at word %0d (word %0d)", index, tx_index));
+    for (int p = 0; p < 32; p++)
+      word[8 * (4 * (p % 8) + p / 8) +: 8] = p < 16 ? 8'h10 : 8'hC0;
+    shaped_word[index] = word;
+    if (!expected)
+      return;
+    while (slot < event_count && event_index[slot] < index)
+      slot++;
+    event_index.insert(slot, index);
+    event_position.insert(slot, 16);
+    event_fraction.insert(slot, 256 * (8'hC0 - level) / (8'hC0 - 8'h10));
+    event_count++;
+  endtask
+
   // Readout monitor
   // After a stop the readout may end early with one end word (rd_data 0, rd_last 1), which is counted
   // apart from the record words.
@@ -1140,6 +1196,26 @@
             if (parity_seen[group][0] == 0 || parity_seen[group][1] == 0)
               fail($sformatf("mode %0d ratio %0d: triggers in even words %0d, odd words %0d", group / 2 + 1,
                              group % 2 ? 256 : 2, parity_seen[group][0], parity_seen[group][1]));
+
+        // Reset again once the case's stream has ended
+        if (test_name == "core_reset" || test_name == "ring_reset") begin
+          wait_index(stream_length + 40);
+          core_cycles(40);
+        end
+        if (test_name == "core_reset") begin
+          int latency;
+          write_reset_settings();
+          early_marker_reset();
+          measure_apply_latency(latency);
+          if (latency >= 0) begin
+            apply_position_sweep(1, latency);
+            apply_position_sweep(2, latency);
+          end
+          for (int spread = 0; spread <= 2; spread++)
+            extra_marker_leads(spread);
+        end
+        if (test_name == "ring_reset")
+          ring_reset_during_apply();
       end
     endcase
     finish_run();
@@ -1182,13 +1258,19 @@
         read_check(STATUS, 32'h0004_0080, 32'h0004_0000);
       end
       "ring_reset": begin
+        // Cross the case's level of 0x7E before the record starts, so that level crossed is set at the ring reset
+        place_crossing(params[20] - 100, 8'h7E, 1'b1);
         wait_index(params[20]);
+        $display("%t level crossed before the ring reset", $realtime);
+        read_check(STATUS, LEVEL_CROSSED, LEVEL_CROSSED);
         ring_reset_cut();
         read_check(TRIGGER, 32'hFFFF_FFFF, 32'h0002_0480);
         read_check(PRE, 32'hFFFF_FFFF, 32'd256);
         ring_read(STATUS, value);
         if (value[9] !== 1'b1 || !(value[6:4] inside {3'd1, 3'd2}))
           fail($sformatf("STATUS %08h after the ring reset, expected a configured core still recording", value));
+        if (value[22] !== 1'b1)
+          fail($sformatf("STATUS %08h after the ring reset, expected level crossed kept", value));
       end
       default: ;
     endcase
@@ -1202,6 +1284,10 @@
   task automatic core_reset_pulse(input logic first);
     logic [31:0] value;
     real specified_period = core_period;
+
+    // Start with level crossed set by the traffic
+    read_check(STATUS, LEVEL_CROSSED, LEVEL_CROSSED);
+
     if (first) begin
       logic [63:0] bytes = {8'h00, APPLY, 1'b1, COMMAND_REGISTER, 8'h00};
       logic [63:0] back;
@@ -1237,7 +1323,7 @@
     read_check(STATUS, 32'h0000_03FD, 32'h0000_0001 & 32'h0000_03FD);
     read_check(DESCRIPTOR0, 32'hFFFF_FFFF, 32'h0);
     read_check(DESCRIPTOR3, 32'hFFFF_FFFF, 32'h0);
-    read_check(ID, 32'hFFFF_FFFF, 32'h4D41_0001);
+    read_check(ID, 32'hFFFF_FFFF, IDENTIFIER);
     if (first) begin
       ring_write(COMMAND_REGISTER, CLEAR, 1'b1);
       ring_write(TRIGGER, 32'h0002_0682);
@@ -1262,6 +1348,19 @@
     core_in_reset = 0;
     base_known = 0;
     timestamp_seen.delete();
+    timestamp_cycle.delete();
+
+    // Read status at the first ring edge after the reset ends, and again once bit 0 has fallen
+    ring_read(STATUS, value);
+    $display("%t STATUS %08h in the first read after the core reset", $realtime, value);
+    if (value[22])
+      fail($sformatf("STATUS %08h shows level crossed in the first read after the core reset", value));
+    wait_status(32'h1, 32'h0, 40, "the core fields after the core reset");
+    $display("%t STATUS %08h once bit 0 has fallen", $realtime, status_seen);
+    if (status_seen[2])
+      fail($sformatf("STATUS %08h shows the lanes locked before level crossed could be checked", status_seen));
+    if (status_seen[22])
+      fail($sformatf("STATUS %08h shows level crossed after the core reset", status_seen));
     wait_status(32'h201, 32'h200, 40, "the automatic apply after the core reset");
     if (first) begin
       read_check(STATUS, 32'h0008_0000, 32'h0008_0000);
@@ -1310,7 +1409,7 @@
     clear_received();
     if (first_frame) begin
       ring_read(ID, value);
-      if (value !== 32'h4D41_0001)
+      if (value !== IDENTIFIER)
         fail($sformatf("ID reads %08h in the first frame after the ring reset", value));
     end
   endtask
@@ -1320,6 +1419,8 @@
     logic [31:0] value;
     logic [63:0] back;
     int start;
+    int crossing;
+    int stop_index;
     logic [31:0] masks [13] = '{32'h0003_FFFF, 32'h0000_00F3, 32'h0000_01FF, 32'h0000_01FF, 32'h0000_0001,
                                32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F,
                                32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F};
@@ -1336,7 +1437,7 @@
                        8'(4 * ((4 * q + 1) % 8) + (4 * q + 1) / 8), 8'(4 * ((4 * q) % 8) + (4 * q) / 8)};
     lock_lanes();
     $display("%t register reset values", $realtime);
-    read_check(ID, 32'hFFFF_FFFF, 32'h4D41_0001);
+    read_check(ID, 32'hFFFF_FFFF, IDENTIFIER);
     read_check(COMMAND_REGISTER, 32'hFFFF_FFFF, 32'h0);
     read_check(STATUS, 32'h002F_03FF, 32'h0000_020C);
     read_check(LANE_STATUS, 32'hFF00_FFFF, 32'h0000_00FF);
@@ -1363,7 +1464,7 @@
     for (int address = 0; address < 8; address++)
       if (address != 1)
         ring_write(7'(address), 32'h1234_5678, 1'b1);
-    read_check(ID, 32'hFFFF_FFFF, 32'h4D41_0001);
+    read_check(ID, 32'hFFFF_FFFF, IDENTIFIER);
     read_check(DESCRIPTOR3, 32'hFFFF_FFFF, 32'h0);
     foreach (addresses[r])
       read_check(addresses[r], 32'hFFFF_FFFF, resets[r]);
@@ -1407,6 +1508,686 @@
     read_check(TRIGGER, 32'hFFFF_FFFF, resets[0]);
     command(CLEAR);
     read_check(STATUS, 32'h003F_0002, 32'h0);
+
+    // Cross the level and clear, then cross it again with no record armed
+    $display("%t level crossed with no record armed", $realtime);
+    crossing = tx_index + 40;
+    place_crossing(crossing, 8'h80, 1'b1);
+    wait_index(crossing + 100);
+    command(CLEAR);
+    read_check(STATUS, LEVEL_CROSSED | 32'h70, 32'h0);
+    crossing = tx_index + 40;
+    place_crossing(crossing, 8'h80, 1'b1);
+    wait_index(crossing + 100);
+    read_check(STATUS, LEVEL_CROSSED | 32'h70, LEVEL_CROSSED);
+
+    // Disable the trigger, then force a record and read it out
+    $display("%t level crossed through a forced record with the trigger disabled", $realtime);
+    ring_write(TRIGGER, 32'h0000_0480);
+    ring_write(PRE, 32'd8);
+    ring_write(POST, 32'd8);
+    command(APPLY);
+    arm_issue = tx_index;
+    command(ARM_BIT);
+    wait_status(32'h70, 32'h20, 10, "the record to wait for the trigger");
+    stop_index = tx_index;
+    ring_write(COMMAND_REGISTER, STOP);
+    forced_record(8, 8, stop_index, 0, 0);
+    read_check(STATUS, LEVEL_CROSSED | 32'h1F0, LEVEL_CROSSED | 32'h140);
+
+    // Clear, then cross the level with the trigger still disabled
+    $display("%t level crossed cleared, then crossings with the trigger disabled", $realtime);
+    command(CLEAR);
+    read_check(STATUS, LEVEL_CROSSED, 32'h0);
+    crossing = tx_index + 40;
+    for (int i = 0; i < 4; i++)
+      place_crossing(crossing + 8 * i, 8'h80, 1'b0);
+    wait_index(crossing + 130);
+    read_check(STATUS, LEVEL_CROSSED, 32'h0);
+
+    // Enable the trigger again and clear against a crossing
+    ring_write(TRIGGER, resets[0]);
+    command(APPLY);
+    clear_sweep();
+    extra_marker_sweep();
+  endtask
+
+  // Clear against one crossing, moved one core word at a time
+  // The CLEAR goes with an ARM, so record_start_word locates the execute cycle: a crossing in record word 0
+  // shows on trig_valid CLEAR_TO_START core cycles after it. A crossing whose trig_valid comes before the
+  // execute cycle is cleared, one in that cycle or later stays set.
+  localparam int CLEAR_TO_START = 4;
+
+  task automatic clear_sweep();
+    int wanted [$] = '{-2, -1, 0, 1, 2};
+    int latency = arm_latency;
+    for (int step = 0; step < 10 && wanted.size() != 0; step++) begin
+      int send_index;
+      int crossing;
+      int start;
+      int first;
+      int seen;
+      int execute;
+      int offset;
+      logic crossed;
+      logic [31:0] value;
+      logic [63:0] back;
+
+      // Send the clear and arm on a ring edge of fixed phase to the core clock
+      while (ring_busy)
+        @(negedge ring_clk);
+      ring_busy = 1;
+      do
+        @(negedge ring_clk);
+      while (ring_cycle % 8 != 0);
+      send_index = tx_index;
+      crossing = send_index + latency - CLEAR_TO_START + wanted[0];
+      place_crossing(crossing, 8'h80, 1'b1);
+      send_frame({8'h00, CLEAR | ARM_BIT, 1'b1, COMMAND_REGISTER, 8'h00}, 7, start, 1'b1);
+      receive_frame(start, 7, back);
+      ring_busy = 0;
+      if (back[55:48] !== 8'h01)
+        fail($sformatf("clear and arm returned status %02h", back[55:48]));
+      wait_status(32'h2, 32'h0, 20, "command_busy to clear");
+      crossed = status_seen[22];
+
+      // Force the record, so that its descriptor gives record word 0
+      command(STOP);
+      wait_status(32'h170, 32'h140, 10, "the forced record");
+      ring_read(DESCRIPTOR2, value);
+      first = int'(longint'(value) - base);
+      latency = first - send_index;
+      if (!timestamp_cycle.exists(int'(longint'(crossing) + base))) begin
+        fail($sformatf("no timestamp for the crossing at word %0d", crossing));
+        continue;
+      end
+      seen = timestamp_cycle[int'(longint'(crossing) + base)];
+      execute = seen + presented_cycle(first) - presented_cycle(crossing) - CLEAR_TO_START;
+      offset = seen - execute;
+      $display("%t crossing in word %0d, record word 0 is %0d: trig_valid %0d cycles from the clear, level crossed %0b",
+               $realtime, crossing, first, offset, crossed);
+      if (crossed !== (offset >= 0))
+        fail($sformatf("level crossed %0b with trig_valid %0d cycles from the clear", crossed, offset));
+      for (int i = 0; i < wanted.size(); i++)
+        if (wanted[i] == offset) begin
+          wanted.delete(i);
+          break;
+        end
+    end
+    foreach (wanted[i])
+      fail($sformatf("clear sweep never placed trig_valid %0d cycles from the execute cycle", wanted[i]));
+  endtask
+
+  // Lane lock and deskew around resets
+
+  // Give four entries of the reset slice map, as SLICE_MAP + quad holds them
+  function automatic logic [31:0] reset_map_quad(input int quad);
+    logic [31:0] value;
+    for (int entry = 0; entry < 4; entry++) begin
+      int position = 4 * quad + entry;
+      value[8 * entry +: 8] = 8'(4 * (position % 8) + position / 8);
+    end
+    return value;
+  endfunction
+
+  // Leave the trigger and slice map that the crossings are shaped for, ready for the automatic apply
+  task automatic write_reset_settings();
+    ring_write(TRIGGER, 32'h0002_0480);
+    for (int q = 0; q < 8; q++)
+      ring_write(7'(SLICE_MAP + q), reset_map_quad(q));
+  endtask
+
+  // Skew lane k by k mod (spread + 1) words
+  task automatic take_skews(input int spread);
+    lane_extra = 0;
+    for (int k = 0; k < 8; k++) begin
+      skew[k] = k % (spread + 1);
+      if (skew[k] + (slip[k] != 0) > lane_extra)
+        lane_extra = skew[k] + (slip[k] != 0);
+    end
+  endtask
+
+  // Hold the core in reset for six ring cycles, and return at the edge where it leaves reset
+  // With the core clock stopped through the reset and restarted at a fixed ring phase, the automatic apply takes
+  // the same number of core cycles after every reset.
+  task automatic hold_core_reset(input real period, input logic stop_clock);
+    @(negedge core_clk);
+    #(1.3);
+    core_rst_n = 0;
+    core_in_reset = 1;
+    core_clock_stopped = stop_clock;
+    core_period = period;
+    marker_lane.delete();
+    marker_cycle.delete();
+    round_cycle.delete();
+    round_index.delete();
+    repeat (6) @(posedge ring_clk);
+    if (stop_clock) begin
+      core_rst_n = 1;
+      #(RING_PERIOD / 4);
+      core_clock_stopped = 0;
+    end else begin
+      @(negedge core_clk);
+      #(2.9);
+      core_rst_n = 1;
+    end
+    repeat (2) @(posedge core_clk);
+    core_in_reset = 0;
+    base_known = 0;
+    timestamp_seen.delete();
+    timestamp_cycle.delete();
+  endtask
+
+  // Poll status until the core is configured, and fail on a lane shown locked before
+  // LANE_STATUS has no configured bit, so its lock bits count only when the next STATUS read still shows the
+  // core unconfigured. The core cycle in which STATUS came back with the core configured is returned, -1 after
+  // a failure, and the apply has executed by then.
+  task automatic watch_unconfigured(input string what, output int seen);
+    logic [31:0] value;
+    logic [31:0] lanes = '0;
+    seen = -1;
+    for (int i = 0; i < 40; i++) begin
+      ring_read(STATUS, value);
+      status_seen = value;
+      if (value[9]) begin
+        seen = core_cycle;
+        return;
+      end
+      if (value[2]) begin
+        fail($sformatf("%s: STATUS %08h shows the lanes locked before the core is configured", what, value));
+        return;
+      end
+      if (lanes[7:0] != 8'h00) begin
+        fail($sformatf("%s: LANE_STATUS %08h shows lanes locked before the core is configured (STATUS %08h after it)",
+                       what, lanes, value));
+        return;
+      end
+      ring_read(LANE_STATUS, lanes);
+    end
+    fail($sformatf("%s: timed out waiting for the automatic apply, STATUS %08h", what, value));
+  endtask
+
+  // Find the marker round that the deskew locks on after an apply executed in the given core cycle
+  // A lane counts the markers that its input register takes from the cycle before the execute cycle on, and
+  // locks on the second. A round opens when its first marker comes DESKEW_DEPTH words or more after the last
+  // marker that reached the deskew once every lane had locked.
+  function automatic int expected_round(input int execute);
+    int counted [8];
+    int locked = 0;
+    int quiet_from;
+    int low = skew[0];
+    int high = skew[0];
+    for (int k = 0; k < 8; k++) begin
+      counted[k] = 0;
+      if (skew[k] < low)
+        low = skew[k];
+      if (skew[k] > high)
+        high = skew[k];
+    end
+
+    // Lock each lane on its second marker
+    for (int i = 0; i < marker_lane.size(); i++)
+      if (marker_cycle[i] >= execute - 1 && counted[marker_lane[i]] < 2) begin
+        counted[marker_lane[i]]++;
+        if (counted[marker_lane[i]] == 2 && marker_cycle[i] > locked)
+          locked = marker_cycle[i];
+      end
+    foreach (counted[k])
+      if (counted[k] < 2)
+        return -1;
+
+    // Open the first round that follows enough words without a marker
+    quiet_from = locked;
+    for (int j = 0; j < round_cycle.size(); j++) begin
+      if (round_cycle[j] + high <= locked)
+        continue;
+      if (round_cycle[j] + low >= quiet_from + DESKEW_DEPTH)
+        return j;
+      quiet_from = round_cycle[j] + high;
+    end
+    return -1;
+  endfunction
+
+  // Find the round that every execute cycle from first to last leads to
+  // Gives -1 while a round is still to be sent, and -2 when the cycles lead to different rounds.
+  function automatic int window_round(input int first, input int last);
+    int round = expected_round(first);
+    logic differ = 0;
+    for (int execute = first + 1; execute <= last; execute++) begin
+      int other = expected_round(execute);
+      if (other < 0)
+        return -1;
+      if (other != round)
+        differ = 1;
+    end
+    if (round < 0)
+      return -1;
+    return differ ? -2 : round;
+  endfunction
+
+  // Place a crossing and take the first sample word after the lock from its timestamp
+  task automatic first_sample_word(input string what, output longint word, output logic known);
+    int crossing = tx_index + 20;
+    place_crossing(crossing, 8'h80, 1'b1);
+    wait_index(crossing + 20);
+    core_cycles(30);
+    known = base_known;
+    word = -base;
+    if (!known)
+      fail($sformatf("%s: no timestamp for the crossing at word %0d", what, crossing));
+  endtask
+
+  // Check the first sample word after the lock against the round expected, once that round has been sent
+  // The ports place the execute cycle between first and last, and every cycle between must lead to one round.
+  task automatic check_first_sample(input int first, input int last, input int release_cycle, input string what);
+    int round = window_round(first, last);
+    longint word;
+    logic known;
+    for (int i = 0; i < 100 && round == -1; i++) begin
+      core_cycles(10);
+      round = window_round(first, last);
+    end
+    if (round == -2) begin
+      fail($sformatf("%s: an apply from %0d to %0d cycles after the reset can lock on different rounds", what,
+                     first - release_cycle, last - release_cycle));
+      return;
+    end
+    if (round < 0) begin
+      fail($sformatf("%s: the lanes never saw the markers to lock on", what));
+      return;
+    end
+    first_sample_word(what, word, known);
+    if (known && word != round_index[round])
+      fail($sformatf("%s: first sample is stream word %0d, expected %0d after the round %0d cycles after the reset",
+                     what, word, round_index[round], round_cycle[round] - release_cycle));
+  endtask
+
+  // Measure the automatic apply's latency in core cycles after a reset with the core clock stopped
+  // Each reset sends a marker on every lane in cycles t and t + 1 after it, then marker rounds from 2 DESKEW_DEPTH
+  // words later. The round that the deskew locks on tells whether the apply executed before, between or after the
+  // two markers, so each reset keeps only the latencies that lead to that round. The search ends once one is left
+  // and a reset has locked the lanes on the second marker alone.
+  localparam int LEAST_LATENCY = 3, MOST_LATENCY = 48;
+
+  task automatic measure_apply_latency(output int latency);
+    int period = 2 * DESKEW_DEPTH;
+    int possible [$];
+    logic confirmed = 0;
+    latency = -1;
+    take_skews(0);
+    for (int cycles = LEAST_LATENCY; cycles <= MOST_LATENCY; cycles++)
+      possible.push_back(cycles);
+    $display("%t apply latency search at %0.3f ns, markers every %0d words", $realtime, core_period, period);
+    for (int step = 0; step < 10 && possible.size() != 0 && !confirmed; step++) begin
+      int guess = possible[possible.size() / 2];
+      int early = guess - 2;
+      int release_cycle;
+      int seen;
+      int round = -1;
+      longint word;
+      logic known;
+
+      // Send the two markers, and the rounds after them
+      hold_core_reset(core_period, 1'b1);
+      marker_period = period;
+      since_marker = -(early + period);
+      shaped_marker[tx_index + early - 1] = 8'hFF;
+      shaped_marker[tx_index + early] = 8'hFF;
+      @(negedge core_clk);
+      release_cycle = core_cycle;
+
+      // Find the round that the deskew locked on
+      watch_unconfigured("apply latency", seen);
+      wait_status(32'h0C, 32'h0C, 20, "lane and deskew lock after the core reset");
+      first_sample_word("apply latency", word, known);
+      if (!known)
+        return;
+      foreach (round_index[j])
+        if (round_index[j] == word)
+          round = j;
+      if (round < 0) begin
+        fail($sformatf("apply latency: first sample is stream word %0d, which follows no marker round", word));
+        return;
+      end
+
+      // Keep the latencies that lead to that round
+      for (int i = possible.size() - 1; i >= 0; i--)
+        if (expected_round(release_cycle + possible[i]) != round)
+          possible.delete(i);
+      confirmed = possible.size() == 1 && possible[0] == guess;
+      $display("%t markers %0d and %0d cycles after the reset, lock at the round %0d cycles after it, %0d %s left",
+               $realtime, early, early + 1, round_cycle[round] - release_cycle, possible.size(),
+               possible.size() == 1 ? $sformatf("latency (%0d)", possible[0]) :
+               $sformatf("latencies (%0d to %0d)", possible[0], possible[possible.size() - 1]));
+    end
+    if (!confirmed) begin
+      fail($sformatf("apply latency: no latency from %0d to %0d cycles fits the lock rounds seen", LEAST_LATENCY,
+                     MOST_LATENCY));
+      return;
+    end
+    latency = possible[0];
+    $display("%t apply latency %0d core cycles at %0.3f ns", $realtime, latency, core_period);
+  endtask
+
+  // Reset the core with the automatic apply at every word of a marker period, markers at the least legal spacing
+  // The apply executes the measured latency after each reset, so the first marker is placed from it.
+  task automatic apply_position_sweep(input int spread, input int latency);
+    int period = DESKEW_DEPTH + spread;
+    take_skews(spread);
+    marker_period = period;
+    $display("%t core resets with the lanes up to %0d words apart, markers every %0d words", $realtime, spread,
+             period);
+    for (int wanted = 0; wanted < period; wanted++) begin
+      int first_marker = ((latency - 1 - wanted) % period + period) % period;
+      int release_cycle;
+      int execute;
+      int seen;
+      int position;
+      string what;
+      logic [31:0] value;
+
+      // Start the marker period so that the apply lands at the wanted word
+      hold_core_reset(core_period, 1'b1);
+      since_marker = (period - first_marker) % period;
+      @(negedge core_clk);
+      release_cycle = core_cycle;
+      execute = release_cycle + latency;
+
+      // Wait for the apply and the lock
+      watch_unconfigured("apply sweep", seen);
+      wait_status(32'h0C, 32'h0C, 20, "lane and deskew lock after the core reset");
+      position = ((execute - round_cycle[round_cycle.size() - 1]) % period + period) % period;
+      what = $sformatf("apply at word %0d of %0d", position, period);
+      $display("%t apply %0d cycles after the reset, at word %0d of the marker period", $realtime, latency, position);
+      if (seen >= 0 && seen < execute)
+        fail($sformatf("%s: STATUS showed the core configured %0d cycles after the reset", what, seen - release_cycle));
+
+      // Check the lock and the first sample
+      check_first_sample(execute, execute, release_cycle, what);
+      ring_read(STATUS, value);
+      if (value[20] || value[3:2] !== 2'b11)
+        fail($sformatf("%s: STATUS %08h, expected the deskew locked without an error", what, value));
+    end
+  endtask
+
+  // Find the round that the deskew locks on after an extra marker in stream word extra, with the deskew locked
+  // The marker is found as its word leaves the buffer, ERROR_FOUND cycles after the latest lane's copy of the word
+  // reached the lane's input register, and markers that arrive before then pass as data. The deskew locks at the
+  // first round whose markers all arrive from then on and whose first marker follows at least DESKEW_DEPTH words
+  // without a marker on any lane. Gives -1 while that round is still to be sent.
+  localparam int ERROR_FOUND = 3;
+
+  function automatic int relock_round(input int extra);
+    int low = skew[0];
+    int high = skew[0];
+    int found;
+    for (int k = 0; k < 8; k++) begin
+      if (skew[k] < low)
+        low = skew[k];
+      if (skew[k] > high)
+        high = skew[k];
+    end
+    found = tx_cycle[extra % STREAM_WORDS] + high + ERROR_FOUND;
+    for (int j = 0; j < round_cycle.size(); j++) begin
+      int opening = round_cycle[j] + low;
+      int previous = -1;
+      if (opening < found)
+        continue;
+      foreach (marker_cycle[i])
+        if (marker_cycle[i] < opening && marker_cycle[i] > previous)
+          previous = marker_cycle[i];
+      if (previous < 0 || opening - previous >= DESKEW_DEPTH)
+        return j;
+    end
+    return -1;
+  endfunction
+
+  // Send one extra marker on one lane at every lead from 1 to DESKEW_DEPTH + 2 words before a round
+  // The lanes are skewed by up to spread words after a core reset. Each lead is sent on a lane of the least skew
+  // and, with skewed lanes, on one of the most. The deskew error is expected, and the round that the deskew locks
+  // at is checked through the sample words lost, which are those from the extra marker to that round.
+  task automatic extra_marker_leads(input int spread);
+    int period = 2 * DESKEW_DEPTH + 6;
+    int seen;
+    longint word;
+    logic known;
+    logic [31:0] value;
+    take_skews(spread);
+    marker_period = period;
+    $display("%t extra markers 1 to %0d words before a round, lanes up to %0d words apart, markers every %0d words",
+             $realtime, DESKEW_DEPTH + 2, spread, period);
+    hold_core_reset(core_period, 1'b1);
+    since_marker = 0;
+    watch_unconfigured("extra marker leads", seen);
+    wait_status(32'h0C, 32'h0C, 40, "lane and deskew lock after the core reset");
+    first_sample_word("extra marker leads", word, known);
+    if (!known)
+      return;
+    command(CLEAR);
+    read_check(STATUS, 32'h0010_000C, 32'h0000_000C);
+    for (int lead = 1; lead <= DESKEW_DEPTH + 2; lead++)
+      for (int late = 0; late <= (spread != 0); late++) begin
+        int lane = (spread + 1) * (lead % (8 / (spread + 1))) + (late ? spread : 0);
+        int extra;
+        int crossing;
+        int round;
+        int first;
+        string what;
+        longint previous_base = base;
+        what = $sformatf("extra marker on lane %0d (skew %0d) %0d words before a round, lanes up to %0d words apart",
+                         lane, skew[lane], lead, spread);
+
+        // Place the extra marker, and a crossing two periods after the round
+        do
+          @(posedge core_clk);
+        while (since_marker % period != 1);
+        extra = tx_index + period - 1 - lead;
+        first = tx_index + period - 1;
+        shaped_marker[extra] = 8'(1 << lane);
+        crossing = first + 2 * period + 2;
+        place_crossing(crossing, 8'h80, 1'b1);
+        base_known = 0;
+        $display("%t %s: word %0d", $realtime, what, extra);
+
+        // Check the error, the round of the relock and the samples lost
+        wait_index(crossing + 20);
+        core_cycles(30);
+        round = relock_round(extra);
+        if (round < 0 || round_index[round] > crossing)
+          fail($sformatf("%s: no round to lock at before the crossing at word %0d", what, crossing));
+        else if (!base_known)
+          fail($sformatf("%s: no timestamp for the crossing at word %0d", what, crossing));
+        else if (previous_base - base != round_index[round] - extra)
+          fail($sformatf("%s: %0d sample words lost, expected %0d for the lock at the %s round after it", what,
+                         previous_base - base, round_index[round] - extra, round_index[round] == first ? "first" :
+                         round_index[round] == first + period - 1 ? "second" : "third"));
+        else
+          $display("%t %s: lock at the round %0d words after it, %0d sample words lost", $realtime, what,
+                   round_index[round] - extra, previous_base - base);
+        ring_read(STATUS, value);
+        if ((value & 32'h0010_000C) !== 32'h0010_000C)
+          fail($sformatf("%s: STATUS %08h, expected the deskew error and the lock", what, value));
+        command(CLEAR);
+        read_check(STATUS, 32'h0010_000C, 32'h0000_000C);
+      end
+    marker_period = 0;
+  endtask
+
+  // Reset the core on a slow clock with markers in the first two words after the reset, then every 40 words
+  // The STATUS read that first shows the core configured bounds the execute cycle from above, within a few cycles
+  // at this clock rate. An apply before the early markers would lock the lanes on them, which the LANE_STATUS read
+  // reports, so the execute cycle is taken to follow them.
+  task automatic early_marker_reset();
+    logic [31:0] value;
+    logic [31:0] lanes;
+    int release_cycle;
+    int seen;
+    int first = 0;
+    real specified_period = core_period;
+    take_skews(0);
+    marker_period = 0;
+    $display("%t core reset at %0.1f ns with markers right after it", $realtime, REFERENCE_CORE_PERIOD);
+    hold_core_reset(REFERENCE_CORE_PERIOD, 1'b0);
+    marker_period = 40;
+    since_marker = 0;
+    shaped_marker[tx_index] = 8'hFF;
+    @(negedge core_clk);
+    release_cycle = core_cycle;
+
+    // Check that the early markers left every lane unlocked
+    watch_unconfigured("early markers", seen);
+    ring_read(LANE_STATUS, lanes);
+    if (lanes[7:0] !== 8'h00)
+      fail($sformatf("early markers: LANE_STATUS %08h once the core is configured, expected no lane locked", lanes));
+    wait_status(32'h0C, 32'h0C, 400, "lane and deskew lock after the early markers");
+    core_period = specified_period;
+
+    // Place the apply after the early markers and before the configured read
+    foreach (marker_cycle[i])
+      if (marker_cycle[i] < round_cycle[1])
+        first = marker_cycle[i] + 2;
+    $display("%t apply from %0d to %0d cycles after the reset, lanes locked, core clock back at %0.3f ns", $realtime,
+             first - release_cycle, seen - release_cycle, core_period);
+    if (seen >= 0)
+      check_first_sample(first, seen, release_cycle, "early markers");
+    ring_read(STATUS, value);
+    if (value[20] || value[3:2] !== 2'b11)
+      fail($sformatf("early markers: STATUS %08h, expected the deskew locked without an error", value));
+  endtask
+
+  // Reset the ring during the automatic apply after a core reset, with markers only early in the ring reset
+  // The trigger level written before each core reset is not the reset level. An apply that the ring reset cut is
+  // started again with the reset values, so the level in force tells whether the core waited unconfigured
+  // through the markers.
+  localparam logic [31:0] WRITTEN_TRIGGER = 32'h0002_04A0;
+
+  task automatic ring_reset_during_apply();
+    int outcomes [2] = '{0, 0};
+    write_reset_settings();
+    for (int step = 0; step < 30; step++) begin
+      real delay = 10.0 * step;
+      int seen;
+      int executed;
+      string what = $sformatf("ring reset %0.1f ns after the core reset", delay);
+
+      // Reset the core, then the ring while the apply is on its way
+      ring_write(TRIGGER, WRITTEN_TRIGGER);
+      marker_period = 0;
+      @(negedge core_clk);
+      #(1.3);
+      core_rst_n = 0;
+      core_in_reset = 1;
+      repeat (6) @(posedge ring_clk);
+      @(negedge ring_clk);
+      core_rst_n = 1;
+      fork
+        begin
+          repeat (2) @(posedge core_clk);
+          core_in_reset = 0;
+        end
+      join_none
+      #(delay);
+      ring_rst_n = 0;
+      ring_in_reset = 1;
+
+      // Send markers in the first half of the ring reset only
+      marker_period = 4 * DESKEW_DEPTH;
+      repeat (50) @(posedge ring_clk);
+      marker_period = 0;
+      repeat (50) @(posedge ring_clk);
+      release_ring_reset(0);
+
+      // Check the lanes until the apply, then lock them again
+      watch_unconfigured(what, seen);
+      marker_period = 4 * DESKEW_DEPTH;
+      wait_status(32'h0C, 32'h0C, 20, "lane and deskew lock after the ring reset");
+      read_check(STATUS, 32'h0010_020C, 32'h0000_020C);
+
+      // Tell from the level in force whether the apply executed before the ring reset
+      level_in_force(what, executed);
+      if (executed >= 0) begin
+        outcomes[executed]++;
+        $display("%t %s, apply %0s", $realtime, what, executed ? "executed before it" : "cut and started again");
+      end
+    end
+    if (outcomes[0] == 0 || outcomes[1] == 0)
+      fail($sformatf("ring resets cut %0d automatic applies and followed %0d", outcomes[0], outcomes[1]));
+  endtask
+
+  // Cross both levels with the trigger unchecked, and find from the fraction which level is in force
+  // Gives 1 for WRITTEN_TRIGGER, 0 for the reset level and -1 for neither.
+  task automatic level_in_force(input string what, output int written);
+    int crossing = tx_index + 20;
+    int fraction [2];
+    foreach (fraction[i])
+      fraction[i] = 256 * (8'hC0 - (i ? WRITTEN_TRIGGER[7:0] : 8'h80)) / (8'hC0 - 8'h10);
+    observed_word = {};
+    observed_position = {};
+    observed_fraction = {};
+    classify = 1;
+    place_crossing(crossing, 8'h80, 1'b0);
+    wait_index(crossing + 20);
+    core_cycles(30);
+    classify = 0;
+    written = -1;
+    if (observed_fraction.size() == 1 && observed_position[0] == 16)
+      foreach (fraction[i])
+        if (observed_fraction[0] == fraction[i])
+          written = i;
+    if (written < 0)
+      fail($sformatf("%s: %0d timestamps for the crossing, expected one at position 16 with fraction %0d or %0d",
+                     what, observed_fraction.size(), fraction[0], fraction[1]));
+  endtask
+
+  // Send one extra marker on one lane a few words before a round, with the deskew locked
+  // The deskew error is expected, and the deskew must lock again at that round, so the samples lost are exactly
+  // those from the extra marker to the round.
+  task automatic extra_marker_sweep();
+    int period = DESKEW_DEPTH + 6;
+    marker_period = period;
+    $display("%t extra markers with markers every %0d words", $realtime, period);
+    wait_index(tx_index + 4 * period);
+    command(CLEAR);
+    read_check(STATUS, 32'h0010_000C, 32'h0000_000C);
+    if (!base_known)
+      fail("extra markers: no word count known to compare with");
+    for (int lead = DESKEW_DEPTH; lead <= DESKEW_DEPTH + 2; lead++) begin
+      int lane = 2 * (lead - DESKEW_DEPTH) + 1;
+      int extra;
+      int first;
+      int crossing;
+      logic [31:0] value;
+      longint previous_base = base;
+
+      // Place the extra marker, and a crossing in the period after the round
+      do
+        @(posedge core_clk);
+      while (since_marker % period != 1);
+      extra = tx_index + period - 1 - lead;
+      first = tx_index + period - 1;
+      shaped_marker[extra] = 8'(1 << lane);
+      crossing = first + period + 2;
+      place_crossing(crossing, 8'h80, 1'b1);
+      base_known = 0;
+      $display("%t extra marker on lane %0d in word %0d, %0d words before the round", $realtime, lane, extra, lead);
+
+      // Check the error, the relock and the samples lost
+      wait_index(crossing + 20);
+      core_cycles(30);
+      if (!base_known)
+        fail($sformatf("extra marker %0d words before the round: no timestamp for the crossing at word %0d", lead,
+                       crossing));
+      else if (previous_base - base != first - extra)
+        fail($sformatf("extra marker %0d words before the round: %0d sample words lost, expected %0d", lead,
+                       previous_base - base, first - extra));
+      ring_read(STATUS, value);
+      if ((value & 32'h0010_000C) !== 32'h0010_000C)
+        fail($sformatf("extra marker %0d words before the round: STATUS %08h, expected the deskew error and the lock",
+                       lead, value));
+      command(CLEAR);
+      read_check(STATUS, 32'h0010_000C, 32'h0000_000C);
+    end
+    marker_period = 0;
   endtask
 
   // Bench encoder against the model
