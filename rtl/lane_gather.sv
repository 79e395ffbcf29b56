// ============================================================================
// lane_gather.sv : lane gather register beside the compare lanes
// ============================================================================

module lane_gather #(
    parameter int LANES  = 4,
    parameter int SLOTS  = 1,
    parameter int VALIDS = 1
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic [7:0][SLOTS-1:0][63:0]  held_words,
    input  logic [VALIDS-1:0]            gather_valid,
    input  logic [3:0]                   gather_base,
    input  logic                         gather_trim,
    output logic [LANES-1:0]             lane_valid,
    output logic [LANES-1:0]             lane_trim,
    output logic [LANES-1:0][63:0]       lane_values
);

    // valid: one register serves every lane where all lanes gather in the
    // same cycles (VALIDS = 1, see tile_control), else one a lane
    logic [VALIDS-1:0] valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= gather_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Byte select, one slice a lane
    // ------------------------------------------------------------------------
    // Lane k takes position base + k of the held groups: byte position mod 8
    // of every bank, from slot (position / 8) mod 2.
    for (genvar k = 0; k < LANES; k++) begin : g_lane
        logic [3:0]  position;
        logic [3:0]  byte_index;
        logic [63:0] values;
        logic        lane_clk;
        logic        trim_q;
        logic [63:0] values_q;

        localparam int V = VALIDS == 1 ? 0 : k;

        assign lane_valid[k] = valid_q[V];
        assign position      = gather_base + 4'(k);
        assign byte_index = SLOTS == 2 ? position : {1'b0, position[2:0]};

        for (genvar i = 0; i < 8; i++) begin : g_die
            logic [SLOTS*64-1:0] groups;

            assign groups           = held_words[i];
            assign values[8*i +: 8] = groups[8*byte_index +: 8];
        end

        clock_gate u_gate (
            .clk       (clk),
            .enable    (gather_valid[V]),
            .scan_en   (scan_en),
            .gated_clk (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            trim_q   <= gather_trim;
            values_q <= values;
        end

        assign lane_trim[k]   = trim_q;
        assign lane_values[k] = values_q;
    end

endmodule
