// ============================================================================
// input_valid_miter.sv : partition input register mutant behind the top's input stage
// ============================================================================

module input_valid_miter (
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
    logic          beat_valid [2];

    // As in ref_builder.sv: one reset register feeds the input stage and
    // every partition's rst_n.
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

    partition_input u_original (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (1'b0),
        .in_valid   (in_valid),
        .in_data    (in_data[255:0]),
        .in_die     (in_die),
        .in_row     (in_row),
        .in_last    (in_last),
        .cfg_trim   (cfg_trim),
        .beat_valid (beat_valid[0]),
        .beat_data  (),
        .beat_die   (),
        .beat_row   (),
        .beat_last  (),
        .beat_trim  ()
    );

    partition_input_mutant u_mutant (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (1'b0),
        .in_valid   (in_valid),
        .in_data    (in_data[255:0]),
        .in_die     (in_die),
        .in_row     (in_row),
        .in_last    (in_last),
        .cfg_trim   (cfg_trim),
        .beat_valid (beat_valid[1]),
        .beat_data  (),
        .beat_die   (),
        .beat_row   (),
        .beat_last  (),
        .beat_trim  ()
    );

    // The mutant changes only the logic of beat_valid
    always_comb begin
        assert (beat_valid[0] == beat_valid[1]);
    end

endmodule
