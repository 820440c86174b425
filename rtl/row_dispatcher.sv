// Row dispatcher
module row_dispatcher
    import csr_pkg::*;
(
    input  logic                          clk,
    input  logic                          reset_n,
    input  logic                          scan_en,

    input  logic                          request_valid,
    input  logic [DESC_RELEASE_LSB-1:0]   request_desc,
    input  logic [7:0]                    request_release,

    input  logic [7:0]                    complete_rows,
    input  logic [ROW_BITS-1:0]           oldest_row,
    input  logic [7:0]                    release_settled,
    input  logic [1:0]                    pointer_write,

    output logic [1:0]                    pointer_read,
    output logic [2*POINTER_ADDR_BITS-1:0] pointer_read_address,
    input  logic [2*POINTER_BITS-1:0]     pointer_read_data,

    input  logic [READERS-1:0]            row_done,
    output logic [READERS-1:0]            row_load,
    output logic [WORD_ADDR_BITS-1:0]     load_address    [READERS],
    output logic [4:0]                    load_first      [READERS],
    output logic [4:0]                    load_end        [READERS],
    output logic [4:0]                    load_count_last [READERS],
    output logic [7:0]                    load_col_start  [READERS],
    output logic [7:0]                    load_col_end    [READERS],
    output logic [1:0]                    load_window_row [READERS],
    output logic [SEQ_BITS-1:0]           load_seq        [READERS]
);

    localparam int SLOT_BITS = 3;
    localparam int ENTRY_WIDTH = ROW_BITS + 2 + 8 + 8 + SEQ_BITS + 8;
    localparam int PENDING_BITS = 11;

    // Window of the request in the pin register
    logic [ROW_BITS-1:0] pin_row_first;
    logic [1:0]          pin_rows_m1;
    logic [7:0]          pin_col_start;
    logic [8:0]          pin_col_sum;
    logic [7:0]          pin_col_end;
    logic [SEQ_BITS-1:0] seq_in_q;

    assign pin_row_first = request_desc[DESC_ROW_FIRST_LSB +: ROW_BITS];
    assign pin_rows_m1 = request_desc[DESC_ROWS_M1_LSB +: 2];
    assign pin_col_start = request_desc[DESC_COL_START_LSB +: 8];
    assign pin_col_sum = {1'b0, pin_col_start} + {2'b00, request_desc[DESC_WIDTH_M1_LSB +: 7]};
    assign pin_col_end = pin_col_sum[8] ? 8'hFF : pin_col_sum[7:0];

    always_ff @(posedge clk) begin
        if (!reset_n)
            seq_in_q <= '0;
        else if (request_valid)
            seq_in_q <= seq_in_q + 1'b1;
    end

    // Active request
    logic                active_valid_q;
    logic [ROW_BITS-1:0] active_row_q;
    logic [ROW_BITS-1:0] active_row_next_q;
    logic [1:0]          active_index_q;
    logic [1:0]          active_rows_m1_q;
    logic [7:0]          active_col_start_q;
    logic [7:0]          active_col_end_q;
    logic [SEQ_BITS-1:0] active_seq_q;

    // Waiting requests
    logic [ENTRY_WIDTH-1:0] slot [REQUEST_SLOTS];
    logic [SLOT_BITS-1:0]   slot_head_q;
    logic [SLOT_BITS-1:0]   slot_tail_q;
    logic [SLOT_BITS:0]     slot_count_q;
    logic [ENTRY_WIDTH-1:0] pin_entry;
    logic [ENTRY_WIDTH-1:0] head_entry;

    assign pin_entry = {pin_row_first, pin_rows_m1, pin_col_start, pin_col_end, seq_in_q, request_release};
    assign head_entry = slot[slot_head_q];

    // Take the pin register directly when nothing is active
    logic                candidate_valid;
    logic                candidate_from_pin;
    logic [ROW_BITS-1:0] row0;
    logic [ROW_BITS-1:0] row1;
    logic [1:0]          candidate_index;
    logic [1:0]          candidate_rows_m1;
    logic [7:0]          candidate_col_start;
    logic [7:0]          candidate_col_end;
    logic [SEQ_BITS-1:0] candidate_seq;

    always_comb begin
        candidate_from_pin = !active_valid_q && request_valid;
        candidate_valid = active_valid_q || request_valid;
        if (active_valid_q) begin
            row0 = active_row_q;
            row1 = active_row_next_q;
            candidate_index = active_index_q;
            candidate_rows_m1 = active_rows_m1_q;
            candidate_col_start = active_col_start_q;
            candidate_col_end = active_col_end_q;
            candidate_seq = active_seq_q;
        end else begin
            row0 = pin_row_first;
            row1 = pin_row_first + 7'd1;
            candidate_index = 2'd0;
            candidate_rows_m1 = pin_rows_m1;
            candidate_col_start = pin_col_start;
            candidate_col_end = pin_col_end;
            candidate_seq = seq_in_q;
        end
    end

    // Rows held by each reader, walking or waiting. A row counts once its
    // pointer read is registered, so the completeness compare stays off this path.
    logic [1:0]             held_q [READERS];
    logic [READER_BITS-1:0] turn_q;
    logic [READER_BITS-1:0] turn_next;
    logic                   reader0_free;
    logic                   reader1_free;

    always_comb begin
        if (32'(turn_q) == READERS - 1)
            turn_next = '0;
        else
            turn_next = turn_q + 1'b1;
        reader0_free = ({1'b0, held_q[turn_q]} + {2'd0, row_load[turn_q]}) < 3'd2;
        reader1_free = ({1'b0, held_q[turn_next]} + {2'd0, row_load[turn_next]}) < 3'd2;
    end

    // Rows after the pair, for the next cycle
    logic [ROW_BITS-1:0] row2;
    logic [ROW_BITS-1:0] row3;

    assign row2 = row1 + 7'd1;
    assign row3 = row1 + 7'd2;

    // Rows that the releases of the candidate and of every earlier request
    // will still free: added when a request becomes the candidate, taken off
    // as the stager frees each row or drops the rest of a count. The
    // candidate's rows count from the oldest row that those releases leave,
    // and the rows complete from there are negative while the count exceeds
    // the complete rows.
    logic [PENDING_BITS-1:0] pending_q;
    logic [ROW_BITS-1:0]     window_oldest;
    logic [PENDING_BITS:0]   window_complete;

    assign window_oldest = oldest_row + pending_q[ROW_BITS-1:0];
    assign window_complete = {4'd0, complete_rows} - {1'b0, pending_q};

    // Read pointers ahead of the completeness compare
    logic       pair0;
    logic       has_row1;
    logic       read0;
    logic       read1;
    logic       row0_complete;
    logic       row1_complete;
    logic       dispatch0;
    logic       dispatch1;
    logic [6:0] distance0;
    logic [6:0] distance1;

    always_comb begin
        pair0 = row0[0];
        has_row1 = candidate_index != candidate_rows_m1;
        read0 = candidate_valid && !pointer_write[pair0] && reader0_free;
        read1 = read0 && has_row1 && !pointer_write[!pair0] && reader1_free;
        pointer_read = 2'b00;
        pointer_read[pair0] = read0;
        pointer_read[!pair0] = read1;
        if (pair0) begin
            pointer_read_address[POINTER_ADDR_BITS +: POINTER_ADDR_BITS] = row0[ROW_BITS-1:1];
            pointer_read_address[0 +: POINTER_ADDR_BITS] = row1[ROW_BITS-1:1];
        end else begin
            pointer_read_address[0 +: POINTER_ADDR_BITS] = row0[ROW_BITS-1:1];
            pointer_read_address[POINTER_ADDR_BITS +: POINTER_ADDR_BITS] = row1[ROW_BITS-1:1];
        end
        distance0 = row0 - window_oldest;
        distance1 = row1 - window_oldest;
        row0_complete = !window_complete[PENDING_BITS] && {1'b0, distance0} < window_complete[7:0];
        row1_complete = !window_complete[PENDING_BITS] && {1'b0, distance1} < window_complete[7:0];
        dispatch0 = read0 && row0_complete;
        dispatch1 = dispatch0 && read1 && row1_complete;
    end

    // Advance through the request
    logic       request_done;
    logic [1:0] index_step;

    always_comb begin
        index_step = {1'b0, dispatch0} + {1'b0, dispatch1};
        request_done = (dispatch0 && candidate_index == candidate_rows_m1) || dispatch1 && (candidate_index + 2'd1 == candidate_rows_m1);
    end

    logic                   load_active_from_slot;
    logic                   load_active_from_pin;
    logic                   slot_push;
    logic                   slot_pop;

    always_comb begin
        load_active_from_slot = (!candidate_valid || request_done || candidate_from_pin) && slot_count_q != '0;
        load_active_from_pin = 1'b0;
        slot_push = 1'b0;
        if (request_valid) begin
            if (candidate_from_pin)
                load_active_from_pin = 1'b0;
            else if (request_done && slot_count_q == '0)
                load_active_from_pin = 1'b1;
            else
                slot_push = 1'b1;
        end
        slot_pop = load_active_from_slot;
    end

    // Active request update
    logic [ROW_BITS-1:0] slot_row_first;
    logic [1:0]          slot_rows_m1;
    logic [7:0]          slot_col_start;
    logic [7:0]          slot_col_end;
    logic [SEQ_BITS-1:0] slot_seq;
    logic [7:0]          slot_release;

    assign {slot_row_first, slot_rows_m1, slot_col_start, slot_col_end, slot_seq, slot_release} = head_entry;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            active_valid_q <= 1'b0;
        end else if (candidate_from_pin) begin
            active_valid_q <= !request_done;
        end else if (active_valid_q && !request_done) begin
            active_valid_q <= 1'b1;
        end else begin
            active_valid_q <= load_active_from_slot || load_active_from_pin;
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_valid && !request_done && (active_valid_q || candidate_from_pin)) begin
            if (dispatch1) begin
                active_row_q <= row2;
                active_row_next_q <= row3;
            end else if (dispatch0) begin
                active_row_q <= row1;
                active_row_next_q <= row2;
            end else begin
                active_row_q <= row0;
                active_row_next_q <= row1;
            end
            active_index_q <= candidate_index + index_step;
            active_rows_m1_q <= candidate_rows_m1;
            active_col_start_q <= candidate_col_start;
            active_col_end_q <= candidate_col_end;
            active_seq_q <= candidate_seq;
        end else if (load_active_from_slot) begin
            active_row_q <= slot_row_first;
            active_row_next_q <= slot_row_first + 7'd1;
            active_index_q <= 2'd0;
            active_rows_m1_q <= slot_rows_m1;
            active_col_start_q <= slot_col_start;
            active_col_end_q <= slot_col_end;
            active_seq_q <= slot_seq;
        end else if (load_active_from_pin) begin
            active_row_q <= pin_row_first;
            active_row_next_q <= pin_row_first + 7'd1;
            active_index_q <= 2'd0;
            active_rows_m1_q <= pin_rows_m1;
            active_col_start_q <= pin_col_start;
            active_col_end_q <= pin_col_end;
            active_seq_q <= seq_in_q;
        end
    end

    // Count the release of each request from when it is first the candidate.
    // A release may be applied while its own request is the candidate, and it
    // frees none of that request's rows, so the candidate may count it.
    logic [7:0] entering_release;

    always_comb begin
        if (candidate_from_pin || load_active_from_pin)
            entering_release = request_release;
        else if (load_active_from_slot)
            entering_release = slot_release;
        else
            entering_release = 8'd0;
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            pending_q <= '0;
        else
            pending_q <= pending_q - {3'd0, release_settled} + {3'd0, entering_release};
    end

    // Waiting request slots
    for (genvar k = 0; k < REQUEST_SLOTS; k++) begin : g_slot
        logic slot_clk;

        clock_gate u_gate_slot (
            .clk      (clk),
            .enable   (request_valid && slot_tail_q == SLOT_BITS'(k)),
            .scan_en  (scan_en),
            .gated_clk(slot_clk)
        );

        logic [ENTRY_WIDTH-1:0] entry_q;

        always_ff @(posedge slot_clk) begin
            entry_q <= pin_entry;
        end

        assign slot[k] = entry_q;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slot_head_q <= '0;
            slot_tail_q <= '0;
            slot_count_q <= '0;
        end else begin
            if (slot_push)
                slot_tail_q <= slot_tail_q + 1'b1;
            if (slot_pop)
                slot_head_q <= slot_head_q + 1'b1;
            slot_count_q <= slot_count_q + {SLOT_BITS'(0), slot_push} - {SLOT_BITS'(0), slot_pop};
        end
    end

    // Reader rotation and held rows
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            turn_q <= '0;
            for (int r = 0; r < READERS; r++)
                held_q[r] <= 2'd0;
        end else begin
            if (dispatch1) begin
                if (32'(turn_next) == READERS - 1)
                    turn_q <= '0;
                else
                    turn_q <= turn_next + 1'b1;
            end else if (dispatch0) begin
                turn_q <= turn_next;
            end
            for (int r = 0; r < READERS; r++)
                held_q[r] <= held_q[r] + {1'b0, row_load[r]} - {1'b0, row_done[r]};
        end
    end

    // Stage 1: rows whose pointers are being read, by pair
    logic [1:0]             s1_valid_q;
    logic [READER_BITS-1:0] s1_reader_q [2];
    logic [1:0]             s1_window_row_q [2];
    logic [7:0]             s1_start_select_q;
    logic [7:0]             s1_end_select_q;
    logic [7:0]             s1_col_start_q;
    logic [7:0]             s1_col_end_q;
    logic [SEQ_BITS-1:0]    s1_seq_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s1_valid_q <= 2'b00;
        end else begin
            s1_valid_q[pair0] <= dispatch0;
            s1_valid_q[!pair0] <= dispatch1;
        end
    end

    always_ff @(posedge clk) begin
        if (dispatch0) begin
            s1_reader_q[pair0] <= turn_q;
            s1_reader_q[!pair0] <= turn_next;
            s1_window_row_q[pair0] <= candidate_index;
            s1_window_row_q[!pair0] <= candidate_index + 2'd1;
            s1_col_start_q <= candidate_col_start;
            s1_col_end_q <= candidate_col_end;
            s1_seq_q <= candidate_seq;
            for (int b = 0; b < 8; b++) begin
                s1_start_select_q[b] <= candidate_col_start[7:5] == 3'(b);
                s1_end_select_q[b] <= candidate_col_end[7:5] + 3'd1 == 3'(b);
            end
        end
    end

    // Stage 2: first word, end offset and row length from each pointer read
    logic [WORD_ADDR_BITS-1:0] pair_address    [2];
    logic [4:0]                pair_first      [2];
    logic [4:0]                pair_end        [2];
    logic [4:0]                pair_count_last [2];
    logic [8:0]                pair_count      [2];
    logic [4:0]                pair_offset     [2][8];
    logic [2:0]                pair_next_low   [2][8];
    logic [4:0]                pair_start      [2];
    logic [2:0]                pair_following  [2];
    logic [2:0]                pair_lead       [2];
    logic [1:0]                pair_skip       [2];
    logic [WORD_ADDR_BITS-1:0] pair_candidate  [2][4];

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            pair_count[p] = pointer_read_data[POINTER_BITS*p + PTR_COUNT_LSB +: 9];
            pair_offset[p][0] = 5'd0;
            pair_offset[p][1] = pointer_read_data[POINTER_BITS*p + PTR_OFFSET1_LSB +: 5];
            pair_offset[p][2] = pointer_read_data[POINTER_BITS*p + PTR_OFFSET2_LSB +: 5];
            for (int b = 3; b < 8; b++)
                pair_offset[p][b] = pointer_read_data[POINTER_BITS*p + PTR_OFFSET3_LSB + 5*(b-3) +: 5];

            // Low bits of the next beat's offset, or of COUNT / 8 after beat 7
            for (int b = 0; b < 7; b++)
                pair_next_low[p][b] = pair_offset[p][b+1][2:0];
            pair_next_low[p][7] = pair_count[p][5:3];

            pair_start[p] = 5'd0;
            pair_following[p] = 3'd0;
            pair_end[p] = 5'd0;
            for (int b = 0; b < 8; b++) begin
                if (s1_start_select_q[b]) begin
                    pair_start[p] = pair_start[p] | pair_offset[p][b];
                    pair_following[p] = pair_following[p] | pair_next_low[p][b];
                end
            end
            for (int b = 1; b < 8; b++) begin
                if (s1_end_select_q[b])
                    pair_end[p] = pair_end[p] | pair_offset[p][b];
            end
            if (s1_end_select_q[0])
                pair_end[p] = 5'd31;
            if (pair_count[p] == 9'd0)
                pair_count_last[p] = 5'd0;
            else
                pair_count_last[p] = 5'(pair_count[p][8:3] + {5'd0, pair_count[p][2:0] != 3'd0} - 6'd1);

            // Start at max(start, next - k), k = ceil((32 - c) / 8) = 4 - c / 8
            // for c = COL_START mod 32, because the start beat's entries at
            // columns c and above are at most its last 32 - c. The skip past the
            // start is next - start + c / 8 - 4 where positive, and the low three
            // bits give it, because next exceeds start by 4 words at most.
            pair_lead[p] = pair_following[p] - pair_start[p][2:0] + {1'b0, s1_col_start_q[4:3]};
            pair_skip[p] = pair_lead[p][2] ? pair_lead[p][1:0] : 2'd0;
            pair_first[p] = pair_start[p] + {3'd0, pair_skip[p]};

            // Add every skip in parallel, so the skip only selects the sum
            for (int j = 0; j < 4; j++)
                pair_candidate[p][j] = pointer_read_data[POINTER_BITS*p + PTR_BASE_LSB +: 11] + {6'd0, pair_start[p]} + 11'(j);
            pair_address[p] = pair_candidate[p][pair_skip[p]];
        end
    end

    // Hand each row to its reader
    logic [READERS-1:0] from_pair1;

    always_comb begin
        for (int r = 0; r < READERS; r++) begin
            from_pair1[r] = s1_valid_q[1] && s1_reader_q[1] == READER_BITS'(r);
            row_load[r] = from_pair1[r] || (s1_valid_q[0] && s1_reader_q[0] == READER_BITS'(r));
            load_address[r] = from_pair1[r] ? pair_address[1] : pair_address[0];
            load_first[r] = from_pair1[r] ? pair_first[1] : pair_first[0];
            load_end[r] = from_pair1[r] ? pair_end[1] : pair_end[0];
            load_count_last[r] = from_pair1[r] ? pair_count_last[1] : pair_count_last[0];
            load_window_row[r] = from_pair1[r] ? s1_window_row_q[1] : s1_window_row_q[0];
            load_col_start[r] = s1_col_start_q;
            load_col_end[r] = s1_col_end_q;
            load_seq[r] = s1_seq_q;
        end
    end

endmodule
