// ============================================================================
// input_stage.sv : west-column input register and beat check
// ============================================================================

module input_stage (
    input  logic          clk,
    input  logic          reset_n,
    input  logic          fs_valid,
    input  logic [1023:0] fs_data,
    input  logic [31:0]   fs_side,
    input  logic          working_trim,
    input  logic [3:0]    working_shift,
    output logic          in_valid,
    output logic [1023:0] in_data,
    output logic [2:0]    in_die,
    output logic [4:0]    in_row,
    output logic          in_last,
    output logic          cfg_trim,
    output logic          tile_start,
    output logic          tile_drop,
    output logic          region_write,
    output logic          region_buffer,
    output logic [4:0]    region_row,
    output logic [3:0]    region_code,
    output logic          commit_write,
    output logic          commit_buffer,
    output logic [3:0]    commit_shift
);

    // ========================================================================
    // Input register, edge 0
    // ========================================================================
    // The reserved sideband bits 31:28 are neither checked nor registered.
    logic          beat_valid;
    logic [1023:0] beat_data;
    logic [27:0]   beat_side;

    always_ff @(posedge clk) begin
        beat_valid <= fs_valid;
        beat_data  <= fs_data;
        beat_side  <= fs_side[27:0];
    end

    // ========================================================================
    // Beat check
    // ========================================================================
    logic [2:0]  beat_die;
    logic [4:0]  beat_row;
    logic [15:0] beat_tile;
    logic [3:0]  beat_region;
    logic        in_tile;
    logic [7:0]  beat_count;
    logic [15:0] tile_number;
    logic        fill_buffer;
    logic        beat_live;
    logic        first_beat;
    logic        last_beat;
    logic        match;
    logic        accept;
    logic        commit;

    assign beat_die    = beat_side[2:0];
    assign beat_row    = beat_side[7:3];
    assign beat_tile   = beat_side[23:8];
    assign beat_region = beat_side[27:24];

    // The registered reset gates the beat in the cycle in which it is low,
    // because the partitions reset their input registers from the same net.
    assign beat_live  = beat_valid & reset_n;
    assign first_beat = beat_side[7:0] == 8'd0;
    assign last_beat  = &beat_count;
    assign match      = in_tile & (beat_side[7:0] == beat_count) & (beat_tile == tile_number);
    assign accept     = beat_live & (first_beat | match);
    assign commit     = beat_live & match & last_beat;
    assign tile_start = beat_live & first_beat;
    assign tile_drop  = beat_live & in_tile & ~match;

    // expected beat
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            in_tile    <= 1'b0;
            beat_count <= 8'd0;
        end else if (accept) begin
            in_tile    <= first_beat | ~last_beat;
            beat_count <= first_beat ? 8'd1 : beat_count + 8'd1;
        end else if (tile_drop) begin
            in_tile    <= 1'b0;
            beat_count <= 8'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (tile_start) begin
            tile_number <= beat_tile;
        end
    end

    // filling tile buffer, switched at each commit as in the partitions
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fill_buffer <= 1'b0;
        end else if (commit) begin
            fill_buffer <= ~fill_buffer;
        end
    end

    // ========================================================================
    // Partition inputs, sampled at edge 1
    // ========================================================================
    // With in_valid high and a count of 255, a first beat is a restart, so
    // in_last needs no term from the tile number.
    assign in_valid = accept;
    assign in_data  = beat_data;
    assign in_die   = beat_die;
    assign in_row   = beat_row;
    assign in_last  = last_beat & ~first_beat;

    // The working trim is stable from a tile's first beat to its commit, so a
    // copy one cycle late keeps the long wire from the register block off the
    // partition input budget.
    always_ff @(posedge clk) begin
        cfg_trim <= working_trim;
    end

    // ========================================================================
    // Tile table writes
    // ========================================================================
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            region_write <= 1'b0;
            commit_write <= 1'b0;
        end else begin
            region_write <= accept & (beat_die == 3'd0);
            commit_write <= commit;
        end
    end

    always_ff @(posedge clk) begin
        region_buffer <= fill_buffer;
        region_row    <= beat_row;
        region_code   <= beat_region;
        commit_buffer <= fill_buffer;
        commit_shift  <= working_shift;
    end

endmodule
