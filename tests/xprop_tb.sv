// ============================================================================
// xprop_tb.sv : unknown control outputs of ref_builder after reset
// ============================================================================
`timescale 1ns / 1ps

module xprop_tb;

    import ref_config::*;

    // ========================================================================
    // Schedule
    // ========================================================================
    // Edges are the rising edges of clk, numbered from 0 at 0.5 ns. Every
    // register starts unknown. rst_n is low at edges 0 to 3 and s_axi_aresetn
    // at the aclk edges 2 and 4, their minimum lengths. The logic behind the
    // rst_n pin register sees the reset up to edge 4, so the checks start at
    // edge 5, which samples what edge 4 launched.
    localparam int      RST_LAST_LOW = 3;
    localparam int      AXI_LAST_LOW = 4;
    localparam int      CHECK_FROM   = 5;
    localparam int      AXI_FROM     = 6;
    localparam int      TILE_FROM    = 10;
    localparam int      LAST_EDGE    = 600;
    localparam int      TILE_BEATS   = 256;
    localparam int      AXI_TIMEOUT  = 100;
    localparam realtime DRIVE        = 0.2;
    localparam int      WIDTH        = 4 * LANES * 26;

    localparam logic [12:0] ADDRESS_CONTROL = 13'h004;
    localparam logic [31:0] CONTROL_VALUE   = 32'h0000_0301;
    localparam logic [15:0] TILE_NUMBER     = 16'h002A;
    localparam logic [3:0]  REGION          = 4'd5;

    // ========================================================================
    // Clock and the clock controller
    // ========================================================================
    // The controller's 500 MHz edges are the even edges. axi_phase is high in
    // the core cycle that starts at each of them, so aclk rises on them too.
    logic clk        = 1'b0;
    logic axi_phase  = 1'b0;
    int   edge_count = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        axi_phase  <= #(DRIVE) ~axi_phase;
    end

    // Inputs change DRIVE after edge n.
    task automatic after_edge(input int n);
        wait (edge_count == n + 1);
        #(DRIVE);
    endtask

    // ========================================================================
    // Device under test
    // ========================================================================
    logic             rst_n         = 1'b0;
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
    logic             scan_en       = 1'b0;
    logic [35:0]      scan_in       = '0;
    logic [35:0]      scan_out;

    ref_builder dut (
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
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Resets
    // ========================================================================
    initial begin
        after_edge(RST_LAST_LOW);
        rst_n = 1'b1;
    end

    initial begin
        after_edge(AXI_LAST_LOW);
        s_axi_aresetn = 1'b1;
    end

    // ========================================================================
    // One tile at full rate, row-major and die-minor
    // ========================================================================
    initial begin
        after_edge(TILE_FROM - 1);
        for (int beat = 0; beat < TILE_BEATS; beat++) begin
            fs_valid = 1'b1;
            fs_side  = {4'd0, REGION, TILE_NUMBER, 5'(beat / 8), 3'(beat % 8)};
            for (int word = 0; word < 32; word++) begin
                fs_data[32*word +: 32] = $urandom;
            end
            @(posedge clk);
            #(DRIVE);
        end
        fs_valid = 1'b0;
        fs_side  = '0;
        fs_data  = '0;
    end

    // ========================================================================
    // AXI4-Lite master, on the even edges
    // ========================================================================
    // BREADY and RREADY stay high, so a response is taken at the first aclk
    // edge that shows it.
    function automatic string response_name(input logic [1:0] response);
        case (response)
            2'b00:   return "OKAY";
            2'b10:   return "SLVERR";
            2'b11:   return "DECERR";
            default: return $sformatf("%b", response);
        endcase
    endfunction

    task automatic aclk_edge();
        do begin
            @(posedge clk);
        end while (edge_count % 2 != 0);
    endtask

    task automatic axi_write(input logic [12:0] address, input logic [31:0] data);
        int start;
        bit address_done;
        bit data_done;

        start         = edge_count;
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        address_done  = 0;
        data_done     = 0;
        while (!(address_done && data_done)) begin
            aclk_edge();
            if (s_axi_awvalid && s_axi_awready === 1'b1) begin
                address_done = 1;
            end
            if (s_axi_wvalid && s_axi_wready === 1'b1) begin
                data_done = 1;
            end
            if (edge_count - start > AXI_TIMEOUT) begin
                $display("HARNESS write 0x%h: address or data not taken by edge %0d", address, edge_count);
                s_axi_awvalid = 1'b0;
                s_axi_wvalid  = 1'b0;
                return;
            end
            #(DRIVE);
            if (address_done) begin
                s_axi_awvalid = 1'b0;
            end
            if (data_done) begin
                s_axi_wvalid = 1'b0;
            end
        end
        do begin
            aclk_edge();
            if (edge_count - start > AXI_TIMEOUT) begin
                $display("HARNESS write 0x%h: no response by edge %0d", address, edge_count);
                return;
            end
        end while (s_axi_bvalid !== 1'b1);
        $display("AXI write 0x%h 0x%08h %s %0d", address, data, response_name(s_axi_bresp), edge_count);
    endtask

    task automatic axi_read(input logic [12:0] address);
        int start;

        start         = edge_count;
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = address;
        do begin
            aclk_edge();
            if (edge_count - start > AXI_TIMEOUT) begin
                $display("HARNESS read 0x%h: address not taken by edge %0d", address, edge_count);
                s_axi_arvalid = 1'b0;
                return;
            end
        end while (s_axi_arready !== 1'b1);
        #(DRIVE);
        s_axi_arvalid = 1'b0;
        do begin
            aclk_edge();
            if (edge_count - start > AXI_TIMEOUT) begin
                $display("HARNESS read 0x%h: no response by edge %0d", address, edge_count);
                return;
            end
        end while (s_axi_rvalid !== 1'b1);
        $display("AXI read 0x%h 0x%08h %s %0d", address, s_axi_rdata, response_name(s_axi_rresp), edge_count);
    endtask

    // The write starts in the first aclk cycle after s_axi_aresetn is released.
    initial begin
        after_edge(AXI_FROM);
        axi_write(ADDRESS_CONTROL, CONTROL_VALUE);
        #(DRIVE);
        axi_read(ADDRESS_CONTROL);
    end

    // ========================================================================
    // Checks at every edge
    // ========================================================================
    // The values are read before the edge's updates, that is, what the edge
    // samples. A response code is checked only while its valid may be high.
    localparam int OUTPUTS = 9;

    string names [OUTPUTS] = '{"det_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                               "s_axi_arready", "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp",
                               "scan_out"};
    int    checked   [OUTPUTS];
    int    bad       [OUTPUTS];
    int    first_bad [OUTPUTS];

    int    first_valid    = -1;
    int    valid_cycles   = 0;
    int    data_checked   = 0;
    int    data_bad       = 0;
    int    data_first_bad = -1;
    int    early_unknown  = 0;
    int    early_first    = -1;
    int    early_last     = -1;
    int    aclk_rises     = 0;
    int    aclk_odd_rises = 0;

    initial begin
        for (int i = 0; i < OUTPUTS; i++) begin
            checked[i]   = 0;
            bad[i]       = 0;
            first_bad[i] = -1;
        end
    end

    function automatic void record(input int index, input bit sampled, input bit wrong, input int n);
        if (!sampled) begin
            return;
        end
        checked[index]++;
        if (wrong) begin
            bad[index]++;
            if (first_bad[index] < 0) begin
                first_bad[index] = n;
            end
        end
    endfunction

    always @(posedge clk) begin
        if (edge_count >= CHECK_FROM && edge_count <= LAST_EDGE) begin
            record(0, 1, $isunknown(det_valid), edge_count);
            record(1, 1, $isunknown(s_axi_awready), edge_count);
            record(2, 1, $isunknown(s_axi_wready), edge_count);
            record(3, 1, $isunknown(s_axi_bvalid), edge_count);
            record(4, 1, $isunknown(s_axi_arready), edge_count);
            record(5, 1, $isunknown(s_axi_rvalid), edge_count);
            record(6, s_axi_bvalid !== 1'b0, $isunknown(s_axi_bresp), edge_count);
            record(7, s_axi_rvalid !== 1'b0, $isunknown(s_axi_rresp), edge_count);
            record(8, 1, scan_out !== '0, edge_count);

            // det_data is data: unknown before the first valid cycle is allowed
            if (det_valid === 1'b1) begin
                valid_cycles++;
                if (first_valid < 0) begin
                    first_valid = edge_count;
                end
            end
            if (first_valid >= 0) begin
                data_checked++;
                if ($isunknown(det_data)) begin
                    data_bad++;
                    if (data_first_bad < 0) begin
                        data_first_bad = edge_count;
                    end
                end
            end else if ($isunknown(det_data)) begin
                early_unknown++;
                if (early_first < 0) begin
                    early_first = edge_count;
                end
                early_last = edge_count;
            end
        end
    end

    // aclk must rise on the even edges only
    always @(posedge dut.aclk) begin
        if (edge_count >= CHECK_FROM && edge_count <= LAST_EDGE) begin
            aclk_rises++;
            if (edge_count % 2 != 0) begin
                aclk_odd_rises++;
            end
        end
    end

    // ========================================================================
    // Results
    // ========================================================================
    initial begin
        after_edge(LAST_EDGE);
        for (int i = 0; i < OUTPUTS; i++) begin
            $display("CHECK %s %0d %0d %0d", names[i], checked[i], bad[i], first_bad[i]);
        end
        $display("CHECK det_data %0d %0d %0d", data_checked, data_bad, data_first_bad);
        $display("EARLY det_data %0d %0d %0d %0d", early_unknown, early_first, early_last, first_valid);
        if (aclk_odd_rises != 0) begin
            $display("HARNESS aclk rose at %0d odd edges", aclk_odd_rises);
        end
        $display("DONE %0d %0d %0d %0d", CHECK_FROM, LAST_EDGE, valid_cycles, aclk_rises);
        $finish;
    end

endmodule
