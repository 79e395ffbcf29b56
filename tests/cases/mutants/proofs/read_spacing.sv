// ============================================================================
// read_spacing.sv : tile buffer reads of the block at least two cycles apart
// ============================================================================

module read_spacing (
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
    logic          beat_last;
    logic          beat_trim;
    logic          read_enable;
    logic          read_enable_q = 1'b0;

    // The input stage, a partition's input register and its tile control,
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
        .beat_data  (),
        .beat_die   (),
        .beat_row   (),
        .beat_last  (beat_last),
        .beat_trim  (beat_trim)
    );

    tile_control u_control (
        .clk          (clk),
        .rst_n        (reset_n),
        .beat_valid   (beat_valid),
        .beat_last    (beat_last),
        .beat_trim    (beat_trim),
        .fill_buffer  (),
        .read_enable  (read_enable),
        .read_buffer  (),
        .read_address (),
        .gather_valid (),
        .gather_base  (),
        .gather_trim  ()
    );

    always_ff @(posedge clk) begin
        read_enable_q <= read_enable;
    end

    always_comb begin
        assert (!(read_enable && read_enable_q));
    end

endmodule
