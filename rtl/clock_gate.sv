// ============================================================================
// clock_gate.sv : integrated clock gate wrapper
// ============================================================================

module clock_gate (
    input  logic enable,
    input  logic scan_en,
    input  logic clk,
    output logic gated_clk
);

    ICGx1_ASAP7_75t_R u_cell (
        .ENA  (enable),
        .SE   (scan_en),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
