// ============================================================================
// ref_lane.sv : one compare lane of the reference builder
// ============================================================================

module ref_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic        in_trim,
    input  logic [63:0] in_values,
    output logic        out_valid,
    output logic [25:0] out_result
);

    // floor(v * 2731 / 2^13) equals floor(v / 3) for every v up to 2S + 1 =
    // 3061, checked exhaustively by tests/check_lane_arithmetic.py
    localparam logic [12:0] THIRD_MULTIPLIER = 13'd2731;
    localparam int          THIRD_SHIFT      = 13;

    logic [7:0] stage_valid;
    logic [7:0] stage_enable;

    // ========================================================================
    // Valid pipeline
    // ========================================================================
    // Bit k is the valid of the register at edge 8 + k. Each stage's clock
    // gate opens on the valid at its input.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[6:0], in_valid};
        end
    end

    assign stage_enable = {stage_valid[6:0], in_valid};
    assign out_valid    = stage_valid[7];

    // ========================================================================
    // Sort (edges 8 to 10)
    // ========================================================================
    logic [6:1][7:0] sorted;
    logic            sorted_trim;

    sort_network u_sort (
        .clk          (clk),
        .scan_en      (scan_en),
        .stage_enable (stage_enable[2:0]),
        .in_values    (in_values),
        .in_trim      (in_trim),
        .out_values   (sorted),
        .out_trim     (sorted_trim)
    );

    // ========================================================================
    // Trim and survivor sum (edge 11)
    // ========================================================================
    logic [7:0]      outer_low;
    logic [7:0]      outer_high;
    logic [10:0]     survivor_sum;
    logic            sum_clk;
    logic [10:0]     sum_total;
    logic [6:1][7:0] sum_values;
    logic            sum_trim;

    assign outer_low    = sorted_trim ? 8'd0 : sorted[1];
    assign outer_high   = sorted_trim ? 8'd0 : sorted[6];
    assign survivor_sum = 11'(sorted[2]) + 11'(sorted[3]) + 11'(sorted[4]) + 11'(sorted[5]) + 11'(outer_low) + 11'(outer_high);

    clock_gate u_gate_sum (
        .enable    (stage_enable[3]),
        .scan_en   (scan_en),
        .clk       (clk),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_total  <= survivor_sum;
        sum_values <= sorted;
        sum_trim   <= sorted_trim;
    end

    // ========================================================================
    // Reference (edge 12)
    // ========================================================================
    // Six survivors give round(2S / 3) = floor((2S + 1) / 3), four give S.
    logic [11:0]     rounded_twice_sum;
    logic [22:0]     third_product;
    logic [9:0]      reference_next;
    logic            reference_clk;
    logic [9:0]      reference;
    logic [2:0]      reference_sum_low;
    logic [6:1][7:0] reference_values;
    logic            reference_trim;

    assign rounded_twice_sum = {sum_total, 1'b1};
    assign third_product     = 23'(rounded_twice_sum) * 23'(THIRD_MULTIPLIER);
    assign reference_next    = sum_trim ? sum_total[9:0] : third_product[THIRD_SHIFT +: 10];

    clock_gate u_gate_reference (
        .enable    (stage_enable[4]),
        .scan_en   (scan_en),
        .clk       (clk),
        .gated_clk (reference_clk)
    );

    always_ff @(posedge reference_clk) begin
        reference         <= reference_next;
        reference_sum_low <= sum_total[2:0];
        reference_values  <= sum_values;
        reference_trim    <= sum_trim;
    end

    // ========================================================================
    // Deviations (edge 13)
    // ========================================================================
    // The deviations are squared in grey levels. With R = 4r + f and
    // d = x - r, each deviation is e = 4d - f, and over n survivors the sum
    // of e^2 is 16 (sum of d^2) + c, where c = n f^2 - 8 f (S - n r). The
    // noise before saturation is then the sum of d^2 less ceil(-c / 16),
    // exactly. S - n r lies in 0 to 5 and -c in 0 to 66, so the low three
    // bits of S suffice and the deduction is 0 to 5.
    logic [7:0]      grey_reference;
    logic [1:0]      fraction;
    logic [2:0]      counted_reference;
    logic [2:0]      residual;
    logic [3:0]      fraction_square;
    logic [3:0]      fraction_residual;
    logic [7:0]      offset_term;
    logic [7:0]      slope_term;
    logic [7:0]      deduction_sixteenths;
    logic [7:0]      rounded_deduction;
    logic [6:1][7:0] deviation_next;
    logic            deviation_clk;
    logic [6:1][7:0] deviation;
    logic [2:0]      deviation_deduction;
    logic [9:0]      deviation_reference;

    assign grey_reference    = reference[9:2];
    assign fraction          = reference[1:0];
    assign counted_reference = reference_trim ? {grey_reference[0], 2'b00} : {grey_reference[0], 2'b00} + {grey_reference[1:0], 1'b0};
    assign residual          = reference_sum_low - counted_reference;

    // -c = 8 f (S - n r) - n f^2, rounded up to whole grey levels squared
    assign fraction_square      = fraction * fraction;
    assign fraction_residual    = fraction * residual;
    assign offset_term          = reference_trim ? {2'b00, fraction_square, 2'b00} : {1'b0, fraction_square, 2'b00} + {2'b00, fraction_square, 1'b0};
    assign slope_term           = {1'b0, fraction_residual, 3'b000};
    assign deduction_sixteenths = slope_term - offset_term;
    assign rounded_deduction    = deduction_sixteenths + 8'd15;

    // With four survivors the outer two deviations are forced to zero.
    for (genvar i = 1; i <= 6; i++) begin : g_deviation
        logic [7:0] magnitude;
        logic       excluded;

        assign magnitude         = reference_values[i] >= grey_reference ? reference_values[i] - grey_reference : grey_reference - reference_values[i];
        assign excluded          = reference_trim && (i == 1 || i == 6);
        assign deviation_next[i] = excluded ? 8'd0 : magnitude;
    end

    clock_gate u_gate_deviation (
        .enable    (stage_enable[5]),
        .scan_en   (scan_en),
        .clk       (clk),
        .gated_clk (deviation_clk)
    );

    always_ff @(posedge deviation_clk) begin
        deviation            <= deviation_next;
        deviation_deduction  <= rounded_deduction[6:4];
        deviation_reference  <= reference;
    end

    // ========================================================================
    // Squares (edge 14)
    // ========================================================================
    logic [6:1][15:0] square_next;
    logic             square_clk;
    logic [6:1][15:0] squares;
    logic [2:0]       square_deduction;
    logic [9:0]       square_reference;

    for (genvar i = 1; i <= 6; i++) begin : g_square
        square #(
            .WIDTH (8)
        ) u_square (
            .value  (deviation[i]),
            .result (square_next[i])
        );
    end

    clock_gate u_gate_square (
        .enable    (stage_enable[6]),
        .scan_en   (scan_en),
        .clk       (clk),
        .gated_clk (square_clk)
    );

    always_ff @(posedge square_clk) begin
        squares           <= square_next;
        square_deduction  <= deviation_deduction;
        square_reference  <= deviation_reference;
    end

    // ========================================================================
    // Sum of squares and saturation (edge 15)
    // ========================================================================
    logic [18:0] square_sum;
    logic [15:0] noise;
    logic        result_clk;

    assign square_sum = 19'(squares[1]) + 19'(squares[2]) + 19'(squares[3]) + 19'(squares[4]) + 19'(squares[5]) + 19'(squares[6]) - 19'(square_deduction);
    assign noise      = |square_sum[18:16] ? 16'hFFFF : square_sum[15:0];

    clock_gate u_gate_result (
        .enable    (stage_enable[7]),
        .scan_en   (scan_en),
        .clk       (clk),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
        out_result <= {noise, square_reference};
    end

endmodule
