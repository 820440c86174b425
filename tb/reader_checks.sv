// Row reader merge checks

package reader_checks_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Failures of every reader, by check
  int failures = 0;
  int check_failures[string];

  // Cover points, summed over every reader
  int two_head_last_reads = 0;
  int remainder_last_place = 0;
  int mid_merge_stalls = 0;
  int partial_alone_pushes = 0;
  int resets_with_partial = 0;
  int reset_clear_checks = 0;

  // Print the first few failures of each check. A check that only warns marks
  // a departure from the merge rule that loses no entry. It leaves the run
  // going, and the merge bench fails on its count.
  function automatic void report(string check, string scope, string message, bit warn_only = 0);
    failures++;
    if (check_failures.exists(check)) check_failures[check]++;
    else check_failures[check] = 1;
    if (check_failures[check] > 5) return;
    if (warn_only) $warning("CHECK FAIL %s in %s: %s", check, scope, message);
    else $error("CHECK FAIL %s in %s: %s", check, scope, message);
  endfunction

endpackage

module reader_checks
  import csr_pkg::*;
(
  input logic                   clk,
  input logic                   reset_n,
  input logic [VALUE_BANKS-1:0] bank_request,
  input logic                   granted,
  input logic                   head_valid,
  input logic [3:0]             head_count,
  input logic                   head_row_end,
  input logic                   head_next_end,
  input logic                   head_pop,
  input logic [2:0]             merge_count_q,
  input logic                   merge_flush_q,
  input logic                   issue_hold_q,
  input logic [3:0]             credit_q,
  input logic                   head_valid_q,
  input logic [3:0]             store_count_q,
  input logic                   t1_valid_q,
  input logic                   t2_valid_q,
  input logic                   t2_row_end_q,
  input logic [3:0]             kept_count,
  input logic                   push
);
  timeunit 1ns;
  timeprecision 1ps;

  // Heads as the merge rule builds them: count and row-end mark
  typedef struct packed {
    logic [3:0] count;
    logic       row_end;
  } head_t;

  head_t expected_queue[$];
  int    expected_partial;
  bit    expected_flush;
  int    row_words;
  bit    hold_due;
  bit    hold_issued;
  bit    armed = 0;
  bit    tracking = 0;
  int    reset_edges = 0;
  int    occupancy;
  bit    row_end_word;

  always_comb begin
    occupancy = int'(head_valid_q) + int'(store_count_q);
    row_end_word = t2_valid_q && t2_row_end_q;
  end

  // One cycle of the merge rule: the head queued, if any, and the partial head left
  function automatic void merge_step(input bit queue_held, output bit queued, output head_t head, output int partial_next,
                                     output bit flush_next);
    int merged_total;
    merged_total = expected_partial + int'(kept_count);
    queued = 0;
    head = '0;
    partial_next = expected_partial;
    flush_next = 0;
    if (expected_flush) begin
      queued = 1;
      head = '{4'(expected_partial), 1'b1};
      partial_next = 0;
    end else if (t2_valid_q && t2_row_end_q) begin
      queued = 1;
      if (merged_total > WORD_ENTRIES) begin
        head = '{4'(WORD_ENTRIES), 1'b0};
        partial_next = merged_total - WORD_ENTRIES;
        flush_next = 1;
      end else begin
        head = '{4'(merged_total), 1'b1};
        partial_next = 0;
      end
    end else if (t2_valid_q) begin
      if (merged_total >= WORD_ENTRIES) begin
        queued = 1;
        head = '{4'(WORD_ENTRIES), 1'b0};
        partial_next = merged_total - WORD_ENTRIES;
      end else if (!queue_held && merged_total > 0) begin
        queued = 1;
        head = '{4'(merged_total), 1'b0};
        partial_next = 0;
      end else begin
        partial_next = merged_total;
      end
    end else if (!queue_held && expected_partial > 0) begin
      queued = 1;
      head = '{4'(expected_partial), 1'b0};
      partial_next = 0;
    end
  endfunction

  always @(posedge clk) begin : checks
    head_t pushed;
    bit    spec_push;
    int    partial_next;
    bit    flush_next;

    // Reset, which must leave no partial head behind. Arm only after a reset
    // longer than the reset pipeline, whose registers start unknown.
    if (reset_n !== 1'b1) begin
      if (armed && reset_edges == 0 && merge_count_q != 3'd0) reader_checks_pkg::resets_with_partial++;
      reset_edges++;
      expected_queue.delete();
      expected_partial = 0;
      expected_flush = 0;
      row_words = 0;
      hold_due = 0;
      hold_issued = 0;
    end else if (reset_edges > 0) begin
      if (reset_edges >= 4) armed = 1;
      tracking = armed;
      reset_edges = 0;
      if (armed) reader_checks_pkg::reset_clear_checks++;
      if (armed && (merge_count_q !== 3'd0 || merge_flush_q !== 1'b0))
        reader_checks_pkg::report("reset_clears_partial", $sformatf("%m"),
                                  $sformatf("merge_count_q %0d, merge_flush_q %b after reset", merge_count_q, merge_flush_q));
    end

    if (armed && reset_n === 1'b1) begin
      // Queue and credit bounds
      if (store_count_q > 4'd8 || occupancy > QUEUE_CREDITS)
        reader_checks_pkg::report("queue_range", $sformatf("%m"),
                                  $sformatf("head_valid_q %b, store_count_q %0d", head_valid_q, store_count_q));
      if (push && occupancy >= QUEUE_CREDITS)
        reader_checks_pkg::report("push_into_full", $sformatf("%m"), $sformatf("push with %0d heads queued", occupancy));
      if (int'(credit_q) + occupancy + int'(t1_valid_q) + int'(t2_valid_q) + int'(merge_count_q != 3'd0) != QUEUE_CREDITS)
        reader_checks_pkg::report("credit_balance", $sformatf("%m"),
                                  $sformatf("credit_q %0d, queue %0d, words in flight %0d, partial head %0d", credit_q, occupancy,
                                            int'(t1_valid_q) + int'(t2_valid_q), merge_count_q));

      // One push a cycle: the remainder's cycle holds no word
      if (merge_flush_q && t2_valid_q)
        reader_checks_pkg::report("one_push_per_cycle", $sformatf("%m"), "remainder due while a word is at the merge stage");

      // No read in the slot after a row's last read, when the row had an earlier read
      if (hold_issued && t1_valid_q)
        reader_checks_pkg::report("issue_hold", $sformatf("%m"), "a word is read in a held slot");
      if (hold_due && t2_valid_q)
        reader_checks_pkg::report("issue_hold", $sformatf("%m"), "a word follows a row's last read in the next slot");
      if (t2_valid_q) begin
        hold_due = t2_row_end_q && row_words > 0;
        row_words = t2_row_end_q ? 0 : row_words + 1;
      end else begin
        hold_due = 0;
      end
      hold_issued = issue_hold_q;

      // A partial head never reaches eight
      if (t2_valid_q && !push && int'(merge_count_q) + int'(kept_count) >= WORD_ENTRIES)
        reader_checks_pkg::report("partial_below_eight", $sformatf("%m"),
                                  $sformatf("%0d held and %0d kept, nothing queued", merge_count_q, kept_count));

      // Take the heads that the packer pops
      if (head_pop && !head_valid)
        reader_checks_pkg::report("pop_without_head", $sformatf("%m"), "head_pop with no head");
      if (tracking && head_pop && head_valid) begin
        if (expected_queue.size() == 0) begin
          reader_checks_pkg::report("merge_rule_head", $sformatf("%m"), "a head is popped that the merge rule never queued");
        end else begin
          void'(expected_queue.pop_front());
          if (head_next_end) begin
            if (expected_queue.size() == 0 || expected_queue[0] != head_t'{4'd0, 1'b1}) begin
              reader_checks_pkg::report("next_end_empty", $sformatf("%m"), "the head that leaves with the popped one is not an empty row end");
              tracking = 0;
            end else begin
              void'(expected_queue.pop_front());
            end
          end
        end
      end

      // Merge rule, from the queue count registered at the start of the cycle.
      // Where only the head register's valid bit would give another outcome
      // (the cycle after an empty row end left with its entry head), report
      // it and follow the reader, so that later heads are still checked.
      if (tracking) begin
        merge_step(occupancy != 0, spec_push, pushed, partial_next, flush_next);
        if (push !== spec_push && occupancy != 0 && !head_valid_q) begin
          merge_step(1'b0, spec_push, pushed, partial_next, flush_next);
          if (push === spec_push)
            reader_checks_pkg::report("merge_decision", $sformatf("%m"),
                                      $sformatf("%0d heads queued and the head register empty: %s", occupancy,
                                                push ? "queued at once, the rule merges" : "merged"), 1'b1);
        end
        if (push !== spec_push) begin
          reader_checks_pkg::report("merge_rule_push", $sformatf("%m"),
                                    $sformatf("push %b, the merge rule gives %b (%0d held, %0d kept, %0d queued, word %b, row end %b)",
                                              push, spec_push, merge_count_q, kept_count, occupancy, t2_valid_q, t2_row_end_q));
          tracking = 0;
        end
        if (spec_push) expected_queue.push_back(pushed);
        if (t2_valid_q && t2_row_end_q && flush_next) reader_checks_pkg::two_head_last_reads++;
        if (spec_push && !t2_valid_q && !expected_flush) reader_checks_pkg::partial_alone_pushes++;
        expected_partial = partial_next;
        expected_flush = flush_next;
      end
      if (merge_flush_q && occupancy == QUEUE_CREDITS - 1) reader_checks_pkg::remainder_last_place++;
    end
  end

  // Head register, queue size and partial head against the rule, after this edge's updates
  always @(negedge clk) begin : heads
    if (armed && reset_n === 1'b1) begin
      if (bank_request != '0 && !granted && merge_count_q != 3'd0) reader_checks_pkg::mid_merge_stalls++;
      if (tracking && occupancy != expected_queue.size()) begin
        reader_checks_pkg::report("queue_size", $sformatf("%m"),
                                  $sformatf("%0d heads queued, the merge rule gives %0d", occupancy, expected_queue.size()));
        tracking = 0;
      end
      if (tracking && head_valid && (head_count !== expected_queue[0].count || head_row_end !== expected_queue[0].row_end)) begin
        reader_checks_pkg::report("merge_rule_head", $sformatf("%m"),
                                  $sformatf("head of %0d entries, row end %b; the merge rule gives %0d, row end %b", head_count,
                                            head_row_end, expected_queue[0].count, expected_queue[0].row_end));
        tracking = 0;
      end
      if (tracking && int'(merge_count_q) != expected_partial) begin
        reader_checks_pkg::report("merge_rule_partial", $sformatf("%m"),
                                  $sformatf("partial head of %0d entries, the merge rule gives %0d", merge_count_q, expected_partial));
        tracking = 0;
      end
    end
  end

endmodule

bind row_reader reader_checks u_reader_checks (
  .clk          (clk),
  .reset_n      (reset_n),
  .bank_request (bank_request),
  .granted      (granted),
  .head_valid   (head_valid),
  .head_count   (head_count),
  .head_row_end (head_row_end),
  .head_next_end(head_next_end),
  .head_pop     (head_pop),
  .merge_count_q(merge_count_q),
  .merge_flush_q(merge_flush_q),
  .issue_hold_q (issue_hold_q),
  .credit_q     (credit_q),
  .head_valid_q (head_valid_q),
  .store_count_q(store_count_q),
  .t1_valid_q   (t1_valid_q),
  .t2_valid_q   (t2_valid_q),
  .t2_row_end_q (t2_row_end_q),
  .kept_count   (kept_count),
  .push         (push)
);
