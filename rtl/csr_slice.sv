// Indexer slice
module csr_slice
    import csr_pkg::*;
(
    input  logic                  in_valid,
    output logic                  in_ready,
    input  logic [BEAT_BITS-1:0]  in_data,
    input  logic                  in_last,

    output logic [5:0]            evt_nonzero,
    output logic [2:0]            evt_bank_stall,

    input  logic [7:0]            cfg_threshold,

    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  scan_en,
    input  logic                  test_mode,
    input  logic [7:0]            scan_in,
    output logic [7:0]            scan_out,

    input  logic                  req_valid,
    output logic                  req_ready,
    input  logic [DESC_BITS-1:0]  req_desc,

    output logic                  out_valid,
    input  logic                  out_ready,
    output logic [OUT_BITS-1:0]   out_data
);

    // Chains are stitched in the layout
    assign scan_out = 8'd0;

    // Reset pipeline, with a copy for each unit
    logic rst_pin_q;
    logic rst_spread_q;
    logic reset_port_n;
    logic reset_compactor_n;
    logic reset_stager_n;
    logic reset_dispatch_n;
    logic reset_arbiter_n;
    logic reset_packer_n;
    logic [READERS-1:0] reset_reader_n;

    always_ff @(posedge clk) begin
        rst_pin_q <= rst_n;
        rst_spread_q <= rst_pin_q;
        reset_port_n <= rst_spread_q;
        reset_compactor_n <= rst_spread_q;
        reset_stager_n <= rst_spread_q;
        reset_dispatch_n <= rst_spread_q;
        reset_arbiter_n <= rst_spread_q;
        reset_packer_n <= rst_spread_q;
        reset_reader_n <= {READERS{rst_spread_q}};
    end

    // Configuration and test pin registers
    logic [7:0] threshold_q;
    logic       test_mode_q;

    always_ff @(posedge clk) begin
        threshold_q <= cfg_threshold;
        test_mode_q <= test_mode;
    end

    // Ingest pin registers
    logic                 in_ready_q;
    logic                 in_take_q;
    logic [BEAT_BITS-1:0] in_data_q;
    logic                 in_last_q;
    logic                 in_ready_next;
    logic                 in_clk;

    always_ff @(posedge clk) begin
        if (!reset_port_n) begin
            in_ready_q <= 1'b0;
            in_take_q <= 1'b0;
        end else begin
            in_ready_q <= in_ready_next;
            in_take_q <= in_valid && in_ready_q;
        end
    end

    clock_gate u_gate_in (
        .clk      (clk),
        .enable   (in_valid),
        .scan_en  (scan_en),
        .gated_clk(in_clk)
    );

    always_ff @(posedge in_clk) begin
        in_data_q <= in_data;
        in_last_q <= in_last;
    end

    assign in_ready = in_ready_q;

    // Request pin registers
    logic                 req_ready_q;
    logic                 req_take_q;
    logic [DESC_BITS-1:0] req_desc_q;
    logic                 request_room;
    logic                 req_clk;

    always_ff @(posedge clk) begin
        if (!reset_port_n) begin
            req_ready_q <= 1'b0;
            req_take_q <= 1'b0;
        end else begin
            req_ready_q <= request_room;
            req_take_q <= req_valid && req_ready_q;
        end
    end

    clock_gate u_gate_req (
        .clk      (clk),
        .enable   (req_valid),
        .scan_en  (scan_en),
        .gated_clk(req_clk)
    );

    always_ff @(posedge req_clk) begin
        req_desc_q <= req_desc;
    end

    assign req_ready = req_ready_q;

    // Compactor
    logic                          beat_row_end;
    logic                          kept_valid;
    logic [5:0]                    kept_total;
    logic                          pack_valid;
    logic [LANES*ENTRY_BITS-1:0]   pack_entries;
    logic [5:0]                    pack_base;
    logic [5:0]                    pack_span;
    logic [2:0]                    pack_new_words;
    logic [2:0]                    pack_alloc_words;
    logic                          pack_row_end;
    logic [POINTER_BITS-1:0]       pack_pointer;
    logic [5:0]                    pack_row_words;

    ingest_compactor u_compactor (
        .clk             (clk),
        .reset_n         (reset_compactor_n),
        .scan_en         (scan_en),
        .beat_valid      (in_take_q),
        .beat_data       (in_data_q),
        .beat_last       (in_last_q),
        .threshold       (threshold_q),
        .beat_row_end    (beat_row_end),
        .kept_valid      (kept_valid),
        .kept_total      (kept_total),
        .pack_valid      (pack_valid),
        .pack_entries    (pack_entries),
        .pack_base       (pack_base),
        .pack_span       (pack_span),
        .pack_new_words  (pack_new_words),
        .pack_alloc_words(pack_alloc_words),
        .pack_row_end    (pack_row_end),
        .pack_pointer    (pack_pointer),
        .pack_row_words  (pack_row_words)
    );

    // Stager
    logic [VALUE_BANKS-1:0]                 word_write;
    logic [VALUE_BANKS*VALUE_ADDR_BITS-1:0] word_address;
    logic [VALUE_BANKS*WORD_BITS-1:0]       word_data;
    logic [1:0]                             pointer_write;
    logic [POINTER_ADDR_BITS-1:0]           pointer_address;
    logic [POINTER_BITS-1:0]                pointer_data;
    logic [7:0]                             complete_rows;
    logic [ROW_BITS-1:0]                    oldest_row;
    logic                                   release_valid;
    logic [7:0]                             release_count;
    logic                                   release_ready;
    logic [7:0]                             release_settled;

    write_stager u_stager (
        .clk             (clk),
        .reset_n         (reset_stager_n),
        .scan_en         (scan_en),
        .take_valid      (in_take_q),
        .take_row_end    (beat_row_end),
        .in_ready_now    (in_ready_q),
        .in_ready_next   (in_ready_next),
        .pack_valid      (pack_valid),
        .pack_entries    (pack_entries),
        .pack_base       (pack_base),
        .pack_span       (pack_span),
        .pack_new_words  (pack_new_words),
        .pack_alloc_words(pack_alloc_words),
        .pack_row_end    (pack_row_end),
        .pack_pointer    (pack_pointer),
        .pack_row_words  (pack_row_words),
        .word_write      (word_write),
        .word_address    (word_address),
        .word_data       (word_data),
        .pointer_write   (pointer_write),
        .pointer_address (pointer_address),
        .pointer_data    (pointer_data),
        .complete_rows   (complete_rows),
        .oldest_row      (oldest_row),
        .release_valid   (release_valid),
        .release_count   (release_count),
        .release_ready   (release_ready),
        .release_settled (release_settled)
    );

    // Dispatcher
    logic [1:0]                      pointer_read;
    logic [2*POINTER_ADDR_BITS-1:0]  pointer_read_address;
    logic [2*POINTER_BITS-1:0]       pointer_read_data;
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
        .reset_n             (reset_dispatch_n),
        .scan_en             (scan_en),
        .request_valid       (req_take_q),
        .request_desc        (req_desc_q[DESC_RELEASE_LSB-1:0]),
        .request_release     (req_desc_q[DESC_RELEASE_LSB +: 8]),
        .complete_rows       (complete_rows),
        .oldest_row          (oldest_row),
        .release_settled     (release_settled),
        .pointer_write       (pointer_write),
        .pointer_read        (pointer_read),
        .pointer_read_address(pointer_read_address),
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

    // Readers
    logic [VALUE_BANKS-1:0]                  bank_request    [READERS];
    logic [VALUE_ADDR_BITS-1:0]              reader_address  [READERS];
    logic [READERS-1:0]                      granted;
    logic [VALUE_BANKS-1:0]                  reader_bank     [READERS];
    logic [WORD_BITS-1:0]                    reader_data     [READERS];
    logic [READERS-1:0]                      head_valid;
    logic [WORD_ENTRIES*RENTRY_BITS-1:0]     head_entries    [READERS];
    logic [3:0]                              head_count      [READERS];
    logic [1:0]                              head_window_row [READERS];
    logic [SEQ_BITS-1:0]                     head_seq        [READERS];
    logic [READERS-1:0]                      head_row_end;
    logic [READERS-1:0]                      head_next_end;
    logic [READERS-1:0]                      head_pop;

    for (genvar r = 0; r < READERS; r++) begin : g_reader
        row_reader u_reader (
            .clk            (clk),
            .reset_n        (reset_reader_n[r]),
            .scan_en        (scan_en),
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
            .bank_request   (bank_request[r]),
            .bank_address   (reader_address[r]),
            .granted        (granted[r]),
            .read_bank      (reader_bank[r]),
            .read_data      (reader_data[r]),
            .head_valid     (head_valid[r]),
            .head_entries   (head_entries[r]),
            .head_count     (head_count[r]),
            .head_window_row(head_window_row[r]),
            .head_seq       (head_seq[r]),
            .head_row_end   (head_row_end[r]),
            .head_next_end  (head_next_end[r]),
            .head_pop       (head_pop[r])
        );
    end

    // Arbiter
    logic [READERS-1:0] bank_select [VALUE_BANKS];
    logic [2:0]         stall_count;

    bank_arbiter u_arbiter (
        .clk         (clk),
        .reset_n     (reset_arbiter_n),
        .writer_write(word_write),
        .bank_request(bank_request),
        .granted     (granted),
        .bank_select (bank_select),
        .stall_count (stall_count)
    );

    // Crossbar and banks
    logic [VALUE_BANKS-1:0]         value_ce;
    logic [VALUE_BANKS-1:0]         value_we;
    logic [VALUE_ADDR_BITS-1:0]     value_address     [VALUE_BANKS];
    logic [WORD_BITS-1:0]           value_data        [VALUE_BANKS];
    logic [WORD_BITS-1:0]           value_read        [VALUE_BANKS];
    logic [POINTER_BANKS-1:0]       pointer_ce;
    logic [POINTER_BANKS-1:0]       pointer_we;
    logic [POINTER_ADDR_BITS-1:0]   pointer_bank_address [POINTER_BANKS];
    logic [POINTER_WORD_BITS-1:0]   pointer_bank_data    [POINTER_BANKS];
    logic [POINTER_WORD_BITS-1:0]   pointer_read_word    [POINTER_BANKS];

    bank_crossbar u_crossbar (
        .test_mode            (test_mode_q),
        .writer_write         (word_write),
        .writer_address       (word_address),
        .writer_data          (word_data),
        .bank_select          (bank_select),
        .reader_address       (reader_address),
        .reader_bank          (reader_bank),
        .reader_data          (reader_data),
        .pointer_write        (pointer_write),
        .pointer_write_address(pointer_address),
        .pointer_write_data   (pointer_data),
        .pointer_read         (pointer_read),
        .pointer_read_address (pointer_read_address),
        .pointer_read_data    (pointer_read_data),
        .value_ce             (value_ce),
        .value_we             (value_we),
        .value_address        (value_address),
        .value_data           (value_data),
        .value_read           (value_read),
        .pointer_ce           (pointer_ce),
        .pointer_we           (pointer_we),
        .pointer_address      (pointer_bank_address),
        .pointer_data         (pointer_bank_data),
        .pointer_read_word    (pointer_read_word)
    );

    for (genvar b = 0; b < VALUE_BANKS; b++) begin : g_value_bank
        value_bank u_bank (
            .clk    (clk),
            .ce_in  (value_ce[b]),
            .we_in  (value_we[b]),
            .addr_in(value_address[b]),
            .wd_in  (value_data[b]),
            .rd_out (value_read[b])
        );
    end

    for (genvar b = 0; b < POINTER_BANKS; b++) begin : g_pointer_bank
        pointer_bank u_bank (
            .clk    (clk),
            .ce_in  (pointer_ce[b]),
            .we_in  (pointer_we[b]),
            .addr_in(pointer_bank_address[b]),
            .wd_in  (pointer_bank_data[b]),
            .rd_out (pointer_read_word[b])
        );
    end

    // Packer and gather port
    output_packer u_packer (
        .clk              (clk),
        .reset_n          (reset_packer_n),
        .scan_en          (scan_en),
        .request_valid    (req_take_q),
        .request_rows_m1  (req_desc_q[DESC_ROWS_M1_LSB +: 2]),
        .request_release  (req_desc_q[DESC_RELEASE_LSB +: 8]),
        .request_tag      (req_desc_q[DESC_TAG_LSB +: 2]),
        .request_ready_now(req_ready_q),
        .request_room     (request_room),
        .head_valid       (head_valid),
        .head_entries     (head_entries),
        .head_count       (head_count),
        .head_window_row  (head_window_row),
        .head_seq         (head_seq),
        .head_row_end     (head_row_end),
        .head_next_end    (head_next_end),
        .head_pop         (head_pop),
        .release_valid    (release_valid),
        .release_count    (release_count),
        .release_ready    (release_ready),
        .out_valid        (out_valid),
        .out_ready        (out_ready),
        .out_data         (out_data)
    );

    // Counter event registers
    always_ff @(posedge clk) begin
        if (!reset_port_n) begin
            evt_nonzero <= 6'd0;
            evt_bank_stall <= 3'd0;
        end else begin
            evt_nonzero <= kept_valid ? kept_total : 6'd0;
            evt_bank_stall <= stall_count;
        end
    end

endmodule
