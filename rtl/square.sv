// ============================================================================
// square.sv : unsigned squarer with folded partial products
// ============================================================================

module square #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0]   value,
    output logic [2*WIDTH-1:0] result
);

    logic [WIDTH-1:0][2*WIDTH-1:0] rows;

    // Row i holds bit i at weight 2i and the product of bits i and j (j > i)
    // once at weight i + j + 1, which halves the partial products of a full
    // array.
    for (genvar i = 0; i < WIDTH; i++) begin : g_row
        logic [2*WIDTH-1:0] upper;

        assign upper   = (2*WIDTH)'(value >> (i + 1));
        assign rows[i] = value[i] ? ((upper << 2) | (2*WIDTH)'(1)) << (2*i) : '0;
    end

    always_comb begin
        result = '0;
        for (int i = 0; i < WIDTH; i++) begin
            result = result + rows[i];
        end
    end

endmodule
