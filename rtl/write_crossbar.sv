// ============================================================================
// write_crossbar.sv : rotation of beat words onto the die banks
// ============================================================================

module write_crossbar (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             beat_valid,
    input  logic [255:0]     beat_data,
    input  logic [2:0]       beat_die,
    input  logic [4:0]       beat_row,
    input  logic             fill_buffer,
    output logic [7:0]       write_enable,
    output logic [7:0]       write_buffer,
    output logic [7:0][6:0]  write_address,
    output logic [7:0][63:0] write_data
);

    // Word k of a beat of die d and row r goes to bank (d + 4r + k) mod 8,
    // so bank b takes word (b - d - 4r) mod 8 when that is below 4.
    logic [2:0] rotation;
    logic [7:0] bank_write;

    assign rotation = beat_die + {beat_row[0], 2'b00};

    // ------------------------------------------------------------------------
    // Crossbar register, one slice a bank
    // ------------------------------------------------------------------------
    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic [2:0]  word;
        logic        bank_clk;
        logic        buffer_q;
        logic [6:0]  address_q;
        logic [63:0] data_q;

        assign word          = 3'(b) - rotation;
        assign bank_write[b] = beat_valid & ~word[2];

        clock_gate u_gate (
            .clk       (clk),
            .enable    (bank_write[b]),
            .scan_en   (scan_en),
            .gated_clk (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            buffer_q  <= fill_buffer;
            address_q <= {beat_row, word[1:0]};
            data_q    <= beat_data[64*word[1:0] +: 64];
        end

        assign write_buffer[b]  = buffer_q;
        assign write_address[b] = address_q;
        assign write_data[b]    = data_q;
    end

    // write enables
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= '0;
        end else begin
            write_enable <= bank_write;
        end
    end

endmodule
