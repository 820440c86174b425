// Capture station

module capture_station #(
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
    logic             read_q;
    logic             write_slot;
    logic [WIDTH-1:0] entry0_q;
    logic [WIDTH-1:0] entry1_q;
    logic             take_in;
    logic             take_out;
    logic             out_free;
    logic             valid_next;
    logic             skid_next;
    logic             load0;
    logic             load1;
    logic             entry0_clk;
    logic             entry1_clk;

    // Drive both handshakes straight from registers
    // The two entries take turns at the port and the output selects the older
    // one, so no multiplexer stands between the port and a register.
    assign in_ready = ready_q;
    assign out_valid = shown_q;
    assign out_data = read_q ? entry1_q : entry0_q;
    assign take_in = in_valid & ready_q;
    assign take_out = valid_q & shown_q & out_ready;
    assign out_free = ~valid_q | (shown_q & out_ready);

    // Count the held beats as a pipe station does
    // in_valid arrives late in the cycle, so it only selects between next
    // states that the registers have settled for either of its values.
    logic valid_if_take;
    logic valid_if_idle;
    logic skid_if_take;
    logic skid_if_idle;

    assign valid_if_take = out_free ? (skid_valid_q | ready_q) : 1'b1;
    assign valid_if_idle = out_free ? skid_valid_q : 1'b1;
    assign skid_if_take = out_free ? 1'b0 : (skid_valid_q | ready_q);
    assign skid_if_idle = out_free ? 1'b0 : skid_valid_q;
    assign valid_next = in_valid ? valid_if_take : valid_if_idle;
    assign skid_next = in_valid ? skid_if_take : skid_if_idle;

    // Track occupancy and turns; admit and show open the ports for the next cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            shown_q <= 1'b0;
            skid_valid_q <= 1'b0;
            ready_q <= 1'b0;
            read_q <= 1'b0;
        end else begin
            valid_q <= valid_next;
            shown_q <= valid_next & show;
            skid_valid_q <= skid_next;
            ready_q <= admit & ~skid_next;
            read_q <= read_q ^ take_out;
        end
    end

    // Gate the entry clocks
    // The next beat goes behind the held ones, so its entry follows from the
    // registers alone and no turn register waits on the port.
    assign write_slot = read_q ^ valid_q ^ skid_valid_q;
    assign load0 = take_in & ~write_slot;
    assign load1 = take_in & write_slot;

    clock_gate u_entry0_gate (
        .clk      (clk),
        .enable   (load0),
        .scan_en  (scan_en),
        .gated_clk(entry0_clk)
    );

    clock_gate u_entry1_gate (
        .clk      (clk),
        .enable   (load1),
        .scan_en  (scan_en),
        .gated_clk(entry1_clk)
    );

    // Hold the payload
    always_ff @(posedge entry0_clk) begin
        entry0_q <= in_data;
    end

    always_ff @(posedge entry1_clk) begin
        entry1_q <= in_data;
    end

endmodule
