// Output packer
module output_packer
    import csr_pkg::*;
(
    input  logic                                clk,
    input  logic                                reset_n,
    input  logic                                scan_en,

    input  logic                                request_valid,
    input  logic [1:0]                          request_rows_m1,
    input  logic [7:0]                          request_release,
    input  logic [1:0]                          request_tag,
    input  logic                                request_ready_now,
    output logic                                request_room,

    input  logic [READERS-1:0]                  head_valid,
    input  logic [WORD_ENTRIES*RENTRY_BITS-1:0] head_entries    [READERS],
    input  logic [3:0]                          head_count      [READERS],
    input  logic [1:0]                          head_window_row [READERS],
    input  logic [SEQ_BITS-1:0]                 head_seq        [READERS],
    input  logic [READERS-1:0]                  head_row_end,
    input  logic [READERS-1:0]                  head_next_end,
    output logic [READERS-1:0]                  head_pop,

    output logic                                release_valid,
    output logic [7:0]                          release_count,
    input  logic                                release_ready,

    output logic                                out_valid,
    input  logic                                out_ready,
    output logic [OUT_BITS-1:0]                 out_data
);

    localparam int SLOT_BITS = 3;
    localparam int DATA_BITS = OUT_ENTRIES * OUT_ENTRY_BITS;
    localparam int CONTROL_BITS = OUT_BITS - DATA_BITS;

    // Rows and tag of each open request, in order
    logic [3:0]           info_q [REQUEST_SLOTS];
    logic [SLOT_BITS-1:0] info_head_q;
    logic [SLOT_BITS-1:0] info_tail_q;
    logic [SLOT_BITS:0]   info_count_q;
    logic [1:0]           current_rows_m1;
    logic [1:0]           current_tag;
    logic                 current_valid;

    assign current_valid = info_count_q != '0;
    assign {current_tag, current_rows_m1} = info_q[info_head_q];

    // Release counts of open requests, in order
    logic [7:0]           release_q [REQUEST_SLOTS];
    logic [SLOT_BITS-1:0] release_head_q;
    logic [SLOT_BITS-1:0] release_tail_q;
    logic [SLOT_BITS:0]   release_pending_q;
    logic [3:0]           release_allowed_q;
    logic                 release_take;

    always_ff @(posedge clk) begin
        if (request_valid) begin
            info_q[info_tail_q] <= {request_tag, request_rows_m1};
            release_q[release_tail_q] <= request_release;
        end
    end

    // Pick two heads in rotating order
    // Heads that carry entries go first. An empty row-end head only closes a
    // row, and taken first it would hold back the first entry of a later
    // window row behind the rows that have nothing in the window.
    logic [SEQ_BITS-1:0]    current_seq_q;
    logic [1:0]             rows_ended_q;
    logic [READER_BITS-1:0] turn_q;
    logic [READERS-1:0]     eligible;
    logic                   first_found;
    logic                   second_found;
    logic [READER_BITS-1:0] first_reader;
    logic [READER_BITS-1:0] second_reader;
    logic                   pack_load;
    logic [READER_BITS-1:0] candidate;

    always_comb begin
        candidate = '0;
        first_found = 1'b0;
        second_found = 1'b0;
        first_reader = '0;
        second_reader = '0;
        for (int r = 0; r < READERS; r++)
            eligible[r] = current_valid && head_valid[r] && head_seq[r] == current_seq_q;
        for (int pass = 0; pass < 2; pass++) begin
            for (int k = 0; k < READERS; k++) begin
                candidate = READER_BITS'((int'(turn_q) + k) % READERS);
                if (eligible[candidate] && ((head_count[candidate] != 4'd0) == (pass == 0))) begin
                    if (!first_found) begin
                        first_found = 1'b1;
                        first_reader = candidate;
                    end else if (!second_found) begin
                        second_found = 1'b1;
                        second_reader = candidate;
                    end
                end
            end
        end
        for (int r = 0; r < READERS; r++) begin
            head_pop[r] = pack_load && ((first_found && first_reader == READER_BITS'(r))
                || (second_found && second_reader == READER_BITS'(r)));
        end
    end

    // Join the two heads into one beat
    logic [3:0]           count_a;
    logic [3:0]           count_b;
    logic [4:0]           beat_count;
    logic [DATA_BITS-1:0] beat_entries;
    logic [1:0]           rows_ending;
    logic [2:0]           rows_total;
    logic                 request_end;
    logic                 beat_emit;
    logic [OUT_ENTRY_BITS-1:0] entry_a [WORD_ENTRIES];
    logic [OUT_ENTRY_BITS-1:0] entry_b [WORD_ENTRIES];
    logic [OUT_ENTRY_BITS-1:0] shifted_b [OUT_ENTRIES];

    always_comb begin
        count_a = first_found ? head_count[first_reader] : 4'd0;
        count_b = second_found ? head_count[second_reader] : 4'd0;
        beat_count = {1'b0, count_a} + {1'b0, count_b};
        for (int i = 0; i < WORD_ENTRIES; i++) begin
            entry_a[i] = (4'(i) < count_a) ? {head_window_row[first_reader], head_entries[first_reader][RENTRY_BITS*i +: RENTRY_BITS]} : '0;
            entry_b[i] = (4'(i) < count_b) ? {head_window_row[second_reader], head_entries[second_reader][RENTRY_BITS*i +: RENTRY_BITS]} : '0;
        end
        for (int j = 0; j < OUT_ENTRIES; j++) begin
            shifted_b[j] = '0;
            for (int s = 0; s <= WORD_ENTRIES; s++) begin
                if (count_a == 4'(s) && j >= s && j - s < WORD_ENTRIES)
                    shifted_b[j] = entry_b[j - s];
            end
            if (j < WORD_ENTRIES)
                beat_entries[OUT_ENTRY_BITS*j +: OUT_ENTRY_BITS] = entry_a[j] | shifted_b[j];
            else
                beat_entries[OUT_ENTRY_BITS*j +: OUT_ENTRY_BITS] = shifted_b[j];
        end
        // An entry head ends its row also when its row's empty end is queued behind it
        rows_ending = {1'b0, first_found && (head_row_end[first_reader] || head_next_end[first_reader])}
                    + {1'b0, second_found && (head_row_end[second_reader] || head_next_end[second_reader])};
        rows_total = {1'b0, rows_ended_q} + {1'b0, rows_ending};
        request_end = first_found && (rows_total == {1'b0, current_rows_m1} + 3'd1);
        beat_emit = pack_load && first_found && (request_end || beat_count != 5'd0);
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            current_seq_q <= '0;
            rows_ended_q <= 2'd0;
            turn_q <= '0;
        end else if (pack_load && first_found) begin
            if (request_end) begin
                current_seq_q <= current_seq_q + 1'b1;
                rows_ended_q <= 2'd0;
            end else begin
                rows_ended_q <= rows_total[1:0];
            end
            if (second_found)
                turn_q <= (32'(second_reader) == READERS - 1) ? '0 : second_reader + 1'b1;
            else
                turn_q <= (32'(first_reader) == READERS - 1) ? '0 : first_reader + 1'b1;
        end
    end

    // Beat register, skid register and port register
    logic                    pack_valid_q;
    logic [OUT_BITS-1:0]     pack_q;
    logic                    skid_valid_q;
    logic [OUT_BITS-1:0]     skid_q;
    logic                    port_valid_q;
    logic [DATA_BITS-1:0]    port_data_q;
    logic [CONTROL_BITS-1:0] port_control_q;
    logic                    pack_move;
    logic                    port_load;
    logic                    port_from_skid;
    logic                    port_from_pack;
    logic                    skid_load;
    logic [OUT_BITS-1:0]     beat;

    always_comb begin
        beat = '0;
        beat[0 +: DATA_BITS] = beat_entries;
        beat[OUT_COUNT_LSB +: 5] = beat_count;
        beat[OUT_LAST_BIT] = request_end;
        beat[OUT_TAG_LSB +: 2] = current_tag;
    end
    assign pack_move = pack_valid_q && !skid_valid_q;
    assign pack_load = !pack_valid_q || pack_move;

    // The port's ready selects the next port word directly, since a registered
    // copy would arrive one cycle after the transfer it describes
    always_comb begin
        port_load = !port_valid_q || out_ready;
        port_from_skid = port_load && skid_valid_q;
        port_from_pack = port_load && !skid_valid_q && pack_valid_q;
        skid_load = !port_load && pack_move;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pack_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
            port_valid_q <= 1'b0;
            port_control_q <= '0;
        end else begin
            if (pack_load)
                pack_valid_q <= beat_emit;
            if (port_from_skid)
                skid_valid_q <= 1'b0;
            else if (skid_load)
                skid_valid_q <= 1'b1;
            if (port_load)
                port_valid_q <= skid_valid_q || pack_valid_q;
            if (port_from_skid)
                port_control_q <= skid_q[DATA_BITS +: CONTROL_BITS];
            else if (port_from_pack)
                port_control_q <= pack_q[DATA_BITS +: CONTROL_BITS];
        end
    end

    logic pack_clk;
    logic skid_clk;
    logic port_clk;

    clock_gate u_gate_pack (
        .clk      (clk),
        .enable   (pack_load),
        .scan_en  (scan_en),
        .gated_clk(pack_clk)
    );

    clock_gate u_gate_skid (
        .clk      (clk),
        .enable   (pack_move),
        .scan_en  (scan_en),
        .gated_clk(skid_clk)
    );

    clock_gate u_gate_port (
        .clk      (clk),
        .enable   (port_from_skid || port_from_pack),
        .scan_en  (scan_en),
        .gated_clk(port_clk)
    );

    always_ff @(posedge pack_clk) begin
        pack_q <= beat;
    end

    always_ff @(posedge skid_clk) begin
        skid_q <= pack_q;
    end

    always_ff @(posedge port_clk) begin
        port_data_q <= skid_valid_q ? skid_q[0 +: DATA_BITS] : pack_q[0 +: DATA_BITS];
    end

    assign out_valid = port_valid_q;
    assign out_data = {port_control_q, port_data_q};

    // Count last beats sent, and open requests
    logic       last_sent;
    logic [2:0] open_q;

    assign last_sent = port_valid_q && out_ready && port_control_q[OUT_LAST_BIT - DATA_BITS];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            info_head_q <= '0;
            info_tail_q <= '0;
            info_count_q <= '0;
            release_head_q <= '0;
            release_tail_q <= '0;
            release_pending_q <= '0;
            release_allowed_q <= 4'd1;
            open_q <= 3'd0;
        end else begin
            if (request_valid) begin
                info_tail_q <= info_tail_q + 1'b1;
                release_tail_q <= release_tail_q + 1'b1;
            end
            if (pack_load && request_end)
                info_head_q <= info_head_q + 1'b1;
            info_count_q <= info_count_q + {SLOT_BITS'(0), request_valid} - {SLOT_BITS'(0), pack_load && request_end};
            if (release_take)
                release_head_q <= release_head_q + 1'b1;
            release_pending_q <= release_pending_q + {SLOT_BITS'(0), request_valid} - {SLOT_BITS'(0), release_take};
            release_allowed_q <= release_allowed_q + {3'd0, last_sent} - {3'd0, release_take};
            open_q <= open_q + {2'd0, request_valid} - {2'd0, last_sent};
        end
    end

    // Release after every earlier last beat
    assign release_valid = release_pending_q != '0 && release_allowed_q != 4'd0;
    assign release_count = release_q[release_head_q];
    assign release_take = release_valid && release_ready;

    // Keep room for requests in flight, and a release slot for each, since a
    // release can wait in its slot after the request's last beat is sent
    logic open_room;
    logic release_room;

    assign open_room = ({1'b0, open_q} + {3'd0, request_valid} + {3'd0, request_ready_now} + 4'd1) <= 4'(REQUESTS_OPEN);
    assign release_room = ({1'b0, release_pending_q} + {4'd0, request_valid} + {4'd0, request_ready_now} + 5'd1) <= 5'(REQUEST_SLOTS);
    assign request_room = open_room && release_room;

endmodule
