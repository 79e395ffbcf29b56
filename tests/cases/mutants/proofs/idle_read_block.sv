// ============================================================================
// idle_read_block.sv : read schedule mutant behind the block's input and write side
// ============================================================================

module idle_read_block (
    input logic          clk,
    input logic          reset_n,
    input logic          fs_valid,
    input logic [1023:0] fs_data,
    input logic [31:0]   fs_side,
    input logic          working_trim,
    input logic [3:0]    working_shift
);

    logic          in_valid;
    logic [1023:0] in_data;
    logic [2:0]    in_die;
    logic [4:0]    in_row;
    logic          in_last;
    logic          cfg_trim;
    logic          beat_valid;
    logic [255:0]  beat_data;
    logic [2:0]    beat_die;
    logic [4:0]    beat_row;
    logic          beat_last;
    logic          beat_trim;
    logic [7:0]    write_enable;
    logic [7:0]    write_buffer;

    // The input stage, a partition's input register and write crossbar,
    // wired as in ref_builder.sv and ref_partition.sv
    input_stage u_input (
        .clk           (clk),
        .reset_n       (reset_n),
        .fs_valid      (fs_valid),
        .fs_data       (fs_data),
        .fs_side       (fs_side),
        .working_trim  (working_trim),
        .working_shift (working_shift),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_die        (in_die),
        .in_row        (in_row),
        .in_last       (in_last),
        .cfg_trim      (cfg_trim),
        .tile_start    (),
        .tile_drop     (),
        .region_write  (),
        .region_buffer (),
        .region_row    (),
        .region_code   (),
        .commit_write  (),
        .commit_buffer (),
        .commit_shift  ()
    );

    partition_input u_partition_input (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (1'b0),
        .in_valid   (in_valid),
        .in_data    (in_data[255:0]),
        .in_die     (in_die),
        .in_row     (in_row),
        .in_last    (in_last),
        .cfg_trim   (cfg_trim),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_die   (beat_die),
        .beat_row   (beat_row),
        .beat_last  (beat_last),
        .beat_trim  (beat_trim)
    );

    logic       fill_buffer [2];
    logic       read_enable [2];
    logic       read_buffer [2];
    logic [6:0] read_address [2];
    logic [0:0] gather_valid [2];
    logic [3:0] gather_base [2];
    logic       gather_trim [2];

    // Both designs have the same write side, fed by the original's buffer
    // switch. The assertions below hold fill_buffer equal in both.
    write_crossbar u_crossbar (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (1'b0),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_die      (beat_die),
        .beat_row      (beat_row),
        .fill_buffer   (fill_buffer[0]),
        .write_enable  (write_enable),
        .write_buffer  (write_buffer),
        .write_address (),
        .write_data    ()
    );

    tile_control u_original (
        .clk          (clk),
        .rst_n        (reset_n),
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
        .rst_n        (reset_n),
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
    // Read side of the eight banks in both designs
    // ========================================================================
    // The selects, the macros and the held words follow ref_bank.sv and the
    // macro model: a macro that is enabled and written does not read, and
    // rd_out holds between reads. Both designs share the write side, so
    // their macros hold the same words, and a read of one macro at one
    // address in one cycle gives both the same word. same_data[k][b]
    // records that the two rd_out of macro b of bank k come from such a
    // shared read, and same_word[k] that the two held words of bank k do.
    logic       word_ready [2];
    logic [7:0] same_word = 8'hFF;

    for (genvar d = 0; d < 2; d++) begin : g_design
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                word_ready[d] <= 1'b0;
            end else begin
                word_ready[d] <= read_enable[d];
            end
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_bank
        logic [1:0] write_select;
        logic [1:0] read_select [2];
        logic [1:0] reads [2];
        logic [1:0] same_data = 2'b11;

        assign write_select   = {write_enable[k] & write_buffer[k], write_enable[k] & ~write_buffer[k]};
        assign read_select[0] = {read_enable[0] & read_buffer[0], read_enable[0] & ~read_buffer[0]};
        assign read_select[1] = {read_enable[1] & read_buffer[1], read_enable[1] & ~read_buffer[1]};
        assign reads[0]       = read_select[0] & ~write_select;
        assign reads[1]       = read_select[1] & ~write_select;

        always_ff @(posedge clk) begin
            for (int b = 0; b < 2; b++) begin
                if (reads[0][b] || reads[1][b]) begin
                    same_data[b] <= reads[0][b] && reads[1][b] && read_address[0] == read_address[1];
                end
            end
            if (word_ready[0] || word_ready[1]) begin
                same_word[k] <= word_ready[0] && word_ready[1] && read_buffer[0] == read_buffer[1] &&
                                same_data[read_buffer[0]];
            end
        end
    end

    // The gather register takes the held words when gather_valid is high
    always_comb begin
        assert (fill_buffer[0] == fill_buffer[1]);
        assert (read_buffer[0] == read_buffer[1]);
        assert (gather_valid[0] == gather_valid[1]);
        assert (gather_base[0] == gather_base[1]);
        assert (gather_trim[0] == gather_trim[1]);
        assert (!gather_valid[0] || same_word == 8'hFF);
    end

endmodule
