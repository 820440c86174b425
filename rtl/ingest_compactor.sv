// Ingest compactor
module ingest_compactor
    import csr_pkg::*;
(
    input  logic                       clk,
    input  logic                       reset_n,
    input  logic                       scan_en,

    input  logic                       beat_valid,
    input  logic [BEAT_BITS-1:0]       beat_data,
    input  logic                       beat_last,
    input  logic [7:0]                 threshold,
    output logic                       beat_row_end,

    output logic                       kept_valid,
    output logic [5:0]                 kept_total,

    output logic                       pack_valid,
    output logic [LANES*ENTRY_BITS-1:0] pack_entries,
    output logic [5:0]                 pack_base,
    output logic [5:0]                 pack_span,
    output logic [2:0]                 pack_new_words,
    output logic [2:0]                 pack_alloc_words,
    output logic                       pack_row_end,
    output logic [POINTER_BITS-1:0]    pack_pointer,
    output logic [5:0]                 pack_row_words
);

    localparam int HALF = LANES / 2;

    // Beat position within the row
    logic [2:0] beat_count_q;

    assign beat_row_end = beat_last || (beat_count_q == 3'd7);

    always_ff @(posedge clk) begin
        if (!reset_n)
            beat_count_q <= 3'd0;
        else if (beat_valid)
            beat_count_q <= beat_row_end ? 3'd0 : beat_count_q + 3'd1;
    end

    // Stage A: threshold and group prefix
    logic [LANES-1:0]   keep;
    logic [LANES*3-1:0] local_drop;
    logic [15:0]        group_drop;
    logic [3:0]         running;

    always_comb begin
        running = 4'd0;
        for (int g = 0; g < 4; g++) begin
            running = 4'd0;
            for (int k = 0; k < 8; k++) begin
                keep[8*g+k] = beat_data[8*(8*g+k) +: 8] > threshold;
                local_drop[3*(8*g+k) +: 3] = running[2:0];
                running = running + {3'd0, !keep[8*g+k]};
            end
            group_drop[4*g +: 4] = running;
        end
    end

    logic                   a_valid_q;
    logic [BEAT_BITS-1:0]   a_value;
    logic [LANES-1:0]       a_keep;
    logic [LANES*3-1:0]     a_local_drop;
    logic [15:0]            a_group_drop_q;
    logic [2:0]             a_beat_q;
    logic                   a_last_q;

    always_ff @(posedge clk) begin
        if (!reset_n)
            a_valid_q <= 1'b0;
        else
            a_valid_q <= beat_valid;
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            a_group_drop_q <= group_drop;
            a_beat_q <= beat_count_q;
            a_last_q <= beat_row_end;
        end
    end

    for (genvar h = 0; h < 2; h++) begin : g_stage_a
        logic                   half_clk;
        logic [8*HALF-1:0]      value_q;
        logic [HALF-1:0]        keep_q;
        logic [3*HALF-1:0]      local_drop_q;

        clock_gate u_gate (
            .clk      (clk),
            .enable   (beat_valid),
            .scan_en  (scan_en),
            .gated_clk(half_clk)
        );

        always_ff @(posedge half_clk) begin
            value_q <= beat_data[8*HALF*h +: 8*HALF];
            keep_q <= keep[HALF*h +: HALF];
            local_drop_q <= local_drop[3*HALF*h +: 3*HALF];
        end

        assign a_value[8*HALF*h +: 8*HALF] = value_q;
        assign a_keep[HALF*h +: HALF] = keep_q;
        assign a_local_drop[3*HALF*h +: 3*HALF] = local_drop_q;
    end

    // Stage B: drop counts and total
    logic [4:0]         group_offset [4];
    logic [LANES*5-1:0] drop;
    logic [5:0]         total_drop;
    logic [5:0]         total;

    always_comb begin
        group_offset[0] = 5'd0;
        group_offset[1] = {1'b0, a_group_drop_q[3:0]};
        group_offset[2] = group_offset[1] + {1'b0, a_group_drop_q[7:4]};
        group_offset[3] = group_offset[2] + {1'b0, a_group_drop_q[11:8]};
        total_drop = {1'b0, group_offset[3]} + {2'b00, a_group_drop_q[15:12]};
        total = 6'd32 - total_drop;
        for (int j = 0; j < LANES; j++)
            drop[5*j +: 5] = {2'b00, a_local_drop[3*j +: 3]} + group_offset[j/8];
    end

    logic                   b_valid_q;
    logic [BEAT_BITS-1:0]   b_value;
    logic [LANES-1:0]       b_keep;
    logic [LANES*5-1:0]     b_drop;
    logic [5:0]             b_total_q;
    logic [2:0]             b_beat_q;
    logic                   b_last_q;

    always_ff @(posedge clk) begin
        if (!reset_n)
            b_valid_q <= 1'b0;
        else
            b_valid_q <= a_valid_q;
    end

    always_ff @(posedge clk) begin
        if (a_valid_q) begin
            b_total_q <= total;
            b_beat_q <= a_beat_q;
            b_last_q <= a_last_q;
        end
    end

    for (genvar h = 0; h < 2; h++) begin : g_stage_b
        logic                   half_clk;
        logic [8*HALF-1:0]      value_q;
        logic [HALF-1:0]        keep_q;
        logic [5*HALF-1:0]      drop_q;

        clock_gate u_gate (
            .clk      (clk),
            .enable   (a_valid_q),
            .scan_en  (scan_en),
            .gated_clk(half_clk)
        );

        always_ff @(posedge half_clk) begin
            value_q <= a_value[8*HALF*h +: 8*HALF];
            keep_q <= a_keep[HALF*h +: HALF];
            drop_q <= drop[5*HALF*h +: 5*HALF];
        end

        assign b_value[8*HALF*h +: 8*HALF] = value_q;
        assign b_keep[HALF*h +: HALF] = keep_q;
        assign b_drop[5*HALF*h +: 5*HALF] = drop_q;
    end

    assign kept_valid = b_valid_q;
    assign kept_total = b_total_q;

    // Stage C: compaction, lowest shift first
    logic [12:0] shift_data   [6][LANES];
    logic        shift_valid  [6][LANES];
    logic [4:0]  shift_amount [6][LANES];
    logic [LANES*ENTRY_BITS-1:0] compacted;

    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            shift_data[0][j] = {5'(j), b_value[8*j +: 8]};
            shift_valid[0][j] = b_keep[j];
            shift_amount[0][j] = b_drop[5*j +: 5];
        end
        for (int s = 0; s < 5; s++) begin
            for (int p = 0; p < LANES; p++) begin
                shift_data[s+1][p] = shift_data[s][p];
                shift_amount[s+1][p] = shift_amount[s][p];
                shift_valid[s+1][p] = shift_valid[s][p] && !shift_amount[s][p][s];
                if (p + (1 << s) < LANES) begin
                    if (shift_valid[s][p + (1 << s)] && shift_amount[s][p + (1 << s)][s]) begin
                        shift_data[s+1][p] = shift_data[s][p + (1 << s)];
                        shift_amount[s+1][p] = shift_amount[s][p + (1 << s)];
                        shift_valid[s+1][p] = 1'b1;
                    end
                end
            end
        end
        for (int p = 0; p < LANES; p++) begin
            if (shift_valid[5][p])
                compacted[ENTRY_BITS*p +: ENTRY_BITS] = {b_beat_q, shift_data[5][p]};
            else
                compacted[ENTRY_BITS*p +: ENTRY_BITS] = '0;
        end
    end

    // Stage C: word accounting and pointer
    logic [10:0] fill_word_q;
    logic [2:0]  fill_entry_q;
    logic [8:0]  row_count_q;
    logic [10:0] row_base_q;
    logic [4:0]  row_offset_q [1:7];

    logic [5:0]  fill_sum;
    logic        row_empty;
    logic        pad_word;
    logic        empty_word;
    logic [2:0]  words_step;
    logic [2:0]  alloc_words;
    logic [5:0]  span;
    logic [8:0]  count_final;
    logic [10:0] row_base;
    logic [4:0]  offset [1:7];
    logic [5:0]  row_words;
    logic [POINTER_BITS-1:0] pointer;

    always_comb begin
        fill_sum = {3'd0, fill_entry_q} + b_total_q;
        row_empty = (row_count_q == 9'd0) && (b_total_q == 6'd0);
        pad_word = b_last_q && (fill_sum[2:0] != 3'd0);
        empty_word = b_last_q && row_empty;
        words_step = fill_sum[5:3] + {2'b00, pad_word} + {2'b00, empty_word};
        if (b_last_q)
            alloc_words = words_step - {2'b00, fill_entry_q != 3'd0};
        else
            alloc_words = fill_sum[5:3] + {2'b00, fill_sum[2:0] != 3'd0} - {2'b00, fill_entry_q != 3'd0};
        if (b_last_q)
            span = {words_step, 3'd0} - {3'd0, fill_entry_q};
        else
            span = b_total_q;
        count_final = row_count_q + {3'd0, b_total_q};
        row_base = (b_beat_q == 3'd0) ? fill_word_q : row_base_q;
        row_words = fill_word_q[5:0] + {3'd0, words_step} - row_base[5:0];
        for (int k = 1; k < 8; k++) begin
            if (3'(k) < b_beat_q)
                offset[k] = row_offset_q[k];
            else if (3'(k) == b_beat_q)
                offset[k] = row_count_q[7:3];
            else
                offset[k] = count_final[7:3];
        end
        pointer[PTR_BASE_LSB +: 11] = row_base;
        pointer[PTR_COUNT_LSB +: 9] = count_final;
        pointer[PTR_OFFSET1_LSB +: 5] = offset[1];
        pointer[PTR_OFFSET2_LSB +: 5] = offset[2];
        pointer[PTR_OFFSET3_LSB + 0 +: 5] = offset[3];
        pointer[PTR_OFFSET3_LSB + 5 +: 5] = offset[4];
        pointer[PTR_OFFSET3_LSB + 10 +: 5] = offset[5];
        pointer[PTR_OFFSET3_LSB + 15 +: 5] = offset[6];
        pointer[PTR_OFFSET3_LSB + 20 +: 5] = offset[7];
        pointer[POINTER_BITS-1] = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fill_word_q <= 11'd0;
            fill_entry_q <= 3'd0;
            row_count_q <= 9'd0;
        end else if (b_valid_q) begin
            fill_word_q <= fill_word_q + {8'd0, words_step};
            fill_entry_q <= b_last_q ? 3'd0 : fill_sum[2:0];
            row_count_q <= b_last_q ? 9'd0 : count_final;
        end
    end

    always_ff @(posedge clk) begin
        if (b_valid_q && b_beat_q == 3'd0)
            row_base_q <= fill_word_q;
    end

    always_ff @(posedge clk) begin
        for (int k = 1; k < 8; k++) begin
            if (b_valid_q && b_beat_q == 3'(k))
                row_offset_q[k] <= row_count_q[7:3];
        end
    end

    logic c_valid_q;
    logic c_clk_info;

    always_ff @(posedge clk) begin
        if (!reset_n)
            c_valid_q <= 1'b0;
        else
            c_valid_q <= b_valid_q;
    end

    clock_gate u_gate_c_info (
        .clk      (clk),
        .enable   (b_valid_q),
        .scan_en  (scan_en),
        .gated_clk(c_clk_info)
    );

    for (genvar h = 0; h < 2; h++) begin : g_stage_c
        logic                       half_clk;
        logic [ENTRY_BITS*HALF-1:0] entries_q;

        clock_gate u_gate (
            .clk      (clk),
            .enable   (b_valid_q),
            .scan_en  (scan_en),
            .gated_clk(half_clk)
        );

        always_ff @(posedge half_clk) begin
            entries_q <= compacted[ENTRY_BITS*HALF*h +: ENTRY_BITS*HALF];
        end

        assign pack_entries[ENTRY_BITS*HALF*h +: ENTRY_BITS*HALF] = entries_q;
    end

    always_ff @(posedge c_clk_info) begin
        pack_base <= {fill_word_q[2:0], fill_entry_q};
        pack_span <= span;
        pack_new_words <= words_step;
        pack_alloc_words <= alloc_words;
        pack_row_end <= b_last_q;
        pack_pointer <= pointer;
        pack_row_words <= row_words;
    end

    assign pack_valid = c_valid_q;

endmodule
