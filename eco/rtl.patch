Release 1.2: a row's end travels with its last head that carries entries

--- a/rtl/csr_slice.sv
+++ b/rtl/csr_slice.sv
@@ -256,6 +256,7 @@
     logic [1:0]                              head_window_row [READERS];
     logic [SEQ_BITS-1:0]                     head_seq        [READERS];
     logic [READERS-1:0]                      head_row_end;
+    logic [READERS-1:0]                      head_next_end;
     logic [READERS-1:0]                      head_pop;
 
     for (genvar r = 0; r < READERS; r++) begin : g_reader
@@ -284,6 +285,7 @@
             .head_window_row(head_window_row[r]),
             .head_seq       (head_seq[r]),
             .head_row_end   (head_row_end[r]),
+            .head_next_end  (head_next_end[r]),
             .head_pop       (head_pop[r])
         );
     end
@@ -380,6 +382,7 @@
         .head_window_row  (head_window_row),
         .head_seq         (head_seq),
         .head_row_end     (head_row_end),
+        .head_next_end    (head_next_end),
         .head_pop         (head_pop),
         .release_valid    (release_valid),
         .release_count    (release_count),
--- a/rtl/output_packer.sv
+++ b/rtl/output_packer.sv
@@ -19,6 +19,7 @@
     input  logic [1:0]                          head_window_row [READERS],
     input  logic [SEQ_BITS-1:0]                 head_seq        [READERS],
     input  logic [READERS-1:0]                  head_row_end,
+    input  logic [READERS-1:0]                  head_next_end,
     output logic [READERS-1:0]                  head_pop,
 
     output logic                                release_valid,
@@ -136,7 +137,9 @@
             else
                 beat_entries[OUT_ENTRY_BITS*j +: OUT_ENTRY_BITS] = shifted_b[j];
         end
-        rows_ending = {1'b0, first_found && head_row_end[first_reader]} + {1'b0, second_found && head_row_end[second_reader]};
+        // An entry head ends its row also when its row's empty end is queued behind it
+        rows_ending = {1'b0, first_found && (head_row_end[first_reader] || head_next_end[first_reader])}
+                    + {1'b0, second_found && (head_row_end[second_reader] || head_next_end[second_reader])};
         rows_total = {1'b0, rows_ended_q} + {1'b0, rows_ending};
         request_end = first_found && (rows_total == {1'b0, current_rows_m1} + 3'd1);
         beat_emit = pack_load && first_found && (request_end || beat_count != 5'd0);
--- a/rtl/row_reader.sv
+++ b/rtl/row_reader.sv
@@ -29,6 +29,7 @@
     output logic [1:0]                      head_window_row,
     output logic [SEQ_BITS-1:0]             head_seq,
     output logic                            head_row_end,
+    output logic                            head_next_end,
     input  logic                            head_pop
 );
 
@@ -144,13 +145,14 @@
     // Queue credits
     logic [3:0] credit_q;
     logic       credit_return;
+    logic       skip;
 
     always_ff @(posedge clk) begin
         if (!reset_n) begin
             credit_q <= 4'(QUEUE_CREDITS);
             credit_ok_q <= 1'b1;
         end else begin
-            credit_q <= credit_q - {3'd0, token_issue} + {3'd0, head_pop} + {3'd0, credit_return};
+            credit_q <= credit_q - {3'd0, token_issue} + {3'd0, head_pop} + {3'd0, credit_return} + {3'd0, skip};
             credit_ok_q <= (credit_q >= 4'd2) || (credit_q == 4'd1 && !token_issue);
         end
     end
@@ -305,9 +307,19 @@
     logic                  head_from_push;
     logic                  store_push;
 
+    // Show the packer an empty row end queued right behind an entry head. The
+    // two leave together, and the empty entry is dropped from the ring.
+    logic [QUEUE_BITS-1:0] behind;
+    logic                  behind_end;
+
+    assign behind = store[store_read_q];
+    assign behind_end = head_valid_q && !head_q[QUEUE_BITS-1] && store_count_q != '0
+                        && behind[QUEUE_BITS-1] && behind[WORD_ENTRIES*RENTRY_BITS +: 4] == 4'd0;
+    assign skip = head_pop && behind_end;
+
     always_comb begin
         head_free = !head_valid_q || head_pop;
-        head_from_store = head_free && store_count_q != '0;
+        head_from_store = head_free && store_count_q != '0 && !skip;
         head_from_push = head_free && store_count_q == '0 && push;
         store_push = push && !head_from_push;
     end
@@ -321,11 +333,11 @@
         end else begin
             if (head_free)
                 head_valid_q <= head_from_store || head_from_push;
-            if (head_from_store)
+            if (head_from_store || skip)
                 store_read_q <= store_read_q + 1'b1;
             if (store_push)
                 store_write_q <= store_write_q + 1'b1;
-            store_count_q <= store_count_q + {STORE_BITS'(0), store_push} - {STORE_BITS'(0), head_from_store};
+            store_count_q <= store_count_q + {STORE_BITS'(0), store_push} - {STORE_BITS'(0), head_from_store || skip};
         end
     end
 
@@ -362,6 +374,7 @@
     end
 
     assign head_valid = head_valid_q;
+    assign head_next_end = behind_end;
     assign {head_row_end, head_seq, head_window_row, head_count, head_entries} = head_q;
 
 endmodule
