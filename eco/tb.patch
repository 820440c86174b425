Release 1.2: bench checks of the row-end packing

This patch only adds checks. The bench keeps a record of how each request
ended on each lane. The partial_rows run then reads a lone full row whose
empty end word comes after its last entry head has left, followed back to
back by a request of four empty rows and one more row. The backpressure run
holds every gather lane while four requests are taken back to back (full
rows, four empty rows, full rows again), and then holds a lone three-row
request. A held request must end with a beat that carries entries, and the
request of empty rows with exactly one beat, with COUNT 0 and LAST.

--- a/tb/csr_indexer_tb.sv
+++ b/tb/csr_indexer_tb.sv
@@ -478,6 +478,17 @@
   int ready_run[SLICES];
   int in_ready_low_seen[SLICES];
 
+  // Answers as they end, for the row-end checks
+  typedef struct {
+    int lane;
+    int number;
+    int beats;
+    int last_count;
+  } answer_t;
+
+  answer_t answers[$];
+  bit answer_log = 0;
+
   initial begin
     for (int k = 0; k < SLICES; k++) begin
       release_settle[k] = 0;
@@ -793,6 +804,14 @@
           fail($sformatf("lane %0d request %0d: LAST with %0d entries of window row %0d (row %0d) missing",
                          k, item.number, item.expected[i].size(), i, item.row_number[i]));
       end
+      if (answer_log) begin
+        answer_t answer;
+        answer.lane = k;
+        answer.number = item.number;
+        answer.beats = item.beats;
+        answer.last_count = count;
+        answers.push_back(answer);
+      end
       void'(model[k].requests.pop_front());
       model[k].completed++;
       if (model[k].requests.size() > 0) lane_activate(k, model[k].requests[0]);
@@ -2790,6 +2809,7 @@
       if (!issue_request(next_row + 1, 2, 16, 128, 1)) fail("stimulus: request after the large release refused");
       wait_requests_done(1000);
     end
+    lone_row_ends();
     finish_run();
   endtask
 
@@ -2891,6 +2911,102 @@
     finish_run();
   endtask
 
+  // Check that one request ended on every lane, with the beat count and last-beat entries given, where not negative
+  task automatic expect_ending(int number, string name, int beats, int entries);
+    for (int k = 0; k < SLICES; k++) begin
+      bit found;
+      found = 0;
+      foreach (answers[i])
+        if (answers[i].lane == k && answers[i].number == number) begin
+          found = 1;
+          if (beats >= 0 && answers[i].beats != beats)
+            fail($sformatf("lane %0d request %0d (%s): %0d beats, expected %0d", k, number, name, answers[i].beats, beats));
+          if (entries > 0 && answers[i].last_count == 0)
+            fail($sformatf("lane %0d request %0d (%s): last beat carries no entry", k, number, name));
+          if (entries == 0 && answers[i].last_count != 0)
+            fail($sformatf("lane %0d request %0d (%s): last beat carries %0d entries, expected none", k, number, name,
+                           answers[i].last_count));
+        end
+      if (!found) fail($sformatf("lane %0d request %0d (%s) never sent LAST", k, number, name));
+    end
+  endtask
+
+  // A lone row read with out_ready high has each head taken as it reaches the front of its queue, so the empty end
+  // word of a full row, read after the row's last entry head left, ends the request alone. Four empty rows follow it.
+  task automatic lone_row_ends();
+    int full;
+    int empty;
+    int number;
+    answer_log = 1;
+    full = planned_rows();
+    for (int k = 0; k < SLICES; k++) add_row(k, make_row(ROW_BEATS, 100, 1'b1));
+    empty = planned_rows();
+    for (int n = 0; n < WINDOW_ROWS_MAX; n++)
+      for (int k = 0; k < SLICES; k++) add_row(k, make_row(1, 0, 1'b1));
+    wait_ingest_done();
+    step(32);
+
+    note("lone full row, then four empty rows and the next row back to back");
+    number = request_sequence;
+    if (!issue_request(full, 1, 0, 64, plan_max_read + 1 - plan_released)) fail("stimulus: lone-row request refused");
+    if (!issue_request(empty, WINDOW_ROWS_MAX, 0, 128, 0)) fail("stimulus: empty-row request refused");
+    if (!issue_request(full, 1, 64, 64, 0)) fail("stimulus: request behind the empty rows refused");
+    wait_requests_done(2000);
+    expect_ending(number, "lone row with an empty end word", -1, 0);
+    expect_ending(number + 1, "four empty rows", 1, 0);
+    expect_ending(number + 2, "row behind the empty rows", -1, -1);
+  endtask
+
+  // Rows of eight full words in a 64-column window, each closed by an empty end word. A lane packs at most nine beats
+  // of two heads ahead of its port, in rotating reader order, so over three or four such rows no row's last entry
+  // head can leave before the port is released, and by then every reader has queued the row's empty end behind it.
+  task automatic held_row_ends();
+    int full;
+    int empty;
+    int number;
+    answer_log = 1;
+    set_threshold(8'd0);
+    for (int k = 0; k < SLICES; k++) begin
+      ingest_percent[k] = 100;
+      out_ready_percent[k] = 100;
+      out_ready_force[k] = -1;
+    end
+    full = planned_rows();
+    for (int n = 0; n < 2 * WINDOW_ROWS_MAX; n++)
+      for (int k = 0; k < SLICES; k++) add_row(k, make_row(ROW_BEATS, 100, 1'b1));
+    empty = planned_rows();
+    for (int n = 0; n < WINDOW_ROWS_MAX; n++)
+      for (int k = 0; k < SLICES; k++)
+        add_row(k, (n % 2 == 0) ? make_row(1, 0, 1'b1) : make_row_entries(generator.range(1, 120)));
+    wait_ingest_done();
+    step(32);
+
+    // Hold every lane while four requests are taken back to back, the second of rows with nothing in its window
+    note("gather held, four requests back to back");
+    for (int k = 0; k < SLICES; k++) out_ready_force[k] = 0;
+    number = request_sequence;
+    if (!issue_request(full, 4, 0, 64, plan_max_read + 1 - plan_released)) fail("stimulus: held request refused");
+    if (!issue_request(empty, 4, 128, 64, 0)) fail("stimulus: empty-row request refused");
+    if (!issue_request(full, 4, 64, 64, 0)) fail("stimulus: request behind the empty rows refused");
+    if (!issue_request(full + 4, 3, 128, 64, 0)) fail("stimulus: fourth request refused");
+    step(200);
+    for (int k = 0; k < SLICES; k++) out_ready_force[k] = -1;
+    wait_requests_done(2000);
+    expect_ending(number, "held four-row request", -1, 1);
+    expect_ending(number + 1, "four empty rows behind another request", 1, 0);
+    expect_ending(number + 2, "request behind the empty rows", -1, -1);
+    expect_ending(number + 3, "fourth request", -1, -1);
+
+    note("gather held, one three-row request");
+    for (int k = 0; k < SLICES; k++) out_ready_force[k] = 0;
+    number = request_sequence;
+    if (!issue_request(full + 4, 3, 64, 64, 0)) fail("stimulus: held three-row request refused");
+    step(200);
+    for (int k = 0; k < SLICES; k++) out_ready_force[k] = -1;
+    wait_requests_done(2000);
+    expect_ending(number, "held three-row request", -1, 1);
+  endtask
+
   // Random gather back-pressure, with threshold changes between rows
   task automatic test_backpressure();
     logic [7:0] thresholds[6] = '{8'd0, 8'd60, 8'd128, 8'd200, 8'd255, 8'd17};
@@ -2920,6 +3036,7 @@
     note($sformatf("%0d beats in the 16 cycles after a threshold window held values that the two thresholds judge differently",
                    threshold_edge_beats));
     if (threshold_edge_beats == 0) fail("no beat tested a threshold change just after its window");
+    held_row_ends();
     finish_run();
   endtask
 
