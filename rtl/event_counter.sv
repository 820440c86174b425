// Event counter

module event_counter #(
    parameter int STEP_WIDTH = 1,
    parameter int WIDTH      = 32
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  clear,
    input  logic                  enable,
    input  logic [STEP_WIDTH-1:0] step,
    output logic [WIDTH-1:0]      count,
    output logic                  wrap
);

    localparam int LOW_WIDTH = 8;

    logic [WIDTH-1:0]           count_q;
    logic [LOW_WIDTH:0]         low_sum;
    logic [WIDTH-LOW_WIDTH-1:0] high_next;
    logic                       wrap_q;

    // Add the step to the low byte and carry into a ready incremented upper part
    assign low_sum = {1'b0, count_q[LOW_WIDTH-1:0]} + (LOW_WIDTH + 1)'(step);
    assign high_next = low_sum[LOW_WIDTH] ? count_q[WIDTH-1:LOW_WIDTH] + 1'b1 : count_q[WIDTH-1:LOW_WIDTH];

    // Let a clear win over an event in the same cycle
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            count_q <= '0;
        end else if (enable) begin
            count_q <= {high_next, low_sum[LOW_WIDTH-1:0]};
        end
    end

    // Register a wrap: the counter counts and its top bit falls. The enable,
    // clear and rst_n act here as on the count, so a clear wins over a wrap.
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            wrap_q <= 1'b0;
        end else begin
            wrap_q <= enable & count_q[WIDTH-1] & ~high_next[WIDTH-LOW_WIDTH-1];
        end
    end

    assign count = count_q;
    assign wrap = wrap_q;

endmodule
