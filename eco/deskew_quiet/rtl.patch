--- a/rtl/deskew_control.sv
+++ b/rtl/deskew_control.sv
@@ -7,6 +7,7 @@
   input  logic                     clock,
   input  logic                     reset_n,
   input  logic [LANES-1:0]         lanes_locked,
+  input  logic [LANES-1:0]         lane_marker,
   input  logic [LANES-1:0]         marker_written,
   input  logic [LANES-1:0]         read_marker,
   input  logic [LANES-1:0]         read_valid,
@@ -54,11 +55,14 @@
   // Qualify the words read
   assign deskew_valid = deskew_locked & (&read_valid);
 
-  // Count cycles without a marker
+  // Count cycles without a marker on any lane, acquiring or locked
+  // An error is found as its marker is read, up to DEPTH - 1 cycles after the write, so it must not restart the count.
+  // Markers that arrive while the deskew is locked are not written as markers, but they restart the count, so the
+  // round after an error opens only on a marker that follows DEPTH cycles without one.
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       quiet_count <= '0;
-    end else if (clear | (|marker_written)) begin
+    end else if (realign | ~all_locked | (|lane_marker)) begin
       quiet_count <= '0;
     end else if (!quiet) begin
       quiet_count <= quiet_count + 1'b1;
--- a/rtl/lane_unit.sv
+++ b/rtl/lane_unit.sv
@@ -37,11 +37,13 @@
   logic        training_mismatch;
   logic        seeded;
 
+  // Hold the lock and the candidate clear until the core is configured
+  // Words that arrive while the core waits for its configuration must not count towards a lock.
   comma_aligner u_comma_aligner (
     .clock             (clock),
     .reset_n           (reset_n),
     .lane_word         (lane_word),
-    .realign           (realign),
+    .realign           (realign | ~configured),
     .aligned_word      (aligned_word),
     .aligned_locked    (aligned_locked),
     .alignment_changed (alignment_changed)
--- a/rtl/meridian_acq.sv
+++ b/rtl/meridian_acq.sv
@@ -198,6 +198,7 @@
     .clock          (core_clk),
     .reset_n        (core_reset_n),
     .lanes_locked   (lane_locked),
+    .lane_marker    (lane_marker),
     .marker_written (marker_written),
     .read_marker    (read_marker),
     .read_valid     (read_valid),
@@ -419,6 +420,7 @@
     .code_error                        (code_error),
     .disparity_error                   (disparity_error),
     .training_error                    (training_error),
+    .trigger_valid                     (trig_valid),
     .descriptor_trigger_address        (descriptor_trigger_address),
     .descriptor_trigger_position       (descriptor_trigger_position),
     .descriptor_pre_words              (descriptor_pre_words),
--- a/rtl/status_regs.sv
+++ b/rtl/status_regs.sv
@@ -20,6 +20,7 @@
   input  logic [7:0]  code_error,
   input  logic [7:0]  disparity_error,
   input  logic [7:0]  training_error,
+  input  logic        trigger_valid,
   input  logic [8:0]  descriptor_trigger_address,
   input  logic [4:0]  descriptor_trigger_position,
   input  logic [8:0]  descriptor_pre_words,
@@ -40,6 +41,7 @@
 );
 
   typedef struct packed {
+    logic        level_crossed;
     logic [7:0]  lanes_locked;
     logic        deskew_locked;
     logic [2:0]  record_state;
@@ -81,6 +83,7 @@
   logic [7:0] code_sticky;
   logic [7:0] disparity_sticky;
   logic [7:0] training_sticky;
+  logic       level_sticky;
   logic       request_core;
   logic       snapshot_acknowledge;
   logic       snapshot_capture;
@@ -101,7 +104,7 @@
 
   // Take the revision from tie cells that metal can rewire
   revision_tie #(
-    .VALUE(8'h01)
+    .VALUE(8'h04)
   ) u_revision (
     .value(revision)
   );
@@ -123,12 +126,14 @@
       code_sticky <= 8'd0;
       disparity_sticky <= 8'd0;
       training_sticky <= 8'd0;
+      level_sticky <= 1'b0;
     end else begin
       status_sticky <= (cmd_clear ? 5'd0 : status_sticky)
                      | {readout_abandoned, deskew_error, read_refused, arm_refused, apply_refused};
       code_sticky <= (cmd_clear ? 8'd0 : code_sticky) | code_error;
       disparity_sticky <= (cmd_clear ? 8'd0 : disparity_sticky) | disparity_error;
       training_sticky <= (cmd_clear ? 8'd0 : training_sticky) | training_error;
+      level_sticky <= (cmd_clear ? 1'b0 : level_sticky) | trigger_valid;
     end
   end
 
@@ -150,6 +155,7 @@
     end else begin
       snapshot_acknowledge <= request_core;
       if (snapshot_capture) begin
+        snapshot.level_crossed <= level_sticky;
         snapshot.lanes_locked <= lanes_locked;
         snapshot.deskew_locked <= deskew_locked;
         snapshot.record_state <= record_state;
@@ -265,6 +271,7 @@
           status_read_data[18] = view.read_refused;
           status_read_data[20] = view.deskew_error;
           status_read_data[21] = view.readout_abandoned;
+          status_read_data[22] = view.level_crossed;
         end
       end
       ADDRESS_LANE_STATUS: begin
