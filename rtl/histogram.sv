// ============================================================================
// histogram.sv : per-region noise histogram in two copies
// ============================================================================

module histogram (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        count_valid,
    input  logic        count_first,
    input  logic [3:0]  count_region,
    input  logic [3:0]  count_shift,
    input  logic [15:0] count_noise,
    input  logic        swap_request,
    input  logic        clear_request,
    input  logic        read_valid,
    input  logic [9:0]  read_index,
    output logic        swap_pending,
    output logic        counting_copy,
    output logic        clear_busy,
    output logic        read_done,
    output logic [31:0] read_data,
    output logic        read_error
);

    // Counter index {region, bin}: bits 9:1 are the word, 9:8 the macro of the
    // copy, 7:1 its address and bit 0 the half of the word. Macro m of copy c
    // is number 4c + m.

    // ========================================================================
    // Bin
    // ========================================================================
    logic [15:0] shifted;
    logic [5:0]  bin;

    assign shifted = count_noise >> count_shift;
    assign bin     = |shifted[15:6] ? 6'd63 : shifted[5:0];

    // ========================================================================
    // Update pipeline state
    // ========================================================================
    // A: request, macro read at its end
    // B: read data arrives
    // C: forward and increment
    // D: macro write at its end
    // E, F: words written in the last two cycles, kept for forwarding
    logic        a_valid;
    logic        a_copy;
    logic [9:0]  a_index;
    logic        b_valid;
    logic        b_copy;
    logic [9:0]  b_index;
    logic        c_valid;
    logic        c_copy;
    logic [9:0]  c_index;
    logic [63:0] c_word;
    logic        d_valid;
    logic        d_copy;
    logic [9:0]  d_index;
    logic [63:0] d_word;
    logic        e_valid;
    logic        e_copy;
    logic [8:0]  e_address;
    logic [63:0] e_word;
    logic        f_valid;
    logic        f_copy;
    logic [8:0]  f_address;
    logic [63:0] f_word;

    logic        frozen_copy;
    logic        pipeline_busy;
    logic        frozen_in_flight;
    logic        c_counted;

    // An update in D already drives the write port, and any read that is
    // started now samples the macro after that write, so D is not in flight.
    assign frozen_copy      = ~counting_copy;
    assign pipeline_busy    = a_valid | b_valid | c_valid;
    assign frozen_in_flight = (a_valid & (a_copy == frozen_copy))
                            | (b_valid & (b_copy == frozen_copy))
                            | (c_valid & (c_copy == frozen_copy));

    // ========================================================================
    // Swap
    // ========================================================================
    // A swap never falls inside a tile: it takes the tile's first count, or a
    // cycle in which no count arrives and no update is in flight. A clear
    // request in that cycle holds the pending swap, which then waits for the
    // clear to finish, so the copy that counts after it is a cleared one.
    logic swap_now;

    assign swap_now = swap_pending & ~clear_busy & ~clear_request
                    & (count_valid ? count_first : ~pipeline_busy);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            swap_pending  <= 1'b0;
            counting_copy <= 1'b0;
        end else begin
            swap_pending  <= (swap_pending | swap_request) & ~swap_now;
            counting_copy <= counting_copy ^ swap_now;
        end
    end

    // ========================================================================
    // Clear walk
    // ========================================================================
    // The clear owns the write port of the frozen copy, so updates of that
    // copy still in flight after a swap are dropped and need no wait.
    logic       clear_both;
    logic [6:0] clear_address;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            clear_busy    <= 1'b1;
            clear_both    <= 1'b1;
            clear_address <= 7'd0;
        end else begin
            if (clear_request) begin
                clear_busy <= 1'b1;
            end
            if (clear_busy) begin
                clear_address <= clear_address + 7'd1;
            end
            if (clear_busy && &clear_address) begin
                clear_busy <= 1'b0;
                clear_both <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Update pipeline
    // ========================================================================
    logic [7:0][63:0] macro_read_data;
    logic [63:0]      update_word;
    logic             hit_d;
    logic             hit_e;
    logic             hit_f;
    logic [63:0]      current_word;
    logic [31:0]      counter;
    logic [31:0]      incremented;
    logic [63:0]      next_word;

    // Region 15 lies outside every care area and is not counted. Its updates
    // are dropped at the write, so that reads and swaps keep their timing.
    assign c_counted = c_index[9:6] != 4'd15;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
            d_valid <= 1'b0;
            e_valid <= 1'b0;
            f_valid <= 1'b0;
        end else begin
            a_valid <= count_valid;
            b_valid <= a_valid;
            c_valid <= b_valid;
            d_valid <= c_valid & c_counted;
            e_valid <= d_valid;
            f_valid <= e_valid;
        end
    end

    assign update_word = macro_read_data[{b_copy, b_index[9:8]}];

    // The macro returns an undefined word when it is read on the edge that
    // writes it, and a neighbouring counter shares the word, so forwarding
    // compares copy and word and passes on whole words.
    assign hit_d        = d_valid & (d_copy == c_copy) & (d_index[9:1] == c_index[9:1]);
    assign hit_e        = e_valid & (e_copy == c_copy) & (e_address == c_index[9:1]);
    assign hit_f        = f_valid & (f_copy == c_copy) & (f_address == c_index[9:1]);
    assign current_word = hit_d ? d_word : hit_e ? e_word : hit_f ? f_word : c_word;
    assign counter      = c_index[0] ? current_word[63:32] : current_word[31:0];
    assign incremented  = &counter ? counter : counter + 32'd1;
    assign next_word    = c_index[0] ? {incremented, current_word[31:0]} : {current_word[63:32], incremented};

    always_ff @(posedge clk) begin
        a_copy    <= counting_copy ^ swap_now;
        a_index   <= {count_region, bin};
        b_copy    <= a_copy;
        b_index   <= a_index;
        c_copy    <= b_copy;
        c_index   <= b_index;
        c_word    <= update_word;
        d_copy    <= c_copy;
        d_index   <= c_index;
        d_word    <= next_word;
        e_copy    <= d_copy;
        e_address <= d_index[9:1];
        e_word    <= d_word;
        f_copy    <= e_copy;
        f_address <= e_address;
        f_word    <= e_word;
    end

    // ========================================================================
    // Window reads of the frozen copy
    // ========================================================================
    // A read waits until no update of the frozen copy is in flight, and does
    // not start in a swap cycle, since the copy that it reads would then
    // count from the next cycle on.
    logic        read_pending;
    logic [9:0]  read_held;
    logic        read_issue;
    logic        read_reject;
    logic        r_valid;
    logic        r_copy;
    logic [9:0]  r_index;
    logic        q_valid;
    logic        q_copy;
    logic [2:0]  q_select;
    logic [63:0] read_word;

    assign read_reject = read_pending & clear_busy;
    assign read_issue  = read_pending & ~clear_busy & ~frozen_in_flight & ~swap_now;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            r_valid      <= 1'b0;
            q_valid      <= 1'b0;
            read_done    <= 1'b0;
            read_error   <= 1'b0;
        end else begin
            if (read_valid) begin
                read_pending <= 1'b1;
            end else if (read_issue || read_reject) begin
                read_pending <= 1'b0;
            end
            r_valid    <= read_issue;
            q_valid    <= r_valid;
            read_done  <= q_valid | read_reject;
            read_error <= read_reject;
        end
    end

    assign read_word = macro_read_data[{q_copy, q_select[2:1]}];

    always_ff @(posedge clk) begin
        if (read_valid) begin
            read_held <= read_index;
        end
        r_copy    <= frozen_copy;
        r_index   <= read_held;
        q_copy    <= r_copy;
        q_select  <= {r_index[9:8], r_index[0]};
        read_data <= q_select[0] ? read_word[63:32] : read_word[31:0];
    end

    // ========================================================================
    // Macro ports
    // ========================================================================
    logic [1:0][3:0]  read_enable;
    logic [1:0][6:0]  read_address;
    logic [1:0]       host_read;
    logic [1:0][3:0]  write_enable;
    logic [1:0][6:0]  write_address;
    logic [1:0][63:0] write_data;
    logic [1:0][63:0] write_mask;
    logic [1:0]       clear_write;
    logic [63:0]      half_mask;

    assign half_mask = d_index[0] ? {32'hFFFFFFFF, 32'h0} : {32'h0, 32'hFFFFFFFF};

    for (genvar c = 0; c < 2; c++) begin : g_copy
        assign host_read[c]     = r_valid & (r_copy == c);
        assign read_address[c]  = host_read[c] ? r_index[7:1] : a_index[7:1];
        assign clear_write[c]   = clear_busy & (clear_both | (frozen_copy == c));
        assign write_address[c] = clear_write[c] ? clear_address : d_index[7:1];
        assign write_data[c]    = clear_write[c] ? 64'd0 : d_word;
        assign write_mask[c]    = clear_write[c] ? {64{1'b1}} : half_mask;

        for (genvar m = 0; m < 4; m++) begin : g_macro
            assign read_enable[c][m]  = (a_valid & (a_copy == c) & (a_index[9:8] == m)) | (host_read[c] & (r_index[9:8] == m));
            assign write_enable[c][m] = (d_valid & (d_copy == c) & (d_index[9:8] == m)) | clear_write[c];
        end
    end

    // ========================================================================
    // Macros, copy 0
    // ========================================================================
    regfile_128x64 u_copy0_macro0 (
        .clk           (clk),
        .write_enable  (write_enable[0][0]),
        .write_address (write_address[0]),
        .write_data    (write_data[0]),
        .write_mask    (write_mask[0]),
        .read_enable   (read_enable[0][0]),
        .read_address  (read_address[0]),
        .read_data     (macro_read_data[0])
    );

    regfile_128x64 u_copy0_macro1 (
        .clk           (clk),
        .write_enable  (write_enable[0][1]),
        .write_address (write_address[0]),
        .write_data    (write_data[0]),
        .write_mask    (write_mask[0]),
        .read_enable   (read_enable[0][1]),
        .read_address  (read_address[0]),
        .read_data     (macro_read_data[1])
    );

    regfile_128x64 u_copy0_macro2 (
        .clk           (clk),
        .write_enable  (write_enable[0][2]),
        .write_address (write_address[0]),
        .write_data    (write_data[0]),
        .write_mask    (write_mask[0]),
        .read_enable   (read_enable[0][2]),
        .read_address  (read_address[0]),
        .read_data     (macro_read_data[2])
    );

    regfile_128x64 u_copy0_macro3 (
        .clk           (clk),
        .write_enable  (write_enable[0][3]),
        .write_address (write_address[0]),
        .write_data    (write_data[0]),
        .write_mask    (write_mask[0]),
        .read_enable   (read_enable[0][3]),
        .read_address  (read_address[0]),
        .read_data     (macro_read_data[3])
    );

    // ========================================================================
    // Macros, copy 1
    // ========================================================================
    regfile_128x64 u_copy1_macro0 (
        .clk           (clk),
        .write_enable  (write_enable[1][0]),
        .write_address (write_address[1]),
        .write_data    (write_data[1]),
        .write_mask    (write_mask[1]),
        .read_enable   (read_enable[1][0]),
        .read_address  (read_address[1]),
        .read_data     (macro_read_data[4])
    );

    regfile_128x64 u_copy1_macro1 (
        .clk           (clk),
        .write_enable  (write_enable[1][1]),
        .write_address (write_address[1]),
        .write_data    (write_data[1]),
        .write_mask    (write_mask[1]),
        .read_enable   (read_enable[1][1]),
        .read_address  (read_address[1]),
        .read_data     (macro_read_data[5])
    );

    regfile_128x64 u_copy1_macro2 (
        .clk           (clk),
        .write_enable  (write_enable[1][2]),
        .write_address (write_address[1]),
        .write_data    (write_data[1]),
        .write_mask    (write_mask[1]),
        .read_enable   (read_enable[1][2]),
        .read_address  (read_address[1]),
        .read_data     (macro_read_data[6])
    );

    regfile_128x64 u_copy1_macro3 (
        .clk           (clk),
        .write_enable  (write_enable[1][3]),
        .write_address (write_address[1]),
        .write_data    (write_data[1]),
        .write_mask    (write_mask[1]),
        .read_enable   (read_enable[1][3]),
        .read_address  (read_address[1]),
        .read_data     (macro_read_data[7])
    );

endmodule
