// ============================================================================
// partition_input.sv : partition input register at the west pins
// ============================================================================

module partition_input (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [255:0] in_data,
    input  logic [2:0]   in_die,
    input  logic [4:0]   in_row,
    input  logic         in_last,
    input  logic         cfg_trim,
    output logic         beat_valid,
    output logic [255:0] beat_data,
    output logic [2:0]   beat_die,
    output logic [4:0]   beat_row,
    output logic         beat_last,
    output logic         beat_trim
);

    logic beat_clk;

    // valid
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= in_valid;
        end
    end

    // beat fields
    clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= in_data;
        beat_die  <= in_die;
        beat_row  <= in_row;
        beat_last <= in_last;
        beat_trim <= cfg_trim;
    end

endmodule
