// ============================================================================
// sort_network.sv : pipelined odd-even merge sort of eight values
// ============================================================================

module sort_network (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [2:0]  stage_enable,
    input  logic [63:0] in_values,
    input  logic        in_trim,
    output logic [47:0] out_values,
    output logic        out_trim
);

    logic [7:0][7:0] layer0;
    logic [7:0][7:0] layer1;
    logic [7:0][7:0] layer2;
    logic [7:0][7:0] stage1;
    logic [7:0][7:0] layer3;
    logic [6:1][7:0] layer4;
    logic [6:1][7:0] stage2;
    logic [6:1][7:0] layer5;
    logic [6:1][7:0] layer6;
    logic [6:1][7:0] stage3;
    logic            stage1_trim;
    logic            stage2_trim;
    logic            stage3_trim;
    logic            stage1_clk;
    logic            stage2_clk;
    logic            stage3_clk;

    assign layer0 = in_values;

    // ========================================================================
    // Stage 1: layers 1 and 2
    // ========================================================================
    compare_exchange u_cell_1_01 (.a(layer0[0]), .b(layer0[1]), .low(layer1[0]), .high(layer1[1]));
    compare_exchange u_cell_1_23 (.a(layer0[2]), .b(layer0[3]), .low(layer1[2]), .high(layer1[3]));
    compare_exchange u_cell_1_45 (.a(layer0[4]), .b(layer0[5]), .low(layer1[4]), .high(layer1[5]));
    compare_exchange u_cell_1_67 (.a(layer0[6]), .b(layer0[7]), .low(layer1[6]), .high(layer1[7]));

    compare_exchange u_cell_2_02 (.a(layer1[0]), .b(layer1[2]), .low(layer2[0]), .high(layer2[2]));
    compare_exchange u_cell_2_13 (.a(layer1[1]), .b(layer1[3]), .low(layer2[1]), .high(layer2[3]));
    compare_exchange u_cell_2_46 (.a(layer1[4]), .b(layer1[6]), .low(layer2[4]), .high(layer2[6]));
    compare_exchange u_cell_2_57 (.a(layer1[5]), .b(layer1[7]), .low(layer2[5]), .high(layer2[7]));

    clock_gate u_gate_stage1 (
        .enable    (stage_enable[0]),
        .scan_en   (scan_en),
        .clk       (clk),
        .gated_clk (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        stage1      <= layer2;
        stage1_trim <= in_trim;
    end

    // ========================================================================
    // Stage 2: layers 3 and 4
    // ========================================================================
    assign layer3[0] = stage1[0];
    assign layer3[3] = stage1[3];
    assign layer3[4] = stage1[4];
    assign layer3[7] = stage1[7];

    compare_exchange u_cell_3_12 (.a(stage1[1]), .b(stage1[2]), .low(layer3[1]), .high(layer3[2]));
    compare_exchange u_cell_3_56 (.a(stage1[5]), .b(stage1[6]), .low(layer3[5]), .high(layer3[6]));

    // After layer 4 the lowest and highest values are final, and every trim
    // drops them, so wires 0 and 7 end here and are not registered.
    compare_exchange u_cell_4_04 (.a(layer3[0]), .b(layer3[4]), .low(),          .high(layer4[4]));
    compare_exchange u_cell_4_15 (.a(layer3[1]), .b(layer3[5]), .low(layer4[1]), .high(layer4[5]));
    compare_exchange u_cell_4_26 (.a(layer3[2]), .b(layer3[6]), .low(layer4[2]), .high(layer4[6]));
    compare_exchange u_cell_4_37 (.a(layer3[3]), .b(layer3[7]), .low(layer4[3]), .high());

    clock_gate u_gate_stage2 (
        .enable    (stage_enable[1]),
        .scan_en   (scan_en),
        .clk       (clk),
        .gated_clk (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        stage2      <= layer4;
        stage2_trim <= stage1_trim;
    end

    // ========================================================================
    // Stage 3: layers 5 and 6
    // ========================================================================
    assign layer5[1] = stage2[1];
    assign layer5[6] = stage2[6];

    compare_exchange u_cell_5_24 (.a(stage2[2]), .b(stage2[4]), .low(layer5[2]), .high(layer5[4]));
    compare_exchange u_cell_5_35 (.a(stage2[3]), .b(stage2[5]), .low(layer5[3]), .high(layer5[5]));

    compare_exchange u_cell_6_12 (.a(layer5[1]), .b(layer5[2]), .low(layer6[1]), .high(layer6[2]));
    compare_exchange u_cell_6_34 (.a(layer5[3]), .b(layer5[4]), .low(layer6[3]), .high(layer6[4]));
    compare_exchange u_cell_6_56 (.a(layer5[5]), .b(layer5[6]), .low(layer6[5]), .high(layer6[6]));

    clock_gate u_gate_stage3 (
        .enable    (stage_enable[2]),
        .scan_en   (scan_en),
        .clk       (clk),
        .gated_clk (stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
        stage3      <= layer6;
        stage3_trim <= stage2_trim;
    end

    // sorted values 1 to 6, value 1 lowest
    assign out_values = stage3;
    assign out_trim   = stage3_trim;

endmodule
