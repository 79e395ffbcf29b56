// ============================================================================
// ref_partition.sv : hardened partition, one quarter of the swath
// ============================================================================

module ref_partition
    import ref_config::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic [7:0]          scan_in,
    output logic [7:0]          scan_out,
    input  logic                in_valid,
    input  logic [255:0]        in_data,
    input  logic [2:0]          in_die,
    input  logic [4:0]          in_row,
    input  logic                in_last,
    input  logic                cfg_trim,
    output logic                out_valid,
    output logic [LANES*26-1:0] out_data
);

    // Three lanes need two held groups a bank, since a cycle's positions can
    // span two groups.
    localparam int SLOTS = LANES == 4 ? 1 : 2;
    // Distinct lane valid bits: one where every lane is busy in every output
    // cycle of a tile (LANES divides its 1,024 positions)
    localparam int VALIDS = 1024 % LANES == 0 ? 1 : LANES;

    logic                         beat_valid;
    logic [255:0]                 beat_data;
    logic [2:0]                   beat_die;
    logic [4:0]                   beat_row;
    logic                         beat_last;
    logic                         beat_trim;
    logic                         fill_buffer;
    logic [7:0]                   write_enable;
    logic [7:0]                   write_buffer;
    logic [7:0][6:0]              write_address;
    logic [7:0][63:0]             write_data;
    logic                         read_enable;
    logic                         read_buffer;
    logic [6:0]                   read_address;
    logic [7:0][SLOTS-1:0][63:0]  held_words;
    logic [VALIDS-1:0]            gather_valid;
    logic [3:0]                   gather_base;
    logic                         gather_trim;
    logic [LANES-1:0]             lane_in_valid;
    logic [LANES-1:0]             lane_in_trim;
    logic [LANES-1:0][63:0]       lane_in_values;
    logic [LANES-1:0]             lane_out_valid;
    logic [LANES-1:0][25:0]       lane_out_result;

    // The flow stitches the scan chains.
    assign scan_out = '0;

    // ========================================================================
    // Input and write side
    // ========================================================================
    partition_input u_input (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (in_valid),
        .in_data    (in_data),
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

    write_crossbar u_crossbar (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_die      (beat_die),
        .beat_row      (beat_row),
        .fill_buffer   (fill_buffer),
        .write_enable  (write_enable),
        .write_buffer  (write_buffer),
        .write_address (write_address),
        .write_data    (write_data)
    );

    tile_control #(
        .LANES  (LANES),
        .VALIDS (VALIDS)
    ) u_control (
        .clk          (clk),
        .rst_n        (rst_n),
        .beat_valid   (beat_valid),
        .beat_last    (beat_last),
        .beat_trim    (beat_trim),
        .fill_buffer  (fill_buffer),
        .read_enable  (read_enable),
        .read_buffer  (read_buffer),
        .read_address (read_address),
        .gather_valid (gather_valid),
        .gather_base  (gather_base),
        .gather_trim  (gather_trim)
    );

    // ========================================================================
    // Die banks
    // ========================================================================
    ref_bank #(
        .SLOTS (SLOTS)
    ) u_bank0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (write_enable[0]),
        .write_buffer  (write_buffer[0]),
        .write_address (write_address[0]),
        .write_data    (write_data[0]),
        .read_enable   (read_enable),
        .read_buffer   (read_buffer),
        .read_address  (read_address),
        .held_words    (held_words[0])
    );

    ref_bank #(
        .SLOTS (SLOTS)
    ) u_bank1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (write_enable[1]),
        .write_buffer  (write_buffer[1]),
        .write_address (write_address[1]),
        .write_data    (write_data[1]),
        .read_enable   (read_enable),
        .read_buffer   (read_buffer),
        .read_address  (read_address),
        .held_words    (held_words[1])
    );

    ref_bank #(
        .SLOTS (SLOTS)
    ) u_bank2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (write_enable[2]),
        .write_buffer  (write_buffer[2]),
        .write_address (write_address[2]),
        .write_data    (write_data[2]),
        .read_enable   (read_enable),
        .read_buffer   (read_buffer),
        .read_address  (read_address),
        .held_words    (held_words[2])
    );

    ref_bank #(
        .SLOTS (SLOTS)
    ) u_bank3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (write_enable[3]),
        .write_buffer  (write_buffer[3]),
        .write_address (write_address[3]),
        .write_data    (write_data[3]),
        .read_enable   (read_enable),
        .read_buffer   (read_buffer),
        .read_address  (read_address),
        .held_words    (held_words[3])
    );

    ref_bank #(
        .SLOTS (SLOTS)
    ) u_bank4 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (write_enable[4]),
        .write_buffer  (write_buffer[4]),
        .write_address (write_address[4]),
        .write_data    (write_data[4]),
        .read_enable   (read_enable),
        .read_buffer   (read_buffer),
        .read_address  (read_address),
        .held_words    (held_words[4])
    );

    ref_bank #(
        .SLOTS (SLOTS)
    ) u_bank5 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (write_enable[5]),
        .write_buffer  (write_buffer[5]),
        .write_address (write_address[5]),
        .write_data    (write_data[5]),
        .read_enable   (read_enable),
        .read_buffer   (read_buffer),
        .read_address  (read_address),
        .held_words    (held_words[5])
    );

    ref_bank #(
        .SLOTS (SLOTS)
    ) u_bank6 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (write_enable[6]),
        .write_buffer  (write_buffer[6]),
        .write_address (write_address[6]),
        .write_data    (write_data[6]),
        .read_enable   (read_enable),
        .read_buffer   (read_buffer),
        .read_address  (read_address),
        .held_words    (held_words[6])
    );

    ref_bank #(
        .SLOTS (SLOTS)
    ) u_bank7 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (write_enable[7]),
        .write_buffer  (write_buffer[7]),
        .write_address (write_address[7]),
        .write_data    (write_data[7]),
        .read_enable   (read_enable),
        .read_buffer   (read_buffer),
        .read_address  (read_address),
        .held_words    (held_words[7])
    );

    // ========================================================================
    // Read side and lanes
    // ========================================================================
    lane_gather #(
        .LANES  (LANES),
        .SLOTS  (SLOTS),
        .VALIDS (VALIDS)
    ) u_gather (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .held_words   (held_words),
        .gather_valid (gather_valid),
        .gather_base  (gather_base),
        .gather_trim  (gather_trim),
        .lane_valid   (lane_in_valid),
        .lane_trim    (lane_in_trim),
        .lane_values  (lane_in_values)
    );

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        ref_lane u_lane (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .in_valid   (lane_in_valid[k]),
            .in_trim    (lane_in_trim[k]),
            .in_values  (lane_in_values[k]),
            .out_valid  (lane_out_valid[k]),
            .out_result (lane_out_result[k])
        );
    end

    partition_output #(
        .LANES (LANES)
    ) u_output (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .lane_valid  (lane_out_valid),
        .lane_result (lane_out_result),
        .out_valid   (out_valid),
        .out_data    (out_data)
    );

endmodule
