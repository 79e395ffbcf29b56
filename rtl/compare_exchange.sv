// ============================================================================
// compare_exchange.sv : two-value compare-exchange cell
// ============================================================================

module compare_exchange #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] low,
    output logic [WIDTH-1:0] high
);

    logic swap;

    assign swap = a > b;
    assign low  = swap ? b : a;
    assign high = swap ? a : b;

endmodule
