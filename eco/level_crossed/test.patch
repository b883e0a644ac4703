diff -ruN a/tb/meridian_acq_tb.sv b/tb/meridian_acq_tb.sv
--- a/tb/meridian_acq_tb.sv
+++ b/tb/meridian_acq_tb.sv
@@ -27,6 +27,8 @@
   localparam logic [6:0] DESCRIPTOR0 = 7'h04, DESCRIPTOR1 = 7'h05, DESCRIPTOR2 = 7'h06, DESCRIPTOR3 = 7'h07;
   localparam logic [6:0] TRIGGER = 7'h08, DECIMATION = 7'h09, PRE = 7'h0A, POST = 7'h0B, TRAINING = 7'h0C;
   localparam logic [6:0] SLICE_MAP = 7'h10;
+  localparam logic [31:0] IDENTIFIER = 32'h4D41_0002;
+  localparam logic [31:0] LEVEL_CROSSED = 32'h0040_0000;
 
   // Clocks and ports
   logic         core_clk = 0;
@@ -224,10 +226,15 @@
              path, segment_count, event_count, action_count, record_count, stream_length);
   endtask
 
+  // Words that the bench shapes itself, in place of the case's
+  logic [255:0] shaped_word [int];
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
@@ -403,6 +410,7 @@
   logic classify = 0;
   int observed_word [$], observed_position [$], observed_fraction [$];
   int timestamp_seen [int];
+  int timestamp_cycle [int];
   int pending_cycle [$], pending_event [$], pending_position [$];
   logic core_in_reset = 1;
 
@@ -476,6 +484,7 @@
             fail($sformatf("timestamp fraction %0d for word %0d, expected %0d", ts_fraction, event_index[number],
                            event_fraction[number]));
           timestamp_seen[int'(ts_word)] = ts_position;
+          timestamp_cycle[int'(ts_word)] = cycle;
         end
       end
     end
@@ -483,6 +492,26 @@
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
@@ -1182,13 +1211,19 @@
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
@@ -1202,6 +1237,10 @@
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
@@ -1237,7 +1276,7 @@
     read_check(STATUS, 32'h0000_03FD, 32'h0000_0001 & 32'h0000_03FD);
     read_check(DESCRIPTOR0, 32'hFFFF_FFFF, 32'h0);
     read_check(DESCRIPTOR3, 32'hFFFF_FFFF, 32'h0);
-    read_check(ID, 32'hFFFF_FFFF, 32'h4D41_0001);
+    read_check(ID, 32'hFFFF_FFFF, IDENTIFIER);
     if (first) begin
       ring_write(COMMAND_REGISTER, CLEAR, 1'b1);
       ring_write(TRIGGER, 32'h0002_0682);
@@ -1262,6 +1301,19 @@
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
@@ -1310,7 +1362,7 @@
     clear_received();
     if (first_frame) begin
       ring_read(ID, value);
-      if (value !== 32'h4D41_0001)
+      if (value !== IDENTIFIER)
         fail($sformatf("ID reads %08h in the first frame after the ring reset", value));
     end
   endtask
@@ -1320,6 +1372,8 @@
     logic [31:0] value;
     logic [63:0] back;
     int start;
+    int crossing;
+    int stop_index;
     logic [31:0] masks [13] = '{32'h0003_FFFF, 32'h0000_00F3, 32'h0000_01FF, 32'h0000_01FF, 32'h0000_0001,
                                32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F,
                                32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F};
@@ -1336,7 +1390,7 @@
                        8'(4 * ((4 * q + 1) % 8) + (4 * q + 1) / 8), 8'(4 * ((4 * q) % 8) + (4 * q) / 8)};
     lock_lanes();
     $display("%t register reset values", $realtime);
-    read_check(ID, 32'hFFFF_FFFF, 32'h4D41_0001);
+    read_check(ID, 32'hFFFF_FFFF, IDENTIFIER);
     read_check(COMMAND_REGISTER, 32'hFFFF_FFFF, 32'h0);
     read_check(STATUS, 32'h002F_03FF, 32'h0000_020C);
     read_check(LANE_STATUS, 32'hFF00_FFFF, 32'h0000_00FF);
@@ -1363,7 +1417,7 @@
     for (int address = 0; address < 8; address++)
       if (address != 1)
         ring_write(7'(address), 32'h1234_5678, 1'b1);
-    read_check(ID, 32'hFFFF_FFFF, 32'h4D41_0001);
+    read_check(ID, 32'hFFFF_FFFF, IDENTIFIER);
     read_check(DESCRIPTOR3, 32'hFFFF_FFFF, 32'h0);
     foreach (addresses[r])
       read_check(addresses[r], 32'hFFFF_FFFF, resets[r]);
@@ -1407,6 +1461,113 @@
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
   endtask
 
   // Bench encoder against the model
