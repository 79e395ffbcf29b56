// ============================================================================
// tile_tables.sv : region codes and bin shift of each tile buffer
// ============================================================================

module tile_tables (
    input  logic       clk,
    input  logic       region_write,
    input  logic       region_buffer,
    input  logic [4:0] region_row,
    input  logic [3:0] region_code,
    input  logic       commit_write,
    input  logic       commit_buffer,
    input  logic [3:0] commit_shift,
    input  logic       read_buffer,
    input  logic [4:0] read_row,
    output logic [3:0] read_region,
    output logic [3:0] read_shift
);

    logic [3:0] region_table [64];
    logic [3:0] shift_table [2];

    // written by the filling tile
    always_ff @(posedge clk) begin
        if (region_write) begin
            region_table[{region_buffer, region_row}] <= region_code;
        end
        if (commit_write) begin
            shift_table[commit_buffer] <= commit_shift;
        end
    end

    // read by the output row
    assign read_region = region_table[{read_buffer, read_row}];
    assign read_shift  = shift_table[read_buffer];

endmodule
