// ============================================================================
// ref_bank.sv : one die bank with its two tile buffers
// ============================================================================

module ref_bank #(
    parameter int SLOTS = 1
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   write_enable,
    input  logic                   write_buffer,
    input  logic [6:0]             write_address,
    input  logic [63:0]            write_data,
    input  logic                   read_enable,
    input  logic                   read_buffer,
    input  logic [6:0]             read_address,
    output logic [SLOTS-1:0][63:0] held_words
);

    // ========================================================================
    // Write select
    // ========================================================================
    logic [1:0]  write_select;
    logic [1:0]  read_select;
    logic [63:0] read_data0;
    logic [63:0] read_data1;

    assign write_select[0] = write_enable & ~write_buffer;
    assign write_select[1] = write_enable & write_buffer;
    assign read_select[0]  = read_enable & ~read_buffer;
    assign read_select[1]  = read_enable & read_buffer;

    // ========================================================================
    // Tile buffers
    // ========================================================================
    sram_128x64 u_tile0 (
        .clk        (clk),
        .enable     (write_select[0] | read_select[0]),
        .write      (write_select[0]),
        .address    (write_select[0] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (read_data0)
    );

    sram_128x64 u_tile1 (
        .clk        (clk),
        .enable     (write_select[1] | read_select[1]),
        .write      (write_select[1]),
        .address    (write_select[1] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (read_data1)
    );

    // ========================================================================
    // Buffer select register
    // ========================================================================
    // Read buffer and address still show the read of the previous edge when
    // its word is taken, because reads lie at least two cycles apart, the
    // address moves only on a read and the buffer only on a tile's first read.
    logic word_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_ready <= 1'b0;
        end else begin
            word_ready <= read_enable;
        end
    end

    // Group g is held in slot g mod 2.
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic        slot_clk;
        logic [63:0] word_q;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (word_ready & (SLOTS == 1 || read_address[0] == 1'(s))),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            word_q <= read_buffer ? read_data1 : read_data0;
        end

        assign held_words[s] = word_q;
    end

    // ========================================================================
    // Assertions
    // ========================================================================
    // Armed by the first reset: before it the registers hold their start
    // values. reset_seen drives no logic, so synthesis removes it.
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        if (reset_seen && rst_n) begin
            assert ((write_select & read_select) == 2'b00)
            else $error("tile buffer read and written in one cycle");
        end
    end

endmodule
