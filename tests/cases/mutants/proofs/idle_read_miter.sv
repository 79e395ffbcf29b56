// ============================================================================
// idle_read_miter.sv : read schedule mutant against the words the lanes take
// ============================================================================

module idle_read_miter (
    input logic clk,
    input logic rst_n,
    input logic beat_valid,
    input logic beat_last,
    input logic beat_trim,
    input logic write_enable,
    input logic write_buffer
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

    // ========================================================================
    // Read side of one bank in both designs
    // ========================================================================
    // The selects, the macro and the held word follow ref_bank.sv and the
    // macro model: a macro that is enabled and written does not read, and
    // rd_out holds between reads. Both designs share the write side, so
    // their macros hold the same words, and a read of one macro at one
    // address in one cycle gives both the same word. same_data[b] records
    // that the two rd_out of macro b come from such a shared read, and
    // same_word that the two held words do.
    logic [1:0] write_select;
    logic [1:0] read_select [2];
    logic [1:0] reads [2];
    logic [1:0] same_data = 2'b11;
    logic       word_ready [2];
    logic       same_word = 1'b1;

    assign write_select = {write_enable & write_buffer, write_enable & ~write_buffer};

    for (genvar d = 0; d < 2; d++) begin : g_design
        assign read_select[d] = {read_enable[d] & read_buffer[d], read_enable[d] & ~read_buffer[d]};
        assign reads[d]       = read_select[d] & ~write_select;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                word_ready[d] <= 1'b0;
            end else begin
                word_ready[d] <= read_enable[d];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (reads[0][b] || reads[1][b]) begin
                same_data[b] <= reads[0][b] && reads[1][b] && read_address[0] == read_address[1];
            end
        end
        if (word_ready[0] || word_ready[1]) begin
            same_word <= word_ready[0] && word_ready[1] && read_buffer[0] == read_buffer[1] &&
                         same_data[read_buffer[0]];
        end
    end

    // The gather register takes the held words when gather_valid is high
    always_comb begin
        assert (fill_buffer[0] == fill_buffer[1]);
        assert (read_buffer[0] == read_buffer[1]);
        assert (gather_valid[0] == gather_valid[1]);
        assert (gather_base[0] == gather_base[1]);
        assert (gather_trim[0] == gather_trim[1]);
        assert (!gather_valid[0] || same_word);
    end

endmodule
