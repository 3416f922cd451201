--- a/rtl/top/sf_steer.v
+++ b/rtl/top/sf_steer.v
@@ -213,8 +213,10 @@
 
   assign room = (queue_count + result_count) < 4'd8;
 
-  // A late completion waiting for a free attribute read gets one bubble
-  assign start_allowed = ~issue_stop & room & ~(slot_request & (&stage_valid_q[5:2]));
+  // A late completion waiting for a free attribute read gets one bubble.
+  // None is made while one is still in stages 2 to 6, because slot_request
+  // stays high up to the edge at which the late read takes it.
+  assign start_allowed = ~issue_stop & room & ~(slot_request & (&stage_valid_q[6:2]));
 
   // ------------------------------------------------------------------
   // Selection, round robin over the entries
