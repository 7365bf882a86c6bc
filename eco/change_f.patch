diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -45,7 +45,14 @@
     output logic [5:0]   inject_request_mask,
     output logic         inject_request_target,
     output logic         inject_request_buffer,
-    input  logic         inject_request_ack
+    input  logic         inject_request_ack,
+
+    input  logic         short_symbols_request,
+    input  logic [4:0]   short_symbols_held,
+    output logic         short_symbols_ack,
+    input  logic         discarded_cells_request,
+    input  logic [4:0]   discarded_cells_held,
+    output logic         discarded_cells_ack
 );
 
     localparam int BANDS = 20;
@@ -115,6 +122,8 @@
     logic        write_allowed;
     logic        write;
     logic [31:0] read_value;
+    logic        framing_listed;
+    logic [15:0] framing_read_value;
 
     assign capture = apb_psel && !(apb_penable && apb_pready);
     assign access = apb_psel && apb_penable && apb_pready;
@@ -126,10 +135,10 @@
             apb_pslverr <= 1'b0;
             write_allowed <= 1'b0;
         end else if (capture) begin
-            apb_pslverr <= !listed || refused;
-            write_allowed <= apb_pwrite && listed && !refused;
+            apb_pslverr <= (!listed || refused) && !framing_listed;
+            write_allowed <= (apb_pwrite && listed && !refused) || (apb_pwrite && framing_listed);
             if (!apb_pwrite)
-                apb_prdata <= read_value;
+                apb_prdata <= read_value | {16'd0, framing_read_value};
         end
     end
 
@@ -434,6 +443,27 @@
         assign counter[c] = count;
     end
 
+    // Count the framing events
+    // The counters decode their own addresses, and their read value and select join the response as new terms.
+    framing_registers u_framing_registers (
+        .pclk                    (pclk),
+        .rst_apb_n               (rst_apb_n),
+        .test_enable             (test_enable),
+        .apb_psel                (apb_psel),
+        .apb_penable             (apb_penable),
+        .apb_pready              (apb_pready),
+        .apb_paddr               (apb_paddr),
+        .write_allowed           (write_allowed),
+        .short_symbols_request   (short_symbols_request),
+        .short_symbols_held      (short_symbols_held),
+        .short_symbols_ack       (short_symbols_ack),
+        .discarded_cells_request (discarded_cells_request),
+        .discarded_cells_held    (discarded_cells_held),
+        .discarded_cells_ack     (discarded_cells_ack),
+        .listed                  (framing_listed),
+        .read_value              (framing_read_value)
+    );
+
     // Arm the error injection
     // A new request waits until the acknowledge of the last one has fallen.
     always_ff @(posedge pclk or negedge rst_apb_n) begin
diff -ruN a/rtl/framing_counter.sv b/rtl/framing_counter.sv
--- a/rtl/framing_counter.sv
+++ b/rtl/framing_counter.sv
@@ -0,0 +1,86 @@
+// Framing event counter, APB side
+
+module framing_counter (
+    input  logic        pclk,
+    input  logic        rst_n,
+    input  logic        test_enable,
+    input  logic        request,
+    input  logic [4:0]  held,
+    input  logic        clear,
+    output logic        ack,
+    output logic [15:0] count
+);
+
+    logic        request_synced;
+    logic        transfer;
+    logic [16:0] sum;
+    logic        low_clock;
+    logic        high_clock;
+    logic [15:0] next_count;
+    logic [7:0]  count_low;
+    logic [7:0]  count_high;
+
+    sync_bit u_sync_request (
+        .clock    (pclk),
+        .reset_n  (rst_n),
+        .data_in  (request),
+        .data_out (request_synced)
+    );
+
+    // Acknowledge the request, and take its count once
+    always_ff @(posedge pclk or negedge rst_n) begin
+        if (!rst_n) begin
+            ack <= 1'b0;
+        end else begin
+            ack <= request_synced;
+        end
+    end
+
+    assign transfer = request_synced && !ack;
+    assign sum = {1'b0, count} + {12'd0, held};
+
+    // Add the transferred count and saturate at 0xFFFF
+    // A clear in the cycle of a transfer leaves the transferred count, which may stand for many events.
+    always_comb begin
+        if (transfer && clear)
+            next_count = {11'd0, held};
+        else if (transfer)
+            next_count = sum[16] ? 16'hFFFF : sum[15:0];
+        else
+            next_count = 16'd0;
+    end
+
+    // Clock each byte behind a gate of its own, so that no gate drives more than eight registers
+    clock_gate u_gate_low (
+        .clock       (pclk),
+        .enable      (transfer || clear),
+        .test_enable (test_enable),
+        .gated_clock (low_clock)
+    );
+
+    clock_gate u_gate_high (
+        .clock       (pclk),
+        .enable      (transfer || clear),
+        .test_enable (test_enable),
+        .gated_clock (high_clock)
+    );
+
+    always_ff @(posedge low_clock or negedge rst_n) begin
+        if (!rst_n) begin
+            count_low <= 8'd0;
+        end else begin
+            count_low <= next_count[7:0];
+        end
+    end
+
+    always_ff @(posedge high_clock or negedge rst_n) begin
+        if (!rst_n) begin
+            count_high <= 8'd0;
+        end else begin
+            count_high <= next_count[15:8];
+        end
+    end
+
+    assign count = {count_high, count_low};
+
+endmodule
diff -ruN a/rtl/framing_pending.sv b/rtl/framing_pending.sv
--- a/rtl/framing_pending.sv
+++ b/rtl/framing_pending.sv
@@ -0,0 +1,74 @@
+// Framing event count, core side
+
+module framing_pending (
+    input  logic       clk,
+    input  logic       rst_n,
+    input  logic       test_enable,
+    input  logic       scan_enable,
+    input  logic       event_in,
+    input  logic       ack,
+    output logic       request,
+    output logic [4:0] held
+);
+
+    logic [4:0] pending;
+    logic       ack_synced;
+    logic       raise;
+    logic       pending_clock;
+    logic       held_clock;
+
+    sync_bit u_sync_ack (
+        .clock    (clk),
+        .reset_n  (rst_n),
+        .data_in  (ack),
+        .data_out (ack_synced)
+    );
+
+    // Raise a request once the last acknowledge has fallen
+    assign raise = !request && !ack_synced && pending != 5'd0;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            request <= 1'b0;
+        end else if (raise) begin
+            request <= 1'b1;
+        end else if (request && ack_synced) begin
+            request <= 1'b0;
+        end
+    end
+
+    // Count the events not yet sent
+    // The count moves to the held count as the request rises, and an event in that cycle starts the next count.
+    clock_gate u_pending_gate (
+        .clock       (clk),
+        .enable      (event_in || raise),
+        .test_enable (test_enable),
+        .gated_clock (pending_clock)
+    );
+
+    always_ff @(posedge pending_clock or negedge rst_n) begin
+        if (!rst_n) begin
+            pending <= 5'd0;
+        end else if (raise) begin
+            pending <= {4'd0, event_in};
+        end else if (pending != 5'd31) begin
+            pending <= pending + 5'd1;
+        end
+    end
+
+    // Hold the count while the request is high
+    // The held count has no reset and loads only as the request rises, so a core reset never changes it under an
+    // APB edge that adds it. Its gate opens for scan alone, not in reset as the other gates do, since it would
+    // otherwise load the cleared pending count through a core reset.
+    clock_gate u_held_gate (
+        .clock       (clk),
+        .enable      (raise),
+        .test_enable (scan_enable),
+        .gated_clock (held_clock)
+    );
+
+    always_ff @(posedge held_clock) begin
+        held <= pending;
+    end
+
+endmodule
diff -ruN a/rtl/framing_registers.sv b/rtl/framing_registers.sv
--- a/rtl/framing_registers.sv
+++ b/rtl/framing_registers.sv
@@ -0,0 +1,65 @@
+// Framing counter registers
+
+module framing_registers (
+    input  logic        pclk,
+    input  logic        rst_apb_n,
+    input  logic        test_enable,
+
+    input  logic        apb_psel,
+    input  logic        apb_penable,
+    input  logic        apb_pready,
+    input  logic [11:0] apb_paddr,
+    input  logic        write_allowed,
+
+    input  logic        short_symbols_request,
+    input  logic [4:0]  short_symbols_held,
+    output logic        short_symbols_ack,
+    input  logic        discarded_cells_request,
+    input  logic [4:0]  discarded_cells_held,
+    output logic        discarded_cells_ack,
+
+    output logic        listed,
+    output logic [15:0] read_value
+);
+
+    logic [9:0]  word;
+    logic        select_short_symbols;
+    logic        select_discarded_cells;
+    logic        write;
+    logic [15:0] short_symbols;
+    logic [15:0] discarded_cells;
+
+    // Decode SHORT_SYMBOLS and DISCARDED_CELLS
+    assign word = apb_paddr[11:2];
+    assign select_short_symbols = word == 10'h010;
+    assign select_discarded_cells = word == 10'h011;
+    assign listed = select_short_symbols | select_discarded_cells;
+
+    // Take the write of the access phase, as the other registers do
+    assign write = apb_psel && apb_penable && apb_pready && write_allowed;
+
+    framing_counter u_short_symbols (
+        .pclk        (pclk),
+        .rst_n       (rst_apb_n),
+        .test_enable (test_enable),
+        .request     (short_symbols_request),
+        .held        (short_symbols_held),
+        .clear       (write && select_short_symbols),
+        .ack         (short_symbols_ack),
+        .count       (short_symbols)
+    );
+
+    framing_counter u_discarded_cells (
+        .pclk        (pclk),
+        .rst_n       (rst_apb_n),
+        .test_enable (test_enable),
+        .request     (discarded_cells_request),
+        .held        (discarded_cells_held),
+        .clear       (write && select_discarded_cells),
+        .ack         (discarded_cells_ack),
+        .count       (discarded_cells)
+    );
+
+    assign read_value = ({16{select_short_symbols}} & short_symbols) | ({16{select_discarded_cells}} & discarded_cells);
+
+endmodule
diff -ruN a/rtl/input_stage.sv b/rtl/input_stage.sv
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -39,6 +39,8 @@
 
     // status
     output logic        event_framing,
+    output logic        event_short_symbol,
+    output logic        event_discard,
     output logic        core_configured
 );
 
@@ -74,6 +76,7 @@
     logic        discard_cell;
     logic        data_cell;
     logic        emit;
+    logic        framing_term;
     logic        install_at_start;
     logic        install_load;
     logic        at_last;
@@ -125,6 +128,9 @@
     assign emit = advance & (pad_cell | start_cell | data_cell);
     assign pop = advance & (start_cell | discard_cell | data_cell);
 
+    // split the framing term by the head's symbol start, which a discarded cell lacks and a short symbol's has
+    assign framing_term = advance & (discard_cell | (configured & !padding & short_symbol));
+
     // install at once when unconfigured, else at the start cell that was taken with it
     assign install_now = !configured & pend_valid;
     assign install_at_start = advance & start_cell & head_installs;
@@ -195,6 +201,8 @@
             symbol_new_config <= 1'b0;
             padding <= 1'b0;
             event_framing <= 1'b0;
+            event_short_symbol <= 1'b0;
+            event_discard <= 1'b0;
             ti_in_valid <= 1'b0;
         end else begin
             if (install_now) begin
@@ -209,7 +217,9 @@
                 flag_next_symbol <= 1'b0;
             end
             padding <= padding_next;
-            event_framing <= advance & (discard_cell | (configured & !padding & short_symbol));
+            event_framing <= framing_term;
+            event_short_symbol <= framing_term & head_sym_start;
+            event_discard <= framing_term & !head_sym_start;
             if (advance) begin
                 ti_in_valid <= emit;
             end
diff -ruN a/rtl/ofdm_ilv.sv b/rtl/ofdm_ilv.sv
--- a/rtl/ofdm_ilv.sv
+++ b/rtl/ofdm_ilv.sv
@@ -109,6 +109,14 @@
     logic         event_buffer_corrected;
     logic         event_buffer_uncorrectable;
     logic         event_framing;
+    logic         event_short_symbol;
+    logic         event_discard;
+    logic         short_symbols_request;
+    logic [4:0]   short_symbols_held;
+    logic         short_symbols_ack;
+    logic         discarded_cells_request;
+    logic [4:0]   discarded_cells_held;
+    logic         discarded_cells_ack;
     logic         core_configured;
     logic         show_configured;
     logic         show_merged;
@@ -218,6 +226,8 @@
         .ti_near_full     (ti_near_full),
         .ti_clearing      (ti_clearing),
         .event_framing    (event_framing),
+        .event_short_symbol (event_short_symbol),
+        .event_discard    (event_discard),
         .core_configured  (core_configured)
     );
 
@@ -360,7 +370,13 @@
         .inject_request_mask        (inject_request_mask),
         .inject_request_target      (inject_request_target),
         .inject_request_buffer      (inject_request_buffer),
-        .inject_request_ack         (inject_request_ack)
+        .inject_request_ack         (inject_request_ack),
+        .short_symbols_request      (short_symbols_request),
+        .short_symbols_held         (short_symbols_held),
+        .short_symbols_ack          (short_symbols_ack),
+        .discarded_cells_request    (discarded_cells_request),
+        .discarded_cells_held       (discarded_cells_held),
+        .discarded_cells_ack        (discarded_cells_ack)
     );
 
     config_apply u_config_apply (
@@ -400,6 +416,29 @@
         .show_merged        (show_merged)
     );
 
+    // framing counts towards the APB side
+    framing_pending u_short_symbols_pending (
+        .clk         (clk),
+        .rst_n       (rst_core_n),
+        .test_enable (core_gates_open),
+        .scan_enable (scan_en),
+        .event_in    (event_short_symbol),
+        .ack         (short_symbols_ack),
+        .request     (short_symbols_request),
+        .held        (short_symbols_held)
+    );
+
+    framing_pending u_discarded_cells_pending (
+        .clk         (clk),
+        .rst_n       (rst_core_n),
+        .test_enable (core_gates_open),
+        .scan_enable (scan_en),
+        .event_in    (event_discard),
+        .ack         (discarded_cells_ack),
+        .request     (discarded_cells_request),
+        .held        (discarded_cells_held)
+    );
+
     status_sync u_status_sync (
         .clk                        (clk),
         .rst_core_n                 (rst_core_n),
