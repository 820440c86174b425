// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int PORTS = 36;
`else
    localparam int PORTS = 8;
`endif
    localparam realtime PERIOD = 5.0;
    localparam int WALK_BITS = 64;

    logic             clk = 1'b0;
    logic [PORTS-1:0] scan_in = '0;
    logic [PORTS-1:0] scan_out;

    int length [PORTS];
    int inverting [PORTS];
    int checked [PORTS];
    int wrong [PORTS];
    int first_wrong [PORTS];
    int cycles;
    int longest;
    int passed;
    int failed;

    // Hold every functional input of the level low
`ifdef SCAN_TOP
    csr_indexer dut (
        .clk        (clk),
        .rst_n      (1'b0),
        .div_phase  (),
        .in_valid   ('0),
        .in_ready   (),
        .in_data    ('0),
        .in_last    ('0),
        .req_valid  (1'b0),
        .req_ready  (),
        .req_desc   ('0),
        .out_valid  (),
        .out_ready  ('0),
        .out_data   (),
        .axi_rst_n  (1'b0),
        .axi_awvalid(1'b0),
        .axi_awready(),
        .axi_awaddr ('0),
        .axi_wvalid (1'b0),
        .axi_wready (),
        .axi_wdata  ('0),
        .axi_wstrb  ('0),
        .axi_bvalid (),
        .axi_bready (1'b0),
        .axi_bresp  (),
        .axi_arvalid(1'b0),
        .axi_arready(),
        .axi_araddr ('0),
        .axi_rvalid (),
        .axi_rready (1'b0),
        .axi_rdata  (),
        .axi_rresp  (),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    csr_slice dut (
        .in_valid      (1'b0),
        .in_ready      (),
        .in_data       ('0),
        .in_last       (1'b0),
        .evt_nonzero   (),
        .evt_bank_stall(),
        .cfg_threshold ('0),
        .clk           (clk),
        .rst_n         (1'b0),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .req_valid     (1'b0),
        .req_ready     (),
        .req_desc      ('0),
        .out_valid     (),
        .out_ready     (1'b0),
        .out_data      ()
    );
`endif

    // Give each chain a walking one, then 0110 repeated from a phase of its own
    function automatic logic pattern(int port, int bit_index);
        if (bit_index < WALK_BITS) begin
            return bit_index == port % WALK_BITS;
        end
        return 4'b0110 >> ((bit_index + port) % 4);
    endfunction

    always #(PERIOD / 2) clk = ~clk;

    initial begin
        // Read the chains to check
        longest = 0;
        for (int port = 0; port < PORTS; port++) begin
            length[port] = -1;
            inverting[port] = 0;
            checked[port] = 0;
            wrong[port] = 0;
            first_wrong[port] = -1;
            if ($value$plusargs($sformatf("length%0d=%%d", port), length[port])) begin
                void'($value$plusargs($sformatf("inverting%0d=%%d", port), inverting[port]));
                if (length[port] > longest) begin
                    longest = length[port];
                end
            end
        end
        if (longest == 0) begin
            $fatal(1, "scan: no chain given");
        end
        cycles = 2 * longest + 2 * WALK_BITS;
        $display("scan: shifting %0d cycles, longest chain %0d", cycles, longest);

        // Drive each bit after a rising edge and sample after the falling edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #(PERIOD / 4);
            for (int port = 0; port < PORTS; port++) begin
                scan_in[port] = pattern(port, cycle);
            end
            #(PERIOD / 2);
            for (int port = 0; port < PORTS; port++) begin
                if (length[port] >= 0 && cycle >= length[port]) begin
                    checked[port]++;
                    if (scan_out[port] !== (pattern(port, cycle - length[port]) ^ inverting[port][0])) begin
                        wrong[port]++;
                        if (first_wrong[port] < 0) begin
                            first_wrong[port] = cycle;
                        end
                    end
                end
            end
            if ((cycle + 1) % 1000 == 0) begin
                $display("scan: cycle %0d of %0d", cycle + 1, cycles);
            end
        end

        // Report each chain
        passed = 0;
        failed = 0;
        for (int port = 0; port < PORTS; port++) begin
            if (length[port] < 0) begin
                continue;
            end
            if (wrong[port] == 0) begin
                passed++;
                $display("scan: PASS scan_out[%0d], %0d bits after %0d cycles", port, checked[port], length[port]);
            end else begin
                failed++;
                $display("scan: FAIL scan_out[%0d], %0d of %0d bits wrong, first at cycle %0d (expected after %0d cycles)",
                         port, wrong[port], checked[port], first_wrong[port], length[port]);
            end
        end
        $display("scan: %0d chains passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("scan: %0d chains failed", failed);
        end
        $finish;
    end

endmodule
