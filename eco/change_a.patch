--- a/rtl/write_scheduler.sv
+++ b/rtl/write_scheduler.sv
@@ -146,12 +146,12 @@
     // threshold by moving that buffer's input to another tap, in metal alone.
     for (genvar b = 0; b < 8; b++) begin : g_threshold
         eco_tap u_forced_tap (
-            .data_in  (occupancy[b][WQ_DEPTH-1]),
+            .data_in  (occupancy[b][WQ_DEPTH-2]),
             .data_out (queue_forced[b])
         );
 
         eco_tap u_near_full_tap (
-            .data_in  (occupancy[b][WQ_DEPTH-2]),
+            .data_in  (occupancy[b][WQ_DEPTH-3]),
             .data_out (queue_near_full[b])
         );
     end
