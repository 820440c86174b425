// Output packer against a mutated copy

module packer_miter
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
    formal_stable u_stable (.clk, .value(4096'({reset_n, request_valid, request_rows_m1, request_release,
        request_tag, request_ready_now, head_valid, head_row_end, head_next_end, release_ready, out_ready})));
    formal_stable u_stable_heads (.clk, .value(4096'({head_entries[0], head_entries[1], head_entries[2],
        head_entries[3], head_count[0], head_count[1], head_count[2], head_count[3], head_window_row[0],
        head_window_row[1], head_window_row[2], head_window_row[3], head_seq[0], head_seq[1], head_seq[2],
        head_seq[3]})));

    always_comb begin
        if (first_step)
            assume (!reset_n);
    end

    // Two copies, in one start state, with the same inputs
    logic                request_room  [2];
    logic [READERS-1:0]  head_pop      [2];
    logic                release_valid [2];
    logic [7:0]          release_count [2];
    logic                out_valid     [2];
    logic [OUT_BITS-1:0] out_data      [2];

    output_packer u_original (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (1'b0),
        .request_valid    (request_valid),
        .request_rows_m1  (request_rows_m1),
        .request_release  (request_release),
        .request_tag      (request_tag),
        .request_ready_now(request_ready_now),
        .request_room     (request_room[0]),
        .head_valid       (head_valid),
        .head_entries     (head_entries),
        .head_count       (head_count),
        .head_window_row  (head_window_row),
        .head_seq         (head_seq),
        .head_row_end     (head_row_end),
        .head_next_end    (head_next_end),
        .head_pop         (head_pop[0]),
        .release_valid    (release_valid[0]),
        .release_count    (release_count[0]),
        .release_ready    (release_ready),
        .out_valid        (out_valid[0]),
        .out_ready        (out_ready),
        .out_data         (out_data[0])
    );

    output_packer_mutant u_mutant (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (1'b0),
        .request_valid    (request_valid),
        .request_rows_m1  (request_rows_m1),
        .request_release  (request_release),
        .request_tag      (request_tag),
        .request_ready_now(request_ready_now),
        .request_room     (request_room[1]),
        .head_valid       (head_valid),
        .head_entries     (head_entries),
        .head_count       (head_count),
        .head_window_row  (head_window_row),
        .head_seq         (head_seq),
        .head_row_end     (head_row_end),
        .head_next_end    (head_next_end),
        .head_pop         (head_pop[1]),
        .release_valid    (release_valid[1]),
        .release_count    (release_count[1]),
        .release_ready    (release_ready),
        .out_valid        (out_valid[1]),
        .out_ready        (out_ready),
        .out_data         (out_data[1])
    );

    // Every register
    logic same_state;
    logic [REQUEST_SLOTS-1:0] same_slot;

    for (genvar k = 0; k < REQUEST_SLOTS; k++) begin : g_slot
        assign same_slot[k] = u_original.info_q[k] == u_mutant.info_q[k]
            && u_original.release_q[k] == u_mutant.release_q[k];
    end

    assign same_state =
        u_original.info_head_q == u_mutant.info_head_q &&
        u_original.info_tail_q == u_mutant.info_tail_q &&
        u_original.info_count_q == u_mutant.info_count_q &&
        u_original.release_head_q == u_mutant.release_head_q &&
        u_original.release_tail_q == u_mutant.release_tail_q &&
        u_original.release_pending_q == u_mutant.release_pending_q &&
        u_original.release_allowed_q == u_mutant.release_allowed_q &&
        u_original.open_q == u_mutant.open_q &&
        u_original.current_seq_q == u_mutant.current_seq_q &&
        u_original.rows_ended_q == u_mutant.rows_ended_q &&
        u_original.turn_q == u_mutant.turn_q &&
        u_original.pack_valid_q == u_mutant.pack_valid_q &&
        u_original.pack_q == u_mutant.pack_q &&
        u_original.skid_valid_q == u_mutant.skid_valid_q &&
        u_original.skid_q == u_mutant.skid_q &&
        u_original.port_valid_q == u_mutant.port_valid_q &&
        u_original.port_data_q == u_mutant.port_data_q &&
        u_original.port_control_q == u_mutant.port_control_q &&
        &same_slot;

    // The packer has no checker state of its own, so the first reset is
    // kept here
    logic reset_seen_q = 1'b0;

    always_ff @(posedge clk) begin
        reset_seen_q <= reset_seen_q || !reset_n;
    end

    // Start both copies in one state
    always_comb begin
        if (first_step)
            assume (same_state);
    end

    // Checks start at the first clock edge, which is a reset
    always_comb begin
        reset_applied: assert (first_step || reset_seen_q);
    end

`ifndef OUTPUTS_ONLY
    always_comb begin
        if (reset_seen_q)
            state_matches: assert (same_state);
    end
`endif

`ifdef FORMAL_COVER
    // Reach a cycle in which the mutated branch is taken: a head found in a
    // later pass or turn than the first
    always_comb begin
        if (reset_seen_q && reset_n)
            second_head_found: cover (u_original.first_found && u_original.second_found && u_original.pack_load);
    end
`endif

    // Every output in every step
    always_comb begin
        if (reset_seen_q) begin
            head_pops_match: assert (head_pop[0] == head_pop[1]);
            requests_match: assert (request_room[0] == request_room[1]);
            releases_match: assert (release_valid[0] == release_valid[1]
                && (!release_valid[0] || release_count[0] == release_count[1]));
            beats_match: assert (out_valid[0] == out_valid[1] && out_data[0] == out_data[1]);
        end
    end

endmodule
