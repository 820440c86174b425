// Request splitter

module request_splitter #(
    parameter int WIDTH = 34,
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic [LANES-1:0] out_valid,
    input  logic [LANES-1:0] out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic [LANES-1:0] pending_q;
    logic [WIDTH-1:0] data_q;
    logic             take_in;
    logic             data_clk;

    // Take a request once every lane has taken the current one or takes it now
    assign in_ready = &(~pending_q | out_ready);
    assign take_in = in_valid & in_ready;
    assign out_valid = pending_q;
    assign out_data = data_q;

    // Track which lanes still owe a handshake
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_q <= '0;
        end else if (take_in) begin
            pending_q <= '1;
        end else begin
            pending_q <= pending_q & ~out_ready;
        end
    end

    // Hold the descriptor
    clock_gate u_data_gate (
        .clk      (clk),
        .enable   (take_in),
        .scan_en  (scan_en),
        .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
        data_q <= in_data;
    end

endmodule
