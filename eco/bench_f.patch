--- a/tb/ofdm_ilv_tb.sv
+++ b/tb/ofdm_ilv_tb.sv
@@ -16,6 +16,10 @@
   // Stepping under test, as bit 3 of IRQ_MASK tells it
   localparam string STEPPING = "B";
 
+  // Stepping F framing counters
+  localparam logic [11:0] ADDR_SHORT_SYMBOLS   = 12'h040;
+  localparam logic [11:0] ADDR_DISCARDED_CELLS = 12'h044;
+
   // Stepping B interrupt bits
   localparam int          IRQ_BUFFER_UNCORRECTABLE = 3;
   localparam logic [31:0] IRQ_BITS_B               = 32'h0000_007F;
@@ -937,6 +941,12 @@
       for (int c = 0; c < 4; c++) apb_check(addresses[c], expected_count[c], $sformatf("%s, counter %0d", what, c));
     endtask
 
+    // Framing counters against the model's counts since the start of the run
+    static task check_framing_counters(string what);
+      apb_check(ADDR_SHORT_SYMBOLS, model.padded, $sformatf("%s, SHORT_SYMBOLS", what));
+      apb_check(ADDR_DISCARDED_CELLS, model.discarded, $sformatf("%s, DISCARDED_CELLS", what));
+    endtask
+
     static task read_counter(input int counter, output int value);
       logic [31:0] data;
       apb_read(ADDR_STORE_CORRECTED + 12'(4 * counter), data);
@@ -1695,6 +1705,7 @@
       run_source(50, 3);
       wait_drained();
       if (model.discarded != 20) fail($sformatf("bench: %0d cells discarded", model.discarded));
+      check_framing_counters("discarded cells");
       check_irq_status(32'h1 << IRQ_FRAMING, "discarded cells");
       check_irq("FRAMING masked");
       apb_write(ADDR_IRQ_MASK, 32'h1 << IRQ_FRAMING);
@@ -1765,6 +1776,7 @@
       apb_write(ADDR_IRQ_MASK, 32'h0);
       check_irq("everything masked");
       note($sformatf("%0d discarded, %0d padded with %0d cells", model.discarded, model.padded, model.padding_cells));
+      check_framing_counters("after framing");
       check_quiet("after framing");
     endtask
 
@@ -1861,6 +1873,8 @@
       apb_check(ADDR_BAND + 12'd76, 32'h0, "reset value");
       apb_check(ADDR_PILOT + 12'd124, 32'h0, "reset value");
       check_counters("reset value");
+      apb_check(ADDR_SHORT_SYMBOLS, 32'h0, "reset value");
+      apb_check(ADDR_DISCARDED_CELLS, 32'h0, "reset value");
 
       // Writable bits
       writable = '{ADDR_DEPTH, ADDR_SPACING, ADDR_ACTIVE, ADDR_PLC, ADDR_COUNTS, ADDR_TEST, ADDR_IRQ_MASK,
@@ -1878,8 +1892,17 @@
       apb_check(ADDR_DEPTH + 12'd2, 32'd5, "byte offset ignored");
       apb_write(ADDR_DEPTH, 32'd1);
 
+      // Framing counters, read-only, cleared by a write of any value
+      for (int f = 0; f < 2; f++) begin
+        logic [11:0] address;
+        address = f ? ADDR_DISCARDED_CELLS : ADDR_SHORT_SYMBOLS;
+        apb_write(address, 32'hFFFF_FFFF);
+        apb_read(address + 12'd2, data);
+        if (data !== 32'h0) fail($sformatf("framing counter %03x reads %08x after a write of ones", address, data));
+      end
+
       // Unlisted addresses
-      unlisted = '{12'h02C, 12'h040, 12'h0FC, 12'h150, 12'h1FC, 12'h280, 12'hFFC};
+      unlisted = '{12'h02C, 12'h048, 12'h0FC, 12'h150, 12'h1FC, 12'h280, 12'hFFC};
       foreach (unlisted[u]) begin
         apb_write(unlisted[u], 32'hFFFF_FFFF, 1);
         apb_read(unlisted[u], data, 1);
