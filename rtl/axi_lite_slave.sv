// ============================================================================
// axi_lite_slave.sv : AXI4-Lite slave of the control registers
// ============================================================================

module axi_lite_slave #(
    parameter int LANES = 4
) (
    input  logic        aclk,
    input  logic        s_axi_aresetn,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [12:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [12:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        request_valid,
    output logic        request_write,
    output logic [10:0] request_address,
    output logic [31:0] request_data,
    output logic [3:0]  request_strobe,
    input  logic        response_valid,
    input  logic        response_error,
    input  logic [31:0] response_data,

    output logic        axi_reset,
    input  logic        core_reset
);

    localparam logic [1:0]  OKAY     = 2'b00;
    localparam logic [1:0]  SLVERR   = 2'b10;
    localparam logic [1:0]  DECERR   = 2'b11;
    localparam logic [7:0]  REVISION = 8'h03;

    // ========================================================================
    // Identity
    // ========================================================================
    // Each revision bit comes from its own tie pair, so a metal-only change
    // can set any revision.
    logic [7:0]  revision;
    logic [31:0] id_value;

    for (genvar index = 0; index < 8; index++) begin : g_revision
        revision_bit #(
            .VALUE (REVISION[index])
        ) u_bit (
            .level (revision[index])
        );
    end

    assign id_value = {16'h5242, revision, 8'(4 * LANES)};

    // ========================================================================
    // Handshakes
    // ========================================================================
    logic write_address_taken;
    logic write_data_taken;
    logic write_response_taken;
    logic read_address_taken;
    logic read_response_taken;

    assign write_address_taken  = s_axi_awvalid & s_axi_awready;
    assign write_data_taken     = s_axi_wvalid & s_axi_wready;
    assign write_response_taken = s_axi_bvalid & s_axi_bready;
    assign read_address_taken   = s_axi_arvalid & s_axi_arready;
    assign read_response_taken  = s_axi_rvalid & s_axi_rready;

    // ========================================================================
    // Held beats
    // ========================================================================
    logic        write_address_held;
    logic        write_data_held;
    logic        read_address_held;
    logic        write_address_next;
    logic        write_data_next;
    logic        read_address_next;
    logic [10:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [10:0] read_address;

    assign write_address_next = (write_address_held | write_address_taken) & ~write_response_taken;
    assign write_data_next    = (write_data_held | write_data_taken) & ~write_response_taken;
    assign read_address_next  = (read_address_held | read_address_taken) & ~read_response_taken;

    // Ready goes low with the beat and comes back with the response
    always_ff @(posedge aclk) begin
        if (!s_axi_aresetn) begin
            write_address_held <= 1'b0;
            write_data_held    <= 1'b0;
            read_address_held  <= 1'b0;
            s_axi_awready      <= 1'b0;
            s_axi_wready       <= 1'b0;
            s_axi_arready      <= 1'b0;
        end else begin
            write_address_held <= write_address_next;
            write_data_held    <= write_data_next;
            read_address_held  <= read_address_next;
            s_axi_awready      <= ~write_address_next;
            s_axi_wready       <= ~write_data_next;
            s_axi_arready      <= ~read_address_next;
        end
    end

    always_ff @(posedge aclk) begin
        if (write_address_taken) begin
            write_address <= s_axi_awaddr[12:2];
        end
        if (write_data_taken) begin
            write_data   <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
        if (read_address_taken) begin
            read_address <= s_axi_araddr[12:2];
        end
    end

    // ========================================================================
    // Decode
    // ========================================================================
    // Word addresses 0 to 4 are the registers, 0x400 to 0x7FF the window.
    logic write_unmapped;
    logic read_unmapped;
    logic read_identity;

    assign write_unmapped = ~write_address[10] & (write_address[9:0] > 10'd4);
    assign read_unmapped  = ~read_address[10] & (read_address[9:0] > 10'd4);
    assign read_identity  = (read_address == 11'd0);

    // ========================================================================
    // Core reset seen by a write
    // ========================================================================
    // A write whose address and data are taken apart must see a reset that
    // comes between them. core_reset shows rst_n as it was one aclk edge
    // before, so it is collected only from the edge after a beat is taken.
    logic write_reset_seen;

    always_ff @(posedge aclk) begin
        if (!s_axi_aresetn) begin
            write_reset_seen <= 1'b0;
        end else if (write_response_taken) begin
            write_reset_seen <= 1'b0;
        end else if ((write_address_held || write_data_held) && core_reset) begin
            write_reset_seen <= 1'b1;
        end
    end

    // ========================================================================
    // Forwarding to the core clock domain
    // ========================================================================
    // One request is with the core clock domain at a time. Unmapped
    // addresses, ID reads and accesses that met rst_n are answered here. A
    // held access checks core_reset at every edge until it is sent, and the
    // core side checks rst_n when it takes the request, so rst_n anywhere
    // from the first beat to the core side's answer ends it with SLVERR.
    logic forward_busy;
    logic forward_write;
    logic write_pending;
    logic read_pending;
    logic write_refused;
    logic write_local;
    logic read_local;
    logic write_send;
    logic read_send;
    logic answer;
    logic answer_okay;

    assign write_pending = write_address_held & write_data_held & ~s_axi_bvalid & ~(forward_busy & forward_write);
    assign read_pending  = read_address_held & ~s_axi_rvalid & ~(forward_busy & ~forward_write);
    assign write_refused = write_reset_seen | core_reset;
    assign write_local   = write_pending & (write_unmapped | write_refused);
    assign read_local    = read_pending & (read_identity | read_unmapped | core_reset);
    assign write_send    = write_pending & ~write_local & ~forward_busy;
    assign read_send     = read_pending & ~read_local & ~forward_busy;

    // response_valid and core_reset change only when axi_tick is 1, and response_error and response_data only while response_valid is low
    // At the first edge after a request is sent, core_reset shows rst_n at
    // the sending edge. A reset that starts there lasts, by its minimum
    // length, to the edge at which the core side takes the request.
    assign answer      = forward_busy & (response_valid | core_reset);
    assign answer_okay = response_valid & ~response_error;

    // When a write and a read are sent together, forward_write takes the
    // write, and the read stays pending until the write is answered.
    always_ff @(posedge aclk) begin
        if (!s_axi_aresetn) begin
            forward_busy  <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            request_valid <= write_send | read_send;
            if (write_send || read_send) begin
                forward_busy <= 1'b1;
            end else if (answer) begin
                forward_busy <= 1'b0;
            end
        end
    end

    // The kind of request is held after a reset, so the address seen by the
    // core side does not move under a window read that it still finishes.
    always_ff @(posedge aclk) begin
        if (write_send || read_send) begin
            forward_write <= write_send;
        end
    end

    // Request fields are registers held from request_valid to the answer
    assign request_write   = forward_write;
    assign request_address = forward_write ? write_address : read_address;
    assign request_data    = write_data;
    assign request_strobe  = write_strobe;

    // ========================================================================
    // Responses
    // ========================================================================
    always_ff @(posedge aclk) begin
        if (!s_axi_aresetn) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= OKAY;
        end else if (write_local) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= write_unmapped ? DECERR : SLVERR;
        end else if (answer && forward_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= answer_okay ? OKAY : SLVERR;
        end else if (write_response_taken) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    always_ff @(posedge aclk) begin
        if (!s_axi_aresetn) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= OKAY;
        end else if (read_local) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= read_identity ? OKAY : (read_unmapped ? DECERR : SLVERR);
        end else if (answer && !forward_write) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= answer_okay ? OKAY : SLVERR;
        end else if (read_response_taken) begin
            s_axi_rvalid <= 1'b0;
        end
    end

    // Error responses carry zero data
    always_ff @(posedge aclk) begin
        if (read_local) begin
            s_axi_rdata <= read_identity ? id_value : 32'd0;
        end else if (answer && !forward_write) begin
            s_axi_rdata <= answer_okay ? response_data : 32'd0;
        end
    end

    // ========================================================================
    // Reset view for the core clock domain
    // ========================================================================
    // The port is registered here, so the core side reads a register that
    // holds for a whole aclk cycle instead of an input with 0.9 ns of delay.
    always_ff @(posedge aclk) begin
        axi_reset <= ~s_axi_aresetn;
    end

endmodule
