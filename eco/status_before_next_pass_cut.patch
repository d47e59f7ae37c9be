Deliberate test cut, never applied to the design: the pass sequencer leaves FRAME_END
at once and raises output_start later, so the next frame's passes can end before the
output unit takes the status. eco/status_fire_test.py applies it to a copy of the
release 1.2 RTL and expects status_before_next_pass to fire.

--- a/rtl/pass_sequencer.sv
+++ b/rtl/pass_sequencer.sv
@@ -165,6 +165,7 @@
   // Output unit handshake
   logic payload_pending;
   logic packet_pending;
+  logic start_owed;
 
   // Choose the next detection
   logic detect_kind;
@@ -214,6 +215,7 @@
       payload_pending <= 1'b0;
       packet_pending <= 1'b0;
       frame_number <= '0;
+      start_owed <= 1'b0;
     end else begin
       lane_start <= 1'b0;
       gain_load_seeds <= 1'b0;
@@ -238,6 +240,14 @@
         gain_seen_busy <= 1'b0;
       end
 
+      // Start the output later, once the previous packet has left
+      if (start_owed && gain_idle && !packet_pending) begin
+        output_start <= 1'b1;
+        payload_pending <= 1'b1;
+        packet_pending <= 1'b1;
+        start_owed <= 1'b0;
+      end
+
       // Number the frames from the output start on
       if (output_start)
         frame_number <= frame_number + 16'd1;
@@ -324,12 +334,8 @@
         end
 
         FRAME_END: begin
-          if (gain_idle && !packet_pending) begin
-            output_start <= 1'b1;
-            payload_pending <= 1'b1;
-            packet_pending <= 1'b1;
-            state <= IDLE;
-          end
+          start_owed <= 1'b1;
+          state <= IDLE;
         end
 
         default: begin
