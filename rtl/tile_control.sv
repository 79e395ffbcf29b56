// ============================================================================
// tile_control.sv : tile buffer switch and read schedule
// ============================================================================

module tile_control #(
    parameter int LANES  = 4,
    parameter int VALIDS = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             beat_valid,
    input  logic             beat_last,
    input  logic             beat_trim,
    output logic             fill_buffer,
    output logic             read_enable,
    output logic             read_buffer,
    output logic [6:0]       read_address,
    output logic [VALIDS-1:0] gather_valid,
    output logic [3:0]       gather_base,
    output logic             gather_trim
);

    localparam int POSITIONS  = 1024;
    localparam int CYCLES     = (POSITIONS + LANES - 1) / LANES;
    localparam int CYCLE_BITS = $clog2(CYCLES);
    localparam int TAIL       = POSITIONS - LANES * (CYCLES - 1);

    // ========================================================================
    // Tile switch
    // ========================================================================
    logic       commit;
    logic       commit_crossbar;
    logic       commit_written;
    logic [1:0] tile_trim;

    assign commit = beat_valid & beat_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_buffer     <= 1'b0;
            commit_crossbar <= 1'b0;
            commit_written  <= 1'b0;
        end else begin
            commit_crossbar <= commit;
            commit_written  <= commit_crossbar;
            if (commit) begin
                fill_buffer <= ~fill_buffer;
            end
        end
    end

    // trim of each tile buffer
    always_ff @(posedge clk) begin
        if (commit) begin
            tile_trim[fill_buffer] <= beat_trim;
        end
    end

    // ========================================================================
    // Read schedule
    // ========================================================================
    // Output cycle c of a tile gives lane k position LANES*c + k. A group of
    // eight positions is read in the first cycle that needs any of it.
    logic                  reading;
    logic [CYCLE_BITS-1:0] cycle;
    logic                  last_cycle;
    logic                  next_reading;
    logic [CYCLE_BITS-1:0] next_cycle;
    logic [10:0]           next_last_position;
    logic                  next_read;

    assign last_cycle         = cycle == CYCLE_BITS'(CYCLES - 1);
    assign next_reading       = commit_written | (reading & ~last_cycle);
    assign next_cycle         = commit_written ? '0 : cycle + 1'b1;
    assign next_last_position = 11'(next_cycle * LANES + LANES - 1);
    assign next_read          = next_reading && next_last_position[2:0] < 3'(LANES) && !next_last_position[10];

    // read address register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading     <= 1'b0;
            cycle       <= '0;
            read_enable <= 1'b0;
            read_buffer <= 1'b0;
        end else begin
            reading     <= next_reading;
            read_enable <= next_read;
            if (next_reading) begin
                cycle <= next_cycle;
            end
            if (commit_written) begin
                read_buffer <= ~fill_buffer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (next_read) begin
            read_address <= next_last_position[9:3];
        end
    end

    // ========================================================================
    // Gather control, edges 5 and 6 of each output cycle
    // ========================================================================
    // With LANES dividing the tile's positions (4), every lane is busy in
    // every output cycle and one valid register serves all lanes (VALIDS =
    // 1): kept per lane, the copies were equal, synthesis merged them, and
    // their fanout of one clock gate and one register a lane gave them no
    // timing role. With 3 lanes the last cycle of a tile has fewer busy
    // lanes than LANES, and each lane keeps its own (VALIDS = LANES).
    //
    // The base is LANES times the cycle, modulo 16. Its low BASE_LOW bits
    // are always zero and are not registered.
    localparam int BASE_LOW = LANES % 4 == 0 ? 2 : (LANES % 2 == 0 ? 1 : 0);

    logic [VALIDS-1:0]     lane_busy;
    logic [3:0]            first_position;
    logic [VALIDS-1:0]     read_valid;
    logic [3-BASE_LOW:0]   read_base;
    logic [3-BASE_LOW:0]   gather_base_q;
    logic                  read_trim;

    if (VALIDS != (TAIL == LANES ? 1 : LANES)) begin : g_valids_check
        $error("tile_control: VALIDS is %0d, and must be 1 where LANES divides %0d, else LANES",
               VALIDS, POSITIONS);
    end

    for (genvar k = 0; k < VALIDS; k++) begin : g_lane
        assign lane_busy[k] = reading & (k < TAIL || !last_cycle);
    end

    assign first_position = 4'(cycle * LANES);
    assign gather_base    = 4'(gather_base_q) << BASE_LOW;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid   <= '0;
            gather_valid <= '0;
        end else begin
            read_valid   <= lane_busy;
            gather_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_base     <= first_position[3:BASE_LOW];
        read_trim     <= tile_trim[read_buffer];
        gather_base_q <= read_base;
        gather_trim   <= read_trim;
    end

    // ========================================================================
    // Assertions
    // ========================================================================
    // A commit while the previous tile is still read restarts the schedule
    // and lets the next tile's beats overwrite unread words. The check is
    // armed by the first reset: before it the registers hold their start
    // values. reset_seen drives no logic, so synthesis removes it.
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        if (reset_seen && rst_n && commit_written) begin
            assert (!reading || last_cycle)
            else $error("tile committed while the previous tile is still read");
        end
    end

endmodule
