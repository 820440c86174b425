// Proof harnesses

// Compactor
module compactor_unit
    import csr_pkg::*;
(
    input logic                 reset_n,
    input logic                 beat_valid,
    input logic [BEAT_BITS-1:0] beat_data,
    input logic                 beat_last,
    input logic [7:0]           threshold
);

    logic clk;
    logic first_step;

    // Drive free inputs that change only as the clock rises, and reset first
    formal_clock u_clock (.clk, .first_step);
    formal_stable u_stable (.clk, .value(4096'({reset_n, beat_valid, beat_data, beat_last, threshold})));

    always_comb begin
        if (first_step)
            assume (!reset_n);
        reset_applied: assert (first_step || u_compactor.u_compactor_invariants.u_contract.reset_seen_q);
    end

    ingest_compactor u_compactor (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (1'b0),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_last       (beat_last),
        .threshold       (threshold),
        .beat_row_end    (),
        .kept_valid      (),
        .kept_total      (),
        .pack_valid      (),
        .pack_entries    (),
        .pack_base       (),
        .pack_span       (),
        .pack_new_words  (),
        .pack_alloc_words(),
        .pack_row_end    (),
        .pack_pointer    (),
        .pack_row_words  ()
    );

endmodule

// Write stager, fed by the compactor's contract
module stager_unit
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
        reset_applied: assert (first_step || u_stager.u_stager_invariants.u_contract.reset_seen_q);
    end

    write_stager u_stager (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (1'b0),
        .take_valid      (take_valid),
        .take_row_end    (take_row_end),
        .in_ready_now    (in_ready_now),
        .in_ready_next   (),
        .pack_valid      (pack_valid),
        .pack_entries    (pack_entries),
        .pack_base       (pack_base),
        .pack_span       (pack_span),
        .pack_new_words  (pack_new_words),
        .pack_alloc_words(pack_alloc_words),
        .pack_row_end    (pack_row_end),
        .pack_pointer    (pack_pointer),
        .pack_row_words  (pack_row_words),
        .word_write      (),
        .word_address    (),
        .word_data       (),
        .pointer_write   (),
        .pointer_address (),
        .pointer_data    (),
        .complete_rows   (),
        .oldest_row      (),
        .release_valid   (release_valid),
        .release_count   (release_count),
        .release_ready   (),
        .release_settled ()
    );

endmodule

// Output packer
module packer_unit
    import csr_pkg::*;
(
    input logic                                reset_n,
    input logic                                request_valid,
    input logic [1:0]                          request_rows_m1,
    input logic [7:0]                          request_release,
    input logic [1:0]                          request_tag,
    input logic                                request_ready_now,
    input logic [READERS-1:0]                  head_valid,
    input logic [WORD_ENTRIES*RENTRY_BITS-1:0] head_entries    [READERS],
    input logic [3:0]                          head_count      [READERS],
    input logic [1:0]                          head_window_row [READERS],
    input logic [SEQ_BITS-1:0]                 head_seq        [READERS],
    input logic [READERS-1:0]                  head_row_end,
    input logic [READERS-1:0]                  head_next_end,
    input logic                                release_ready,
    input logic                                out_ready
);

    logic clk;
    logic first_step;

    formal_clock u_clock (.clk, .first_step);

    output_packer u_packer (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (1'b0),
        .request_valid    (request_valid),
        .request_rows_m1  (request_rows_m1),
        .request_release  (request_release),
        .request_tag      (request_tag),
        .request_ready_now(request_ready_now),
        .request_room     (),
        .head_valid       (head_valid),
        .head_entries     (head_entries),
        .head_count       (head_count),
        .head_window_row  (head_window_row),
        .head_seq         (head_seq),
        .head_row_end     (head_row_end),
        .head_next_end    (head_next_end),
        .head_pop         (),
        .release_valid    (),
        .release_count    (),
        .release_ready    (release_ready),
        .out_valid        (),
        .out_ready        (out_ready),
        .out_data         ()
    );

endmodule

// Row reader, popped by the packer's contract
module reader_unit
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

    logic clk;
    logic first_step;

    formal_clock u_clock (.clk, .first_step);
    formal_stable u_stable (.clk, .value(4096'({reset_n, row_load, load_address, load_first, load_end,
        load_count_last, load_col_start, load_col_end, load_window_row, load_seq, granted, read_data, head_pop})));

    always_comb begin
        if (first_step)
            assume (!reset_n);
        reset_applied: assert (first_step || u_reader.u_reader_invariants.reset_seen_q);
    end

    row_reader u_reader (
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
        .row_done       (),
        .bank_request   (),
        .bank_address   (),
        .granted        (granted),
        .read_bank      (),
        .read_data      (read_data),
        .head_valid     (),
        .head_entries   (),
        .head_count     (),
        .head_window_row(),
        .head_seq       (),
        .head_row_end   (),
        .head_next_end  (),
        .head_pop       (head_pop)
    );

endmodule

// Row dispatcher
module dispatcher_unit
    import csr_pkg::*;
(
    input logic                          reset_n,
    input logic                          request_valid,
    input logic [DESC_RELEASE_LSB-1:0]   request_desc,
    input logic [7:0]                    request_release,
    input logic [7:0]                    complete_rows,
    input logic [ROW_BITS-1:0]           oldest_row,
    input logic [7:0]                    release_settled,
    input logic [1:0]                    pointer_write,
    input logic [2*POINTER_BITS-1:0]     pointer_read_data,
    input logic [READERS-1:0]            row_done
);

    logic clk;
    logic first_step;

    formal_clock u_clock (.clk, .first_step);
    formal_stable u_stable (.clk, .value(4096'({reset_n, request_valid, request_desc, request_release, complete_rows,
        oldest_row, release_settled, pointer_write, pointer_read_data, row_done})));

    always_comb begin
        if (first_step)
            assume (!reset_n);
        reset_applied: assert (first_step || u_dispatcher.u_dispatcher_invariants.reset_seen_q);
    end

    row_dispatcher u_dispatcher (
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
        .pointer_read        (),
        .pointer_read_address(),
        .pointer_read_data   (pointer_read_data),
        .row_done            (row_done),
        .row_load            (),
        .load_address        (),
        .load_first          (),
        .load_end            (),
        .load_count_last     (),
        .load_col_start      (),
        .load_col_end        (),
        .load_window_row     (),
        .load_seq            ()
    );

endmodule

// Dispatcher and readers, wired as in the slice
module dispatch_unit
    import csr_pkg::*;
(
    input logic                        reset_n,
    input logic                        request_valid,
    input logic [DESC_RELEASE_LSB-1:0] request_desc,
    input logic [7:0]                  request_release,
    input logic [7:0]                  complete_rows,
    input logic [ROW_BITS-1:0]         oldest_row,
    input logic [7:0]                  release_settled,
    input logic [1:0]                  pointer_write,
    input logic [2*POINTER_BITS-1:0]   pointer_read_data,
    input logic [READERS-1:0]          granted,
    input logic [WORD_BITS-1:0]        read_data [READERS],
    input logic [READERS-1:0]          head_pop
);

    logic clk;
    logic first_step;

    formal_clock u_clock (.clk, .first_step);
    formal_stable u_stable (.clk, .value(4096'({reset_n, request_valid, request_desc, request_release, complete_rows,
        oldest_row, release_settled, pointer_write, pointer_read_data, granted, read_data[0], read_data[1], read_data[2],
        read_data[3], head_pop})));

    always_comb begin
        if (first_step)
            assume (!reset_n);
        reset_applied: assert (first_step || u_dispatcher.u_dispatcher_invariants.reset_seen_q);
    end

    logic [READERS-1:0]              row_done;
    logic [READERS-1:0]              row_load;
    logic [WORD_ADDR_BITS-1:0]       load_address    [READERS];
    logic [4:0]                      load_first      [READERS];
    logic [4:0]                      load_end        [READERS];
    logic [4:0]                      load_count_last [READERS];
    logic [7:0]                      load_col_start  [READERS];
    logic [7:0]                      load_col_end    [READERS];
    logic [1:0]                      load_window_row [READERS];
    logic [SEQ_BITS-1:0]             load_seq        [READERS];

    row_dispatcher u_dispatcher (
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
        .pointer_read        (),
        .pointer_read_address(),
        .pointer_read_data   (pointer_read_data),
        .row_done            (row_done),
        .row_load            (row_load),
        .load_address        (load_address),
        .load_first          (load_first),
        .load_end            (load_end),
        .load_count_last     (load_count_last),
        .load_col_start      (load_col_start),
        .load_col_end        (load_col_end),
        .load_window_row     (load_window_row),
        .load_seq            (load_seq)
    );

    for (genvar r = 0; r < READERS; r++) begin : g_reader
        row_reader u_reader (
            .clk            (clk),
            .reset_n        (reset_n),
            .scan_en        (1'b0),
            .row_load       (row_load[r]),
            .load_address   (load_address[r]),
            .load_first     (load_first[r]),
            .load_end       (load_end[r]),
            .load_count_last(load_count_last[r]),
            .load_col_start (load_col_start[r]),
            .load_col_end   (load_col_end[r]),
            .load_window_row(load_window_row[r]),
            .load_seq       (load_seq[r]),
            .row_done       (row_done[r]),
            .bank_request   (),
            .bank_address   (),
            .granted        (granted[r]),
            .read_bank      (),
            .read_data      (read_data[r]),
            .head_valid     (),
            .head_entries   (),
            .head_count     (),
            .head_window_row(),
            .head_seq       (),
            .head_row_end   (),
            .head_next_end  (),
            .head_pop       (head_pop[r])
        );

        // Rows the dispatcher counts against what the reader holds
        logic [1:0] holding;

        assign holding = 2'(u_reader.walk_valid_q) + 2'(u_reader.wait_valid_q) + 2'(u_reader.row_done);

        always_comb begin
            if (u_dispatcher.u_dispatcher_invariants.reset_seen_q) begin
                held_rows_counted: assert (u_dispatcher.held_q[r] == holding);
                waiting_row_behind_walk: assert (!u_reader.wait_valid_q || u_reader.walk_valid_q);
                load_to_reader_with_room: assert (!row_load[r] || u_dispatcher.held_q[r] <= 2'd1);
            end
        end
    end

endmodule
