--- a/rtl/write_scheduler.sv
+++ b/rtl/write_scheduler.sv
@@ -143,8 +143,8 @@
 
     // thresholds, taps of the thermometer occupancy
     for (genvar b = 0; b < 8; b++) begin : g_threshold
-        assign queue_forced[b] = occupancy[b][WQ_DEPTH-1];
-        assign queue_near_full[b] = occupancy[b][WQ_DEPTH-2];
+        assign queue_forced[b] = occupancy[b][WQ_DEPTH-2];
+        assign queue_near_full[b] = occupancy[b][WQ_DEPTH-3];
     end
 
     assign any_forced = |queue_forced;
