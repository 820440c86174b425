// Power-on unknowns testbench

`timescale 1ns/1ps

module fourstate_tb;

    localparam realtime PERIOD = 0.7092;
    localparam int SLICES = 4;
    localparam int LANE_BITS = 280;
    localparam int RESET_CYCLES = 16;
    localparam int IDLE_CYCLES = 300;
    localparam int WAIT_LIMIT = 200;
    localparam int AXI_QUIET_EDGE = 3;

    // Ports
    logic                     clk = 1'b0;
    logic                     rst_n = 1'b0;
    logic                     div_phase;
    logic [SLICES-1:0]        in_valid = '0;
    logic [SLICES-1:0]        in_ready;
    logic [SLICES*256-1:0]    in_data = '0;
    logic [SLICES-1:0]        in_last = '0;
    logic                     req_valid = 1'b0;
    logic                     req_ready;
    logic [63:0]              req_desc = '0;
    logic [SLICES-1:0]        out_valid;
    logic [SLICES-1:0]        out_ready = '0;
    logic [SLICES*LANE_BITS-1:0] out_data;
    logic                     axi_rst_n = 1'b0;
    logic                     axi_awvalid = 1'b0;
    logic                     axi_awready;
    logic [11:0]              axi_awaddr = '0;
    logic                     axi_wvalid = 1'b0;
    logic                     axi_wready;
    logic [31:0]              axi_wdata = '0;
    logic [3:0]               axi_wstrb = '0;
    logic                     axi_bvalid;
    logic                     axi_bready = 1'b0;
    logic [1:0]               axi_bresp;
    logic                     axi_arvalid = 1'b0;
    logic                     axi_arready;
    logic [11:0]              axi_araddr = '0;
    logic                     axi_rvalid;
    logic                     axi_rready = 1'b0;
    logic [31:0]              axi_rdata;
    logic [1:0]               axi_rresp;
    logic [35:0]              scan_out;

    csr_indexer dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .div_phase  (div_phase),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_data    (in_data),
        .in_last    (in_last),
        .req_valid  (req_valid),
        .req_ready  (req_ready),
        .req_desc   (req_desc),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .axi_rst_n  (axi_rst_n),
        .axi_awvalid(axi_awvalid),
        .axi_awready(axi_awready),
        .axi_awaddr (axi_awaddr),
        .axi_wvalid (axi_wvalid),
        .axi_wready (axi_wready),
        .axi_wdata  (axi_wdata),
        .axi_wstrb  (axi_wstrb),
        .axi_bvalid (axi_bvalid),
        .axi_bready (axi_bready),
        .axi_bresp  (axi_bresp),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_araddr (axi_araddr),
        .axi_rvalid (axi_rvalid),
        .axi_rready (axi_rready),
        .axi_rdata  (axi_rdata),
        .axi_rresp  (axi_rresp),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    ('0),
        .scan_out   (scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    // Registers that must be known from the end of the reset, listed by the run
    fourstate_registers registers ();

    // Control outputs, each with the edge from which it must be known.
    // Ingest and request readies and gather valids are known from the third
    // edge that samples the reset (+first_edge moves it), the rest of the core
    // side from the end of the reset, and the AXI side from the first axi_clk
    // edge after the divider restarts.
    typedef enum int {FROM_FIRST_EDGE, FROM_RELEASE, FROM_AXI_RESTART, WITH_VALID} window_t;

    string   item_name [$];
    window_t item_window [$];
    int      item_unknown [$];
    int      item_first [$];
    int      item_seen [$];

    function automatic void add_item(string name, window_t window);
        item_name.push_back(name);
        item_window.push_back(window);
        item_unknown.push_back(0);
        item_first.push_back(-1);
        item_seen.push_back(0);
    endfunction

    function automatic logic [31:0] item_value(int index);
        int lane;
        lane = index % SLICES;
        case (index / SLICES)
            0: return {31'd0, in_ready[lane]};
            1: return {31'd0, out_valid[lane]};
            2: return {27'd0, out_data[lane*LANE_BITS + 272 +: 5]};
            3: return {31'd0, out_data[lane*LANE_BITS + 277]};
            4: return {30'd0, out_data[lane*LANE_BITS + 278 +: 2]};
            default: ;
        endcase
        case (index - 5 * SLICES)
            0: return {31'd0, req_ready};
            1: return {31'd0, div_phase};
            2: return {31'd0, axi_awready};
            3: return {31'd0, axi_wready};
            4: return {31'd0, axi_arready};
            5: return {31'd0, axi_bvalid};
            6: return {31'd0, axi_rvalid};
            7: return {30'd0, axi_bresp};
            8: return {30'd0, axi_rresp};
            default: return {31'd0, registers.value[index - 5 * SLICES - 9]};
        endcase
    endfunction

    initial begin
        for (int lane = 0; lane < SLICES; lane++) add_item($sformatf("in_ready[%0d]", lane), FROM_FIRST_EDGE);
        for (int lane = 0; lane < SLICES; lane++) add_item($sformatf("out_valid[%0d]", lane), FROM_FIRST_EDGE);
        for (int lane = 0; lane < SLICES; lane++) add_item($sformatf("out_data lane %0d COUNT", lane), WITH_VALID);
        for (int lane = 0; lane < SLICES; lane++) add_item($sformatf("out_data lane %0d LAST", lane), WITH_VALID);
        for (int lane = 0; lane < SLICES; lane++) add_item($sformatf("out_data lane %0d TAG", lane), WITH_VALID);
        add_item("req_ready", FROM_FIRST_EDGE);
        add_item("div_phase", FROM_RELEASE);
        add_item("axi_awready", FROM_AXI_RESTART);
        add_item("axi_wready", FROM_AXI_RESTART);
        add_item("axi_arready", FROM_AXI_RESTART);
        add_item("axi_bvalid", FROM_AXI_RESTART);
        add_item("axi_rvalid", FROM_AXI_RESTART);
        add_item("axi_bresp", FROM_AXI_RESTART);
        add_item("axi_rresp", FROM_AXI_RESTART);
        for (int index = 0; index < registers.size(); index++) add_item(registers.name(index), FROM_RELEASE);
    end

    // Count edges and find the first axi_clk edge after the restart.
    // div_phase is high in the clk cycle that ends on an axi_clk rising edge.
    int  edges = 0;
    int  first_edge = 3;
    bit  reset_held = 1'b1;
    int  release_edge = -1;
    int  restart_edge = -1;
    bit  phase_high_q = 1'b0;

    always @(posedge clk) begin
        edges++;
        if (rst_n || axi_rst_n) begin
            reset_held = 1'b0;
        end
        if (release_edge < 0 && rst_n && axi_rst_n) begin
            release_edge = edges;
        end
        if (restart_edge < 0 && release_edge >= 0 && phase_high_q) begin
            restart_edge = edges;
            $display("fourstate: first axi_clk edge after the restart at clk edge %0d", edges);
        end
    end

    // Sample every control output between edges.
    // A gather beat's COUNT, LAST and TAG are judged only while out_valid is high.
    always @(negedge clk) begin
        phase_high_q = release_edge >= 0 && div_phase === 1'b1;
        for (int index = 0; index < item_name.size(); index++) begin
            bit open;
            case (item_window[index])
                FROM_FIRST_EDGE: open = edges >= first_edge;
                FROM_RELEASE: open = release_edge >= 0;
                WITH_VALID: open = release_edge >= 0 && out_valid[index % SLICES] === 1'b1;
                default: open = restart_edge >= 0;
            endcase
            if (open) begin
                item_seen[index]++;
                if ($isunknown(item_value(index))) begin
                    item_unknown[index]++;
                    if (item_first[index] < 0) begin
                        item_first[index] = edges;
                    end
                end
            end
        end
    end

    // AXI handshake outputs, each a known 0 from the third edge while both resets are held from power-on
    string quiet_name [5] = '{"axi_rvalid", "axi_bvalid", "axi_awready", "axi_wready", "axi_arready"};
    int    quiet_seen = 0;
    int    quiet_bad [5];
    int    quiet_first [5];
    logic  quiet_value [5];

    initial begin
        for (int index = 0; index < 5; index++) begin
            quiet_bad[index] = 0;
            quiet_first[index] = -1;
        end
    end

    always @(negedge clk) begin
        logic [4:0] handshake;
        handshake = {axi_arready, axi_wready, axi_awready, axi_bvalid, axi_rvalid};
        if (reset_held && edges >= AXI_QUIET_EDGE) begin
            quiet_seen++;
            for (int index = 0; index < 5; index++) begin
                if (handshake[index] !== 1'b0) begin
                    quiet_bad[index]++;
                    if (quiet_first[index] < 0) begin
                        quiet_first[index] = edges;
                        quiet_value[index] = handshake[index];
                    end
                end
            end
        end
    end

    // Wait for a ready at falling edges
    // Ports 0 to 3 are the ingest lanes, then come the request and AXI write address ports.
    function automatic logic ready_of(int port);
        if (port < SLICES) begin
            return in_ready[port];
        end
        return port == SLICES ? req_ready : axi_awready;
    endfunction

    task automatic wait_ready(int port, string what);
        for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
            if (ready_of(port) === 1'b1) begin
                return;
            end
            @(negedge clk);
        end
        $display("fourstate: gave up waiting for %s", what);
    endtask

    // Stop at the falling edge before an axi_clk edge
    task automatic next_axi_edge();
        for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
            @(negedge clk);
            if (div_phase === 1'b1) begin
                return;
            end
        end
        $display("fourstate: no axi_clk edge found from div_phase");
    endtask

    // Drive AXI after an axi_clk edge and sample before the next
    int axi_done = 0;

    task automatic axi_write(logic [11:0] address, logic [31:0] data);
        bit response = 1'b0;
        next_axi_edge();
        @(posedge clk);
        #(PERIOD / 8);
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = 4'hF;
        axi_bready = 1'b1;
        for (int edge_count = 0; edge_count < 16 && !response; edge_count++) begin
            bit aw_take;
            bit w_take;
            next_axi_edge();
            aw_take = axi_awvalid && axi_awready === 1'b1;
            w_take = axi_wvalid && axi_wready === 1'b1;
            response = axi_bvalid === 1'b1;
            @(posedge clk);
            #(PERIOD / 8);
            if (aw_take) axi_awvalid = 1'b0;
            if (w_take) axi_wvalid = 1'b0;
        end
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        axi_done += response;
        $display("fourstate: AXI write of 0x%03h %s", address, response ? "answered" : "not answered");
    endtask

    task automatic axi_read(logic [11:0] address);
        bit response = 1'b0;
        next_axi_edge();
        @(posedge clk);
        #(PERIOD / 8);
        axi_arvalid = 1'b1;
        axi_araddr = address;
        axi_rready = 1'b1;
        for (int edge_count = 0; edge_count < 16 && !response; edge_count++) begin
            bit ar_take;
            next_axi_edge();
            ar_take = axi_arvalid && axi_arready === 1'b1;
            response = axi_rvalid === 1'b1;
            @(posedge clk);
            #(PERIOD / 8);
            if (ar_take) axi_arvalid = 1'b0;
        end
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        axi_done += response;
        $display("fourstate: AXI read of 0x%03h %s", address, response ? "answered" : "not answered");
    endtask

    // Send a row of two beats, every third activation nonzero
    int beats_taken [SLICES];

    task automatic ingest_row(int lane);
        for (int beat = 0; beat < 2; beat++) begin
            in_valid[lane] = 1'b1;
            in_last[lane] = beat == 1;
            for (int column = 0; column < 32; column++) begin
                in_data[lane*256 + column*8 +: 8] = (column % 3 == 0) ? 8'(beat * 32 + column + 1) : 8'd0;
            end
            wait_ready(lane, $sformatf("in_ready[%0d]", lane));
            if (in_ready[lane] === 1'b1) begin
                beats_taken[lane]++;
            end
            @(negedge clk);
        end
        in_valid[lane] = 1'b0;
        in_last[lane] = 1'b0;
    endtask

    // Request the first row, columns 0 to 63, tag 1
    bit request_taken = 1'b0;

    task automatic request_row();
        req_valid = 1'b1;
        req_desc = '0;
        req_desc[23:17] = 7'd63;
        req_desc[33:32] = 2'd1;
        wait_ready(SLICES, "req_ready");
        request_taken = req_ready === 1'b1;
        @(negedge clk);
        req_valid = 1'b0;
        req_desc = '0;
    endtask

    // Count last beats on each gather lane
    int last_beats [SLICES];

    always @(negedge clk) begin
        for (int lane = 0; lane < SLICES; lane++) begin
            if (out_valid[lane] === 1'b1 && out_ready[lane] && out_data[lane*LANE_BITS + 277] === 1'b1) begin
                last_beats[lane]++;
            end
        end
    end

    // Report one pass or fail line
    int passed = 0;
    int failed = 0;

    function automatic void result(bit good, string text);
        if (good) begin
            passed++;
            $display("fourstate: PASS %s", text);
        end else begin
            failed++;
            $display("fourstate: FAIL %s", text);
        end
    endfunction

    initial begin
        // Hold both resets from power-on for the minimum length
        void'($value$plusargs("first_edge=%d", first_edge));
        $display("fourstate: both resets low for %0d clk cycles from power-on", RESET_CYCLES);
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        out_ready = '1;
        $display("fourstate: resets released at %0t", $time);

        // Run a few transfers on every port, then idle
        fork
            begin
                wait_ready(SLICES + 1, "axi_awready");
                axi_write(12'h004, 32'h0000_0100);
                axi_read(12'h000);
                axi_read(12'h00C);
                axi_write(12'h008, 32'h0000_0001);
            end
            begin
                @(negedge clk);
                for (int lane = 0; lane < SLICES; lane++) begin
                    ingest_row(lane);
                end
                request_row();
                for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
                    if (last_beats[0] > 0 && last_beats[1] > 0 && last_beats[2] > 0 && last_beats[3] > 0) begin
                        break;
                    end
                    @(negedge clk);
                end
            end
        join
        $display("fourstate: transfers done at clk edge %0d, idle for %0d cycles", edges, IDLE_CYCLES);
        repeat (IDLE_CYCLES) @(negedge clk);

        // Report the transfers
        result(axi_done == 4, $sformatf("AXI transfers answered, %0d of 4", axi_done));
        for (int lane = 0; lane < SLICES; lane++) begin
            result(beats_taken[lane] == 2, $sformatf("ingest lane %0d took %0d of 2 beats", lane, beats_taken[lane]));
        end
        result(request_taken, "request taken");
        for (int lane = 0; lane < SLICES; lane++) begin
            result(last_beats[lane] == 1, $sformatf("gather lane %0d sent %0d last beats, 1 expected", lane, last_beats[lane]));
        end
        result(restart_edge >= 0, "axi_clk restarted after the reset");

        // Report the AXI handshake outputs during the reset
        for (int index = 0; index < 5; index++) begin
            if (quiet_bad[index] == 0) begin
                result(quiet_seen > 0, $sformatf("%s low from clk edge %0d of the reset on %0d samples",
                                                 quiet_name[index], AXI_QUIET_EDGE, quiet_seen));
            end else begin
                result(1'b0, $sformatf("%s not low in reset on %0d of %0d samples, first %b after clk edge %0d",
                                       quiet_name[index], quiet_bad[index], quiet_seen, quiet_value[index],
                                       quiet_first[index]));
            end
        end

        // Report each control output
        for (int index = 0; index < item_name.size(); index++) begin
            if (item_unknown[index] == 0) begin
                result(item_seen[index] > 0, $sformatf("%s known on %0d samples", item_name[index], item_seen[index]));
            end else begin
                result(1'b0, $sformatf("%s unknown on %0d of %0d samples, first after clk edge %0d",
                                       item_name[index], item_unknown[index], item_seen[index], item_first[index]));
            end
        end
        $display("fourstate: %0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("fourstate: %0d checks failed", failed);
        end
        $finish;
    end

endmodule
