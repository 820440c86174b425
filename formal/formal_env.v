// Formal clock and input timing

// Toggle the core clock on every solver step
module formal_clock (
    output reg clk,
    output reg first_step
);

    // Start low, so that every clock gate's latch is open in the first step
    initial clk = 1'b0;
    initial first_step = 1'b1;

    always @($global_clock) begin
        clk <= !clk;
        first_step <= 1'b0;
    end

endmodule

// Let inputs change only as the clock rises, as they do behind the
// neighbouring units' registers
module formal_stable (
    input         clk,
    input [4095:0] value
);

    always @($global_clock) begin
        if (!$rose(clk))
            assume ($stable(value));
    end

endmodule
