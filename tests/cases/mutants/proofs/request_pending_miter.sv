// ============================================================================
// request_pending_miter.sv : control registers against their mutant
// ============================================================================

module request_pending_miter #(
    parameter int MIN_RESET_CYCLES = 4
) (
    input logic        clk,
    input logic        rst_n,
    input logic        request_valid,
    input logic        request_write,
    input logic [10:0] request_address,
    input logic [31:0] request_data,
    input logic [3:0]  request_strobe,
    input logic        axi_reset,
    input logic        tile_start,
    input logic        tile_drop,
    input logic        swap_pending,
    input logic        counting_copy,
    input logic        clear_busy,
    input logic        hist_read_done,
    input logic [31:0] hist_read_data,
    input logic        hist_read_error
);

    // ========================================================================
    // Environment
    // ========================================================================
    // axi_tick is high in every second core cycle (clock_divider.sv). The
    // core reset reaches the registers through the top's reset register, so
    // it is low for at least the specification's minimum length of rst_n,
    // two aclk cycles or four core cycles.
    logic       axi_tick = 1'b0;
    logic [2:0] low_cycles = 3'd0;

    always_ff @(posedge clk) begin
        axi_tick   <= ~axi_tick;
        low_cycles <= rst_n ? 3'd0 : (low_cycles == 3'd7 ? 3'd7 : low_cycles + 3'd1);
    end

    always_comb begin
        if (rst_n && low_cycles != 3'd0) begin
            assume (low_cycles >= 3'(MIN_RESET_CYCLES));
        end
    end

    // ========================================================================
    // Both designs
    // ========================================================================
    logic        response_valid [2];
    logic        response_error [2];
    logic [31:0] response_data [2];
    logic        core_reset [2];
    logic        working_trim [2];
    logic [3:0]  working_shift [2];
    logic        swap_request [2];
    logic        clear_request [2];
    logic        hist_read_valid [2];
    logic [9:0]  hist_read_index [2];

    control_registers u_original (
        .clk             (clk),
        .rst_n           (rst_n),
        .axi_tick        (axi_tick),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .request_strobe  (request_strobe),
        .response_valid  (response_valid[0]),
        .response_error  (response_error[0]),
        .response_data   (response_data[0]),
        .axi_reset       (axi_reset),
        .core_reset      (core_reset[0]),
        .working_trim    (working_trim[0]),
        .working_shift   (working_shift[0]),
        .swap_request    (swap_request[0]),
        .clear_request   (clear_request[0]),
        .hist_read_valid (hist_read_valid[0]),
        .hist_read_index (hist_read_index[0]),
        .tile_start      (tile_start),
        .tile_drop       (tile_drop),
        .swap_pending    (swap_pending),
        .counting_copy   (counting_copy),
        .clear_busy      (clear_busy),
        .hist_read_done  (hist_read_done),
        .hist_read_data  (hist_read_data),
        .hist_read_error (hist_read_error)
    );

    control_registers_mutant u_mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .axi_tick        (axi_tick),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .request_strobe  (request_strobe),
        .response_valid  (response_valid[1]),
        .response_error  (response_error[1]),
        .response_data   (response_data[1]),
        .axi_reset       (axi_reset),
        .core_reset      (core_reset[1]),
        .working_trim    (working_trim[1]),
        .working_shift   (working_shift[1]),
        .swap_request    (swap_request[1]),
        .clear_request   (clear_request[1]),
        .hist_read_valid (hist_read_valid[1]),
        .hist_read_index (hist_read_index[1]),
        .tile_start      (tile_start),
        .tile_drop       (tile_drop),
        .swap_pending    (swap_pending),
        .counting_copy   (counting_copy),
        .clear_busy      (clear_busy),
        .hist_read_done  (hist_read_done),
        .hist_read_data  (hist_read_data),
        .hist_read_error (hist_read_error)
    );

    // ========================================================================
    // Outputs
    // ========================================================================
    // The slave reads response_error and response_data only while
    // response_valid is high (axi_lite_slave.sv: answer_okay and rdata).
    always_comb begin
        assert (response_valid[0] == response_valid[1]);
        assert (core_reset[0] == core_reset[1]);
        assert (working_trim[0] == working_trim[1]);
        assert (working_shift[0] == working_shift[1]);
        assert (swap_request[0] == swap_request[1]);
        assert (clear_request[0] == clear_request[1]);
        assert (hist_read_valid[0] == hist_read_valid[1]);
        assert (hist_read_index[0] == hist_read_index[1]);
        if (response_valid[0]) begin
            assert (response_error[0] == response_error[1]);
            assert (response_data[0] == response_data[1]);
        end
    end

endmodule
