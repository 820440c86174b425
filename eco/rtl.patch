diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -3,7 +3,7 @@
 module axi_regs #(
     parameter int          SLICES  = 4,
     parameter int          READERS = 4,
-    parameter logic [31:0] ID      = 32'h4353_5201
+    parameter logic [31:0] ID      = 32'h4353_5202
 ) (
     // Core clock side
     input  logic                  clk,
@@ -84,6 +84,8 @@
     logic [SLICES-1:0] ingest_stall_q;
     logic [SLICES-1:0] output_stall_q;
     logic [31:0] count [SLICES][4];
+    logic [SLICES-1:0][3:0] wrap;
+    logic        wrapped_q;
     logic [31:0] core_read;
     logic [31:0] core_read_q;
 
@@ -280,7 +282,8 @@
             .clear (clear_pulse_q),
             .enable(count_enable_q),
             .step  (nonzero_q[k]),
-            .count (count[k][0])
+            .count (count[k][0]),
+            .wrap  (wrap[k][0])
         );
 
         event_counter #(
@@ -291,7 +294,8 @@
             .clear (clear_pulse_q),
             .enable(count_enable_q),
             .step  (ingest_stall_q[k]),
-            .count (count[k][1])
+            .count (count[k][1]),
+            .wrap  (wrap[k][1])
         );
 
         event_counter #(
@@ -302,7 +306,8 @@
             .clear (clear_pulse_q),
             .enable(count_enable_q),
             .step  (bank_stall_q[k]),
-            .count (count[k][2])
+            .count (count[k][2]),
+            .wrap  (wrap[k][2])
         );
 
         event_counter #(
@@ -313,17 +318,27 @@
             .clear (clear_pulse_q),
             .enable(count_enable_q),
             .step  (output_stall_q[k]),
-            .count (count[k][3])
+            .count (count[k][3]),
+            .wrap  (wrap[k][3])
         );
 
     end
 
+    // Hold a wrap of any counter until a clear or rst_n
+    always_ff @(posedge clk) begin
+        if (!rst_n || clear_pulse_q) begin
+            wrapped_q <= 1'b0;
+        end else if (count_enable_q && |wrap) begin
+            wrapped_q <= 1'b1;
+        end
+    end
+
     // Read the core domain through the synchronous 2:1 path.
     // core_read_q loads only on core edges where axi_clk falls, so the AXI
     // domain always samples a settled value.
     always_comb begin
         if (ar_word_q == WORD_STATUS) begin
-            core_read = {30'd0, idle, core_ready};
+            core_read = {29'd0, wrapped_q, idle, core_ready};
         end else if (ar_word_q[9:4] == PAGE_COUNT) begin
             core_read = count[ar_word_q[3:2]][ar_word_q[1:0]];
         end else begin
diff -ruN a/rtl/event_counter.sv b/rtl/event_counter.sv
--- a/rtl/event_counter.sv
+++ b/rtl/event_counter.sv
@@ -9,7 +9,8 @@
     input  logic                  clear,
     input  logic                  enable,
     input  logic [STEP_WIDTH-1:0] step,
-    output logic [WIDTH-1:0]      count
+    output logic [WIDTH-1:0]      count,
+    output logic                  wrap
 );
 
     localparam int LOW_WIDTH = 8;
@@ -33,4 +34,7 @@
 
     assign count = count_q;
 
+    // Flag a wrap when bit 31 would fall, ahead of the enable and clear
+    assign wrap = count_q[WIDTH-1] & ~high_next[WIDTH-LOW_WIDTH-1];
+
 endmodule
