// Test clock mux

module clock_mux (
    input  logic functional_clk,
    input  logic test_clk,
    input  logic test_mode,
    output logic clk_out
);

    logic functional_select;

    // Build the mux from kit cells so that synthesis keeps the clock path whole
    INVx1_ASAP7_75t_R u_select_inverter (
        .A(test_mode),
        .Y(functional_select)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1(test_clk),
        .A2(test_mode),
        .B1(functional_clk),
        .B2(functional_select),
        .Y (clk_out)
    );

endmodule
