// Pipeline station

module pipe_station #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             admit,
    input  logic             show,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             valid_q;
    logic             shown_q;
    logic             skid_valid_q;
    logic             ready_q;
    logic [WIDTH-1:0] data_q;
    logic [WIDTH-1:0] skid_data_q;
    logic             take_in;
    logic             out_free;
    logic             valid_next;
    logic             skid_next;
    logic             load_data;
    logic             load_skid;
    logic             data_clk;
    logic             skid_clk;

    // Drive both handshakes straight from registers
    assign in_ready = ready_q;
    assign out_valid = shown_q;
    assign out_data = data_q;
    assign take_in = in_valid & ready_q;
    assign out_free = ~valid_q | (shown_q & out_ready);

    // Refill the output register from the skid entry first
    assign valid_next = out_free ? (skid_valid_q | take_in) : 1'b1;
    assign skid_next = out_free ? 1'b0 : (skid_valid_q | take_in);
    assign load_data = out_free & (skid_valid_q | take_in);
    assign load_skid = take_in & ~out_free;

    // Track occupancy; admit and show open the ports for the next cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            shown_q <= 1'b0;
            skid_valid_q <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            valid_q <= valid_next;
            shown_q <= valid_next & show;
            skid_valid_q <= skid_next;
            ready_q <= admit & ~skid_next;
        end
    end

    // Gate the data register clocks
    clock_gate u_data_gate (
        .clk      (clk),
        .enable   (load_data),
        .scan_en  (scan_en),
        .gated_clk(data_clk)
    );

    clock_gate u_skid_gate (
        .clk      (clk),
        .enable   (load_skid),
        .scan_en  (scan_en),
        .gated_clk(skid_clk)
    );

    // Hold the payload
    always_ff @(posedge data_clk) begin
        data_q <= skid_valid_q ? skid_data_q : in_data;
    end

    always_ff @(posedge skid_clk) begin
        skid_data_q <= in_data;
    end

endmodule
