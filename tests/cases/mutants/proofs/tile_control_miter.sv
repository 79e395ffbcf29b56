// ============================================================================
// tile_control_miter.sv : tile control against its mutant, outputs compared
// ============================================================================

module tile_control_miter (
    input logic clk,
    input logic rst_n,
    input logic beat_valid,
    input logic beat_last,
    input logic beat_trim
);

    logic       fill_buffer [2];
    logic       read_enable [2];
    logic       read_buffer [2];
    logic [6:0] read_address [2];
    logic [0:0] gather_valid [2];
    logic [3:0] gather_base [2];
    logic       gather_trim [2];

    tile_control u_original (
        .clk          (clk),
        .rst_n        (rst_n),
        .beat_valid   (beat_valid),
        .beat_last    (beat_last),
        .beat_trim    (beat_trim),
        .fill_buffer  (fill_buffer[0]),
        .read_enable  (read_enable[0]),
        .read_buffer  (read_buffer[0]),
        .read_address (read_address[0]),
        .gather_valid (gather_valid[0]),
        .gather_base  (gather_base[0]),
        .gather_trim  (gather_trim[0])
    );

    tile_control_mutant u_mutant (
        .clk          (clk),
        .rst_n        (rst_n),
        .beat_valid   (beat_valid),
        .beat_last    (beat_last),
        .beat_trim    (beat_trim),
        .fill_buffer  (fill_buffer[1]),
        .read_enable  (read_enable[1]),
        .read_buffer  (read_buffer[1]),
        .read_address (read_address[1]),
        .gather_valid (gather_valid[1]),
        .gather_base  (gather_base[1]),
        .gather_trim  (gather_trim[1])
    );

    // Every output in every cycle
    always_comb begin
        assert (fill_buffer[0] == fill_buffer[1]);
        assert (read_enable[0] == read_enable[1]);
        assert (read_buffer[0] == read_buffer[1]);
        assert (read_address[0] == read_address[1]);
        assert (gather_valid[0] == gather_valid[1]);
        assert (gather_base[0] == gather_base[1]);
        assert (gather_trim[0] == gather_trim[1]);
    end

endmodule
