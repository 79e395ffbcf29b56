// ============================================================================
// revision_bit.sv : one revision bit on its own tie pair
// ============================================================================

module revision_bit #(
    parameter logic VALUE = 1'b0
) (
    output logic level
);

    logic high;
    logic low;

    // Both cells are kept, also the one that drives nothing, so that a
    // metal-only change can move the bit to the other cell.
    (* keep *)
    TIEHIx1_ASAP7_75t_L u_high (
        .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_L u_low (
        .L (low)
    );

    assign level = VALUE ? high : low;

endmodule
