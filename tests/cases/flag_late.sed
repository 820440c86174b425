# Show the wrap flag in STATUS one clk cycle late
/^ *logic        wrapped_q;$/a\    logic        wrapped_late_q;
/^    \/\/ Hold a wrap of any counter/i\    always_ff @(posedge clk) begin\n        wrapped_late_q <= wrapped_q;\n    end\n
s/core_read = {29'd0, wrapped_q, idle, core_ready};/core_read = {29'd0, wrapped_late_q, idle, core_ready};/
