// ============================================================================
// icg_open.sv : clock gate held open, for the lane proofs
// ============================================================================

// Every stage register of the lane then loads in every cycle.
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    assign GCLK = CLK;

endmodule
