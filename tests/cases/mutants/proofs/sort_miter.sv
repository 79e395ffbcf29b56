// ============================================================================
// sort_miter.sv : sort network against its compare cell mutant
// ============================================================================

module sort_miter (
    input logic        clk,
    input logic [63:0] in_values,
    input logic        in_trim
);

    logic [47:0] out_values [2];
    logic        out_trim [2];

    sort_network u_original (
        .clk          (clk),
        .scan_en      (1'b0),
        .stage_enable (3'b111),
        .in_values    (in_values),
        .in_trim      (in_trim),
        .out_values   (out_values[0]),
        .out_trim     (out_trim[0])
    );

    sort_network_mutant u_mutant (
        .clk          (clk),
        .scan_en      (1'b0),
        .stage_enable (3'b111),
        .in_values    (in_values),
        .in_trim      (in_trim),
        .out_values   (out_values[1]),
        .out_trim     (out_trim[1])
    );

    // Values 2 to 5 in rising order, value 2 in the low byte
    function automatic logic [31:0] sort_four(logic [31:0] values);
        logic [3:0][7:0] sorted;
        logic [7:0]      held;
        sorted = values;
        for (int pass = 0; pass < 3; pass++) begin
            for (int i = 0; i < 3; i++) begin
                if (sorted[i] > sorted[i+1]) begin
                    held        = sorted[i];
                    sorted[i]   = sorted[i+1];
                    sorted[i+1] = held;
                end
            end
        end
        return sorted;
    endfunction

    // Values 1 and 6 equal, values 2 to 5 the same multiset
    always_comb begin
        assert (out_trim[0] == out_trim[1]);
        assert (out_values[0][7:0] == out_values[1][7:0]);
        assert (out_values[0][47:40] == out_values[1][47:40]);
        assert (out_values[0][39:8] == sort_four(out_values[1][39:8]));
    end

endmodule
