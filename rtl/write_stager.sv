// Write stager and pointer builder
module write_stager
    import csr_pkg::*;
(
    input  logic                         clk,
    input  logic                         reset_n,
    input  logic                         scan_en,

    input  logic                         take_valid,
    input  logic                         take_row_end,
    input  logic                         in_ready_now,
    output logic                         in_ready_next,

    input  logic                         pack_valid,
    input  logic [LANES*ENTRY_BITS-1:0]  pack_entries,
    input  logic [5:0]                   pack_base,
    input  logic [5:0]                   pack_span,
    input  logic [2:0]                   pack_new_words,
    input  logic [2:0]                   pack_alloc_words,
    input  logic                         pack_row_end,
    input  logic [POINTER_BITS-1:0]      pack_pointer,
    input  logic [5:0]                   pack_row_words,

    output logic [VALUE_BANKS-1:0]                  word_write,
    output logic [VALUE_BANKS*VALUE_ADDR_BITS-1:0]  word_address,
    output logic [VALUE_BANKS*WORD_BITS-1:0]        word_data,

    output logic [1:0]                   pointer_write,
    output logic [POINTER_ADDR_BITS-1:0] pointer_address,
    output logic [POINTER_BITS-1:0]      pointer_data,

    output logic [7:0]                   complete_rows,
    output logic [ROW_BITS-1:0]          oldest_row,

    input  logic                         release_valid,
    input  logic [7:0]                   release_count,
    output logic                         release_ready,
    output logic [7:0]                   release_settled
);

    localparam int RING_ENTRIES = VALUE_BANKS * WORD_ENTRIES;
    localparam int ALIGN_ENTRIES = LANES + WORD_ENTRIES;
    localparam int QUEUE_ROWS = 4;

    // Align within the first word
    logic [ENTRY_BITS-1:0]    align [4][ALIGN_ENTRIES];
    logic [ALIGN_ENTRIES-1:0] align_mask;

    always_comb begin
        for (int i = 0; i < ALIGN_ENTRIES; i++) begin
            if (i < LANES)
                align[0][i] = pack_entries[ENTRY_BITS*i +: ENTRY_BITS];
            else
                align[0][i] = '0;
            align_mask[i] = (6'(i) >= {3'd0, pack_base[2:0]}) && (6'(i) < {3'd0, pack_base[2:0]} + pack_span);
        end
        for (int s = 0; s < 3; s++) begin
            for (int i = 0; i < ALIGN_ENTRIES; i++) begin
                if (pack_base[s] && i >= (1 << s))
                    align[s+1][i] = align[s][i - (1 << s)];
                else if (pack_base[s])
                    align[s+1][i] = '0;
                else
                    align[s+1][i] = align[s][i];
            end
        end
    end

    // Align register
    logic                            d_valid_q;
    logic [ENTRY_BITS-1:0]           d_entries [ALIGN_ENTRIES];
    logic [ALIGN_ENTRIES-1:0]        d_mask_q;
    logic [2:0]                      d_word_q;
    logic [2:0]                      d_new_words_q;
    logic [2:0]                      d_alloc_words_q;
    logic                            d_row_end_q;
    logic [POINTER_BITS-1:0]         d_pointer_q;
    logic [5:0]                      d_row_words_q;

    always_ff @(posedge clk) begin
        if (!reset_n)
            d_valid_q <= 1'b0;
        else
            d_valid_q <= pack_valid;
    end

    always_ff @(posedge clk) begin
        if (pack_valid) begin
            d_mask_q <= align_mask;
            d_word_q <= pack_base[5:3];
            d_new_words_q <= pack_new_words;
            d_alloc_words_q <= pack_alloc_words;
            d_row_end_q <= pack_row_end;
            d_row_words_q <= pack_row_words;
        end
    end

    for (genvar h = 0; h < 2; h++) begin : g_align
        localparam int PART = ALIGN_ENTRIES / 2;
        logic                  part_clk;
        logic [ENTRY_BITS-1:0] entry_q [PART];

        clock_gate u_gate_part (
            .clk      (clk),
            .enable   (pack_valid),
            .scan_en  (scan_en),
            .gated_clk(part_clk)
        );

        always_ff @(posedge part_clk) begin
            for (int i = 0; i < PART; i++)
                entry_q[i] <= align[3][PART*h + i];
        end

        for (genvar i = 0; i < PART; i++) begin : g_entry
            assign d_entries[PART*h + i] = entry_q[i];
        end
    end

    logic pointer_hold_clk;

    clock_gate u_gate_pointer_hold (
        .clk      (clk),
        .enable   (pack_valid && pack_row_end),
        .scan_en  (scan_en),
        .gated_clk(pointer_hold_clk)
    );

    always_ff @(posedge pointer_hold_clk) begin
        d_pointer_q <= pack_pointer;
    end

    // Rotate by whole words
    logic [ENTRY_BITS-1:0]   rotate [4][RING_ENTRIES];
    logic [RING_ENTRIES-1:0] span_mask [4];

    always_comb begin
        for (int i = 0; i < RING_ENTRIES; i++) begin
            if (i < ALIGN_ENTRIES) begin
                rotate[0][i] = d_entries[i];
                span_mask[0][i] = d_valid_q && d_mask_q[i];
            end else begin
                rotate[0][i] = '0;
                span_mask[0][i] = 1'b0;
            end
        end
        for (int s = 0; s < 3; s++) begin
            for (int i = 0; i < RING_ENTRIES; i++) begin
                if (d_word_q[s]) begin
                    rotate[s+1][i] = rotate[s][(i - (WORD_ENTRIES << s)) & (RING_ENTRIES - 1)];
                    span_mask[s+1][i] = span_mask[s][(i - (WORD_ENTRIES << s)) & (RING_ENTRIES - 1)];
                end else begin
                    rotate[s+1][i] = rotate[s][i];
                    span_mask[s+1][i] = span_mask[s][i];
                end
            end
        end
    end

    // Staging ring, one word slot per value bank
    for (genvar w = 0; w < VALUE_BANKS; w++) begin : g_ring
        logic                  word_clk;
        logic [ENTRY_BITS-1:0] entry_q [WORD_ENTRIES];

        clock_gate u_gate_word (
            .clk      (clk),
            .enable   (|span_mask[3][WORD_ENTRIES*w +: WORD_ENTRIES]),
            .scan_en  (scan_en),
            .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
            for (int e = 0; e < WORD_ENTRIES; e++) begin
                if (span_mask[3][WORD_ENTRIES*w + e])
                    entry_q[e] <= rotate[3][WORD_ENTRIES*w + e];
            end
        end

        for (genvar e = 0; e < WORD_ENTRIES; e++) begin : g_entry
            assign word_data[WORD_BITS*w + ENTRY_BITS*e +: ENTRY_BITS] = entry_q[e];
        end
    end

    // Choose the next bank writes
    logic [3:0]  pending_q;
    logic [10:0] write_word_q;
    logic [3:0]  avail_words;
    logic [2:0]  write_count;
    logic [3:0]  pending_next;
    logic [7:0]  write_group_next;
    logic [VALUE_BANKS-1:0] write_next;
    logic [VALUE_BANKS*VALUE_ADDR_BITS-1:0] address_next;

    always_comb begin
        avail_words = pending_q + (d_valid_q ? {1'b0, d_new_words_q} : 4'd0);
        write_count = (avail_words > 4'd4) ? 3'd4 : avail_words[2:0];
        pending_next = avail_words - {1'b0, write_count};
        write_group_next = write_word_q[10:3] + 8'd1;
        for (int b = 0; b < VALUE_BANKS; b++) begin
            write_next[b] = (3'(b) - write_word_q[2:0]) < write_count;
            if (3'(b) < write_word_q[2:0])
                address_next[VALUE_ADDR_BITS*b +: VALUE_ADDR_BITS] = write_group_next;
            else
                address_next[VALUE_ADDR_BITS*b +: VALUE_ADDR_BITS] = write_word_q[10:3];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pending_q <= 4'd0;
            write_word_q <= 11'd0;
            word_write <= '0;
        end else begin
            pending_q <= pending_next;
            write_word_q <= write_word_q + {8'd0, write_count};
            word_write <= write_next;
        end
    end

    logic address_clk;

    clock_gate u_gate_address (
        .clk      (clk),
        .enable   (|write_next),
        .scan_en  (scan_en),
        .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
        word_address <= address_next;
    end

    // Rows waiting for their last word
    logic [ROW_BITS-1:0]     next_row_q;
    logic [1:0]              queue_head_q;
    logic [1:0]              queue_tail_q;
    logic [2:0]              queue_count_q;
    logic [ROW_BITS-1:0]     queue_row       [QUEUE_ROWS];
    logic [POINTER_BITS-1:0] queue_pointer   [QUEUE_ROWS];
    logic [3:0]              queue_wait_q    [QUEUE_ROWS];
    logic                    row_push;
    logic                    row_ready;

    assign row_push = d_valid_q && d_row_end_q;
    assign row_ready = (queue_count_q != 3'd0) && (queue_wait_q[queue_head_q] <= {1'b0, write_count});

    for (genvar q = 0; q < QUEUE_ROWS; q++) begin : g_row_queue
        logic slot_clk;
        logic slot_push;

        assign slot_push = row_push && (queue_tail_q == 2'(q));

        clock_gate u_gate_slot (
            .clk      (clk),
            .enable   (slot_push),
            .scan_en  (scan_en),
            .gated_clk(slot_clk)
        );

        logic [ROW_BITS-1:0]     row_q;
        logic [POINTER_BITS-1:0] pointer_q;

        always_ff @(posedge slot_clk) begin
            row_q <= next_row_q;
            pointer_q <= d_pointer_q;
        end

        assign queue_row[q] = row_q;
        assign queue_pointer[q] = pointer_q;

        always_ff @(posedge clk) begin
            if (slot_push)
                queue_wait_q[q] <= pending_next;
            else if (queue_wait_q[q] > {1'b0, write_count})
                queue_wait_q[q] <= queue_wait_q[q] - {1'b0, write_count};
            else
                queue_wait_q[q] <= 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            next_row_q <= '0;
            queue_head_q <= 2'd0;
            queue_tail_q <= 2'd0;
            queue_count_q <= 3'd0;
        end else begin
            if (row_push) begin
                next_row_q <= next_row_q + 7'd1;
                queue_tail_q <= queue_tail_q + 2'd1;
            end
            if (row_ready)
                queue_head_q <= queue_head_q + 2'd1;
            queue_count_q <= queue_count_q + {2'd0, row_push} - {2'd0, row_ready};
        end
    end

    // Write the pointer after the last word
    logic pointer_clk;

    always_ff @(posedge clk) begin
        if (!reset_n)
            pointer_write <= 2'b00;
        else if (row_ready)
            pointer_write <= queue_row[queue_head_q][0] ? 2'b10 : 2'b01;
        else
            pointer_write <= 2'b00;
    end

    clock_gate u_gate_pointer (
        .clk      (clk),
        .enable   (queue_count_q != 3'd0),
        .scan_en  (scan_en),
        .gated_clk(pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
        pointer_address <= queue_row[queue_head_q][ROW_BITS-1:1];
        pointer_data <= queue_pointer[queue_head_q];
    end

    // Words of each ring row, for the release
    logic [5:0] row_words [RING_ROWS];

    for (genvar g = 0; g < RING_ROWS / 16; g++) begin : g_row_words
        logic       group_clk;
        logic [5:0] words_q [16];

        clock_gate u_gate_group (
            .clk      (clk),
            .enable   (row_push && next_row_q[6:4] == 3'(g)),
            .scan_en  (scan_en),
            .gated_clk(group_clk)
        );

        always_ff @(posedge group_clk) begin
            for (int r = 0; r < 16; r++) begin
                if (next_row_q[3:0] == 4'(r))
                    words_q[r] <= d_row_words_q;
            end
        end

        for (genvar r = 0; r < 16; r++) begin : g_row
            assign row_words[16*g + r] = words_q[r];
        end
    end

    // Release the oldest complete rows one a cycle
    logic [7:0]          complete_q;
    logic [ROW_BITS-1:0] oldest_q;
    logic [7:0]          release_left_q;
    logic                release_taken_q;
    logic [7:0]          release_taken_count_q;
    logic                release_step;
    logic [5:0]          freed_words_q;
    logic                freed_pointer_q;
    logic [7:0]          release_dropped;

    assign release_ready = (release_left_q == 8'd0) && !release_taken_q;
    assign release_step = (release_left_q != 8'd0);

    // Rows of taken releases settled this cycle: the row freed, or the rest of
    // a count beyond the complete rows, dropped as the count is taken
    assign release_dropped = (release_taken_q && release_taken_count_q > complete_q) ? release_taken_count_q - complete_q : 8'd0;
    assign release_settled = release_step ? 8'd1 : release_dropped;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            complete_q <= 8'd0;
            oldest_q <= '0;
            release_left_q <= 8'd0;
            release_taken_q <= 1'b0;
        end else begin
            complete_q <= complete_q + {7'd0, |pointer_write} - {7'd0, release_step};
            release_taken_q <= release_valid && release_ready;
            if (release_taken_q)
                release_left_q <= (release_taken_count_q < complete_q) ? release_taken_count_q : complete_q;
            else if (release_step)
                release_left_q <= release_left_q - 8'd1;
            if (release_step)
                oldest_q <= oldest_q + 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (release_valid && release_ready)
            release_taken_count_q <= release_count;
    end

    // Credit the freed row a cycle later
    always_ff @(posedge clk) begin
        freed_words_q <= release_step ? row_words[oldest_q] : 6'd0;
        freed_pointer_q <= release_step;
    end

    assign complete_rows = complete_q;
    assign oldest_row = oldest_q;

    // Space reserved at the pin register
    logic [11:0] word_credit_q;
    logic [7:0]  pointer_credit_q;
    logic [1:0]  beats_due;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            word_credit_q <= 12'(STORE_WORDS);
            pointer_credit_q <= 8'(RING_ROWS);
        end else begin
            word_credit_q <= word_credit_q
                - (take_valid ? 12'd4 : 12'd0)
                + (d_valid_q ? 12'd4 - {9'd0, d_alloc_words_q} : 12'd0)
                + {6'd0, freed_words_q};
            pointer_credit_q <= pointer_credit_q
                - {7'd0, take_valid && take_row_end}
                + {7'd0, freed_pointer_q};
        end
    end

    // Count the beats that can still arrive
    assign beats_due = {1'b0, take_valid} + {1'b0, in_ready_now} + 2'd1;
    assign in_ready_next = (word_credit_q >= {8'd0, beats_due, 2'b00}) && (pointer_credit_q >= {6'd0, beats_due});

endmodule
