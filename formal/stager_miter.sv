// Write stager against a mutated copy

module stager_miter
    import csr_pkg::*;
(
    input logic                        reset_n,
    input logic                        take_valid,
    input logic                        take_row_end,
    input logic                        in_ready_now,
    input logic                        pack_valid,
    input logic [LANES*ENTRY_BITS-1:0] pack_entries,
    input logic [5:0]                  pack_base,
    input logic [5:0]                  pack_span,
    input logic [2:0]                  pack_new_words,
    input logic [2:0]                  pack_alloc_words,
    input logic                        pack_row_end,
    input logic [POINTER_BITS-1:0]     pack_pointer,
    input logic [5:0]                  pack_row_words,
    input logic                        release_valid,
    input logic [7:0]                  release_count
);

    logic clk;
    logic first_step;

    formal_clock u_clock (.clk, .first_step);
    formal_stable u_stable (.clk, .value(4096'({reset_n, take_valid, take_row_end, in_ready_now, pack_valid,
        pack_entries, pack_base, pack_span, pack_new_words, pack_alloc_words, pack_row_end, pack_pointer,
        pack_row_words, release_valid, release_count})));

    always_comb begin
        if (first_step)
            assume (!reset_n);
    end

    // Two copies, in one start state, with the same inputs
    logic                                   in_ready_next   [2];
    logic [VALUE_BANKS-1:0]                 word_write      [2];
    logic [VALUE_BANKS*VALUE_ADDR_BITS-1:0] word_address    [2];
    logic [VALUE_BANKS*WORD_BITS-1:0]       word_data       [2];
    logic [1:0]                             pointer_write   [2];
    logic [POINTER_ADDR_BITS-1:0]           pointer_address [2];
    logic [POINTER_BITS-1:0]                pointer_data    [2];
    logic [7:0]                             complete_rows   [2];
    logic [ROW_BITS-1:0]                    oldest_row      [2];
    logic                                   release_ready   [2];
    logic [7:0]                             release_settled [2];

    write_stager u_original (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (1'b0),
        .take_valid      (take_valid),
        .take_row_end    (take_row_end),
        .in_ready_now    (in_ready_now),
        .in_ready_next   (in_ready_next[0]),
        .pack_valid      (pack_valid),
        .pack_entries    (pack_entries),
        .pack_base       (pack_base),
        .pack_span       (pack_span),
        .pack_new_words  (pack_new_words),
        .pack_alloc_words(pack_alloc_words),
        .pack_row_end    (pack_row_end),
        .pack_pointer    (pack_pointer),
        .pack_row_words  (pack_row_words),
        .word_write      (word_write[0]),
        .word_address    (word_address[0]),
        .word_data       (word_data[0]),
        .pointer_write   (pointer_write[0]),
        .pointer_address (pointer_address[0]),
        .pointer_data    (pointer_data[0]),
        .complete_rows   (complete_rows[0]),
        .oldest_row      (oldest_row[0]),
        .release_valid   (release_valid),
        .release_count   (release_count),
        .release_ready   (release_ready[0]),
        .release_settled (release_settled[0])
    );

    write_stager_mutant u_mutant (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (1'b0),
        .take_valid      (take_valid),
        .take_row_end    (take_row_end),
        .in_ready_now    (in_ready_now),
        .in_ready_next   (in_ready_next[1]),
        .pack_valid      (pack_valid),
        .pack_entries    (pack_entries),
        .pack_base       (pack_base),
        .pack_span       (pack_span),
        .pack_new_words  (pack_new_words),
        .pack_alloc_words(pack_alloc_words),
        .pack_row_end    (pack_row_end),
        .pack_pointer    (pack_pointer),
        .pack_row_words  (pack_row_words),
        .word_write      (word_write[1]),
        .word_address    (word_address[1]),
        .word_data       (word_data[1]),
        .pointer_write   (pointer_write[1]),
        .pointer_address (pointer_address[1]),
        .pointer_data    (pointer_data[1]),
        .complete_rows   (complete_rows[1]),
        .oldest_row      (oldest_row[1]),
        .release_valid   (release_valid),
        .release_count   (release_count),
        .release_ready   (release_ready[1]),
        .release_settled (release_settled[1])
    );

    // Registers outside the ring, the queue waits and the clock gates
    logic same_core;

    assign same_core =
        u_original.d_valid_q == u_mutant.d_valid_q &&
        u_original.d_mask_q == u_mutant.d_mask_q &&
        u_original.d_word_q == u_mutant.d_word_q &&
        u_original.d_new_words_q == u_mutant.d_new_words_q &&
        u_original.d_alloc_words_q == u_mutant.d_alloc_words_q &&
        u_original.d_row_end_q == u_mutant.d_row_end_q &&
        u_original.d_row_words_q == u_mutant.d_row_words_q &&
        u_original.d_pointer_q == u_mutant.d_pointer_q &&
        u_original.d_entries == u_mutant.d_entries &&
        u_original.pending_q == u_mutant.pending_q &&
        u_original.write_word_q == u_mutant.write_word_q &&
        u_original.word_write == u_mutant.word_write &&
        u_original.word_address == u_mutant.word_address &&
        u_original.next_row_q == u_mutant.next_row_q &&
        u_original.queue_head_q == u_mutant.queue_head_q &&
        u_original.queue_tail_q == u_mutant.queue_tail_q &&
        u_original.queue_count_q == u_mutant.queue_count_q &&
        u_original.queue_row == u_mutant.queue_row &&
        u_original.queue_pointer == u_mutant.queue_pointer &&
        u_original.pointer_write == u_mutant.pointer_write &&
        u_original.pointer_address == u_mutant.pointer_address &&
        u_original.pointer_data == u_mutant.pointer_data &&
        u_original.row_words == u_mutant.row_words &&
        u_original.complete_q == u_mutant.complete_q &&
        u_original.oldest_q == u_mutant.oldest_q &&
        u_original.release_left_q == u_mutant.release_left_q &&
        u_original.release_taken_q == u_mutant.release_taken_q &&
        u_original.release_taken_count_q == u_mutant.release_taken_count_q &&
        u_original.freed_words_q == u_mutant.freed_words_q &&
        u_original.freed_pointer_q == u_mutant.freed_pointer_q &&
        u_original.word_credit_q == u_mutant.word_credit_q &&
        u_original.pointer_credit_q == u_mutant.pointer_credit_q;

    // Ring entries and queue waits, position by position
    logic [63:0] same_ring;
    logic [3:0]  same_wait;

    for (genvar w = 0; w < VALUE_BANKS; w++) begin : g_ring
        for (genvar e = 0; e < WORD_ENTRIES; e++) begin : g_entry
            assign same_ring[WORD_ENTRIES*w + e] = u_original.g_ring[w].entry_q[e] == u_mutant.g_ring[w].entry_q[e];
        end
    end

    for (genvar q = 0; q < 4; q++) begin : g_wait
        assign same_wait[q] = u_original.queue_wait_q[q] == u_mutant.queue_wait_q[q];
    end

    // Ring entries that a later bank write takes as they stand: the words
    // being written, the word left unwritten, and the entries of the
    // partly filled word
    logic [2:0]  write_slot;
    logic [3:0]  pending;
    logic [5:0]  ring_fill;
    logic [63:0] live;

    assign write_slot = u_original.write_word_q[2:0];
    assign pending = u_original.pending_q;
    assign ring_fill = u_original.u_stager_invariants.ring_fill_q;

    always_comb begin
        for (int w = 0; w < VALUE_BANKS; w++) begin
            for (int e = 0; e < WORD_ENTRIES; e++) begin
                live[WORD_ENTRIES*w + e] = u_original.word_write[w]
                    || (pending != 4'd0 && 3'(w) == write_slot)
                    || (3'(w) == ring_fill[5:3] && 3'(e) < ring_fill[2:0]);
            end
        end
    end

    // What each mutant may leave different
    logic [63:0] ring_free;
    logic [3:0]  wait_free;

    always_comb begin
        ring_free = '0;
        wait_free = '0;
`ifdef MUTANT_top95
        ring_free[25] = !live[25];
        ring_free[57] = !live[57];
`endif
`ifdef MUTANT_slice0
        wait_free[3] = u_original.queue_count_q == 3'd0 || u_original.queue_head_q != 2'd3;
`endif
    end

    logic reset_seen;

    assign reset_seen = u_original.u_stager_invariants.u_contract.reset_seen_q;

    // Start both copies in one state
    always_comb begin
        if (first_step)
            assume (same_core && &same_ring && &same_wait);
    end

    // Checks start at the first clock edge, which is a reset
    always_comb begin
        reset_applied: assert (first_step || reset_seen);
    end

    // Only the mutated places can differ, and only where no later write
    // takes them
`ifndef OUTPUTS_ONLY
    always_comb begin
        if (reset_seen)
            state_matches: assert (same_core && &(same_ring | ring_free) && &(same_wait | wait_free));
    end
`endif

`ifdef FORMAL_COVER
    // Reach a cycle in which the mutant makes its state differ
    logic same_before_q = 1'b0;

    always_ff @(posedge clk) begin
        same_before_q <= reset_seen && reset_n && same_core && &same_ring && &same_wait;
    end

    always_comb begin
        mutant_acts: cover (same_before_q && !(same_core && &same_ring && &same_wait));
    end
`endif

    // Outputs, each where its user takes it
    logic [VALUE_BANKS-1:0] same_bank_write;

    for (genvar b = 0; b < VALUE_BANKS; b++) begin : g_bank
        assign same_bank_write[b] = !word_write[0][b]
            || (word_address[0][VALUE_ADDR_BITS*b +: VALUE_ADDR_BITS] == word_address[1][VALUE_ADDR_BITS*b +: VALUE_ADDR_BITS]
                && word_data[0][WORD_BITS*b +: WORD_BITS] == word_data[1][WORD_BITS*b +: WORD_BITS]);
    end

    always_comb begin
        if (reset_seen) begin
            bank_writes_match: assert (word_write[0] == word_write[1] && &same_bank_write);
            pointer_writes_match: assert (pointer_write[0] == pointer_write[1] && (pointer_write[0] == 2'b00
                || (pointer_address[0] == pointer_address[1] && pointer_data[0] == pointer_data[1])));
            rows_match: assert (complete_rows[0] == complete_rows[1] && oldest_row[0] == oldest_row[1]);
            handshakes_match: assert (release_ready[0] == release_ready[1] && in_ready_next[0] == in_ready_next[1]);
            releases_settled_match: assert (release_settled[0] == release_settled[1]);
        end
    end

endmodule
