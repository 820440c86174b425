// Slice invariants

// Prove a property, or assume it where a run takes its proof from elsewhere
`define FORMAL_CHECK(label, property) \
    if (ASSUME) assume (property); \
    else label: assert (property);

// Compactor output contract
module compactor_contract #(
    parameter bit ASSUME = 1'b0
) (
    input logic       clk,
    input logic       reset_n,
    input logic       pack_valid,
    input logic [5:0] pack_base,
    input logic [5:0] pack_span,
    input logic [2:0] pack_new_words,
    input logic       pack_row_end
);

    logic       reset_seen_q = 1'b0;
    logic [5:0] next_base_q;
    logic [6:0] beat_end;
    logic       checking;

    // Track where the next beat must start in the staging ring
    always_ff @(posedge clk) begin
        reset_seen_q <= reset_seen_q || !reset_n;
        if (!reset_n)
            next_base_q <= 6'd0;
        else if (pack_valid)
            next_base_q <= pack_base + pack_span;
    end

    assign beat_end = {4'd0, pack_base[2:0]} + {1'b0, pack_span};
    assign checking = reset_seen_q && reset_n && pack_valid;

    always_comb begin
        if (checking) begin
            `FORMAL_CHECK(beat_follows_last, pack_base == next_base_q)
            `FORMAL_CHECK(beat_fits_align, beat_end <= 7'd40)
            `FORMAL_CHECK(new_words_match_span, {4'd0, pack_new_words} == beat_end[6:3])
            `FORMAL_CHECK(row_end_on_word, !pack_row_end || beat_end[2:0] == 3'd0)
            `FORMAL_CHECK(aligned_beat_four_words, pack_base[2:0] != 3'd0 || pack_span <= 6'd32)
        end
    end

endmodule

// Compactor strengthening
module compactor_invariants (
    input logic        clk,
    input logic        reset_n,
    input logic        a_valid_q,
    input logic [15:0] a_group_drop_q,
    input logic        b_valid_q,
    input logic [5:0]  b_total_q,
    input logic [10:0] fill_word_q,
    input logic [2:0]  fill_entry_q,
    input logic [8:0]  row_count_q,
    input logic        pack_valid,
    input logic [5:0]  pack_base,
    input logic [5:0]  pack_span,
    input logic [2:0]  pack_new_words,
    input logic        pack_row_end
);

    compactor_contract #(.ASSUME(1'b0)) u_contract (.*);

    logic [5:0] fill;
    logic       checking;

    assign fill = {fill_word_q[2:0], fill_entry_q};
    assign checking = u_contract.reset_seen_q;

    always_comb begin
        if (checking) begin
            group_drops_in_range: assert (!a_valid_q || (a_group_drop_q[3:0] <= 4'd8 && a_group_drop_q[7:4] <= 4'd8
                                          && a_group_drop_q[11:8] <= 4'd8 && a_group_drop_q[15:12] <= 4'd8));
            beat_total_in_range: assert (!b_valid_q || b_total_q <= 6'd32);
            entry_follows_count: assert (fill_entry_q == row_count_q[2:0]);
            fill_after_packed_beat: assert (!pack_valid || fill == pack_base + pack_span);
            fill_at_next_base: assert (pack_valid || fill == u_contract.next_base_q);
        end
    end

endmodule

// Write stager: at most one word unwritten
module stager_invariants #(
    parameter bit ASSUME = 1'b0
) (
    input logic        clk,
    input logic        reset_n,
    input logic        pack_valid,
    input logic [5:0]  pack_base,
    input logic [5:0]  pack_span,
    input logic [2:0]  pack_new_words,
    input logic        pack_row_end,
    input logic        d_valid_q,
    input logic [39:0] d_mask_q,
    input logic [2:0]  d_word_q,
    input logic [2:0]  d_new_words_q,
    input logic        d_row_end_q,
    input logic [3:0]  pending_q,
    input logic [10:0] write_word_q,
    input logic [1:0]  queue_head_q,
    input logic [1:0]  queue_tail_q,
    input logic [2:0]  queue_count_q,
    input logic [3:0]  queue_wait_q [4]
);

    compactor_contract #(.ASSUME(1'b1)) u_contract (.*);

    // Shadow the staged beat and the ring's fill position
    logic [5:0] stage_base_q;
    logic [5:0] stage_span_q;
    logic [5:0] ring_fill_q;
    logic       stage_shadowed_q = 1'b0;

    always_ff @(posedge clk) begin
        if (pack_valid) begin
            stage_shadowed_q <= 1'b1;
            stage_base_q <= pack_base;
            stage_span_q <= pack_span;
        end
        if (!reset_n)
            ring_fill_q <= 6'd0;
        else if (d_valid_q)
            ring_fill_q <= stage_base_q + stage_span_q;
    end

    logic [39:0] stage_mask;
    logic [6:0]  stage_end;
    logic [5:0]  stage_next;
    logic        checking;

    always_comb begin
        for (int i = 0; i < 40; i++)
            stage_mask[i] = (6'(i) >= {3'd0, stage_base_q[2:0]}) && (6'(i) < {3'd0, stage_base_q[2:0]} + stage_span_q);
        stage_end = {4'd0, stage_base_q[2:0]} + {1'b0, stage_span_q};
        stage_next = d_valid_q ? stage_base_q + stage_span_q : ring_fill_q;
    end

    assign checking = u_contract.reset_seen_q;

    // The shadow holds from the first beat on, with or without a reset
    always_comb begin
        `FORMAL_CHECK(staged_beat_shadowed, !stage_shadowed_q || (d_mask_q == stage_mask && d_word_q == stage_base_q[5:3]))
    end

    always_comb begin
        if (checking) begin
            `FORMAL_CHECK(staged_beat_seen, !d_valid_q || stage_shadowed_q)
            `FORMAL_CHECK(staged_beat_at_fill, !d_valid_q || stage_base_q == ring_fill_q)
            `FORMAL_CHECK(staged_beat_fits_align, !d_valid_q || stage_end <= 7'd40)
            `FORMAL_CHECK(staged_words_match_span, !d_valid_q || {4'd0, d_new_words_q} == stage_end[6:3])
            `FORMAL_CHECK(staged_row_end_on_word, !d_valid_q || !d_row_end_q || stage_end[2:0] == 3'd0)
            `FORMAL_CHECK(staged_aligned_beat_four_words, !d_valid_q || stage_base_q[2:0] != 3'd0 || stage_span_q <= 6'd32)
            `FORMAL_CHECK(next_beat_after_staged, u_contract.next_base_q == stage_next)
            `FORMAL_CHECK(written_and_pending_words, write_word_q[2:0] + pending_q[2:0] == ring_fill_q[5:3])
            `FORMAL_CHECK(at_most_one_word_unwritten, pending_q <= 4'd1)
            `FORMAL_CHECK(unwritten_word_behind_fill, pending_q == 4'd0 || ring_fill_q[2:0] == 3'd0)
            `FORMAL_CHECK(at_most_one_row_queued, queue_count_q <= 3'd1 && queue_tail_q == queue_head_q + queue_count_q[1:0])
            `FORMAL_CHECK(queued_row_waits_for_pending, queue_count_q == 3'd0 || queue_wait_q[queue_head_q] <= pending_q)
        end
    end

endmodule

// Output packer: only a valid head is popped
module packer_contract #(
    parameter bit ASSUME = 1'b0,
    parameter int WIDTH = 1
) (
    input logic [WIDTH-1:0] head_valid,
    input logic [WIDTH-1:0] head_pop
);

    always_comb begin
        `FORMAL_CHECK(pop_only_valid_head, (head_pop & ~head_valid) == '0)
    end

endmodule

// Row reader: the credits cover every queue place, so a push never meets a
// full store
module reader_invariants
    import csr_pkg::*;
#(
    parameter bit ASSUME = 1'b0
) (
    input logic       clk,
    input logic       reset_n,
    input logic       head_valid,
    input logic       head_pop,
    input logic [3:0] credit_q,
    input logic       credit_ok_q,
    input logic       t1_valid_q,
    input logic       t2_valid_q,
    input logic [2:0] merge_count_q,
    input logic       merge_flush_q,
    input logic       head_valid_q,
    input logic [2:0] store_read_q,
    input logic [2:0] store_write_q,
    input logic [3:0] store_count_q,
    input logic       push
);

    packer_contract #(.ASSUME(1'b1), .WIDTH(1)) u_contract (.*);

    logic reset_seen_q = 1'b0;
    logic [4:0] places;

    always_ff @(posedge clk) begin
        reset_seen_q <= reset_seen_q || !reset_n;
    end

    assign places = {1'b0, credit_q} + {4'd0, t1_valid_q} + {4'd0, t2_valid_q} + {4'd0, merge_count_q != 3'd0}
                    + {1'b0, store_count_q} + {4'd0, head_valid_q};

    always_comb begin
        if (reset_seen_q) begin
            `FORMAL_CHECK(credits_cover_places, places == 5'(QUEUE_CREDITS))
            `FORMAL_CHECK(credit_left_when_ok, !credit_ok_q || credit_q != 4'd0)
            `FORMAL_CHECK(flush_holds_remainder, !merge_flush_q || merge_count_q != 3'd0)
            `FORMAL_CHECK(store_pointers_agree, store_write_q == store_read_q + store_count_q[2:0] && store_count_q <= 4'd8)
            `FORMAL_CHECK(store_short_without_head, head_valid_q || store_count_q <= 4'd7)
            `FORMAL_CHECK(push_never_meets_full_store, !push || store_count_q <= 4'd7)
        end
    end

endmodule

// Row dispatcher: pointer data is used only in the cycle after its pair
// was read, and a pair is never read while it is written
module dispatcher_invariants #(
    parameter bit ASSUME = 1'b0
) (
    input logic       clk,
    input logic       reset_n,
    input logic [1:0] pointer_write,
    input logic [1:0] pointer_read,
    input logic [1:0] s1_valid_q
);

    logic       reset_seen_q = 1'b0;
    logic [1:0] read_q;

    always_ff @(posedge clk) begin
        reset_seen_q <= reset_seen_q || !reset_n;
        read_q <= pointer_read;
    end

    always_comb begin
        if (reset_seen_q) begin
            `FORMAL_CHECK(read_only_unwritten_pair, (pointer_read & pointer_write) == 2'b00)
            `FORMAL_CHECK(data_used_after_read, (s1_valid_q & ~read_q) == 2'b00)
        end
    end

endmodule

// Row reader and dispatcher: a reader never has a row waiting when a new
// row arrives
module dispatch_contract #(
    parameter bit ASSUME = 1'b0
) (
    input logic clk,
    input logic reset_n,
    input logic row_load,
    input logic wait_valid_q
);

    logic reset_seen_q = 1'b0;

    always_ff @(posedge clk) begin
        reset_seen_q <= reset_seen_q || !reset_n;
    end

    always_comb begin
        if (reset_seen_q) begin
            `FORMAL_CHECK(no_row_waiting_at_load, !(row_load && wait_valid_q))
        end
    end

endmodule

// Bind the checkers. A run sets each *_ASSUME macro to 0 to prove that
// checker, or to 1 where another run proves it.
bind ingest_compactor compactor_invariants u_compactor_invariants (.*);
bind write_stager stager_invariants #(.ASSUME(`STAGER_ASSUME)) u_stager_invariants (.*);
bind output_packer packer_contract #(.ASSUME(1'b0), .WIDTH(READERS)) u_packer_contract (.*);
bind row_reader reader_invariants #(.ASSUME(`READER_ASSUME)) u_reader_invariants (.*);
bind row_dispatcher dispatcher_invariants #(.ASSUME(`DISPATCHER_ASSUME)) u_dispatcher_invariants (.*);
`ifdef DISPATCH_ASSUME
bind row_reader dispatch_contract #(.ASSUME(`DISPATCH_ASSUME)) u_dispatch_contract (.*);
`endif
