// Wrap flag proof harness

module wrap_flag_unit (
    input logic        rst_n,
    input logic        axi_clk,
    input logic        axi_high,
    input logic        axi_rst_n,
    input logic        restart_hold,
    input logic        axi_open,
    input logic [23:0] nonzero_event,
    input logic [11:0] bank_stall_event,
    input logic [3:0]  ingest_stall_event,
    input logic [3:0]  output_stall_event,
    input logic        core_ready,
    input logic        idle,
    input logic        axi_awvalid,
    input logic [11:2] axi_awaddr,
    input logic        axi_wvalid,
    input logic [31:0] axi_wdata,
    input logic [3:0]  axi_wstrb,
    input logic        axi_bready,
    input logic        axi_arvalid,
    input logic [11:2] axi_araddr,
    input logic        axi_rready
);

    localparam int COUNTERS = 16;

    logic clk;
    logic first_step;

    // Let every input, axi_clk among them, change only as clk rises. No reset
    // is assumed, so the first step starts from any state of the block.
    formal_clock u_clock (.clk, .first_step);
    formal_stable u_stable (.clk, .value(4096'({rst_n, axi_clk, axi_high, axi_rst_n, restart_hold, axi_open,
        nonzero_event, bank_stall_event, ingest_stall_event, output_stall_event, core_ready, idle,
        axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready, axi_arvalid, axi_araddr,
        axi_rready})));

    axi_regs u_regs (
        .clk               (clk),
        .rst_n             (rst_n),
        .axi_high          (axi_high),
        .nonzero_event     (nonzero_event),
        .bank_stall_event  (bank_stall_event),
        .ingest_stall_event(ingest_stall_event),
        .output_stall_event(output_stall_event),
        .core_ready        (core_ready),
        .idle              (idle),
        .threshold         (),
        .axi_clk           (axi_clk),
        .axi_rst_n         (axi_rst_n),
        .restart_hold      (restart_hold),
        .axi_open          (axi_open),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (),
        .axi_awaddr        (axi_awaddr),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (),
        .axi_bready        (axi_bready),
        .axi_bresp         (),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (),
        .axi_araddr        (axi_araddr),
        .axi_rvalid        (),
        .axi_rready        (axi_rready),
        .axi_rdata         (),
        .axi_rresp         ()
    );

    // Counter values and wrap terms, k * 4 + kind in the order of the register map
    logic [31:0]         count [COUNTERS];
    logic [COUNTERS-1:0] terms;

    for (genvar k = 0; k < 4; k++) begin : g_count
        for (genvar kind = 0; kind < 4; kind++) begin : g_kind
            assign count[k * 4 + kind] = u_regs.count[k][kind];
        end
    end

    assign terms = u_regs.wrap;

    // Keep what the flag depends on from the two edges before
    logic                checked_q;
    logic                checked_twice_q;
    logic [31:0]         count_before [COUNTERS];
    logic                enable_before;
    logic                clear_before;
    logic                flag_clear_before;
    logic                rst_n_before;
    logic                flag_before;
    logic [COUNTERS-1:0] terms_before;
    logic [COUNTERS-1:0] wraps;
    logic [COUNTERS-1:0] wraps_before;
    logic                expected_term_flag;
    logic                expected_flag;

    initial checked_q = 1'b0;
    initial checked_twice_q = 1'b0;

    always @(posedge clk) begin
        checked_q <= 1'b1;
        checked_twice_q <= checked_q;
        count_before <= count;
        enable_before <= u_regs.count_enable_q;
        clear_before <= u_regs.clear_pulse_q;
        flag_clear_before <= u_regs.clear_pulse_q && !restart_hold;
        rst_n_before <= rst_n;
        flag_before <= u_regs.wrapped_q;
        terms_before <= terms;
        wraps_before <= wraps;
    end

    // A counter wraps on an edge at which it counts and its bit 31 falls.
    // Its term is set on that edge, and nothing else sets it.
    always_comb begin
        for (int i = 0; i < COUNTERS; i++)
            wraps[i] = enable_before && !clear_before && rst_n_before && count_before[i][31] && !count[i][31];
        if (checked_q)
            wrap_terms: assert (terms == wraps);
    end

    // The flag is cleared by rst_n or a clear, else set by a term, else held
    assign expected_term_flag = rst_n_before && !flag_clear_before && (flag_before || (|terms_before));

    always_comb begin
        if (checked_q)
            flag_from_terms: assert (u_regs.wrapped_q == expected_term_flag);
    end

    // End to end: the flag rises on the edge after a wrap unless a clear or
    // rst_n is taken on that edge
    assign expected_flag = rst_n_before && !flag_clear_before && (flag_before || (|wraps_before));

    always_comb begin
        if (checked_twice_q)
            flag_from_wraps: assert (u_regs.wrapped_q == expected_flag);
    end

    // STATUS[2] is the flag
    always_comb begin
        if (u_regs.ar_word_q == 10'h003)
            status_bit: assert (u_regs.core_read[2] == u_regs.wrapped_q);
    end

    // Reach a set of the flag by each counter's wrap alone, through its own term
    for (genvar i = 0; i < COUNTERS; i++) begin : g_cover
        always_comb begin
            if (checked_twice_q)
                wrap_sets_flag: cover (!flag_before && wraps_before == COUNTERS'(1) << i &&
                                       terms_before == COUNTERS'(1) << i && u_regs.wrapped_q);
        end
    end

endmodule
