// ============================================================================
// clock_divider.sv : 500 MHz AXI4-Lite clock gated from the core clock
// ============================================================================

module clock_divider (
    input  logic clk,
    input  logic axi_phase,
    input  logic scan_en,
    output logic aclk,
    output logic axi_tick
);

    // Enable register
    // It has no reset, because axi_phase keeps running while rst_n is low.
    // axi_phase is high in the cycle that starts at a controller edge, so
    // axi_tick is high in the cycle that ends on the controller's next edge.
    always_ff @(posedge clk) begin
        axi_tick <= axi_phase;
    end

    // Clock gate
    ICGx1_ASAP7_75t_R u_icg (
        .ENA  (axi_tick),
        .SE   (scan_en),
        .CLK  (clk),
        .GCLK (aclk)
    );

endmodule
