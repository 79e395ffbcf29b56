// ============================================================================
// control_registers.sv : core clock side of the control registers
// ============================================================================

module control_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_tick,

    input  logic        request_valid,
    input  logic        request_write,
    input  logic [10:0] request_address,
    input  logic [31:0] request_data,
    input  logic [3:0]  request_strobe,
    output logic        response_valid,
    output logic        response_error,
    output logic [31:0] response_data,
    input  logic        axi_reset,
    output logic        core_reset,

    output logic        working_trim,
    output logic [3:0]  working_shift,
    output logic        swap_request,
    output logic        clear_request,
    output logic        hist_read_valid,
    output logic [9:0]  hist_read_index,
    input  logic        tile_start,
    input  logic        tile_drop,
    input  logic        swap_pending,
    input  logic        counting_copy,
    input  logic        clear_busy,
    input  logic        hist_read_done,
    input  logic [31:0] hist_read_data,
    input  logic        hist_read_error
);

    localparam logic [2:0] CONTROL = 3'd1;
    localparam logic [2:0] COMMAND = 3'd2;
    localparam logic [2:0] STATUS  = 3'd3;
    localparam logic [2:0] ERRORS  = 3'd4;

    // ========================================================================
    // Requests from the aclk domain
    // ========================================================================
    // The slave decodes the map, so only the window bit and the register
    // number are needed here.
    logic       request_arrives;
    logic       slave_reset;
    logic       execute;
    logic       request_pending;
    logic       read_busy;
    logic       window;
    logic [2:0] register_number;
    logic       register_write;
    logic       control_write;
    logic       command_write;
    logic       errors_write;
    logic       read_start;

    // request_valid and axi_reset are aclk registers read only when axi_tick is 1, so each aclk value is taken once
    assign request_arrives = axi_tick & request_valid;
    assign slave_reset     = axi_tick & axi_reset;

    // A request that arrives while a discarded window read is still in
    // flight waits for it, so that its done pulse is not taken as the answer.
    assign execute = axi_tick & ~axi_reset & ~read_busy & (request_valid | request_pending);

    // request_address, request_data and request_strobe are aclk registers held from request_valid until the answer
    assign window          = request_address[10];
    assign register_number = request_address[2:0];
    assign register_write  = execute & request_write & ~window;
    assign control_write   = register_write & (register_number == CONTROL);
    assign command_write   = register_write & (register_number == COMMAND) & request_strobe[0];
    assign errors_write    = register_write & (register_number == ERRORS);
    assign read_start      = execute & ~request_write & window & ~clear_busy;

    always_ff @(posedge clk) begin
        if (!rst_n || slave_reset) begin
            request_pending <= 1'b0;
        end else if (execute) begin
            request_pending <= 1'b0;
        end else if (request_arrives) begin
            request_pending <= 1'b1;
        end
    end

    // ========================================================================
    // CONTROL and working copies
    // ========================================================================
    logic       control_trim;
    logic [3:0] control_shift;
    logic       load_request;

    always_ff @(posedge clk) begin
        if (!rst_n || slave_reset) begin
            control_trim  <= 1'b0;
            control_shift <= 4'd0;
        end else if (control_write) begin
            if (request_strobe[0]) begin
                control_trim <= request_data[0];
            end
            if (request_strobe[1]) begin
                control_shift <= request_data[11:8];
            end
        end
    end

    // A write in the cycle of a tile's first beat sets the request again,
    // so that value is loaded at the next tile.
    always_ff @(posedge clk) begin
        if (!rst_n || slave_reset) begin
            load_request <= 1'b0;
        end else if (control_write) begin
            load_request <= 1'b1;
        end else if (tile_start) begin
            load_request <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            working_trim  <= 1'b0;
            working_shift <= 4'd0;
        end else if (tile_start && load_request && !slave_reset) begin
            working_trim  <= control_trim;
            working_shift <= control_shift;
        end
    end

    // ========================================================================
    // COMMAND pulses
    // ========================================================================
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            swap_request  <= 1'b0;
            clear_request <= 1'b0;
        end else begin
            swap_request  <= command_write & request_data[0];
            clear_request <= command_write & request_data[1];
        end
    end

    // ========================================================================
    // ERRORS and tile_error
    // ========================================================================
    // A drop in the cycle of the clearing write is counted after the clear.
    logic [15:0] dropped_tiles;
    logic        tile_error;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dropped_tiles <= 16'd0;
            tile_error    <= 1'b0;
        end else if (errors_write) begin
            dropped_tiles <= {15'd0, tile_drop};
            tile_error    <= tile_drop;
        end else if (tile_drop) begin
            tile_error <= 1'b1;
            if (dropped_tiles != 16'hFFFF) begin
                dropped_tiles <= dropped_tiles + 16'd1;
            end
        end
    end

    // ========================================================================
    // Window reads
    // ========================================================================
    // An s_axi_aresetn leaves the histogram running, so a read in flight is
    // finished and its data dropped. After rst_n the histogram gives no done.
    logic read_discard;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hist_read_valid <= 1'b0;
            read_busy       <= 1'b0;
            read_discard    <= 1'b0;
        end else begin
            hist_read_valid <= read_start;
            if (read_start) begin
                read_busy <= 1'b1;
            end else if (hist_read_done) begin
                read_busy <= 1'b0;
            end
            if (hist_read_done) begin
                read_discard <= 1'b0;
            end else if (slave_reset && read_busy) begin
                read_discard <= 1'b1;
            end
        end
    end

    // hist_read_index comes from an aclk register that the slave holds until the answer
    assign hist_read_index = request_address[9:0];

    // ========================================================================
    // Responses to the aclk domain
    // ========================================================================
    logic [31:0] read_value;
    logic        answer_ready;

    always_comb begin
        case (register_number)
            CONTROL: read_value = {20'd0, control_shift, 7'd0, control_trim};
            STATUS:  read_value = {20'd0, working_shift, 2'd0, working_trim, load_request, tile_error, clear_busy, counting_copy, swap_pending};
            ERRORS:  read_value = {16'd0, dropped_tiles};
            default: read_value = 32'd0;
        endcase
    end

    // An answer held when s_axi_aresetn comes is dropped by the axi_reset
    // term of response_valid, since that reset spans two axi_tick cycles.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            answer_ready <= 1'b0;
        end else if (hist_read_done && !read_discard) begin
            answer_ready <= 1'b1;
        end else if (axi_tick) begin
            answer_ready <= 1'b0;
        end
    end

    // response_error and response_data are loaded before response_valid rises and held while it is high
    always_ff @(posedge clk) begin
        if (execute) begin
            response_error <= window & (request_write | clear_busy);
            response_data  <= read_value;
        end else if (hist_read_done) begin
            response_error <= hist_read_error;
            response_data  <= hist_read_data;
        end
    end

    // response_valid and core_reset change only when axi_tick is 1, so each holds for a whole aclk cycle.
    // Both take rst_n at the same edge, so the slave sees an answer or the reset, never both.
    // rst_n clears response_valid at the next axi_tick only, so a response is never cut short.
    always_ff @(posedge clk) begin
        if (axi_tick) begin
            response_valid <= rst_n & ~axi_reset & ((execute & ~read_start) | answer_ready);
            core_reset     <= ~rst_n;
        end
    end

endmodule
