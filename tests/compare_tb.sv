// ============================================================================
// compare_tb.sv : trace-driven harness for the model comparison
// ============================================================================
`timescale 1ns / 1ps

module compare_tb;
    import ref_config::*;

    localparam int WIDTH        = 4 * LANES * 26;
    localparam int MAX_CYCLES   = 32768;
    localparam int MAX_WRITES   = 1024;
    localparam int AXI_TIMEOUT  = 2000;
    localparam int POLL_LIMIT   = 1000;
    localparam int COUNTERS     = 1024;

    localparam logic [12:0] ADDRESS_ID        = 13'h000;
    localparam logic [12:0] ADDRESS_CONTROL   = 13'h004;
    localparam logic [12:0] ADDRESS_COMMAND   = 13'h008;
    localparam logic [12:0] ADDRESS_STATUS    = 13'h00C;
    localparam logic [12:0] ADDRESS_ERRORS    = 13'h010;
    localparam logic [12:0] ADDRESS_HISTOGRAM = 13'h1000;

    // ========================================================================
    // Stimulus
    // ========================================================================
    // A cycle word is {2'b0, rst_n, fs_valid, fs_side, fs_data} and a write
    // word is {cycle, address, data, strobe}, both written by the comparison
    // script from the input trace.
    logic [1059:0] stimulus [MAX_CYCLES];
    logic [83:0]   writes   [MAX_WRITES];
    int            cycles;
    int            write_count;
    string         stimulus_file;
    string         writes_file;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles) ||
            !$value$plusargs("writes=%s", writes_file) || !$value$plusargs("write_count=%d", write_count)) begin
            $display("HARNESS ERROR missing +stimulus, +cycles, +writes or +write_count");
            $finish;
        end
        if (cycles < 1 || cycles > MAX_CYCLES || write_count < 0 || write_count > MAX_WRITES) begin
            $display("HARNESS ERROR %0d cycles or %0d writes out of range", cycles, write_count);
            $finish;
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        if (write_count > 0) begin
            $readmemh(writes_file, writes, 0, write_count - 1);
        end
    end

    // ========================================================================
    // Clock and controller phase
    // ========================================================================
    // Edge n of the trace is the rising edge at n + 0.5 ns. Every input
    // changes at the falling edge before the rising edge that samples it.
    // The controller's 500 MHz edges are the even-numbered ones, so aclk
    // rises there.
    logic clk = 1'b0;
    int   edge_number = -1;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        edge_number = edge_number + 1;
    end

    // ========================================================================
    // Device under test
    // ========================================================================
    logic             rst_n         = 1'b0;
    logic             axi_phase     = 1'b0;
    logic             fs_valid      = 1'b0;
    logic [1023:0]    fs_data       = '0;
    logic [31:0]      fs_side       = '0;
    logic             det_valid;
    logic [WIDTH-1:0] det_data;
    logic             s_axi_aresetn = 1'b0;
    logic             s_axi_awvalid = 1'b0;
    logic             s_axi_awready;
    logic [12:0]      s_axi_awaddr  = '0;
    logic             s_axi_wvalid  = 1'b0;
    logic             s_axi_wready;
    logic [31:0]      s_axi_wdata   = '0;
    logic [3:0]       s_axi_wstrb   = '0;
    logic             s_axi_bvalid;
    logic             s_axi_bready  = 1'b1;
    logic [1:0]       s_axi_bresp;
    logic             s_axi_arvalid = 1'b0;
    logic             s_axi_arready;
    logic [12:0]      s_axi_araddr  = '0;
    logic             s_axi_rvalid;
    logic             s_axi_rready  = 1'b1;
    logic [31:0]      s_axi_rdata;
    logic [1:0]       s_axi_rresp;
    logic [35:0]      scan_out;

    ref_builder u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .axi_phase     (axi_phase),
        .fs_valid      (fs_valid),
        .fs_data       (fs_data),
        .fs_side       (fs_side),
        .det_valid     (det_valid),
        .det_data      (det_data),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (1'b0),
        .scan_in       (36'd0),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Output stream
    // ========================================================================
    // Outputs launched at edge n are printed at the falling edge after it.
    always @(negedge clk) begin
        if (edge_number >= 0 && det_valid) begin
            $display("V %0d %h", edge_number, det_data);
        end
    end

    // ========================================================================
    // Trace cycles
    // ========================================================================
    bit trace_done  = 1'b0;
    int next_write  = 0;
    int writes_due  = 0;

    initial begin
        #0;
        for (int n = 0; n < cycles; n++) begin
            {rst_n, fs_valid, fs_side, fs_data} = stimulus[n][1057:0];
            while (next_write < write_count && int'(writes[next_write][83:52]) == n) begin
                next_write++;
            end
            writes_due = next_write;
            @(negedge clk);
            axi_phase = (edge_number % 2 == 0);
        end
        rst_n      = 1'b1;
        fs_valid   = 1'b0;
        trace_done = 1'b1;
        forever begin
            @(negedge clk);
            axi_phase = (edge_number % 2 == 0);
        end
    end

    // ========================================================================
    // AXI4-Lite master
    // ========================================================================
    // The master acts at the falling edge after each controller edge. A
    // beat that is valid and ready there is taken at the next aclk edge.
    task automatic master_step();
        do begin
            @(negedge clk);
        end while (edge_number % 2 != 0);
    endtask

    task automatic axi_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output int response);
        bit address_done = 1'b0;
        bit data_done    = 1'b0;
        response      = -1;
        s_axi_awaddr  = address;
        s_axi_wdata   = data;
        s_axi_wstrb   = strobe;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        for (int waited = 0; waited < AXI_TIMEOUT; waited++) begin
            if (s_axi_bvalid && address_done && data_done) begin
                response = int'(s_axi_bresp);
                master_step();
                return;
            end
            if (s_axi_awvalid && s_axi_awready) begin
                address_done = 1'b1;
            end
            if (s_axi_wvalid && s_axi_wready) begin
                data_done = 1'b1;
            end
            master_step();
            if (address_done) begin
                s_axi_awvalid = 1'b0;
            end
            if (data_done) begin
                s_axi_wvalid = 1'b0;
            end
        end
        $display("HARNESS ERROR write of %h got no response", address);
        $finish;
    endtask

    task automatic axi_read(input logic [12:0] address, output int response, output logic [31:0] data);
        bit address_done = 1'b0;
        response      = -1;
        data          = '0;
        s_axi_araddr  = address;
        s_axi_arvalid = 1'b1;
        for (int waited = 0; waited < AXI_TIMEOUT; waited++) begin
            if (s_axi_rvalid && address_done) begin
                response = int'(s_axi_rresp);
                data     = s_axi_rdata;
                master_step();
                return;
            end
            if (s_axi_arvalid && s_axi_arready) begin
                address_done = 1'b1;
            end
            master_step();
            if (address_done) begin
                s_axi_arvalid = 1'b0;
            end
        end
        $display("HARNESS ERROR read of %h got no response", address);
        $finish;
    endtask

    task automatic read_register(input logic [12:0] address);
        int          response;
        logic [31:0] data;
        axi_read(address, response, data);
        $display("R %h %0d %h", address, response, data);
    endtask

    task automatic read_window();
        int          response;
        logic [31:0] data;
        int          copy;
        axi_read(ADDRESS_STATUS, response, data);
        copy = 1 - int'(data[1]);
        $display("C %0d %0d %h", copy, response, data);
        for (int index = 0; index < COUNTERS; index++) begin
            axi_read(ADDRESS_HISTOGRAM + 13'(4 * index), response, data);
            $display("H %0d %0d %0d %0d %0d", copy, index / 64, index % 64, response, data);
        end
    endtask

    // ------------------------------------------------------------------------
    // Trace writes, then the end state
    // ------------------------------------------------------------------------
    initial begin
        int          response;
        logic [31:0] data;
        int          issued = 0;
        int          polls;

        // s_axi_aresetn for four aclk cycles from the start
        repeat (4) begin
            master_step();
        end
        s_axi_aresetn = 1'b1;

        while (!trace_done || issued < write_count) begin
            if (issued < writes_due) begin
                axi_write(writes[issued][48:36], writes[issued][35:4], writes[issued][3:0], response);
                $display("B %0d %0d", int'(writes[issued][83:52]), response);
                issued++;
            end else begin
                master_step();
            end
        end

        // registers at the end of the trace
        read_register(ADDRESS_ID);
        read_register(ADDRESS_CONTROL);
        read_register(ADDRESS_STATUS);
        read_register(ADDRESS_ERRORS);

        // frozen copy, then the other one after a swap
        read_window();
        axi_write(ADDRESS_COMMAND, 32'h1, 4'h1, response);
        $display("S %0d", response);
        polls = 0;
        do begin
            axi_read(ADDRESS_STATUS, response, data);
            polls++;
        end while (data[0] && polls < POLL_LIMIT);
        if (data[0]) begin
            $display("HARNESS ERROR swap still pending after %0d polls", polls);
            $finish;
        end
        read_window();

        $display("DONE %0d %0d", cycles, issued);
        $finish;
    end

endmodule
