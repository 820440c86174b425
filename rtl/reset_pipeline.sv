// Core reset pipeline

module reset_pipeline #(
    parameter int SLICES = 4,
    parameter int SETTLE = 7,
    parameter int COPIES = 3
) (
    input  logic              clk,
    input  logic              rst_n,
    output logic              spine_rst_n,
    output logic [SLICES-1:0] slice_rst_n,
    output logic [COPIES-1:0] done
);

    localparam int COUNT_WIDTH = $clog2(SETTLE + 1);

    logic                   first_q;
    logic                   spine_q;
    logic [SLICES-1:0]      slice_q;
    logic [COUNT_WIDTH-1:0] settle_count_q;
    logic [COPIES-1:0]      done_q;

    // Register the pin, then fan out one copy to each slice
    always_ff @(posedge clk) begin
        first_q <= rst_n;
        spine_q <= first_q;
        slice_q <= {SLICES{first_q}};
    end

    assign spine_rst_n = spine_q;
    assign slice_rst_n = slice_q;

    // Count the cycles after the spine leaves reset
    always_ff @(posedge clk) begin
        if (!spine_q) begin
            settle_count_q <= '0;
        end else if (settle_count_q != COUNT_WIDTH'(SETTLE)) begin
            settle_count_q <= settle_count_q + 1'b1;
        end
    end

    // Close the ports on the first edge that samples rst_n low.
    // Each group of ports gets its own copy, placed near its edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_q <= '0;
        end else begin
            done_q <= {COPIES{spine_q && (settle_count_q == COUNT_WIDTH'(SETTLE))}};
        end
    end

    assign done = done_q;

endmodule
