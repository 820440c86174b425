// Compressed-row indexer top level

module csr_indexer (
    input  logic          clk,
    input  logic          rst_n,
    output logic          div_phase,

    // Ingest
    input  logic [3:0]    in_valid,
    output logic [3:0]    in_ready,
    input  logic [1023:0] in_data,
    input  logic [3:0]    in_last,

    // Window requests
    input  logic          req_valid,
    output logic          req_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]   req_desc,
    /* verilator lint_on UNUSEDSIGNAL */

    // Gather output
    output logic [3:0]    out_valid,
    input  logic [3:0]    out_ready,
    output logic [1119:0] out_data,

    // AXI4-Lite
    input  logic          axi_rst_n,
    input  logic          axi_awvalid,
    output logic          axi_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]   axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic          axi_wvalid,
    output logic          axi_wready,
    input  logic [31:0]   axi_wdata,
    input  logic [3:0]    axi_wstrb,
    output logic          axi_bvalid,
    input  logic          axi_bready,
    output logic [1:0]    axi_bresp,
    input  logic          axi_arvalid,
    output logic          axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]   axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic          axi_rvalid,
    input  logic          axi_rready,
    output logic [31:0]   axi_rdata,
    output logic [1:0]    axi_rresp,

    // Test
    input  logic          test_mode,
    input  logic          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [35:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [35:0]   scan_out
);

    localparam int SLICES     = 4;
    localparam int DESC_WIDTH = 34;
    localparam int BEAT_WIDTH = 256;
    localparam int IN_WIDTH   = BEAT_WIDTH + 1;
    localparam int OUT_WIDTH  = 280;

    // Resets and clocks
    logic                        spine_rst_n;
    logic [SLICES-1:0]           slice_rst_n;
    logic                        south_open;
    logic                        north_open;
    logic                        core_ready;
    logic                        axi_rst_n_sync;
    logic                        divided_clk;
    logic                        axi_clk;
    logic                        axi_high;
    logic                        restart_hold;
    logic                        axi_open;

    // Request path
    logic                        north_valid;
    logic                        north_ready;
    logic [DESC_WIDTH-1:0]       north_desc;
    logic [SLICES-1:0]           split_valid;
    logic [SLICES-1:0]           split_ready;
    logic [DESC_WIDTH-1:0]       split_desc;
    logic [SLICES-1:0]           slice_req_valid;
    logic [SLICES-1:0]           slice_req_ready;
    logic [DESC_WIDTH-1:0]       slice_req_desc [SLICES];

    // Ingest path
    logic [SLICES-1:0]           south_valid;
    logic [SLICES-1:0]           south_ready;
    logic [IN_WIDTH-1:0]         south_data [SLICES];
    logic [SLICES-1:0]           slice_in_valid;
    logic [SLICES-1:0]           slice_in_ready;
    logic [IN_WIDTH-1:0]         slice_in_data [SLICES];

    // Gather path
    logic [SLICES-1:0]           slice_out_valid;
    logic [SLICES-1:0]           slice_out_ready;
    logic [OUT_WIDTH-1:0]        slice_out_data [SLICES];
    logic [SLICES-1:0]           gather_valid;
    logic [SLICES-1:0]           gather_ready;
    logic [SLICES*OUT_WIDTH-1:0] gather_data;
    logic                        idle;

    // Configuration, events and test
    logic [7:0]                  threshold;
    logic [7:0]                  slice_threshold_q;
    logic [5:0]                  slice_nonzero [SLICES];
    logic [2:0]                  slice_bank_stall [SLICES];
    logic [SLICES*6-1:0]         nonzero_event;
    logic [SLICES*3-1:0]         bank_stall_event;
    logic [SLICES-1:0]           ingest_stall_q;
    logic [SLICES-1:0]           output_stall_q;
    logic [7:0]                  slice_scan_out [SLICES];

    // Reset pipeline
    reset_pipeline #(
        .SLICES(SLICES)
    ) u_reset_pipeline (
        .clk        (clk),
        .rst_n      (rst_n),
        .spine_rst_n(spine_rst_n),
        .slice_rst_n(slice_rst_n),
        .done       ({core_ready, north_open, south_open})
    );

    // Synchronize axi_rst_n for the divider clear
    sync_2ff u_axi_rst_sync (
        .clk(clk),
        .d  (axi_rst_n),
        .q  (axi_rst_n_sync)
    );

    // Divide the clock for the AXI domain
    clock_divider u_clock_divider (
        .clk           (clk),
        .rst_n         (rst_n),
        .axi_rst_n_sync(axi_rst_n_sync),
        .divided_clk   (divided_clk),
        .axi_high      (axi_high),
        .div_phase     (div_phase),
        .restart_hold  (restart_hold),
        .axi_open      (axi_open)
    );

    clock_mux u_axi_clock_mux (
        .functional_clk(divided_clk),
        .test_clk      (clk),
        .test_mode     (test_mode),
        .clk_out       (axi_clk)
    );

    // North request register
    // Its entries load from the port alone, because the request inputs keep
    // only a few ps between setup and hold once the neighbours' clock counts.
    capture_station #(
        .WIDTH(DESC_WIDTH)
    ) u_request_register (
        .clk      (clk),
        .rst_n    (spine_rst_n),
        .scan_en  (scan_en),
        .admit    (north_open),
        .show     (1'b1),
        .in_valid (req_valid),
        .in_ready (req_ready),
        .in_data  (req_desc[DESC_WIDTH-1:0]),
        .out_valid(north_valid),
        .out_ready(north_ready),
        .out_data (north_desc)
    );

    // Request splitter
    request_splitter #(
        .WIDTH(DESC_WIDTH),
        .LANES(SLICES)
    ) u_request_splitter (
        .clk      (clk),
        .rst_n    (spine_rst_n),
        .scan_en  (scan_en),
        .in_valid (north_valid),
        .in_ready (north_ready),
        .in_data  (north_desc),
        .out_valid(split_valid),
        .out_ready(split_ready),
        .out_data (split_desc)
    );

    for (genvar k = 0; k < SLICES; k++) begin : g_lane

        // Request station toward the slice
        pipe_station #(
            .WIDTH(DESC_WIDTH)
        ) u_request_station (
            .clk      (clk),
            .rst_n    (spine_rst_n),
            .scan_en  (scan_en),
            .admit    (1'b1),
            .show     (1'b1),
            .in_valid (split_valid[k]),
            .in_ready (split_ready[k]),
            .in_data  (split_desc),
            .out_valid(slice_req_valid[k]),
            .out_ready(slice_req_ready[k]),
            .out_data (slice_req_desc[k])
        );

        // South input register
        pipe_station #(
            .WIDTH(IN_WIDTH)
        ) u_ingest_register (
            .clk      (clk),
            .rst_n    (spine_rst_n),
            .scan_en  (scan_en),
            .admit    (south_open),
            .show     (1'b1),
            .in_valid (in_valid[k]),
            .in_ready (in_ready[k]),
            .in_data  ({in_last[k], in_data[k*BEAT_WIDTH +: BEAT_WIDTH]}),
            .out_valid(south_valid[k]),
            .out_ready(south_ready[k]),
            .out_data (south_data[k])
        );

        // Ingest station toward the slice
        pipe_station #(
            .WIDTH(IN_WIDTH)
        ) u_ingest_station (
            .clk      (clk),
            .rst_n    (spine_rst_n),
            .scan_en  (scan_en),
            .admit    (1'b1),
            .show     (1'b1),
            .in_valid (south_valid[k]),
            .in_ready (south_ready[k]),
            .in_data  (south_data[k]),
            .out_valid(slice_in_valid[k]),
            .out_ready(slice_in_ready[k]),
            .out_data (slice_in_data[k])
        );

        // Gather station from the slice
        pipe_station #(
            .WIDTH(OUT_WIDTH)
        ) u_gather_station (
            .clk      (clk),
            .rst_n    (spine_rst_n),
            .scan_en  (scan_en),
            .admit    (1'b1),
            .show     (1'b1),
            .in_valid (slice_out_valid[k]),
            .in_ready (slice_out_ready[k]),
            .in_data  (slice_out_data[k]),
            .out_valid(gather_valid[k]),
            .out_ready(gather_ready[k]),
            .out_data (gather_data[k*OUT_WIDTH +: OUT_WIDTH])
        );

        assign nonzero_event[k*6 +: 6] = slice_nonzero[k];
        assign bank_stall_event[k*3 +: 3] = slice_bank_stall[k];
        assign scan_out[k*8 +: 8] = slice_scan_out[k];

    end

    // Slices
    csr_slice u_slice0 (
        .clk           (clk),
        .rst_n         (slice_rst_n[0]),
        .in_valid      (slice_in_valid[0]),
        .in_ready      (slice_in_ready[0]),
        .in_data       (slice_in_data[0][BEAT_WIDTH-1:0]),
        .in_last       (slice_in_data[0][BEAT_WIDTH]),
        .evt_nonzero   (slice_nonzero[0]),
        .evt_bank_stall(slice_bank_stall[0]),
        .cfg_threshold (slice_threshold_q),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[7:0]),
        .scan_out      (slice_scan_out[0]),
        .req_valid     (slice_req_valid[0]),
        .req_ready     (slice_req_ready[0]),
        .req_desc      (slice_req_desc[0]),
        .out_valid     (slice_out_valid[0]),
        .out_ready     (slice_out_ready[0]),
        .out_data      (slice_out_data[0])
    );

    csr_slice u_slice1 (
        .clk           (clk),
        .rst_n         (slice_rst_n[1]),
        .in_valid      (slice_in_valid[1]),
        .in_ready      (slice_in_ready[1]),
        .in_data       (slice_in_data[1][BEAT_WIDTH-1:0]),
        .in_last       (slice_in_data[1][BEAT_WIDTH]),
        .evt_nonzero   (slice_nonzero[1]),
        .evt_bank_stall(slice_bank_stall[1]),
        .cfg_threshold (slice_threshold_q),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[15:8]),
        .scan_out      (slice_scan_out[1]),
        .req_valid     (slice_req_valid[1]),
        .req_ready     (slice_req_ready[1]),
        .req_desc      (slice_req_desc[1]),
        .out_valid     (slice_out_valid[1]),
        .out_ready     (slice_out_ready[1]),
        .out_data      (slice_out_data[1])
    );

    csr_slice u_slice2 (
        .clk           (clk),
        .rst_n         (slice_rst_n[2]),
        .in_valid      (slice_in_valid[2]),
        .in_ready      (slice_in_ready[2]),
        .in_data       (slice_in_data[2][BEAT_WIDTH-1:0]),
        .in_last       (slice_in_data[2][BEAT_WIDTH]),
        .evt_nonzero   (slice_nonzero[2]),
        .evt_bank_stall(slice_bank_stall[2]),
        .cfg_threshold (slice_threshold_q),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[23:16]),
        .scan_out      (slice_scan_out[2]),
        .req_valid     (slice_req_valid[2]),
        .req_ready     (slice_req_ready[2]),
        .req_desc      (slice_req_desc[2]),
        .out_valid     (slice_out_valid[2]),
        .out_ready     (slice_out_ready[2]),
        .out_data      (slice_out_data[2])
    );

    csr_slice u_slice3 (
        .clk           (clk),
        .rst_n         (slice_rst_n[3]),
        .in_valid      (slice_in_valid[3]),
        .in_ready      (slice_in_ready[3]),
        .in_data       (slice_in_data[3][BEAT_WIDTH-1:0]),
        .in_last       (slice_in_data[3][BEAT_WIDTH]),
        .evt_nonzero   (slice_nonzero[3]),
        .evt_bank_stall(slice_bank_stall[3]),
        .cfg_threshold (slice_threshold_q),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[31:24]),
        .scan_out      (slice_scan_out[3]),
        .req_valid     (slice_req_valid[3]),
        .req_ready     (slice_req_ready[3]),
        .req_desc      (slice_req_desc[3]),
        .out_valid     (slice_out_valid[3]),
        .out_ready     (slice_out_ready[3]),
        .out_data      (slice_out_data[3])
    );

    // Alignment and north output registers
    slice_align #(
        .LANES     (SLICES),
        .LANE_WIDTH(OUT_WIDTH)
    ) u_slice_align (
        .clk          (clk),
        .rst_n        (spine_rst_n),
        .scan_en      (scan_en),
        .open         (north_open),
        .request_taken(req_valid & req_ready),
        .in_valid     (gather_valid),
        .in_ready     (gather_ready),
        .in_data      (gather_data),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .idle         (idle)
    );

    // Register the threshold on its way to the slices
    always_ff @(posedge clk) begin
        slice_threshold_q <= threshold;
    end

    // Register the stall events at the pins
    always_ff @(posedge clk) begin
        if (!spine_rst_n) begin
            ingest_stall_q <= '0;
            output_stall_q <= '0;
        end else begin
            ingest_stall_q <= in_valid & ~in_ready;
            output_stall_q <= out_valid & ~out_ready;
        end
    end

    // Registers and counters
    axi_regs #(
        .READERS(csr_pkg::READERS)
    ) u_axi_regs (
        .clk               (clk),
        .rst_n             (spine_rst_n),
        .axi_high          (axi_high),
        .nonzero_event     (nonzero_event),
        .bank_stall_event  (bank_stall_event),
        .ingest_stall_event(ingest_stall_q),
        .output_stall_event(output_stall_q),
        .core_ready        (core_ready),
        .idle              (idle),
        .threshold         (threshold),
        .axi_clk           (axi_clk),
        .axi_rst_n         (axi_rst_n),
        .restart_hold      (restart_hold),
        .axi_open          (axi_open),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr[11:2]),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr[11:2]),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp)
    );

    // Leave the top's own chains to stitching
    assign scan_out[35:32] = 4'b0000;

endmodule
