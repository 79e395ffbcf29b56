// ============================================================================
// ref_builder.sv : top level of the reference builder
// ============================================================================

module ref_builder
    import ref_config::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  axi_phase,

    input  logic                  fs_valid,
    input  logic [1023:0]         fs_data,
    input  logic [31:0]           fs_side,

    output logic                  det_valid,
    output logic [4*LANES*26-1:0] det_data,

    input  logic                  s_axi_aresetn,
    input  logic                  s_axi_awvalid,
    output logic                  s_axi_awready,
    input  logic [12:0]           s_axi_awaddr,
    input  logic                  s_axi_wvalid,
    output logic                  s_axi_wready,
    input  logic [31:0]           s_axi_wdata,
    input  logic [3:0]            s_axi_wstrb,
    output logic                  s_axi_bvalid,
    input  logic                  s_axi_bready,
    output logic [1:0]            s_axi_bresp,
    input  logic                  s_axi_arvalid,
    output logic                  s_axi_arready,
    input  logic [12:0]           s_axi_araddr,
    output logic                  s_axi_rvalid,
    input  logic                  s_axi_rready,
    output logic [31:0]           s_axi_rdata,
    output logic [1:0]            s_axi_rresp,

    input  logic                  scan_en,
    input  logic [35:0]           scan_in,
    output logic [35:0]           scan_out
);

    localparam int WIDTH = LANES * 26;

    // ========================================================================
    // Reset, south edge
    // ========================================================================
    // One register serves the top and the partitions, so that a beat and the
    // partition registers that take it leave reset on the same edge.
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // ========================================================================
    // Clocks and AXI4-Lite, north strip
    // ========================================================================
    logic        aclk;
    logic        axi_tick;
    logic        request_valid;
    logic        request_write;
    logic [10:0] request_address;
    logic [31:0] request_data;
    logic [3:0]  request_strobe;
    logic        response_valid;
    logic        response_error;
    logic [31:0] response_data;
    logic        axi_reset;
    logic        core_reset;
    logic        working_trim;
    logic [3:0]  working_shift;
    logic        swap_request;
    logic        clear_request;
    logic        hist_read_valid;
    logic [9:0]  hist_read_index;
    logic        tile_start;
    logic        tile_drop;
    logic        swap_pending;
    logic        counting_copy;
    logic        clear_busy;
    logic        hist_read_done;
    logic [31:0] hist_read_data;
    logic        hist_read_error;

    clock_divider u_clock_divider (
        .clk       (clk),
        .axi_phase (axi_phase),
        .scan_en   (scan_en),
        .aclk      (aclk),
        .axi_tick  (axi_tick)
    );

    axi_lite_slave #(
        .LANES (LANES)
    ) u_axi (
        .aclk            (aclk),
        .s_axi_aresetn   (s_axi_aresetn),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .request_strobe  (request_strobe),
        .response_valid  (response_valid),
        .response_error  (response_error),
        .response_data   (response_data),
        .axi_reset       (axi_reset),
        .core_reset      (core_reset)
    );

    control_registers u_registers (
        .clk             (clk),
        .rst_n           (reset_n),
        .axi_tick        (axi_tick),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .request_strobe  (request_strobe),
        .response_valid  (response_valid),
        .response_error  (response_error),
        .response_data   (response_data),
        .axi_reset       (axi_reset),
        .core_reset      (core_reset),
        .working_trim    (working_trim),
        .working_shift   (working_shift),
        .swap_request    (swap_request),
        .clear_request   (clear_request),
        .hist_read_valid (hist_read_valid),
        .hist_read_index (hist_read_index),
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
    // Input stage, west column
    // ========================================================================
    logic          in_valid;
    logic [1023:0] in_data;
    logic [2:0]    in_die;
    logic [4:0]    in_row;
    logic          in_last;
    logic          cfg_trim;
    logic          region_write;
    logic          region_buffer;
    logic [4:0]    region_row;
    logic [3:0]    region_code;
    logic          commit_write;
    logic          commit_buffer;
    logic [3:0]    commit_shift;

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
        .tile_start    (tile_start),
        .tile_drop     (tile_drop),
        .region_write  (region_write),
        .region_buffer (region_buffer),
        .region_row    (region_row),
        .region_code   (region_code),
        .commit_write  (commit_write),
        .commit_buffer (commit_buffer),
        .commit_shift  (commit_shift)
    );

    // ========================================================================
    // Partitions
    // ========================================================================
    logic [3:0]            partition_valid;
    logic [3:0][WIDTH-1:0] partition_data;

    ref_partition u_partition0 (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in[7:0]),
        .scan_out  (scan_out[7:0]),
        .in_valid  (in_valid),
        .in_data   (in_data[255:0]),
        .in_die    (in_die),
        .in_row    (in_row),
        .in_last   (in_last),
        .cfg_trim  (cfg_trim),
        .out_valid (partition_valid[0]),
        .out_data  (partition_data[0])
    );

    ref_partition u_partition1 (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in[15:8]),
        .scan_out  (scan_out[15:8]),
        .in_valid  (in_valid),
        .in_data   (in_data[511:256]),
        .in_die    (in_die),
        .in_row    (in_row),
        .in_last   (in_last),
        .cfg_trim  (cfg_trim),
        .out_valid (partition_valid[1]),
        .out_data  (partition_data[1])
    );

    ref_partition u_partition2 (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in[23:16]),
        .scan_out  (scan_out[23:16]),
        .in_valid  (in_valid),
        .in_data   (in_data[767:512]),
        .in_die    (in_die),
        .in_row    (in_row),
        .in_last   (in_last),
        .cfg_trim  (cfg_trim),
        .out_valid (partition_valid[2]),
        .out_data  (partition_data[2])
    );

    ref_partition u_partition3 (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in[31:24]),
        .scan_out  (scan_out[31:24]),
        .in_valid  (in_valid),
        .in_data   (in_data[1023:768]),
        .in_die    (in_die),
        .in_row    (in_row),
        .in_last   (in_last),
        .cfg_trim  (cfg_trim),
        .out_valid (partition_valid[3]),
        .out_data  (partition_data[3])
    );

    // The flow stitches the top's own chains.
    assign scan_out[35:32] = 4'd0;

    // ========================================================================
    // Tile tables
    // ========================================================================
    logic       read_buffer;
    logic [4:0] read_row;
    logic [3:0] read_region;
    logic [3:0] read_shift;

    tile_tables u_tables (
        .clk           (clk),
        .region_write  (region_write),
        .region_buffer (region_buffer),
        .region_row    (region_row),
        .region_code   (region_code),
        .commit_write  (commit_write),
        .commit_buffer (commit_buffer),
        .commit_shift  (commit_shift),
        .read_buffer   (read_buffer),
        .read_row      (read_row),
        .read_region   (read_region),
        .read_shift    (read_shift)
    );

    // ========================================================================
    // Output stage, east column
    // ========================================================================
    logic        count_valid;
    logic        count_first;
    logic [3:0]  count_region;
    logic [3:0]  count_shift;
    logic [15:0] count_noise;

    output_stage #(
        .LANES (LANES)
    ) u_output (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .partition_valid (partition_valid),
        .partition_data  (partition_data),
        .det_valid       (det_valid),
        .det_data        (det_data),
        .read_buffer     (read_buffer),
        .read_row        (read_row),
        .read_region     (read_region),
        .read_shift      (read_shift),
        .count_valid     (count_valid),
        .count_first     (count_first),
        .count_region    (count_region),
        .count_shift     (count_shift),
        .count_noise     (count_noise)
    );

    // ========================================================================
    // Histogram, north strip
    // ========================================================================
    histogram u_histogram (
        .clk           (clk),
        .reset_n       (reset_n),
        .count_valid   (count_valid),
        .count_first   (count_first),
        .count_region  (count_region),
        .count_shift   (count_shift),
        .count_noise   (count_noise),
        .swap_request  (swap_request),
        .clear_request (clear_request),
        .read_valid    (hist_read_valid),
        .read_index    (hist_read_index),
        .swap_pending  (swap_pending),
        .counting_copy (counting_copy),
        .clear_busy    (clear_busy),
        .read_done     (hist_read_done),
        .read_data     (hist_read_data),
        .read_error    (hist_read_error)
    );

endmodule
