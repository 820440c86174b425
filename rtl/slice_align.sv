// Cross-slice alignment

module slice_align #(
    parameter int LANES       = 4,
    parameter int LANE_WIDTH  = 280,
    parameter int LAST_BIT    = 277,
    parameter int COUNT_WIDTH = 8
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,
    input  logic                        open,
    input  logic                        request_taken,
    input  logic [LANES-1:0]            in_valid,
    output logic [LANES-1:0]            in_ready,
    input  logic [LANES*LANE_WIDTH-1:0] in_data,
    output logic [LANES-1:0]            out_valid,
    input  logic [LANES-1:0]            out_ready,
    output logic [LANES*LANE_WIDTH-1:0] out_data,
    output logic                        idle
);

    logic [LANES-1:0]            align_valid;
    logic [LANES-1:0]            align_ready;
    logic [LANES*LANE_WIDTH-1:0] align_data;
    logic [LANES-1:0]            release_lane;
    logic [LANES-1:0]            last_sent;
    logic [LANES-1:0]            held_q;
    logic [LANES-1:0]            held_next;
    logic                        all_sent;
    logic [LANES-1:0]            last_sent_q;
    logic                        request_taken_q;
    logic [COUNT_WIDTH-1:0]      outstanding_q [LANES];
    logic [COUNT_WIDTH-1:0]      outstanding_next [LANES];
    logic [LANES-1:0]            lane_idle;
    logic                        idle_q;

    for (genvar k = 0; k < LANES; k++) begin : g_lane

        // Alignment register
        pipe_station #(
            .WIDTH(LANE_WIDTH)
        ) u_align_register (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .admit    (1'b1),
            .show     (1'b1),
            .in_valid (in_valid[k]),
            .in_ready (in_ready[k]),
            .in_data  (in_data[k*LANE_WIDTH +: LANE_WIDTH]),
            .out_valid(align_valid[k]),
            .out_ready(align_ready[k]),
            .out_data (align_data[k*LANE_WIDTH +: LANE_WIDTH])
        );

        // North output register
        pipe_station #(
            .WIDTH(LANE_WIDTH)
        ) u_output_register (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .admit    (1'b1),
            .show     (release_lane[k]),
            .in_valid (align_valid[k]),
            .in_ready (align_ready[k]),
            .in_data  (align_data[k*LANE_WIDTH +: LANE_WIDTH]),
            .out_valid(out_valid[k]),
            .out_ready(out_ready[k]),
            .out_data (out_data[k*LANE_WIDTH +: LANE_WIDTH])
        );

        // Hold a lane at the port once its last beat has gone
        assign last_sent[k] = out_valid[k] & out_ready[k] & out_data[k*LANE_WIDTH + LAST_BIT];
        assign release_lane[k] = open & ~held_next[k];

        // Count requests taken but not yet finished on this lane
        always_comb begin
            outstanding_next[k] = outstanding_q[k];
            if (request_taken_q && !last_sent_q[k]) begin
                outstanding_next[k] = outstanding_q[k] + 1'b1;
            end else if (!request_taken_q && last_sent_q[k]) begin
                outstanding_next[k] = outstanding_q[k] - 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                outstanding_q[k] <= '0;
            end else begin
                outstanding_q[k] <= outstanding_next[k];
            end
        end

        assign lane_idle[k] = (outstanding_q[k] == '0);

    end

    // Release every lane once all four have sent the last beat
    assign all_sent = &(held_q | last_sent);
    assign held_next = all_sent ? '0 : (held_q | last_sent);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_q <= '0;
        end else begin
            held_q <= held_next;
        end
    end

    // Register the port handshakes for the request count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_taken_q <= 1'b0;
            last_sent_q <= '0;
        end else begin
            request_taken_q <= request_taken;
            last_sent_q <= last_sent;
        end
    end

    // Report no request in flight
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle_q <= 1'b1;
        end else begin
            idle_q <= &lane_idle;
        end
    end

    assign idle = idle_q;

endmodule
