// Pointer path against a mutated crossbar

module pointer_miter
    import csr_pkg::*;
(
    input logic                                   reset_n,
    input logic                                   request_valid,
    input logic [DESC_RELEASE_LSB-1:0]            request_desc,
    input logic [7:0]                             request_release,
    input logic [7:0]                             complete_rows,
    input logic [ROW_BITS-1:0]                    oldest_row,
    input logic [7:0]                             release_settled,
    input logic [READERS-1:0]                     row_done,
    input logic [1:0]                             pointer_write,
    input logic [POINTER_ADDR_BITS-1:0]           pointer_write_address,
    input logic [POINTER_BITS-1:0]                pointer_write_data,
    input logic [VALUE_BANKS-1:0]                 writer_write,
    input logic [VALUE_BANKS*VALUE_ADDR_BITS-1:0] writer_address,
    input logic [VALUE_BANKS*WORD_BITS-1:0]       writer_data,
    input logic [READERS-1:0]                     bank_select    [VALUE_BANKS],
    input logic [VALUE_ADDR_BITS-1:0]             reader_address [READERS],
    input logic [VALUE_BANKS-1:0]                 reader_bank    [READERS],
    input logic [WORD_BITS-1:0]                   value_read     [VALUE_BANKS],
    input logic [POINTER_WORD_BITS-1:0]           bank_word      [2][POINTER_BANKS]
);

    logic clk;
    logic first_step;

    formal_clock u_clock (.clk, .first_step);
    formal_stable u_stable (.clk, .value(4096'({reset_n, request_valid, request_desc, request_release, complete_rows,
        oldest_row, release_settled, row_done, pointer_write, pointer_write_address, pointer_write_data})));
    formal_stable u_stable_value (.clk, .value(4096'({writer_write, writer_address, writer_data})));
    formal_stable u_stable_select (.clk, .value(4096'({bank_select[0], bank_select[1], bank_select[2], bank_select[3],
        bank_select[4], bank_select[5], bank_select[6], bank_select[7], reader_address[0], reader_address[1],
        reader_address[2], reader_address[3], reader_bank[0], reader_bank[1], reader_bank[2], reader_bank[3]})));
    formal_stable u_stable_read (.clk, .value(4096'({value_read[0], value_read[1], value_read[2], value_read[3],
        value_read[4], value_read[5], value_read[6], value_read[7]})));

    always_comb begin
        if (first_step)
            assume (!reset_n);
    end

    // Two sides, each a dispatcher and a crossbar wired as in the slice. The
    // mutated side takes both from the mutated copy.
    logic [1:0]                     pointer_read         [2];
    logic [2*POINTER_ADDR_BITS-1:0] pointer_read_address [2];
    logic [2*POINTER_BITS-1:0]      pointer_read_data    [2];
    logic [READERS-1:0]             row_load             [2];
    logic [WORD_ADDR_BITS-1:0]      load_address         [2][READERS];
    logic [4:0]                     load_first           [2][READERS];
    logic [4:0]                     load_end             [2][READERS];
    logic [4:0]                     load_count_last      [2][READERS];
    logic [7:0]                     load_col_start       [2][READERS];
    logic [7:0]                     load_col_end         [2][READERS];
    logic [1:0]                     load_window_row      [2][READERS];
    logic [SEQ_BITS-1:0]            load_seq             [2][READERS];
    logic [WORD_BITS-1:0]           reader_data          [2][READERS];
    logic [VALUE_BANKS-1:0]         value_ce             [2];
    logic [VALUE_BANKS-1:0]         value_we             [2];
    logic [VALUE_ADDR_BITS-1:0]     value_address        [2][VALUE_BANKS];
    logic [WORD_BITS-1:0]           value_data           [2][VALUE_BANKS];
    logic [POINTER_BANKS-1:0]       pointer_ce           [2];
    logic [POINTER_BANKS-1:0]       pointer_we           [2];
    logic [POINTER_ADDR_BITS-1:0]   pointer_bank_address [2][POINTER_BANKS];
    logic [POINTER_WORD_BITS-1:0]   pointer_bank_data    [2][POINTER_BANKS];
    logic [POINTER_WORD_BITS-1:0]   pointer_read_word    [2][POINTER_BANKS];

    row_dispatcher u_dispatcher_original (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (1'b0),
        .request_valid       (request_valid),
        .request_desc        (request_desc),
        .request_release     (request_release),
        .complete_rows       (complete_rows),
        .oldest_row          (oldest_row),
        .release_settled     (release_settled),
        .pointer_write       (pointer_write),
        .pointer_read        (pointer_read[0]),
        .pointer_read_address(pointer_read_address[0]),
        .pointer_read_data   (pointer_read_data[0]),
        .row_done            (row_done),
        .row_load            (row_load[0]),
        .load_address        (load_address[0]),
        .load_first          (load_first[0]),
        .load_end            (load_end[0]),
        .load_count_last     (load_count_last[0]),
        .load_col_start      (load_col_start[0]),
        .load_col_end        (load_col_end[0]),
        .load_window_row     (load_window_row[0]),
        .load_seq            (load_seq[0])
    );

    row_dispatcher_mutant u_dispatcher_mutant (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (1'b0),
        .request_valid       (request_valid),
        .request_desc        (request_desc),
        .request_release     (request_release),
        .complete_rows       (complete_rows),
        .oldest_row          (oldest_row),
        .release_settled     (release_settled),
        .pointer_write       (pointer_write),
        .pointer_read        (pointer_read[1]),
        .pointer_read_address(pointer_read_address[1]),
        .pointer_read_data   (pointer_read_data[1]),
        .row_done            (row_done),
        .row_load            (row_load[1]),
        .load_address        (load_address[1]),
        .load_first          (load_first[1]),
        .load_end            (load_end[1]),
        .load_count_last     (load_count_last[1]),
        .load_col_start      (load_col_start[1]),
        .load_col_end        (load_col_end[1]),
        .load_window_row     (load_window_row[1]),
        .load_seq            (load_seq[1])
    );

    for (genvar side = 0; side < 2; side++) begin : g_side
        // Keep each bank's read register and leave its contents free. A read
        // gives any word, the same on both sides for one address in one
        // cycle, so every real memory is one case of this.
        for (genvar b = 0; b < POINTER_BANKS; b++) begin : g_pointer_bank
            always_ff @(posedge clk) begin
                if (pointer_ce[side][b])
                    pointer_read_word[side][b] <= bank_word[side][b];
            end
        end
    end

    // One address in one cycle reads one word
    always_comb begin
        for (int b = 0; b < POINTER_BANKS; b++) begin
            if (pointer_bank_address[0][b] == pointer_bank_address[1][b])
                assume (bank_word[0][b] == bank_word[1][b]);
        end
    end

    bank_crossbar u_crossbar_original (
        .test_mode            (1'b0),
        .writer_write         (writer_write),
        .writer_address       (writer_address),
        .writer_data          (writer_data),
        .bank_select          (bank_select),
        .reader_address       (reader_address),
        .reader_bank          (reader_bank),
        .reader_data          (reader_data[0]),
        .pointer_write        (pointer_write),
        .pointer_write_address(pointer_write_address),
        .pointer_write_data   (pointer_write_data),
        .pointer_read         (pointer_read[0]),
        .pointer_read_address (pointer_read_address[0]),
        .pointer_read_data    (pointer_read_data[0]),
        .value_ce             (value_ce[0]),
        .value_we             (value_we[0]),
        .value_address        (value_address[0]),
        .value_data           (value_data[0]),
        .value_read           (value_read),
        .pointer_ce           (pointer_ce[0]),
        .pointer_we           (pointer_we[0]),
        .pointer_address      (pointer_bank_address[0]),
        .pointer_data         (pointer_bank_data[0]),
        .pointer_read_word    (pointer_read_word[0])
    );

    bank_crossbar_mutant u_crossbar_mutant (
        .test_mode            (1'b0),
        .writer_write         (writer_write),
        .writer_address       (writer_address),
        .writer_data          (writer_data),
        .bank_select          (bank_select),
        .reader_address       (reader_address),
        .reader_bank          (reader_bank),
        .reader_data          (reader_data[1]),
        .pointer_write        (pointer_write),
        .pointer_write_address(pointer_write_address),
        .pointer_write_data   (pointer_write_data),
        .pointer_read         (pointer_read[1]),
        .pointer_read_address (pointer_read_address[1]),
        .pointer_read_data    (pointer_read_data[1]),
        .value_ce             (value_ce[1]),
        .value_we             (value_we[1]),
        .value_address        (value_address[1]),
        .value_data           (value_data[1]),
        .value_read           (value_read),
        .pointer_ce           (pointer_ce[1]),
        .pointer_we           (pointer_we[1]),
        .pointer_address      (pointer_bank_address[1]),
        .pointer_data         (pointer_bank_data[1]),
        .pointer_read_word    (pointer_read_word[1])
    );

    // Checks follow the original side's first reset
    logic reset_seen;

    assign reset_seen = u_dispatcher_original.u_dispatcher_invariants.reset_seen_q;

    // Dispatcher registers
    logic same_dispatcher;
    logic [REQUEST_SLOTS-1:0] same_slot;

    for (genvar k = 0; k < REQUEST_SLOTS; k++) begin : g_slot
        assign same_slot[k] = u_dispatcher_original.slot[k] == u_dispatcher_mutant.slot[k];
    end

    assign same_dispatcher =
        u_dispatcher_original.seq_in_q == u_dispatcher_mutant.seq_in_q &&
        u_dispatcher_original.active_valid_q == u_dispatcher_mutant.active_valid_q &&
        u_dispatcher_original.active_row_q == u_dispatcher_mutant.active_row_q &&
        u_dispatcher_original.active_row_next_q == u_dispatcher_mutant.active_row_next_q &&
        u_dispatcher_original.active_index_q == u_dispatcher_mutant.active_index_q &&
        u_dispatcher_original.active_rows_m1_q == u_dispatcher_mutant.active_rows_m1_q &&
        u_dispatcher_original.active_col_start_q == u_dispatcher_mutant.active_col_start_q &&
        u_dispatcher_original.active_col_end_q == u_dispatcher_mutant.active_col_end_q &&
        u_dispatcher_original.active_seq_q == u_dispatcher_mutant.active_seq_q &&
        u_dispatcher_original.slot_head_q == u_dispatcher_mutant.slot_head_q &&
        u_dispatcher_original.slot_tail_q == u_dispatcher_mutant.slot_tail_q &&
        u_dispatcher_original.slot_count_q == u_dispatcher_mutant.slot_count_q &&
        u_dispatcher_original.held_q == u_dispatcher_mutant.held_q &&
        u_dispatcher_original.turn_q == u_dispatcher_mutant.turn_q &&
        u_dispatcher_original.s1_valid_q == u_dispatcher_mutant.s1_valid_q &&
        u_dispatcher_original.s1_reader_q == u_dispatcher_mutant.s1_reader_q &&
        u_dispatcher_original.s1_window_row_q == u_dispatcher_mutant.s1_window_row_q &&
        u_dispatcher_original.s1_start_select_q == u_dispatcher_mutant.s1_start_select_q &&
        u_dispatcher_original.s1_end_select_q == u_dispatcher_mutant.s1_end_select_q &&
        u_dispatcher_original.s1_col_start_q == u_dispatcher_mutant.s1_col_start_q &&
        u_dispatcher_original.s1_col_end_q == u_dispatcher_mutant.s1_col_end_q &&
        u_dispatcher_original.s1_seq_q == u_dispatcher_mutant.s1_seq_q &&
        u_dispatcher_original.pending_q == u_dispatcher_mutant.pending_q &&
        &same_slot;

    // Read registers, wherever the dispatcher takes them. Bank 0 of the
    // mutant also reads in idle cycles, so its read register may differ
    // outside the cycle after a read of pair 0.
    logic [POINTER_BANKS-1:0] same_read;
    logic [POINTER_BANKS-1:0] read_free;
    logic [1:0]               pair_used;

    assign pair_used = u_dispatcher_original.s1_valid_q;

    for (genvar b = 0; b < POINTER_BANKS; b++) begin : g_bank
        assign same_read[b] = pointer_read_word[0][b] == pointer_read_word[1][b];
        assign read_free[b] = !pair_used[b/2];
    end

    // Start both sides in one state
    always_comb begin
        if (first_step)
            assume (same_dispatcher && &same_read);
    end

    // Checks start at the first clock edge, which is a reset
    always_comb begin
        reset_applied: assert (first_step || reset_seen);
    end

`ifndef OUTPUTS_ONLY
    always_comb begin
        if (reset_seen)
            state_matches: assert (same_dispatcher && &(same_read | read_free));
    end
`endif

`ifdef FORMAL_COVER
    // Reach a cycle in which the mutant makes its state differ
    logic same_before_q = 1'b0;

    always_ff @(posedge clk) begin
        same_before_q <= reset_seen && reset_n && same_dispatcher && &same_read;
    end

    always_comb begin
        mutant_acts: cover (same_before_q && !(same_dispatcher && &same_read));
    end
`endif

    // Outputs, each where its user takes it
    logic [READERS-1:0]     same_load;
    logic [READERS-1:0]     same_reader_data;
    logic [VALUE_BANKS-1:0] same_value_bank;

    for (genvar r = 0; r < READERS; r++) begin : g_reader
        assign same_load[r] = !row_load[0][r]
            || (load_address[0][r] == load_address[1][r] && load_first[0][r] == load_first[1][r]
                && load_end[0][r] == load_end[1][r] && load_count_last[0][r] == load_count_last[1][r]
                && load_col_start[0][r] == load_col_start[1][r] && load_col_end[0][r] == load_col_end[1][r]
                && load_window_row[0][r] == load_window_row[1][r] && load_seq[0][r] == load_seq[1][r]);
        assign same_reader_data[r] = reader_data[0][r] == reader_data[1][r];
    end

    for (genvar b = 0; b < VALUE_BANKS; b++) begin : g_value_bank
        assign same_value_bank[b] = value_address[0][b] == value_address[1][b] && value_data[0][b] == value_data[1][b];
    end

    always_comb begin
        if (reset_seen) begin
            rows_loaded_match: assert (row_load[0] == row_load[1] && &same_load);
            value_side_matches: assert (value_ce[0] == value_ce[1] && value_we[0] == value_we[1]
                && &same_value_bank && &same_reader_data);
        end
    end

endmodule
