--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -338,38 +338,31 @@
     end
 
     // Set and clear the interrupt status
-    // Bit 3 has no flop in this stepping and reads 0.
     logic [6:0] irq_status;
     logic [6:0] irq_mask;
     logic [6:0] irq_set;
     logic [6:0] irq_clear;
 
-    assign irq_set = {framing_pulse, apply_done && apply_error_taken, apply_done, 1'b0, buffer_corrected_pulse,
-                                        store_uncorrectable_pulse, store_corrected_pulse};
+    assign irq_set = {framing_pulse, apply_done && apply_error_taken, apply_done, buffer_uncorrectable_pulse,
+                                        buffer_corrected_pulse, store_uncorrectable_pulse, store_corrected_pulse};
     assign irq_clear = (write && select_irq_status) ? apb_pwdata[6:0] : 7'd0;
 
     always_ff @(posedge pclk or negedge rst_apb_n) begin
         if (!rst_apb_n) begin
-            irq_status[2:0] <= '0;
-            irq_status[6:4] <= '0;
+            irq_status <= '0;
         end else begin
-            irq_status[2:0] <= (irq_status[2:0] & ~irq_clear[2:0]) | irq_set[2:0];
-            irq_status[6:4] <= (irq_status[6:4] & ~irq_clear[6:4]) | irq_set[6:4];
+            irq_status <= (irq_status & ~irq_clear) | irq_set;
         end
     end
 
     always_ff @(posedge pclk or negedge rst_apb_n) begin
         if (!rst_apb_n) begin
-            irq_mask[2:0] <= '0;
-            irq_mask[6:4] <= '0;
+            irq_mask <= '0;
         end else if (write && select_irq_mask) begin
-            irq_mask[2:0] <= apb_pwdata[2:0];
-            irq_mask[6:4] <= apb_pwdata[6:4];
+            irq_mask <= apb_pwdata[6:0];
         end
     end
 
-    assign irq_status[3] = 1'b0;
-    assign irq_mask[3] = 1'b0;
     assign irq = |(irq_status & irq_mask);
 
     // Count the error events
