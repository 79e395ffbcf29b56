// ============================================================================
// tie_low_model.sv : model of the ASAP7 LVT tie-low cell
// ============================================================================

module TIELOx1_ASAP7_75t_L (
    output logic L
);

    assign L = 1'b0;

endmodule
