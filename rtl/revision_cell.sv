// Revision bit cell
module revision_cell #(
    parameter logic VALUE = 1'b0
) (
    output logic level
);

    logic high;
    logic low;

    // Keep both ties, so that a metal-only change can move the bit to the other one
    TIEHIx1_ASAP7_75t_R u_high (
        .H (high)
    );

    TIELOx1_ASAP7_75t_R u_low (
        .L (low)
    );

    assign level = VALUE ? high : low;

endmodule
