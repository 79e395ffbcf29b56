// ============================================================================
// output_stage.sv : east-column output register and noise maximum
// ============================================================================

module output_stage #(
    parameter int LANES = 4
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,
    input  logic [3:0]                  partition_valid,
    input  logic [3:0][LANES*26-1:0]    partition_data,
    output logic                        det_valid,
    output logic [4*LANES*26-1:0]       det_data,
    output logic                        read_buffer,
    output logic [4:0]                  read_row,
    input  logic [3:0]                  read_region,
    input  logic [3:0]                  read_shift,
    output logic                        count_valid,
    output logic                        count_first,
    output logic [3:0]                  count_region,
    output logic [3:0]                  count_shift,
    output logic [15:0]                 count_noise
);

    localparam int POSITIONS = 1024;
    localparam int CYCLES    = (POSITIONS + LANES - 1) / LANES;
    localparam int TAIL      = POSITIONS - LANES * (CYCLES - 1);
    localparam int WIDTH     = LANES * 26;

    function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
        return a > b ? a : b;
    endfunction

    // ========================================================================
    // Reset, east column
    // ========================================================================
    // The column takes rst_n from the pin into its own register, on the same
    // edge as the top's reset register, because a reset net from the west
    // column missed the cycle at the det_valid register.
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // ========================================================================
    // Output register, edge 17
    // ========================================================================
    logic [3:0]       partition_clk;
    logic [WIDTH-1:0] slots0;
    logic [WIDTH-1:0] slots1;
    logic [WIDTH-1:0] slots2;
    logic [WIDTH-1:0] slots3;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            det_valid <= 1'b0;
        end else begin
            det_valid <= &partition_valid;
        end
    end

    // one gate for each partition's slots, so that each enable stays short
    clock_gate u_gate0 (
        .enable    (partition_valid[0]),
        .scan_en   (scan_en),
        .clk       (clk),
        .gated_clk (partition_clk[0])
    );

    clock_gate u_gate1 (
        .enable    (partition_valid[1]),
        .scan_en   (scan_en),
        .clk       (clk),
        .gated_clk (partition_clk[1])
    );

    clock_gate u_gate2 (
        .enable    (partition_valid[2]),
        .scan_en   (scan_en),
        .clk       (clk),
        .gated_clk (partition_clk[2])
    );

    clock_gate u_gate3 (
        .enable    (partition_valid[3]),
        .scan_en   (scan_en),
        .clk       (clk),
        .gated_clk (partition_clk[3])
    );

    always_ff @(posedge partition_clk[0]) begin
        slots0 <= partition_data[0];
    end

    always_ff @(posedge partition_clk[1]) begin
        slots1 <= partition_data[1];
    end

    always_ff @(posedge partition_clk[2]) begin
        slots2 <= partition_data[2];
    end

    always_ff @(posedge partition_clk[3]) begin
        slots3 <= partition_data[3];
    end

    assign det_data = {slots3, slots2, slots1, slots0};

    // ========================================================================
    // Output position and tile buffer
    // ========================================================================
    // position holds lane 0's position of the cycle on det_data.
    logic [9:0] position;
    logic       last_cycle;

    assign last_cycle = position > 10'(POSITIONS - 1 - LANES);
    assign read_row   = position[9:5];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            position    <= 10'd0;
            read_buffer <= 1'b0;
        end else if (det_valid) begin
            position    <= last_cycle ? 10'd0 : position + 10'(LANES);
            read_buffer <= read_buffer ^ last_cycle;
        end
    end

    // ========================================================================
    // Noise maximum, first stage: each partition's lanes
    // ========================================================================
    // In the last cycle of a three-lane tile only lane 0 carries a position,
    // and the other lanes hold older results, which must not count.
    logic [3:0][LANES-1:0][15:0] slot_noise;
    logic [3:0][15:0]            partition_peak;
    logic [3:0][15:0]            peak;
    logic                        peak_valid;
    logic                        peak_first;
    logic [3:0]                  peak_region;
    logic [3:0]                  peak_shift;

    for (genvar q = 0; q < 4; q++) begin : g_partition
        for (genvar k = 0; k < LANES; k++) begin : g_lane
            if (k < TAIL) begin : g_full
                assign slot_noise[q][k] = det_data[26*(LANES*q+k)+10 +: 16];
            end else begin : g_masked
                assign slot_noise[q][k] = last_cycle ? 16'd0 : det_data[26*(LANES*q+k)+10 +: 16];
            end
        end

        if (LANES == 4) begin : g_four
            assign partition_peak[q] = larger(larger(slot_noise[q][0], slot_noise[q][1]), larger(slot_noise[q][2], slot_noise[q][3]));
        end else begin : g_three
            assign partition_peak[q] = larger(larger(slot_noise[q][0], slot_noise[q][1]), slot_noise[q][2]);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            peak_valid <= 1'b0;
        end else begin
            peak_valid <= det_valid;
        end
    end

    always_ff @(posedge clk) begin
        peak        <= partition_peak;
        peak_first  <= position == 10'd0;
        peak_region <= read_region;
        peak_shift  <= read_shift;
    end

    // ========================================================================
    // Noise maximum, second stage: the four partitions
    // ========================================================================
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count_valid <= 1'b0;
        end else begin
            count_valid <= peak_valid;
        end
    end

    always_ff @(posedge clk) begin
        count_noise  <= larger(larger(peak[0], peak[1]), larger(peak[2], peak[3]));
        count_first  <= peak_first;
        count_region <= peak_region;
        count_shift  <= peak_shift;
    end

endmodule
