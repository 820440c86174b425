// Row reader
module row_reader
    import csr_pkg::*;
(
    input  logic                            clk,
    input  logic                            reset_n,
    input  logic                            scan_en,

    input  logic                            row_load,
    input  logic [WORD_ADDR_BITS-1:0]       load_address,
    input  logic [4:0]                      load_first,
    input  logic [4:0]                      load_end,
    input  logic [4:0]                      load_count_last,
    input  logic [7:0]                      load_col_start,
    input  logic [7:0]                      load_col_end,
    input  logic [1:0]                      load_window_row,
    input  logic [SEQ_BITS-1:0]             load_seq,
    output logic                            row_done,

    output logic [VALUE_BANKS-1:0]          bank_request,
    output logic [VALUE_ADDR_BITS-1:0]      bank_address,
    input  logic                            granted,
    output logic [VALUE_BANKS-1:0]          read_bank,
    input  logic [WORD_BITS-1:0]            read_data,

    output logic                            head_valid,
    output logic [WORD_ENTRIES*RENTRY_BITS-1:0] head_entries,
    output logic [3:0]                      head_count,
    output logic [1:0]                      head_window_row,
    output logic [SEQ_BITS-1:0]             head_seq,
    output logic                            head_row_end,
    output logic                            head_next_end,
    input  logic                            head_pop
);

    localparam int ROW_INFO_BITS = VALUE_BANKS + VALUE_ADDR_BITS + 5 + 5 + 5 + 8 + 8 + 2 + SEQ_BITS;
    localparam int QUEUE_BITS = WORD_ENTRIES * RENTRY_BITS + 4 + 2 + SEQ_BITS + 1;
    localparam int STORE_BITS = 3;

    // Row as loaded from the dispatcher
    logic [VALUE_BANKS-1:0] load_bank;
    logic [ROW_INFO_BITS-1:0] load_info;

    always_comb begin
        for (int b = 0; b < VALUE_BANKS; b++)
            load_bank[b] = load_address[2:0] == 3'(b);
    end

    assign load_info = {load_bank, load_address[WORD_ADDR_BITS-1:3], load_first, load_end, load_count_last,
                        load_col_start, load_col_end, load_window_row, load_seq};

    // Row being walked, and the row waiting behind it
    logic                     walk_valid_q;
    logic [VALUE_BANKS-1:0]   walk_bank_q;
    logic [VALUE_ADDR_BITS-1:0] walk_group_q;
    logic [4:0]               walk_index_q;
    logic [4:0]               walk_end_q;
    logic [4:0]               walk_count_last_q;
    logic [7:0]               walk_col_start_q;
    logic [7:0]               walk_col_end_q;
    logic [1:0]               walk_window_row_q;
    logic [SEQ_BITS-1:0]      walk_seq_q;
    logic                     wait_valid_q;
    logic [ROW_INFO_BITS-1:0] wait_info_q;
    logic                     credit_ok_q;
    logic                     walk_started_q;
    logic                     issue_hold_q;

    // Find the last word of the walk
    logic row_empty;
    logic last_word;
    logic request_active;
    logic issue_empty;
    logic issue_read;
    logic finish;
    logic token_issue;

    always_comb begin
        row_empty = (walk_index_q > walk_end_q) || (walk_index_q > walk_count_last_q);
        last_word = (walk_index_q == walk_end_q) || (walk_index_q == walk_count_last_q);
        request_active = walk_valid_q && credit_ok_q && !issue_hold_q;
        issue_empty = request_active && row_empty;
        issue_read = request_active && !row_empty && granted;
        finish = issue_empty || (issue_read && last_word);
        token_issue = issue_empty || issue_read;
    end

    // A row with no word to read still asks for its bank for one cycle, which
    // keeps the row-end compares off the path to the bank enables
    assign bank_request = request_active ? walk_bank_q : '0;
    assign bank_address = walk_group_q;

    // Step the walk
    logic                     walk_load;
    logic [ROW_INFO_BITS-1:0] walk_source;

    always_comb begin
        walk_source = wait_valid_q ? wait_info_q : load_info;
        if (finish)
            walk_load = wait_valid_q || row_load;
        else
            walk_load = row_load && !walk_valid_q;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            walk_valid_q <= 1'b0;
            wait_valid_q <= 1'b0;
            row_done <= 1'b0;
        end else begin
            if (finish)
                walk_valid_q <= wait_valid_q || row_load;
            else if (row_load)
                walk_valid_q <= 1'b1;
            if (finish)
                wait_valid_q <= wait_valid_q && row_load;
            else if (row_load && walk_valid_q)
                wait_valid_q <= 1'b1;
            row_done <= finish;
        end
    end

    // Keep the slot after a row's last read free
    // A row read over several words can owe the queue a full head and a
    // remainder at its last word, and the remainder is written in this slot.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            walk_started_q <= 1'b0;
            issue_hold_q <= 1'b0;
        end else begin
            if (walk_load)
                walk_started_q <= 1'b0;
            else if (issue_read)
                walk_started_q <= 1'b1;
            issue_hold_q <= issue_read && last_word && walk_started_q;
        end
    end

    always_ff @(posedge clk) begin
        if (walk_load) begin
            {walk_bank_q, walk_group_q, walk_index_q, walk_end_q, walk_count_last_q,
             walk_col_start_q, walk_col_end_q, walk_window_row_q, walk_seq_q} <= walk_source;
        end else if (issue_read) begin
            walk_bank_q <= {walk_bank_q[VALUE_BANKS-2:0], walk_bank_q[VALUE_BANKS-1]};
            walk_group_q <= walk_group_q + {7'd0, walk_bank_q[VALUE_BANKS-1]};
            walk_index_q <= walk_index_q + 5'd1;
        end
    end

    logic wait_clk;

    clock_gate u_gate_wait (
        .clk      (clk),
        .enable   (row_load),
        .scan_en  (scan_en),
        .gated_clk(wait_clk)
    );

    always_ff @(posedge wait_clk) begin
        wait_info_q <= load_info;
    end

    // Queue credits
    logic [3:0] credit_q;
    logic       credit_return;
    logic       skip;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            credit_q <= 4'(QUEUE_CREDITS);
            credit_ok_q <= 1'b1;
        end else begin
            credit_q <= credit_q - {3'd0, token_issue} + {3'd0, head_pop} + {3'd0, credit_return} + {3'd0, skip};
            credit_ok_q <= (credit_q >= 4'd2) || (credit_q == 4'd1 && !token_issue);
        end
    end

    // Token of the word read at this edge
    logic                t1_valid_q;
    logic                t1_data_q;
    logic                t1_row_end_q;
    logic [7:0]          t1_col_start_q;
    logic [7:0]          t1_col_end_q;
    logic [1:0]          t1_window_row_q;
    logic [SEQ_BITS-1:0] t1_seq_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            t1_valid_q <= 1'b0;
            t1_data_q <= 1'b0;
            read_bank <= '0;
        end else begin
            t1_valid_q <= token_issue;
            t1_data_q <= issue_read;
            read_bank <= issue_read ? walk_bank_q : '0;
        end
    end

    always_ff @(posedge clk) begin
        if (token_issue) begin
            t1_row_end_q <= finish;
            t1_col_start_q <= walk_col_start_q;
            t1_col_end_q <= walk_col_end_q;
            t1_window_row_q <= walk_window_row_q;
            t1_seq_q <= walk_seq_q;
        end
    end

    // Keep the window's columns of the read word and rebase them. Entries
    // below the window start form a leading run, so their count is read off
    // as a thermometer code.
    logic [WORD_ENTRIES-1:0] keep;
    logic [RENTRY_BITS-1:0]  rebased [WORD_ENTRIES];
    logic [7:0]              column;
    logic [7:0]              value;
    logic [6:0]              offset;
    logic [WORD_ENTRIES-2:0] below;
    logic [2:0]              first_kept;

    always_comb begin
        column = '0;
        value = '0;
        offset = '0;
        for (int i = 0; i < WORD_ENTRIES; i++) begin
            column = read_data[ENTRY_BITS*i + 8 +: 8];
            value = read_data[ENTRY_BITS*i +: 8];
            offset = 7'(column - t1_col_start_q);
            keep[i] = t1_data_q && value != 8'd0 && column >= t1_col_start_q && column <= t1_col_end_q;
            rebased[i] = {offset, value};
            if (i < WORD_ENTRIES - 1)
                below[i] = value != 8'd0 && column < t1_col_start_q;
        end

        // Count the leading run, up to seven
        first_kept[2] = below[3];
        first_kept[1] = below[5] || (below[1] && !below[3]);
        first_kept[0] = below[6] || (below[4] && !below[5]) || (below[2] && !below[3]) || (below[0] && !below[1]);
    end

    // Filtered word, registered through the crossbar
    logic                    t2_valid_q;
    logic                    t2_row_end_q;
    logic [1:0]              t2_window_row_q;
    logic [SEQ_BITS-1:0]     t2_seq_q;
    logic [WORD_ENTRIES-1:0] keep_q;
    logic [2:0]              first_kept_q;
    logic [RENTRY_BITS-1:0]  word_q [WORD_ENTRIES];
    logic                    word_clk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            t2_valid_q <= 1'b0;
            keep_q <= '0;
        end else begin
            t2_valid_q <= t1_valid_q;
            keep_q <= keep;
        end
    end

    always_ff @(posedge clk) begin
        first_kept_q <= first_kept;
    end

    always_ff @(posedge clk) begin
        if (t1_valid_q) begin
            t2_row_end_q <= t1_row_end_q;
            t2_window_row_q <= t1_window_row_q;
            t2_seq_q <= t1_seq_q;
        end
    end

    clock_gate u_gate_word (
        .clk      (clk),
        .enable   (t1_data_q),
        .scan_en  (scan_en),
        .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_q <= rebased;
    end

    // Queue occupancy, registered in the output queue below
    logic [STORE_BITS:0]   store_count_q;
    logic                  head_valid_q;

    // Rotate the kept run to follow the partial head
    logic [3:0]              kept_count;
    logic [2:0]              merge_count_q;
    logic                    merge_flush_q;
    logic [RENTRY_BITS-1:0]  merge_q [WORD_ENTRIES];
    logic [2:0]              rotate;
    logic [RENTRY_BITS-1:0]  masked [WORD_ENTRIES];
    logic [RENTRY_BITS-1:0]  rotated [4][WORD_ENTRIES];
    logic [RENTRY_BITS-1:0]  joined [WORD_ENTRIES];
    logic [RENTRY_BITS-1:0]  remainder [WORD_ENTRIES];
    logic [4:0]              total;
    logic                    total_full;

    always_comb begin
        kept_count = 4'd0;
        for (int i = 0; i < WORD_ENTRIES; i++)
            kept_count = kept_count + {3'd0, keep_q[i]};
        total = {2'd0, merge_count_q} + {1'b0, kept_count};
        total_full = total >= 5'd8;
        rotate = merge_count_q - first_kept_q;
        for (int i = 0; i < WORD_ENTRIES; i++)
            masked[i] = keep_q[i] ? word_q[i] : '0;
        rotated[0] = masked;
        for (int s = 0; s < 3; s++) begin
            for (int i = 0; i < WORD_ENTRIES; i++)
                rotated[s+1][i] = rotate[s] ? rotated[s][(i + WORD_ENTRIES - (1 << s)) % WORD_ENTRIES] : rotated[s][i];
        end
        for (int i = 0; i < WORD_ENTRIES; i++) begin
            joined[i] = (3'(i) < merge_count_q) ? merge_q[i] : rotated[3][i];
            remainder[i] = (3'(i) < merge_count_q) ? rotated[3][i] : '0;
        end
    end

    // Queue a head, or hold the entries as a partial head
    // Entries are merged only while the queue holds a head, so that a lone
    // request keeps the edges of a reader without merging. A word that fills
    // the partial head queues eight and keeps the rest. At the row's end the
    // rest follows in the free slot after the last read.
    logic                  merge_mode;
    logic                  word_push;
    logic                  idle_push;
    logic                  push;
    logic                  push_end;
    logic [3:0]            push_count;
    logic [2:0]            merge_count_next;
    logic [1:0]            credits_held;
    logic [1:0]            credits_used;
    logic [WORD_ENTRIES*RENTRY_BITS-1:0] push_entries;
    logic [QUEUE_BITS-1:0] push_entry;

    always_comb begin
        merge_mode = head_valid_q || store_count_q != '0;
        word_push = t2_valid_q && (total_full || t2_row_end_q || (!merge_mode && total != 5'd0));
        idle_push = !t2_valid_q && (merge_flush_q || (merge_count_q != 3'd0 && !merge_mode));
        push = word_push || idle_push;
        push_end = merge_flush_q || (t2_valid_q && t2_row_end_q && total <= 5'd8);
        push_count = total_full ? 4'd8 : total[3:0];
        if (t2_valid_q && total_full)
            merge_count_next = total[2:0];
        else if (push)
            merge_count_next = 3'd0;
        else
            merge_count_next = total[2:0];
        for (int i = 0; i < WORD_ENTRIES; i++)
            push_entries[RENTRY_BITS*i +: RENTRY_BITS] = joined[i];
        push_entry = {push_end, t2_seq_q, t2_window_row_q, push_count, push_entries};

        // A partial head keeps the credit of the read that opened it
        credits_held = {1'b0, merge_count_q != 3'd0} + {1'b0, t2_valid_q};
        credits_used = {1'b0, push} + {1'b0, merge_count_next != 3'd0};
        credit_return = credits_held != credits_used;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            merge_count_q <= 3'd0;
            merge_flush_q <= 1'b0;
        end else begin
            merge_count_q <= merge_count_next;
            merge_flush_q <= t2_valid_q && t2_row_end_q && total > 5'd8;
        end
    end

    logic merge_clk;

    clock_gate u_gate_merge (
        .clk      (clk),
        .enable   (t2_valid_q),
        .scan_en  (scan_en),
        .gated_clk(merge_clk)
    );

    always_ff @(posedge merge_clk) begin
        merge_q <= total_full ? remainder : joined;
    end

    // Output queue: head register and a ring behind it
    logic [QUEUE_BITS-1:0] store [QUEUE_STORE];
    logic [STORE_BITS-1:0] store_read_q;
    logic [STORE_BITS-1:0] store_write_q;
    logic [QUEUE_BITS-1:0] head_q;
    logic                  head_free;
    logic                  head_from_store;
    logic                  head_from_push;
    logic                  store_push;

    // Show the packer an empty row end queued right behind an entry head. The
    // two leave together, and the empty entry is dropped from the ring.
    logic [QUEUE_BITS-1:0] behind;
    logic                  behind_end;

    assign behind = store[store_read_q];
    assign behind_end = head_valid_q && !head_q[QUEUE_BITS-1] && store_count_q != '0
                        && behind[QUEUE_BITS-1] && behind[WORD_ENTRIES*RENTRY_BITS +: 4] == 4'd0;
    assign skip = head_pop && behind_end;

    always_comb begin
        head_free = !head_valid_q || head_pop;
        head_from_store = head_free && store_count_q != '0 && !skip;
        head_from_push = head_free && store_count_q == '0 && push;
        store_push = push && !head_from_push;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head_valid_q <= 1'b0;
            store_read_q <= '0;
            store_write_q <= '0;
            store_count_q <= '0;
        end else begin
            if (head_free)
                head_valid_q <= head_from_store || head_from_push;
            if (head_from_store || skip)
                store_read_q <= store_read_q + 1'b1;
            if (store_push)
                store_write_q <= store_write_q + 1'b1;
            store_count_q <= store_count_q + {STORE_BITS'(0), store_push} - {STORE_BITS'(0), head_from_store || skip};
        end
    end

    logic head_clk;

    clock_gate u_gate_head (
        .clk      (clk),
        .enable   (head_from_store || head_from_push),
        .scan_en  (scan_en),
        .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_q <= (store_count_q != '0) ? store[store_read_q] : push_entry;
    end

    for (genvar k = 0; k < QUEUE_STORE; k++) begin : g_store
        logic store_clk;

        clock_gate u_gate_store (
            .clk      (clk),
            .enable   (push && store_write_q == STORE_BITS'(k)),
            .scan_en  (scan_en),
            .gated_clk(store_clk)
        );

        logic [QUEUE_BITS-1:0] entry_q;

        always_ff @(posedge store_clk) begin
            entry_q <= push_entry;
        end

        assign store[k] = entry_q;
    end

    assign head_valid = head_valid_q;
    assign head_next_end = behind_end;
    assign {head_row_end, head_seq, head_window_row, head_count, head_entries} = head_q;

endmodule
