// AXI4-Lite registers and counters

module axi_regs #(
    parameter int          SLICES  = 4,
    parameter int          READERS = 4,
    parameter logic [31:0] ID      = 32'h4353_5202
) (
    // Core clock side
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  axi_high,
    input  logic [SLICES*6-1:0]   nonzero_event,
    input  logic [SLICES*3-1:0]   bank_stall_event,
    input  logic [SLICES-1:0]     ingest_stall_event,
    input  logic [SLICES-1:0]     output_stall_event,
    input  logic                  core_ready,
    input  logic                  idle,
    output logic [7:0]            threshold,

    // AXI clock side
    input  logic                  axi_clk,
    input  logic                  axi_rst_n,
    input  logic                  restart_hold,
    input  logic                  axi_open,
    input  logic                  axi_awvalid,
    output logic                  axi_awready,
    input  logic [11:2]           axi_awaddr,
    input  logic                  axi_wvalid,
    output logic                  axi_wready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]           axi_wdata,
    input  logic [3:0]            axi_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                  axi_bvalid,
    input  logic                  axi_bready,
    output logic [1:0]            axi_bresp,
    input  logic                  axi_arvalid,
    output logic                  axi_arready,
    input  logic [11:2]           axi_araddr,
    output logic                  axi_rvalid,
    input  logic                  axi_rready,
    output logic [31:0]           axi_rdata,
    output logic [1:0]            axi_rresp
);

    localparam logic [9:0] WORD_ID     = 10'h000;
    localparam logic [9:0] WORD_CTRL   = 10'h001;
    localparam logic [9:0] WORD_CLEAR  = 10'h002;
    localparam logic [9:0] WORD_STATUS = 10'h003;
    localparam logic [9:0] WORD_CONFIG = 10'h004;
    localparam logic [5:0] PAGE_COUNT  = 6'h04;

    // AXI domain state
    logic [3:0]  hold_q;
    logic        in_reset;
    logic        awready_q;
    logic        aw_full_q;
    logic [9:0]  aw_word_q;
    logic        wready_q;
    logic        w_full_q;
    logic [8:0]  w_data_q;
    logic [1:0]  w_strb_q;
    logic        bvalid_q;
    logic        arready_q;
    logic        ar_pending_q;
    logic [9:0]  ar_word_q;
    logic        rvalid_q;
    logic [31:0] rdata_q;
    logic [7:0]  threshold_q;
    logic        count_enable_q;
    logic        clear_pulse_q;
    logic        aw_take;
    logic        w_take;
    logic        write_now;
    logic        write_ctrl;
    logic        write_clear;
    logic        read_core;
    logic [31:0] local_read;
    logic [7:0]  revision;

    // Core domain state
    logic [5:0]  nonzero_q [SLICES];
    logic [2:0]  bank_stall_q [SLICES];
    logic [SLICES-1:0] ingest_stall_q;
    logic [SLICES-1:0] output_stall_q;
    logic [31:0] count [SLICES][4];
    logic [SLICES-1:0][3:0] wrap;
    logic        wrapped_q;
    logic        flag_clear;
    logic [31:0] core_read;
    logic [31:0] core_read_q;

    // Leave reset four edges after axi_rst_n and after a divider restart.
    // restart_hold comes from the core clock and is stable at every AXI edge.
    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            hold_q <= '0;
        end else begin
            hold_q <= {hold_q[2:0], 1'b1};
        end
    end

    assign in_reset = ~axi_rst_n | ~hold_q[3] | restart_hold;

    // Write address and data buffers, keeping only the bits that CTRL and CLEAR use
    assign aw_take = axi_awvalid & awready_q;
    assign w_take = axi_wvalid & wready_q;
    assign write_now = aw_full_q & w_full_q & ~bvalid_q;

    always_ff @(posedge axi_clk) begin
        if (in_reset) begin
            aw_full_q <= 1'b0;
            awready_q <= 1'b0;
        end else if (aw_take) begin
            aw_full_q <= 1'b1;
            awready_q <= 1'b0;
        end else if (write_now) begin
            aw_full_q <= 1'b0;
            awready_q <= 1'b1;
        end else begin
            awready_q <= ~aw_full_q;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (in_reset) begin
            w_full_q <= 1'b0;
            wready_q <= 1'b0;
        end else if (w_take) begin
            w_full_q <= 1'b1;
            wready_q <= 1'b0;
        end else if (write_now) begin
            w_full_q <= 1'b0;
            wready_q <= 1'b1;
        end else begin
            wready_q <= ~w_full_q;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (aw_take) begin
            aw_word_q <= axi_awaddr[11:2];
        end
        if (w_take) begin
            w_data_q <= axi_wdata[8:0];
            w_strb_q <= axi_wstrb[1:0];
        end
    end

    // Write response
    always_ff @(posedge axi_clk) begin
        if (in_reset) begin
            bvalid_q <= 1'b0;
        end else if (write_now) begin
            bvalid_q <= 1'b1;
        end else if (axi_bready) begin
            bvalid_q <= 1'b0;
        end
    end

    // Perform the write
    assign write_ctrl = write_now & (aw_word_q == WORD_CTRL);
    assign write_clear = write_now & (aw_word_q == WORD_CLEAR) & w_strb_q[0] & w_data_q[0];

    always_ff @(posedge axi_clk) begin
        if (in_reset) begin
            threshold_q <= 8'h00;
            count_enable_q <= 1'b1;
        end else if (write_ctrl) begin
            if (w_strb_q[0]) begin
                threshold_q <= w_data_q[7:0];
            end
            if (w_strb_q[1]) begin
                count_enable_q <= w_data_q[8];
            end
        end
    end

    always_ff @(posedge axi_clk) begin
        if (in_reset) begin
            clear_pulse_q <= 1'b0;
        end else begin
            clear_pulse_q <= write_clear;
        end
    end

    assign threshold = threshold_q;

    // Read address, then data on the next edge
    always_ff @(posedge axi_clk) begin
        if (in_reset) begin
            arready_q <= 1'b0;
            ar_pending_q <= 1'b0;
            rvalid_q <= 1'b0;
        end else if (axi_arvalid && arready_q) begin
            arready_q <= 1'b0;
            ar_pending_q <= 1'b1;
        end else if (ar_pending_q) begin
            ar_pending_q <= 1'b0;
            rvalid_q <= 1'b1;
        end else if (rvalid_q && axi_rready) begin
            rvalid_q <= 1'b0;
            arready_q <= 1'b1;
        end else begin
            arready_q <= ~rvalid_q;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (axi_arvalid && arready_q) begin
            ar_word_q <= axi_araddr[11:2];
        end
    end

    // Take the revision bits from metal-programmable cells
    for (genvar k = 0; k < 8; k++) begin : g_revision
        revision_cell #(
            .VALUE(ID[k])
        ) u_revision (
            .level(revision[k])
        );
    end

    // Select a register of the AXI domain
    assign read_core = (ar_word_q == WORD_STATUS) | (ar_word_q[9:4] == PAGE_COUNT);

    always_comb begin
        case (ar_word_q)
            WORD_ID: local_read = {ID[31:8], revision};
            WORD_CTRL: local_read = {23'd0, count_enable_q, threshold_q};
            WORD_CONFIG: local_read = {24'd0, 4'(SLICES), 4'(READERS)};
            default: local_read = 32'd0;
        endcase
    end

    always_ff @(posedge axi_clk) begin
        if (in_reset) begin
            rdata_q <= 32'd0;
        end else if (ar_pending_q) begin
            rdata_q <= read_core ? core_read_q : local_read;
        end
    end

    // AXI outputs, held low from the core clock domain around a divider clear
    assign axi_awready = awready_q & axi_open;
    assign axi_wready = wready_q & axi_open;
    assign axi_bvalid = bvalid_q & axi_open;
    assign axi_bresp = 2'b00;
    assign axi_arready = arready_q & axi_open;
    assign axi_rvalid = rvalid_q & axi_open;
    assign axi_rdata = rdata_q;
    assign axi_rresp = 2'b00;

    // Register the events
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ingest_stall_q <= '0;
            output_stall_q <= '0;
        end else begin
            ingest_stall_q <= ingest_stall_event;
            output_stall_q <= output_stall_event;
        end
    end

    for (genvar k = 0; k < SLICES; k++) begin : g_slice

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                nonzero_q[k] <= '0;
                bank_stall_q[k] <= '0;
            end else begin
                nonzero_q[k] <= nonzero_event[k*6 +: 6];
                bank_stall_q[k] <= bank_stall_event[k*3 +: 3];
            end
        end

        // Count in the core domain
        event_counter #(
            .STEP_WIDTH(6)
        ) u_nonzero (
            .clk   (clk),
            .rst_n (rst_n),
            .clear (clear_pulse_q),
            .enable(count_enable_q),
            .step  (nonzero_q[k]),
            .count (count[k][0]),
            .wrap  (wrap[k][0])
        );

        event_counter #(
            .STEP_WIDTH(1)
        ) u_ingest_stall (
            .clk   (clk),
            .rst_n (rst_n),
            .clear (clear_pulse_q),
            .enable(count_enable_q),
            .step  (ingest_stall_q[k]),
            .count (count[k][1]),
            .wrap  (wrap[k][1])
        );

        event_counter #(
            .STEP_WIDTH(3)
        ) u_bank_stall (
            .clk   (clk),
            .rst_n (rst_n),
            .clear (clear_pulse_q),
            .enable(count_enable_q),
            .step  (bank_stall_q[k]),
            .count (count[k][2]),
            .wrap  (wrap[k][2])
        );

        event_counter #(
            .STEP_WIDTH(1)
        ) u_output_stall (
            .clk   (clk),
            .rst_n (rst_n),
            .clear (clear_pulse_q),
            .enable(count_enable_q),
            .step  (output_stall_q[k]),
            .count (count[k][3]),
            .wrap  (wrap[k][3])
        );

    end

    // Take a clear into the flag once the AXI domain has seen its reset.
    // After power-on clear_pulse_q is unknown until the first axi_clk edge
    // after the divider restarts, and no clear can be pending while
    // restart_hold is high, so this only keeps the flag known from reset.
    assign flag_clear = clear_pulse_q & ~restart_hold;

    // Hold a wrap of any counter until a clear or rst_n. The terms are
    // registered in the counters, so the flag follows a wrap by one clk
    // cycle, and a clear wins over a term that is still pending.
    always_ff @(posedge clk) begin
        if (!rst_n || flag_clear) begin
            wrapped_q <= 1'b0;
        end else if (|wrap) begin
            wrapped_q <= 1'b1;
        end
    end

    // Read the core domain through the synchronous 2:1 path.
    // core_read_q loads only on core edges where axi_clk falls, so the AXI
    // domain always samples a settled value.
    always_comb begin
        if (ar_word_q == WORD_STATUS) begin
            core_read = {29'd0, wrapped_q, idle, core_ready};
        end else if (ar_word_q[9:4] == PAGE_COUNT) begin
            core_read = count[ar_word_q[3:2]][ar_word_q[1:0]];
        end else begin
            core_read = 32'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (axi_high) begin
            core_read_q <= core_read;
        end
    end

endmodule
