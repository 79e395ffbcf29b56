// ============================================================================
// partition_output.sv : partition output register at the east pins
// ============================================================================

module partition_output #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [LANES-1:0]       lane_valid,
    input  logic [LANES-1:0][25:0] lane_result,
    output logic                   out_valid,
    output logic [LANES*26-1:0]    out_data
);

    // Lane 0 has a position in every output cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= lane_valid[0];
        end
    end

    // results, held while a lane is idle
    for (genvar k = 0; k < LANES; k++) begin : g_lane
        logic        lane_clk;
        logic [25:0] result_q;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (lane_valid[k]),
            .scan_en   (scan_en),
            .gated_clk (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            result_q <= lane_result[k];
        end

        assign out_data[26*k +: 26] = result_q;
    end

endmodule
