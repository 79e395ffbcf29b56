// ============================================================================
// tie_high_model.sv : model of the ASAP7 LVT tie-high cell
// ============================================================================

module TIEHIx1_ASAP7_75t_L (
    output logic H
);

    assign H = 1'b1;

endmodule
