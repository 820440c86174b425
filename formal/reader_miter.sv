// Row reader against a mutated copy

module reader_miter
    import csr_pkg::*;
(
    input logic                      reset_n,
    input logic                      row_load,
    input logic [WORD_ADDR_BITS-1:0] load_address,
    input logic [4:0]                load_first,
    input logic [4:0]                load_end,
    input logic [4:0]                load_count_last,
    input logic [7:0]                load_col_start,
    input logic [7:0]                load_col_end,
    input logic [1:0]                load_window_row,
    input logic [SEQ_BITS-1:0]       load_seq,
    input logic                      granted,
    input logic [WORD_BITS-1:0]      read_data,
    input logic                      head_pop
);

    localparam int QUEUE_BITS = WORD_ENTRIES * RENTRY_BITS + 4 + 2 + SEQ_BITS + 1;

    logic clk;
    logic first_step;

    formal_clock u_clock (.clk, .first_step);
    formal_stable u_stable (.clk, .value(4096'({reset_n, row_load, load_address, load_first, load_end,
        load_count_last, load_col_start, load_col_end, load_window_row, load_seq, granted, read_data, head_pop})));

    always_comb begin
        if (first_step)
            assume (!reset_n);
    end

    // Two copies, in one start state, with the same inputs
    logic                                row_done        [2];
    logic [VALUE_BANKS-1:0]              bank_request    [2];
    logic [VALUE_ADDR_BITS-1:0]          bank_address    [2];
    logic [VALUE_BANKS-1:0]              read_bank       [2];
    logic                                head_valid      [2];
    logic [WORD_ENTRIES*RENTRY_BITS-1:0] head_entries    [2];
    logic [3:0]                          head_count      [2];
    logic [1:0]                          head_window_row [2];
    logic [SEQ_BITS-1:0]                 head_seq        [2];
    logic                                head_row_end    [2];
    logic                                head_next_end   [2];

    row_reader u_original (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (1'b0),
        .row_load       (row_load),
        .load_address   (load_address),
        .load_first     (load_first),
        .load_end       (load_end),
        .load_count_last(load_count_last),
        .load_col_start (load_col_start),
        .load_col_end   (load_col_end),
        .load_window_row(load_window_row),
        .load_seq       (load_seq),
        .row_done       (row_done[0]),
        .bank_request   (bank_request[0]),
        .bank_address   (bank_address[0]),
        .granted        (granted),
        .read_bank      (read_bank[0]),
        .read_data      (read_data),
        .head_valid     (head_valid[0]),
        .head_entries   (head_entries[0]),
        .head_count     (head_count[0]),
        .head_window_row(head_window_row[0]),
        .head_seq       (head_seq[0]),
        .head_row_end   (head_row_end[0]),
        .head_next_end  (head_next_end[0]),
        .head_pop       (head_pop)
    );

`ifdef MUTANT_PARAMETER
    row_reader_mutant #(.MUTANT(1'b1)) u_mutant (
`else
    row_reader_mutant u_mutant (
`endif
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (1'b0),
        .row_load       (row_load),
        .load_address   (load_address),
        .load_first     (load_first),
        .load_end       (load_end),
        .load_count_last(load_count_last),
        .load_col_start (load_col_start),
        .load_col_end   (load_col_end),
        .load_window_row(load_window_row),
        .load_seq       (load_seq),
        .row_done       (row_done[1]),
        .bank_request   (bank_request[1]),
        .bank_address   (bank_address[1]),
        .granted        (granted),
        .read_bank      (read_bank[1]),
        .read_data      (read_data),
        .head_valid     (head_valid[1]),
        .head_entries   (head_entries[1]),
        .head_count     (head_count[1]),
        .head_window_row(head_window_row[1]),
        .head_seq       (head_seq[1]),
        .head_row_end   (head_row_end[1]),
        .head_next_end  (head_next_end[1]),
        .head_pop       (head_pop)
    );

    // Registers outside the queue ring
    logic same_core;

    assign same_core =
        u_original.walk_valid_q == u_mutant.walk_valid_q &&
        u_original.walk_bank_q == u_mutant.walk_bank_q &&
        u_original.walk_group_q == u_mutant.walk_group_q &&
        u_original.walk_index_q == u_mutant.walk_index_q &&
        u_original.walk_end_q == u_mutant.walk_end_q &&
        u_original.walk_count_last_q == u_mutant.walk_count_last_q &&
        u_original.walk_col_start_q == u_mutant.walk_col_start_q &&
        u_original.walk_col_end_q == u_mutant.walk_col_end_q &&
        u_original.walk_window_row_q == u_mutant.walk_window_row_q &&
        u_original.walk_seq_q == u_mutant.walk_seq_q &&
        u_original.wait_valid_q == u_mutant.wait_valid_q &&
        u_original.wait_info_q == u_mutant.wait_info_q &&
        u_original.credit_ok_q == u_mutant.credit_ok_q &&
        u_original.walk_started_q == u_mutant.walk_started_q &&
        u_original.issue_hold_q == u_mutant.issue_hold_q &&
        u_original.row_done == u_mutant.row_done &&
        u_original.credit_q == u_mutant.credit_q &&
        u_original.t1_valid_q == u_mutant.t1_valid_q &&
        u_original.t1_data_q == u_mutant.t1_data_q &&
        u_original.read_bank == u_mutant.read_bank &&
        u_original.t1_row_end_q == u_mutant.t1_row_end_q &&
        u_original.t1_col_start_q == u_mutant.t1_col_start_q &&
        u_original.t1_col_end_q == u_mutant.t1_col_end_q &&
        u_original.t1_window_row_q == u_mutant.t1_window_row_q &&
        u_original.t1_seq_q == u_mutant.t1_seq_q &&
        u_original.t2_valid_q == u_mutant.t2_valid_q &&
        u_original.keep_q == u_mutant.keep_q &&
        u_original.first_kept_q == u_mutant.first_kept_q &&
        u_original.t2_row_end_q == u_mutant.t2_row_end_q &&
        u_original.t2_window_row_q == u_mutant.t2_window_row_q &&
        u_original.t2_seq_q == u_mutant.t2_seq_q &&
        u_original.word_q == u_mutant.word_q &&
        u_original.merge_count_q == u_mutant.merge_count_q &&
        u_original.merge_flush_q == u_mutant.merge_flush_q &&
        u_original.merge_q == u_mutant.merge_q &&
        u_original.store_read_q == u_mutant.store_read_q &&
        u_original.store_write_q == u_mutant.store_write_q &&
        u_original.store_count_q == u_mutant.store_count_q &&
        u_original.head_q == u_mutant.head_q &&
        u_original.head_valid_q == u_mutant.head_valid_q;

    // Queue ring, slot by slot
    logic [QUEUE_STORE-1:0] same_store;
    logic [QUEUE_STORE-1:0] store_free;

    for (genvar k = 0; k < QUEUE_STORE; k++) begin : g_store
        assign same_store[k] = u_original.store[k] == u_mutant.store[k];
    end

    // A free slot is read by nothing, and its content may differ. With its
    // gate on the inverted clock, slot 5 of top 15 takes the pushed entry at
    // the falling edge of the push cycle, while the slot is still free.
    logic [2:0] slot_offset [QUEUE_STORE];

    always_comb begin
        for (int k = 0; k < QUEUE_STORE; k++) begin
            slot_offset[k] = 3'(k) - u_original.store_read_q;
            store_free[k] = {1'b0, slot_offset[k]} >= u_original.store_count_q;
        end
    end

    logic reset_seen;

    assign reset_seen = u_original.u_reader_invariants.reset_seen_q;

    // Start both copies in one state
    always_comb begin
        if (first_step)
            assume (same_core && &same_store);
    end

    // Checks start at the first clock edge, which is a reset
    always_comb begin
        reset_applied: assert (first_step || reset_seen);
`ifdef DISPATCH_ASSUME
        reset_applied_to_contract: assert (first_step || u_original.u_dispatch_contract.reset_seen_q);
`endif
    end

`ifndef OUTPUTS_ONLY
    always_comb begin
        if (reset_seen)
            state_matches: assert (same_core && &(same_store | store_free));
    end
`endif

`ifdef FORMAL_COVER
    // Reach a cycle in which the mutant makes its state differ. Top 15 is
    // shown taking a new entry into slot 5 at the falling edge, which is
    // cheaper to reach. Top 103 acts only on a row sent while one waits,
    // which its invariant rules out, so it reaches the nearest case: a row
    // sent to a reader that ends its walk in that cycle.
    logic same_before_q = 1'b0;

    always_ff @(posedge clk) begin
        same_before_q <= reset_seen && reset_n && same_core && &same_store;
    end

    always_comb begin
`ifdef MUTANT_top103
        if (reset_seen && reset_n)
            row_sent_as_walk_ends: cover (row_load && u_original.walk_valid_q && u_original.finish);
`elsif MUTANT_top15
        if (reset_seen && reset_n)
            slot_five_taken_early: cover (!clk && u_original.push && u_original.store_write_q == 3'd5
                                          && u_original.store[5] != u_original.push_entry
                                          && u_mutant.store[5] == u_original.push_entry);
`else
        mutant_acts: cover (same_before_q && !(same_core && &same_store));
`endif
    end
`endif

    // Walk outputs in every step, and the head where the packer takes it: its
    // fields while it is valid, and its entries up to its count. A reset
    // cycle can load the head register from the start state while the head
    // is not valid.
    logic [WORD_ENTRIES-1:0] same_entry;

    for (genvar i = 0; i < WORD_ENTRIES; i++) begin : g_entry
        assign same_entry[i] = 4'(i) >= head_count[0]
            || head_entries[0][RENTRY_BITS*i +: RENTRY_BITS] == head_entries[1][RENTRY_BITS*i +: RENTRY_BITS];
    end

    always_comb begin
        if (reset_seen) begin
            walk_outputs_match: assert (row_done[0] == row_done[1] && bank_request[0] == bank_request[1]
                && bank_address[0] == bank_address[1] && read_bank[0] == read_bank[1]);
            head_outputs_match: assert (head_valid[0] == head_valid[1] && (!head_valid[0]
                || (&same_entry && head_count[0] == head_count[1] && head_window_row[0] == head_window_row[1]
                    && head_seq[0] == head_seq[1] && head_row_end[0] == head_row_end[1]
                    && head_next_end[0] == head_next_end[1])));
        end
    end

endmodule
